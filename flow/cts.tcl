source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/scan.tcl
read_stage $build/3_place.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]

# The platform's correlated clock RC makes long spans about a quarter slower
# than extraction does, which took 0.25 ns off the SRAM leads after routing.
# The technology LEF's values for a clock layer track the extracted leads.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Scan chains that end on a port whose only driver was a tie cell reach it
# with no buffer, so each such output gets its port buffer here.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
  lassign [center [$bterm getBBox]] x y
  insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $platform(port_buffer) \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name output_buffer -net_name output_net
}

# The tree builder would clock the SRAMs on a macro tree of its own, so
# their clock pins leave the clock net until the register tree is built.
set srams [macro_instances $cts(early_macros)]
foreach inst $srams {
  [$inst findITerm $cts(macro_clock_pin)] disconnect
}

# Hardened blocks too, since the tree builder would balance its registers to
# their insertion delay with a chain of small buffers. They take a trunk of
# their own after the tree.
set block_pins {}
foreach inst [macro_instances $cts(blocks)] {
  set pin [$inst findITerm $cts(block_clock_pin)]
  lappend block_pins $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -tree_buf $cts(tree_buffer) -sink_clustering_buffer $cts(sink_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins below a net, through buffers
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

proc late_mean {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Taps are the nets of the tree that reach no clock gate's output and can
# take one more load. Spans of other branches and the blocks' trunk are
# never taps, since a load added there moves a branch that is already
# balanced.
proc tap_candidates {skip} {
  global cts
  set found {}
  set port_net [[[ord::get_db_block] findBTerm $cts(clock_port)] getNet]
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set inst [$iterm getInst]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {$output in $skip || [llength [$output getITerms]] > $cts(cluster_size)} continue
      if {[string match clock_tap_* [$output getName]] || [string match clock_trunk_* [$output getName]]} continue
      lappend found [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise] $inst]
    }
  }
  return $found
}

# Parasitics of the given nets alone, since a full estimate takes seconds
# and each trial tap changes a few nets only
proc estimate_nets {nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Points spaced along an L-shaped path, across first or up first.
proc span_points {from to count across_first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    if {$across_first} {
      set corner [list $x1 $y0]
    } else {
      set corner [list $x0 $y1]
    }
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set step [expr {$share * ($first + abs($x1 - $cx) + abs($y1 - $cy))}]
    if {$step <= $first} {
      set fraction [expr {$first > 0 ? $step / $first : 0}]
      lappend points [list [expr {int($x0 + ($cx - $x0) * $fraction)}] [expr {int($y0 + ($cy - $y0) * $fraction)}]]
    } else {
      set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
      set fraction [expr {($step - $first) / $rest}]
      lappend points [list [expr {int($cx + ($x1 - $cx) * $fraction)}] [expr {int($cy + ($y1 - $cy) * $fraction)}]]
    }
  }
  return $points
}

proc points_in_macros {points} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
  }
  return $count
}

# Buffers from a tap to the net of a pin-side buffer, the first beside the
# tap's driver and the others spaced along an L-shaped path that keeps them
# out of the macros, so that a long span keeps sharp edges. Returns the new
# buffers, then the new nets.
proc make_span {tap from to end_net name} {
  global cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts(tap_buffer)]
  set micron [$block getDbUnitsPerMicron]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(0, int(ceil($length / ($cts(span_step) * $micron))) - 1)}]
  set points [span_points $from $to $count 1]
  set other [span_points $from $to $count 0]
  if {[points_in_macros $other] < [points_in_macros $points]} {
    set points $other
  }
  set buffers {}
  set nets {}
  set input $tap
  for {set index 0} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_tap_${name}_span$index]
    $buffer setLocation {*}[lindex $points $index]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$index == $count} {
      set output $end_net
    } else {
      set output [odb::dbNet_create $block clock_tap_${name}_span${index}_net]
      $output setSigType CLOCK
      lappend nets $output
    }
    [$buffer findITerm X] connect $output
    lappend buffers $buffer
    set input $output
  }
  global_connect
  return [list $buffers $nets]
}

proc remove_span {span} {
  lassign $span buffers nets
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# in mm, from a tap's driver to a pin-side location
proc span_length {driver location} {
  lassign [$driver getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / 1000.0 / $micron}]
}

# Moves a clock pin onto a tap of the tree through a buffer beside the pin
# and a span from the tap, so that the late mean at the measured pins comes
# lead ahead of the late mean at the reference pins. The first tap is a
# guess, and each trial's delay from tap to measured pins ranks the next.
# A branch that is hung again keeps its pin-side buffer and takes a new
# span.
proc hang_on_tap {pin location reference measured lead} {
  global cts spans
  set block [ord::get_db_block]
  set name [string map {. _ [ _ ] _ \\ {} / _} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
  if {[info exists spans($name)]} {
    set old_tap [[[lindex $spans($name) 0 0] findITerm A] getNet]
    remove_span $spans($name)
    estimate_nets [list $old_tap]
    set span_net [$block findNet clock_tap_${name}_span_net]
    set pin_net [$pin getNet]
    set old "NULL"
  } else {
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
    }
    set near_pin [odb::dbInst_create $block [[ord::get_db] findMaster $cts(tap_buffer)] clock_tap_${name}_pin]
    $near_pin setLocation {*}$location
    $near_pin setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clock_tap_${name}_pin_net]
    set span_net [odb::dbNet_create $block clock_tap_${name}_span_net]
    foreach net [list $pin_net $span_net] {
      $net setSigType CLOCK
    }
    [$near_pin findITerm X] connect $pin_net
    $pin connect $pin_net
    [$near_pin findITerm A] connect $span_net
    estimate_nets [list $old $pin_net]
  }

  set candidates [tap_candidates [list $old $pin_net $span_net]]
  set fixed 0.3
  set tried {}
  set best ""
  set best_error 1e9
  for {set trial 0} {$trial < $cts(tap_trials)} {incr trial} {
    set wanted [expr {[late_mean $reference] - $lead}]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate tap arrival driver
      if {$tap in $tried} continue
      set guess [expr {$arrival + $fixed + $cts(span_delay) * [span_length $driver $location]}]
      lappend ranked [list [expr {abs($guess - $wanted)}] $tap $arrival $driver]
    }
    if {![llength $ranked]} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] guess tap arrival driver
    lappend tried $tap
    set span [make_span $tap [$driver getLocation] $location $span_net $name]
    estimate_nets [concat [list $tap $span_net] [lindex $span 1]]
    set measured_mean [late_mean $measured]
    set error [expr {[late_mean $reference] - $measured_mean - $lead}]
    set fixed [expr {$measured_mean - [get_property [get_pins [$driver getName]/X] arrival_max_rise] \
      - $cts(span_delay) * [span_length $driver $location]}]
    remove_span $span
    estimate_nets [list $tap]
    if {abs($error) < abs($best_error)} {
      set best [list $tap [$driver getLocation]]
      set best_error $error
    }
    if {abs($error) < 0.02} break
  }
  lassign $best tap from
  set spans($name) [make_span $tap $from $location $span_net $name]
  estimate_nets [concat [list $tap $span_net] [lindex $spans($name) 1]]
  utl::report [format "%s on %s, lead %+.3f ns off %.2f ns" [[$pin getInst] getName] [$tap getName] $best_error $lead]
  return $best_error
}

# A delay between the clock port and the tree leaves room for early taps
# that serve the SRAMs across the whole partition. Each call puts one more
# buffer between the port's net and the given loads.
proc delay_loads {loads} {
  global cts
  set block [ord::get_db_block]
  set port [$block findBTerm $cts(clock_port)]
  set micron [$block getDbUnitsPerMicron]
  lassign [center [$port getBBox]] x y
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(delay_buffer)] clock_delay$index]
  $buffer setLocation [expr {$x - 20 * $micron * ($index + 1)}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay${index}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm X] connect $net
  global_connect
  return [$buffer findITerm A]
}

# insertion delay of a hardened block, from the clock pin of a view
proc block_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 51 "$file gives no insertion delay"
  }
  return $value
}

# A symmetric trunk from the port to the hardened blocks' clock pins: a
# span to a root level with the pins' mean height, then a buffer at the
# mean height of each half of the pins, down to a buffer beside each pin.
proc trunk_level {input pins x name} {
  global cts
  set block [ord::get_db_block]
  set heights [lmap pin $pins {lindex [center [$pin getBBox]] 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(trunk_buffer)] clock_trunk_$name]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block clock_trunk_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  if {[llength $pins] == 1} {
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set micron [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($pin_x + $cts(trunk_leaf_offset) * $micron)}] $pin_y
    [lindex $pins 0] connect $net
    return
  }
  $buffer setLocation $x [expr {round([mean $heights])}]
  set order [lsort -integer -index 1 [lmap pin $pins height $heights {list $pin $height}]]
  set half [expr {[llength $order] / 2}]
  trunk_level $net [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}] $x ${name}0
  trunk_level $net [lmap item [lrange $order $half end] {lindex $item 0}] $x ${name}1
}

proc build_trunk {pins} {
  global cts
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {round([tcl::mathfunc::max {*}[lmap pin $pins {lindex [center [$pin getBBox]] 0}]] + $cts(trunk_offset) * $micron)}]
  set y [expr {round([mean [lmap pin $pins {lindex [center [$pin getBBox]] 1}]])}]
  set root [odb::dbNet_create $block clock_trunk_net]
  $root setSigType CLOCK
  set port [$block findBTerm $cts(clock_port)]
  set span [make_span [$port getNet] [center [$port getBBox]] [list $x $y] $root trunk]
  trunk_level $root $pins $x root
  return [lindex $span 0 0]
}

# clock buffers left with no load once the gates have moved
proc remove_idle_clock_buffers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# Only gates on the port's clock are hung on its tree. A gate of another
# clock (the top's clk_reg) keeps the tree that the builder gave it.
set gates {}
set gated {}
foreach inst [macro_instances $cts(gates)] {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {$cts(clock_port) ni [lmap clock $clocks {get_name $clock}]} continue
  lappend gates $inst
  lappend gated {*}[sta_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
}
set plain {}
foreach pin [register_clock_pins] {
  if {$pin ni $gated} {
    lappend plain $pin
  }
}
set port_net [[$block findBTerm $cts(clock_port)] getNet]
if {[llength $cts(blocks)]} {
  set trunk_input [[build_trunk $block_pins] findITerm A]
  estimate_parasitics -placement
  set reference [register_clock_pins]
  set arrival [mean [lmap pin $block_pins {get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise}]]
  set wanted [expr {$arrival + [block_insertion $cts(block_view)]}]
  while {[late_mean $reference] < $wanted - $cts(delay_step) / 2} {
    delay_loads [lsearch -all -inline -not -exact [$port_net getITerms] $trunk_input]
    estimate_parasitics -placement
  }
  utl::report [format "blocks' clock pins at %.3f ns, their registers at %.3f ns, the top's at %.3f ns" \
    $arrival $wanted [late_mean $reference]]
} else {
  for {set index 0} {$index < $cts(tree_delay)} {incr index} {
    delay_loads [$port_net getITerms]
  }
}
# Leaves of the plain tree whose registers lie off the plain mean, such as
# registers far from the rest beside a macro, take a tap of their own like
# a gate.
estimate_parasitics -placement
set plain_mean [late_mean $plain]
set leaves {}
foreach pin $plain {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend leaves [get_full_name $driver] $pin
}
set branches {}
dict for {leaf leaf_pins} $leaves {
  set inst [$block findInst $leaf]
  if {![string match clkbuf_* $leaf] || ![is_buffer $inst]} continue
  if {abs([late_mean $leaf_pins] - $plain_mean) <= $cts(leaf_tolerance)} continue
  lappend branches [list [$inst findITerm A] [$inst getLocation] $plain $leaf_pins 0.0]
}
utl::report "[llength $branches] plain leaves more than $cts(leaf_tolerance) ns off the plain mean"

foreach gate $gates {
  lappend branches [list [$gate findITerm CLK] [$gate getLocation] $plain \
    [sta_pins [clock_sinks [[$gate findITerm GCLK] getNet]]] 0.0]
}
foreach inst $srams {
  set pin [$inst findITerm $cts(macro_clock_pin)]
  lassign [center [$pin getBBox]] x y
  set macro [$inst getBBox]
  set offset [expr {round($cts(tap_offset) * $micron)}]
  set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - $offset : [$macro yMax] + $offset}]
  lappend branches [list $pin [list $x $y] [facing_registers $inst] \
    [list [get_pins [$inst getName]/$cts(macro_clock_pin)]] $cts(macro_lead)]
}
foreach branch $branches {
  hang_on_tap {*}$branch
}
remove_idle_clock_buffers
detailed_placement -max_displacement $cts(max_displacement)

# Each branch is measured again once all are hung and the cells are
# legal, since later spans load the tree under earlier ones, and hung
# again while its mean lies off the aim.
proc branch_error {branch} {
  lassign $branch pin location reference measured lead
  return [expr {[late_mean $reference] - [late_mean $measured] - $lead}]
}

for {set pass 1} {$pass <= $cts(balance_passes)} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach branch $branches {
    if {abs([branch_error $branch]) <= $cts(balance_tolerance)} continue
    hang_on_tap {*}$branch
    incr moved
  }
  utl::report "balance pass $pass: $moved of [llength $branches] branches hung again"
  if {!$moved} break
  remove_idle_clock_buffers
  detailed_placement -max_displacement $cts(max_displacement)
}
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set channel [open $reports/4_cts.branches.txt w]
puts $channel [format "%-48s %9s %9s %9s" branch sinks "late mean" "off aim"]
set worst 0.0
foreach branch $branches {
  lassign $branch pin location reference measured lead
  set error [branch_error $branch]
  set worst [expr {max($worst, abs($error))}]
  puts $channel [format "%-48s %9d %9.3f %+9.3f" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [llength $measured] [late_mean $measured] $error]
  if {abs($error) > $cts(lead_tolerance)} {
    utl::warn FLW 50 "[[$pin getInst] getName]: no tap within $cts(lead_tolerance) ns of its clock lead"
  }
}
puts $channel [format "worst %.3f ns off the aim, slow corner, placement parasitics" $worst]
close $channel

# scan chains again, each clock branch together, latest branch first
set restitched [restitch_by_clock $scan(chains) $scan(first_stage)]
utl::report "scan chains ordered by clock branch: $restitched"

# port budgets against the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
report_corner_summary $reports/4_cts.pre_repair.timing.txt
report_clock_arrival $reports/4_cts.pre_repair.clock.txt

repair_timing -setup -setup_margin $cts(setup_margin)
size_input_paths slow
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement -max_displacement $cts(max_displacement)
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_corner_summary $reports/4_cts.timing.txt
report_clock_arrival $reports/4_cts.clock.txt

# The chain is sized on the tree before the gates and SRAMs are hung and
# the cells legalized, so the top's registers are measured again here
# against the blocks' registers, each block's pin arrival plus its view's
# insertion delay. Routed, the trunk and the blocks' trees differ from
# these estimates, and flat timing gives the final figures.
if {[llength $cts(blocks)]} {
  set channel [open $reports/4_cts.blocks.txt w]
  foreach {corner arrival} {slow arrival_max_rise fast arrival_min_rise} {
    set view [string map [list _slow.lib _$corner.lib] $cts(block_view)]
    set insertion [block_insertion $view]
    set top [lmap pin [register_clock_pins] {get_property $pin $arrival}]
    set blocks [lmap pin $block_pins {
      expr {[get_property [sta_pins [list $pin]] $arrival] + $insertion}
    }]
    puts $channel [format "%s top registers min %.3f mean %.3f max %.3f, blocks' registers min %.3f mean %.3f max %.3f, top minus blocks %+.3f ns" \
      $corner [tcl::mathfunc::min {*}$top] [mean $top] [tcl::mathfunc::max {*}$top] \
      [tcl::mathfunc::min {*}$blocks] [mean $blocks] [tcl::mathfunc::max {*}$blocks] [expr {[mean $top] - [mean $blocks]}]]
  }
  close $channel
}
report_macro_leads $reports/4_cts.macro_leads.txt $cts(early_macros) $cts(macro_clock_pin)
report_macro_hold $reports/4_cts.macro_hold.txt $cts(early_macros)
report_hold_buffers $reports/4_cts.hold_buffers.txt
write_report $reports/4_cts.paths.txt {
  report_clock_skew -scenes slow
  report_clock_skew -hold -scenes fast
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 5
  report_checks -path_delay min -scenes slow -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $reports/4_cts.area.txt {
  report_design_area
  report_cell_usage
}

write_db $build/4_cts.odb
