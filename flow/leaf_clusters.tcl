# Clusters of register clock pins for new clock leaves, shared by the last
# ECO round's slow-pin rule (flow/eco_round.tcl) and the top's far-pin
# stage (flow/clock_leaves.tcl).
#
# entries: a list of {{x y} payload}, positions in database units.
# Taken in order of x, each entry joins the first cluster that holds
# fewer than size entries and whose first entry lies within diameter
# (database units, Manhattan) of it, or starts a cluster of its own.
# Returns the clusters, each a list of entries.
proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_clusters {entries size diameter} {
  set clusters {}
  foreach entry [lsort -integer -index {0 0} $entries] {
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      set cluster [lindex $clusters $i]
      if {[llength $cluster] < $size && [leaf_distance [lindex $cluster 0 0] [lindex $entry 0]] <= $diameter} {
        lset clusters $i [lappend cluster $entry]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $entry]
    }
  }
  return $clusters
}

# centre of a cluster's positions
proc leaf_centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach entry $cluster {
    lassign [lindex $entry 0] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $cluster]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}
