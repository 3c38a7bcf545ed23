if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [dict get {rlt_chan build/chan rlt_top build/top} $::env(DESIGN)]
}
source flow/common.tcl
source flow/timing.tcl
set_thread_count 4

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set spef_prefix [expr {[info exists ::env(SPEF_PREFIX)] ? $::env(SPEF_PREFIX) : "$build/6_final"}]
if {[info exists views(rlt_chan)] && [info exists ::env(CHAN_BUILD)]} {
  set views(rlt_chan) $::env(CHAN_BUILD)
}

# limits of the specification: channels between partitions, the ECO's room
# in cell density, and hold buffers
set limit(channel) 30.0
set limit(density) 0.70
set limit(hold_share) 0.10

set failed 0
proc result {verdict text} {
  global failed
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "$verdict $text"
}

proc verdict {good} {
  return [expr {$good ? "PASS" : "FAIL"}]
}

# inputs
set inputs [list $odb ${spef_prefix}_slow.spef ${spef_prefix}_fast.spef]
foreach {block folder} [array get views] {
  foreach corner {slow fast} {
    lappend inputs $folder/${block}_$corner.lib
  }
}
# An ECO folder's database also holds the frozen level's hold buffers,
# so the frozen folder's logs (FROZEN_BUILD) count with the ECO's own.
set logs [glob -nocomplain $build/logs/*.log]
if {[info exists ::env(FROZEN_BUILD)] && $::env(FROZEN_BUILD) ne ""} {
  set frozen_logs [glob -nocomplain $::env(FROZEN_BUILD)/logs/*.log]
  if {![llength $frozen_logs]} {
    error "FROZEN_BUILD $::env(FROZEN_BUILD) holds no logs"
  }
  lappend logs {*}$frozen_logs
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {![llength $logs]} {
  lappend missing $build/logs/*.log
}
if {[llength $missing]} {
  foreach file $missing {
    result FAIL "$design missing $file"
  }
  puts FAIL
  exit 1
}
puts "$design database $odb"

set ::clock_tree_built 1
read_stage $odb later
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
read_stage_constraints
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# a bad case damages the database once it is read
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case $::env(CASE)"
  source $::env(CASE)
}

proc um {value} {
  return [expr {$value / $::micron}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# utilization: cells and macros over the die, and standard cells over the
# rows that the macros and their halos leave free
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "%s utilization %.3f (cells %.0f um2 and macros %.0f um2 over %.2f x %.2f um)" \
  $design [expr {($cell_area + $macro_area) / $die_area}] $cell_area $macro_area [um [$die dx]] [um [$die dy]]]
set density [expr {$cell_area / $row_area}]
result [verdict [expr {$density <= $limit(density)}]] \
  [format "%s cell density %.3f of %.0f um2 of free rows (limit %.2f)" $design $density $row_area $limit(density)]

# Hold buffers are those that repair_timing -hold adds, which it names
# holdN. Each insertion that the logs count adds at least one such cell,
# so fewer cells by name than the logs count would show a change of that
# naming, which would hide hold buffers from the share below. More by name
# is expected: in release 1.1's whole run the partition's tree stage
# reported 41 (RSZ-0032) and left 139 holdN cells, all sg13g2_buf_2 with
# consecutive numbers. The ECO stage's second round counts its own by
# name, since repair_timing's count (RSZ-0032) fell short there. That
# count replaces a repair_timing count of the same OpenROAD session, and
# stands alone where repair_timing reported none (it is silent when it
# inserts nothing).
set inserted 0
foreach log $logs {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set session 0
  set counts {}
  foreach line [split $text \n] {
    if {[string match "OpenROAD *" $line]} {
      incr session
    } elseif {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
      lappend counts [list $session $count]
    } elseif {[regexp {^eco round: inserted (\d+) hold buffers} $line -> count]} {
      if {$session == 0} {
        error "$log: the ECO round's hold-buffer count is in no OpenROAD session"
      }
      if {[llength $counts] && [lindex $counts end 0] == $session} {
        set counts [lreplace $counts end end [list $session $count]]
      } else {
        lappend counts [list $session $count]
      }
    }
  }
  foreach item $counts {
    incr inserted [lindex $item 1]
  }
}
result [verdict [expr {$hold_count >= $inserted}]] \
  "$design hold buffers $hold_count by name, at least the $inserted that the logs report inserted"
set share [expr {$hold_area / $cell_area}]
result [verdict [expr {$share <= $limit(hold_share)}]] \
  [format "%s hold-buffer share %.2f%% of cell area, %.1f um2 (limit %.0f%%)" \
    $design [expr {100 * $share}] $hold_area [expr {100 * $limit(hold_share)}]]

# channels between the partitions, north to south, and from each to the die edges
if {[llength $cts(blocks)]} {
  set partitions [lsort -real -decreasing -index 1 [lmap inst [macro_instances $cts(blocks)] {
    list $inst [um [[$inst getBBox] yMax]]
  }]]
  set partitions [lmap item $partitions {lindex $item 0}]
  result [verdict [expr {[llength $partitions] == 4}]] "$design partitions [llength $partitions]"
  foreach inst $partitions {
    set box [$inst getBBox]
    puts [format "%s %s to the die edges: west %.2f, east %.2f, north %.2f, south %.2f um" $design [$inst getName] \
      [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$box xMax]}]] \
      [um [expr {[$die yMax] - [$box yMax]}]] [um [expr {[$box yMin] - [$die yMin]}]]]
  }
  foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set overlap [expr {[[$upper getBBox] xMin] < [[$lower getBBox] xMax] && [[$lower getBBox] xMin] < [[$upper getBBox] xMax]}]
    result [verdict [expr {$gap > 0 && $gap <= $limit(channel) && $overlap}]] \
      [format "%s channel %s to %s %.2f um (limit %.0f)" $design [$upper getName] [$lower getName] $gap $limit(channel)]
  }
}

# Clock arrival, late at the slow corner and early at the fast corner, as
# the flow's own reports take it, with the level's extracted parasitics.
proc print_arrivals {label pins} {
  global design
  if {![llength $pins]} {
    result FAIL "$design $label none found"
    return
  }
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  foreach corner {slow fast} values [list $late $early] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s %s %s, %d pins: min %.3f mean %.3f max %.3f skew %.3f ns" \
      $design $label $corner [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  }
}

foreach clock [lmap object [all_clocks] {get_name $object}] {
  set registers {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} {
      lappend registers $pin
    }
  }
  print_arrivals "registers on $clock" $registers
}
print_arrivals "SRAM clock pins" [lmap inst [macro_instances $synth(macros)] {
  get_pins [$inst getName]/$cts(macro_clock_pin)
}]
if {[llength $cts(blocks)]} {
  print_arrivals "partition clock pins" [lmap inst [macro_instances $cts(blocks)] {
    get_pins [$inst getName]/$cts(block_clock_pin)
  }]
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
