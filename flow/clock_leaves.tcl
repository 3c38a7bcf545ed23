# Clock leaves for registers far from their clock net's driver, on the
# routed database of the last ECO round (5_3_eco.odb), which this replaces.
#
# The tree builder can leave registers on a net whose driver stands far
# away. At the top, the offset table's 64 read-data registers sit beside
# their loads all over the die, and the leaves of their gated clock
# reached them over up to 1.5 mm, after the last round shared the
# over-full leaves out among clones beside the first: sign-off read a
# clock-pin slew of 449 ps at typical (at most 150) on 20 of them. A slew
# check in that round reads the clones' new nets without parasitics and
# misses them, so the rule here is by distance: each register clock pin
# more than eco(clock_reach) um from its net's driver joins a cluster of
# at most eco(leaf_size) pins within eco(leaf_diameter) um of the
# cluster's first pin on the same net, and each cluster gets a leaf
# buffer at its centre, fed from that net.
#
# Only the new buffers move, and only the nets that they touch are routed
# again. A signal net left without a wire stops the stage.
source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/leaf_clusters.tcl
set ::clock_tree_built 1
read_stage $build/5_3_eco.odb later
set block [ord::get_db_block]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set micron [$block getDbUnitsPerMicron]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center [[$iterm getInst] getBBox]] x y
  }
  return [list $x $y]
}

# far register clock pins, by net
set reach [expr {$eco(clock_reach) * $micron}]
set far [dict create]
set far_count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 103 "clock net of [get_full_name $pin] not found"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 104 "clock net [$net getName] has no driving cell"
  }
  set xy [iterm_xy $iterm]
  if {[leaf_distance $xy [iterm_xy $driver]] > $reach} {
    dict lappend far $net [list $xy $iterm]
    incr far_count
  }
}
utl::report "clock leaves: $far_count register clock pins over $eco(clock_reach) um from their driver on [dict size $far] nets"

# The incremental global route sees only the changes made after it starts.
if {$far_count} {
  remove_fillers
  foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# clusters of at most eco(leaf_size) pins within eco(leaf_diameter) um
set diameter [expr {$eco(leaf_diameter) * $micron}]
set buffers {}
set touched {}
set index 0
dict for {net far_pins} $far {
  set clusters [leaf_clusters $far_pins $eco(leaf_size) $diameter]
  lappend touched $net
  foreach cluster $clusters {
    incr index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco(clock_leaf_buffer)] clock_far_leaf$index]
    $buffer setLocation {*}[leaf_centre $cluster]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block [$net getName]_far_leaf$index]
    $leaf_net setSigType CLOCK
    foreach entry $cluster {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $leaf_net
      }
    }
    lappend buffers $buffer
    lappend touched $leaf_net
  }
  utl::report "clock leaves: [llength $far_pins] registers on [$net getName] moved to [llength $clusters] leaf buffers"
}

if {[llength $buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $route(fill_cells)
  global_connect
  set reports $build/reports
  detailed_route -output_drc $reports/5_3_leaves_drc.rpt -output_maze $build/logs/5_3_leaves_maze.log \
    -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unwired
    }
  }
  if {$unwired} {
    utl::error FLW 105 "$unwired signal nets without wires after routing the clock leaves"
  }
  set arguments [list -output_drc $reports/5_3_leaves_drc.rpt -output_maze $build/logs/5_3_leaves_maze.log \
    -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1]
  # diodes for long runs to the new leaves, as in the routing stage
  for {set round 0} {$round < $route(antenna_rounds) && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $route(antenna_cell) -iterations 1 -diode_only
    check_placement -verbose
    filler_placement $route(fill_cells)
    global_connect
    detailed_route {*}$arguments
  }
  set violations [check_antennas -report_file $reports/5_3_leaves_antennas.txt]
  utl::report "clock leaves: [llength $buffers] leaf buffers, [llength [lsort -unique $touched]] nets routed again, $violations antenna violations"
  if {$violations} {
    utl::error FLW 106 "$violations antenna violations after routing the clock leaves"
  }
}

global_connect
check_supplies
write_db $build/5_3_eco.odb
