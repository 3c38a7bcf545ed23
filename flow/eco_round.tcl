# A second ECO round on the routed database of the first (5_3_eco.odb),
# for the misses that the first round's own reroute leaves, judged on the
# extracted wires of that reroute:
#   - a clock buffer that drives more sinks than Liberty's fanout limit gets
#     clones beside it, fed from its own input net, and its sinks are shared
#     out among them by position;
#   - a net over the slew or load limit on the extracted wires gets a
#     buffer beside its driver (repair_design, run here, changed nothing on
#     such nets), and so does an SRAM output with a load farther than
#     eco(macro_output_span) um from its pin;
#   - registers whose clock pin's slew at slow is over eco(clock_pin_slew)
#     have their clock buffer sized up where a larger one exists; those
#     still over get leaf buffers beside them, one for each cluster of such
#     pins on a clock net, fed from that net;
#   - a net that breaks an antenna rule gets a buffer along its run, between
#     its driver and the pin whose gate collects the charge, so that each
#     part of the run charges a gate of its own;
#   - then setup, as in the first round; on paths within
#     eco(weak_driver_margin) ns of failing, a gate at its largest size
#     whose edge at slow is slower than eco(weak_driver_slew) gets a buffer
#     beside it;
#   - then hold, with a larger hold margin on the inputs named in
#     eco(input_hold_extra).
# Only the changed cells move, and only their nets are routed again. The
# result replaces 5_3_eco.odb, which the final stage reads.
#
# With ECO_EXTRACT set, the session extracts the routed wires and stops:
# the extraction drops the router's patches from the database that it
# reads, so the repair reads the parasitics in a session of its own.
source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/leaf_clusters.tcl
set ::clock_tree_built 1
read_stage $build/5_3_eco.odb later
set block [ord::get_db_block]
if {[info exists ::env(ECO_EXTRACT)]} {
  read_extracted {slow fast} $build/5_3_round.spef
  exit
}
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set reports $build/reports
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_round_$corner.spef
}
read_stage_constraints
report_corner_summary $reports/5_3_round.before.timing.txt
write_report $reports/5_3_round.before.checks.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
check_antennas -report_file $reports/5_3_round.before.antennas.txt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[[$iterm getInst] getBBox] xCenter]
  }
  return $x
}

# Clock buffers of the tree builder (clkbuf_*) over the fanout limit: the
# sinks, in order of x, are cut into groups of at most the limit, the
# first stays on the buffer and each other group gets a clone of the
# buffer at the same place, on the same input net.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [output_iterm $inst]
    set in [input_iterm $inst]
    if {$out eq "NULL" || $in eq "NULL"} continue
    set net [$out getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list [iterm_x $iterm] $iterm]
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set sinks [lsort -real -index 0 $sinks]
    utl::report "eco round: [$inst getName] drives $count sinks, split into $groups groups"
    for {set group 1} {$group < $groups} {incr group} {
      set name [$inst getName]_split$group
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      lassign [$inst getLocation] x y
      $clone setLocation $x $y
      $clone setOrient [$inst getOrient]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block [$net getName]_split$group]
      $clone_net setSigType CLOCK
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        $clone_net setNonDefaultRule $rule
      }
      [input_iterm $clone] connect [$in getNet]
      [output_iterm $clone] connect $clone_net
      foreach entry [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lappend added $clone
    }
  }
  return $added
}

# Nets that break an antenna rule, with the pins that collect the charge,
# from check_antennas' report.
proc antenna_violations {file} {
  set channel [open $file]
  set net ""
  set pin ""
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $channel
        utl::error FLW 60 "antenna report $file: a violation outside a net and pin"
      }
      if {[list $net $pin] ni $found} {
        lappend found [list $net $pin]
      }
    }
  }
  close $channel
  return $found
}

# A buffer along the net, at the given share of the way from the driver to
# the pin, drives the pin; the driver then charges only the buffer's gate
# through the first part of the run.
proc split_antenna_nets {violations master share} {
  set block [ord::get_db_block]
  global antenna_splits
  set added {}
  foreach violation $violations {
    set index $antenna_splits
    incr antenna_splits
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set sink NULL
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst ne "NULL"} {
      set sink [$inst findITerm [file tail $pin_name]]
    }
    if {$net eq "NULL" || $sink eq "NULL"} {
      utl::error FLW 61 "antenna net $net_name or pin $pin_name not found"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      # an input port's own run to its first gate
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
          lassign [center [$bterm getBBox]] dx dy
        }
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 62 "antenna net $net_name has no driving cell or input port"
    }
    lassign [$sink getAvgXY] found sx sy
    set x [expr {int($dx + $share * ($sx - $dx))}]
    set y [expr {int($dy + $share * ($sy - $dy))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] antenna_split$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${net_name}_antenna_split$index]
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $split_net
    $sink disconnect
    $sink connect $split_net
    utl::report "eco round: $net_name split by a $master at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um before $pin_name"
    lappend added $buffer
  }
  return $added
}

# Pins over the slew limit, from report_check_types' list of violators.
proc slew_violations {file} {
  set channel [open $file]
  set section ""
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {[string match *VIOLATED* $line]} {
      if {$section eq "" || ![regexp {^(\S+)\s} $line -> pin]} {
        close $channel
        utl::error FLW 63 "check report $file: a violation outside a section"
      }
      if {$section in {slew capacitance} && $pin ni $found} {
        lappend found $pin
      }
    }
  }
  close $channel
  return $found
}

# A net whose driver can't hold the slew over its wires gets a buffer right
# beside the driver, which then drives only the buffer's gate; the buffer
# drives the run to the loads.
proc pin_nets {pins} {
  set nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set db_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$db_net eq "NULL"} {
      utl::error FLW 64 "net of $pin not found"
    }
    if {$db_net ni $nets} {
      lappend nets $db_net
    }
  }
  return $nets
}

proc buffer_slew_nets {nets master} {
  set block [ord::get_db_block]
  set added {}
  foreach net $nets {
    set index [incr ::slew_splits]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      utl::error FLW 65 "slew net [$net getName] has no driving cell or no load"
    }
    lassign [$driver getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] slew_split$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block [$net getName]_slew_split$index]
    foreach load $loads {
      $load disconnect
      $load connect $split_net
    }
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $split_net
    utl::report "eco round: [$net getName] buffered by a $master beside [iterm_name $driver]"
    lappend added $buffer
  }
  return $added
}

# SRAM outputs with a load farther than span um from the pin. The macros'
# data outputs allow 64 fF, about 300 um of wire, and the kit update adds
# about 12% to the wires' capacitance, so a far load gets a buffer beside
# the pin before it nears the limit (the update's ECO keeps the same rule).
proc far_macro_outputs {span} {
  set block [ord::get_db_block]
  set reach [expr {$span * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Register clock pins whose slew at slow is over the limit. The tree
# builder can leave a register on an upper-level net among leaf buffers
# far apart, where the whole run's capacitance slows its edge (195 ps at
# typical against sign-off's 150 ps on a net spanning 1.2 mm). Each such
# net's slow pins are clustered by proximity, at most eco(leaf_size) pins
# within eco(leaf_diameter) um (flow/leaf_clusters.tcl), and each cluster
# gets a leaf buffer at its centre, fed from the net. One leaf for all of
# a net's slow pins left four registers up to 460 um apart on one buf_4,
# at 151 ps of clock-pin slew at typical.
proc buffer_slow_clock_pins {limit master size diameter} {
  set block [ord::get_db_block]
  set span [expr {$diameter * [$block getDbUnitsPerMicron]}]
  set slow [dict create]
  set sta_pin [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    # SRAMs and partitions keep their clock nets
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 67 "clock net of [get_full_name $pin] not found"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [center [[$iterm getInst] getBBox]] x y
    }
    dict lappend slow $net [list [list $x $y] $iterm]
    dict set sta_pin $iterm $pin
    utl::report "eco round: [get_full_name $pin] clock slew [format %.3f $slew] ns at slow"
  }
  # A clock buffer that drives such pins is first sized up, where a larger
  # size exists: a leaf buffer fed from the far end of its run adds a
  # stage (u_hist.back_written_q, 760 um from its driver, came 0.22 ns
  # later behind one). Only the pins still over the limit are split off.
  dict for {net entries} $slow {
    set driver [net_clock_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    set larger [larger_size $master]
    if {$larger eq "" || ![string match sg13g2_buf_* $master]} continue
    $driver swapMaster [[ord::get_db] findMaster $larger]
    set still {}
    foreach entry $entries {
      if {[get_property [dict get $sta_pin [lindex $entry 1]] slew_max] > $limit} {
        lappend still $entry
      }
    }
    utl::report "eco round: [$driver getName] sized from $master to $larger, [llength $still] of [llength $entries] pins still over [format %.2f $limit] ns"
    if {[llength $still]} {
      dict set slow $net $still
    } else {
      dict unset slow $net
    }
  }
  set added {}
  dict for {net entries} $slow {
    set clusters [leaf_clusters $entries $size $span]
    foreach cluster $clusters {
      set index [incr ::clock_leaves]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_leaf_split$index]
      $buffer setLocation {*}[leaf_centre $cluster]
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block [$net getName]_leaf_split$index]
      $leaf_net setSigType CLOCK
      foreach entry $cluster {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [input_iterm $buffer] connect $net
      [output_iterm $buffer] connect $leaf_net
      lappend added $buffer
    }
    utl::report "eco round: [llength $entries] registers on [$net getName] moved to [llength $clusters] leaf $master"
  }
  return $added
}

# the cell that drives a clock net, or NULL
proc net_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next larger size of a cell, or none.
proc larger_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> function drive]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    set candidate ${function}_$larger
    if {$larger > $drive && [[ord::get_db] findMaster $candidate] ne "NULL"
        && [get_lib_cells -quiet */$candidate] ne ""} {
      return $candidate
    }
  }
  return ""
}

# Paths still within the setup margin once cells are sized can run
# through a gate at its largest size that drives a long run with a slow
# edge (in the partition a nor2_2 drove 120 fF at 0.78 ns of slew into the
# egress output's hold muxes). Such a driver gets a buffer beside it.
proc weak_driver_nets {margin slew} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [larger_size [[$inst getMaster] getName]] ne ""} continue
      if {[get_property $pin slew_max] < $slew} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  utl::report "eco round: [llength $nets] drivers over [format %.2f $slew] ns of slew on paths within [format %.2f $margin] ns"
  return $nets
}

set antenna_splits 0
set slew_splits 0
set clock_leaves 0
remove_fillers
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set clones [split_clock_fanout $eco(clock_fanout)]
set touched_nets {}
foreach clone $clones {
  foreach iterm [$clone getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
set splits [split_antenna_nets [antenna_violations $reports/5_3_round.before.antennas.txt] \
  $eco(antenna_buffer) $eco(antenna_share)]
set slew_nets [pin_nets [slew_violations $reports/5_3_round.before.checks.txt]]
foreach net [far_macro_outputs $eco(macro_output_span)] {
  if {$net ni $slew_nets} {
    lappend slew_nets $net
  }
}
lappend splits {*}[buffer_slew_nets $slew_nets $eco(slew_buffer)]
lappend splits {*}[buffer_slow_clock_pins $eco(clock_pin_slew) $eco(clock_leaf_buffer) \
  $eco(leaf_size) $eco(leaf_diameter)]
foreach buffer $splits {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
if {$eco(weak_driver_slew) > 0} {
  set weak [buffer_slew_nets [weak_driver_nets $eco(weak_driver_margin) $eco(weak_driver_slew)] $eco(weak_driver_buffer)]
  foreach buffer $weak {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets $net
      }
    }
  }
  if {[llength $weak]} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
}
# Inputs named in eco(input_hold_extra) get a larger hold margin: their
# budget in this session only is made earlier by the extra margin, against
# the reference register that the constraints keep in the variable named
# by eco(input_reference).
foreach {pattern extra} $eco(input_hold_extra) {
  set ports [get_ports $pattern -filter "direction == input"]
  if {[llength $ports] == 0} {
    utl::error FLW 66 "eco(input_hold_extra): no input port matches $pattern"
  }
  set_input_delay {*}[set ::$eco(input_reference)] -min [expr {-$extra}] $ports
  utl::report "eco round: [llength $ports] inputs $pattern held [format %.3f $extra] ns earlier for hold repair"
}
# repair_timing's own count of inserted hold buffers (RSZ-0032) fell short
# of the holdN cells that it added in this session, so they are counted
# by name as well.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set hold_before [hold_buffer_count]
repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
utl::report "eco round: inserted [expr {[hold_buffer_count] - $hold_before}] hold buffers, counted by name"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::report "eco round: [llength $changed] cells added or resized"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets $touched_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco round: [llength $nets] nets routed again"

global_route -end_incremental
filler_placement $route(fill_cells)
global_connect
detailed_route -output_drc $reports/5_3_round_drc.rpt -output_maze $build/logs/5_3_round_maze.log \
  -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1
set violations [check_antennas -report_file $reports/5_3_round_antennas.txt]
utl::report "eco round: $violations antenna violations after routing"

# Long nets of the new cells can break an antenna rule once routed. Each
# pass cuts them with a buffer, as above, and routes their nets again.
for {set pass 1} {$violations > 0 && $pass <= $eco(antenna_passes)} {incr pass} {
  remove_fillers
  global_route -start_incremental
  set buffers [split_antenna_nets [antenna_violations $reports/5_3_round_antennas.txt] \
    $eco(antenna_buffer) $eco(antenna_share)]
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
  set nets {}
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $route(fill_cells)
  global_connect
  detailed_route -output_drc $reports/5_3_round_drc.rpt -output_maze $build/logs/5_3_round_maze.log \
    -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1
  set violations [check_antennas -report_file $reports/5_3_round_antennas.txt]
  utl::report "eco round: $violations antenna violations after antenna pass $pass"
}

global_connect
check_supplies
write_db $build/5_3_eco.odb
