# One round of the kit update's ECO on a routed database, timed on the
# update's extraction of that database (eco/extract.tcl). Only new and
# resized cells move, and only their nets are routed again.
source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source eco/update.tcl
source eco/replace.tcl
set source $::env(ECO_FROM)
set spef $::env(ECO_SPEF)
set name $::env(ECO_NAME)
# New cells are named after the round (eco1_, eco2_), since a Verilog
# name can't start with the round's digit.
regexp {^(\d+)} $name -> round
set prefix eco$round
read_update_stage $source later
set block [ord::get_db_block]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set reports $build/reports
file mkdir $reports

foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
read_stage_constraints
report_corner_summary $reports/$name.before.timing.txt
write_report $reports/$name.before.paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 10
}
write_report $reports/$name.before.checks.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
check_antennas -report_file $reports/$name.before.antennas.txt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Pins over the slew or capacitance limit, from report_check_types' list
# of violators. An SRAM's data output over its capacitance limit has no
# larger size, so it gets a buffer beside its pin.
proc slew_violations {file} {
  set channel [open $file]
  set section ""
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {[string match *VIOLATED* $line]} {
      if {$section eq "" || ![regexp {^(\S+)\s} $line -> pin]} {
        close $channel
        utl::error FLW 85 "check report $file: a violation outside a section"
      }
      if {$section in {slew capacitance} && $pin ni $found} {
        lappend found $pin
      }
    }
  }
  close $channel
  return $found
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
        utl::error FLW 86 "antenna report $file: a violation outside a net and pin"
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
# the pin, drives the pin, so that each part of the run charges a gate of
# its own.
proc split_antenna_nets {violations master share} {
  global prefix
  set block [ord::get_db_block]
  set added {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set sink NULL
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst ne "NULL"} {
      set sink [$inst findITerm [file tail $pin_name]]
    }
    if {$net eq "NULL" || $sink eq "NULL"} {
      utl::error FLW 87 "antenna net $net_name or pin $pin_name not found"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 88 "antenna net $net_name has no driving cell"
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$sink getAvgXY] found sx sy
    set index [incr ::eco_index]
    set x [expr {int($dx + $share * ($sx - $dx))}]
    set y [expr {int($dy + $share * ($sy - $dy))}]
    set buffer [new_cell $master ${prefix}_antenna$index [list $x $y]]
    set split_net [odb::dbNet_create $block ${net_name}_${prefix}_antenna$index]
    [signal_iterm $buffer INPUT] connect $net
    [signal_iterm $buffer OUTPUT] connect $split_net
    $sink disconnect
    $sink connect $split_net
    utl::report "eco: $net_name split by a $master before $pin_name"
    lappend added $buffer
  }
  return $added
}

# A buffer right beside the driver takes over the net's loads, so that the
# driver sees only the buffer's gate.
proc buffer_beside_driver {net master} {
  global prefix
  set block [ord::get_db_block]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    utl::error FLW 90 "net [$net getName] has no driving cell or no load"
  }
  lassign [$driver getAvgXY] found x y
  set index [incr ::eco_index]
  set buffer [new_cell $master ${prefix}_split$index [list [expr {int($x)}] [expr {int($y)}]]]
  set split_net [odb::dbNet_create $block [$net getName]_${prefix}_split$index]
  foreach load $loads {
    $load disconnect
    $load connect $split_net
  }
  [signal_iterm $buffer INPUT] connect $net
  [signal_iterm $buffer OUTPUT] connect $split_net
  utl::report "eco: [$net getName] buffered by a $master beside [[$driver getInst] getName]"
  return $buffer
}

proc pin_net {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 89 "net of [get_full_name $pin] not found"
  }
  return $net
}

# A net whose driver can't hold the slew over its wires gets the driver's
# next allowed size, or else a buffer beside the driver.
proc repair_slew_nets {pins master} {
  set nets {}
  foreach pin $pins {
    set net [pin_net [get_pins $pin]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set touched {}
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 90 "slew net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set size [allowed_size [[$inst getMaster] getName]]
    if {$size ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      utl::report "eco: [$net getName] driven by [$inst getName], sized up to $size"
      lappend touched $inst
    } else {
      lappend touched [buffer_beside_driver $net $master]
    }
  }
  return $touched
}

# SRAM outputs with a load farther than span um from the pin. The macros'
# data outputs allow 64 fF, about 270 um of wire with the update's
# capacitance, and sign-off's extraction reads slightly above the ECO's
# own, so a far load gets a buffer beside the pin before it nears the limit.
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

# Register outputs with a load farther than span um from the register. The
# scan chains, ordered by clock branch, hop from one branch to the next
# across the level, and such a hop hangs a long wire on a flop's output:
# after the update sign-off read 300.5 fF (at most 300) on
# u_egress.g_entry[4].entry_q[112]'s output, whose 1,336 um hop reaches
# u_fdq.g_entry[2].entry_q[1]. The far loads get a buffer beside the
# register, and the near ones stay on its output.
proc split_far_register_loads {span master} {
  global prefix
  set block [ord::get_db_block]
  set reach [expr {$span * [$block getDbUnitsPerMicron]}]
  set buffers {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isSequential] || [$cell isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set far {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
          lappend far $load
        }
      }
      if {![llength $far]} continue
      set index [incr ::eco_index]
      set buffer [new_cell $master ${prefix}_split$index [list [expr {int($x)}] [expr {int($y)}]]]
      set split_net [odb::dbNet_create $block [$net getName]_${prefix}_split$index]
      foreach load $far {
        $load disconnect
        $load connect $split_net
      }
      [signal_iterm $buffer INPUT] connect $net
      [signal_iterm $buffer OUTPUT] connect $split_net
      utl::report "eco: [llength $far] loads of [$net getName] over $span um away buffered by a $master beside [$inst getName]"
      lappend buffers $buffer
    }
  }
  return $buffers
}

# Paths that still miss the setup margin once cells are sized can run
# through a gate at its largest size that drives a long wire with a slow
# edge (at the top an o21ai_1 drove 0.08 pF at 1.15 ns of slew). Such a
# driver gets a buffer beside it, which repair_timing would otherwise add
# with the buffering that is left out here.
proc buffer_weak_drivers {margin slew master} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock] || [allowed_size [[$inst getMaster] getName]] ne ""} continue
      if {[get_property $pin slew_max] < $slew} continue
      set net [pin_net $pin]
      if {$net ni $drivers} {
        lappend drivers $net
      }
    }
  }
  set added {}
  foreach net $drivers {
    lappend added [buffer_beside_driver $net $master]
  }
  utl::report "eco: [llength $added] drivers over [format %.2f $slew] ns of slew on failing paths buffered"
  return $added
}

# Unchanged cells are locked while the changed ones are legalized.
proc legalize {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

proc unroute {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The top's incremental route stopped with GRT-0232 once its hold buffers
# crowded the channels beside the partitions' inputs, where the routed
# nets already use most of the capacity that the adjustments leave. With
# overflow allowed, GRT-0115 warns of it and detailed routing resolves it.
# No congestion report file is asked for, since this OpenROAD writes it
# under a garbled name in the working folder.
# A round that changed nothing still ends the incremental global route,
# and in the partition's second round that dropped the wires of five nets
# beside the east-edge inputs without routing them again (sign-off's
# routing check: 5 of 29,603 signal nets open). Any signal net left without
# a wire is therefore counted, and detailed routing runs whenever there is
# one.
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

proc route_again {rerouted} {
  global route reports build name
  global_route -end_incremental -allow_congestion
  filler_placement $route(fill_cells)
  global_connect
  set unwired [unwired_nets]
  utl::report "eco: $unwired signal nets without wires after global routing"
  if {$rerouted || $unwired} {
    detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $build/logs/${name}_maze.log \
      -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1
  }
  set unwired [unwired_nets]
  if {$unwired} {
    utl::error FLW 102 "$unwired signal nets without wires after detailed routing"
  }
  return [check_antennas -report_file $reports/${name}_antennas.txt]
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set eco_index 0
remove_fillers
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# banned cells
set touched_nets [replace_banned]

# slew and antennas of the database as read
set splits [split_antenna_nets [antenna_violations $reports/$name.before.antennas.txt] \
  $eco(antenna_buffer) $eco(antenna_share)]
lappend splits {*}[repair_slew_nets [slew_violations $reports/$name.before.checks.txt] $eco(slew_buffer)]
foreach net [far_macro_outputs $eco(macro_output_span)] {
  lappend splits [buffer_beside_driver $net $eco(slew_buffer)]
}
lappend splits {*}[split_far_register_loads $eco(register_output_span) $eco(slew_buffer)]
foreach buffer $splits {
  lappend touched_nets {*}[signal_nets $buffer]
}

# setup and hold
# Buffering is left out: on the routed database the resizer builds its
# trees from global routes, and stopped with RSZ-0074 on a fanout net
# whose route it found to one pin of five.
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering
size_input_paths slow $eco(input_setup_margin)
if {$eco(weak_driver_slew) > 0} {
  foreach buffer [buffer_weak_drivers $eco(setup_margin) $eco(weak_driver_slew) $eco(weak_driver_buffer)] {
    lappend touched_nets {*}[signal_nets $buffer]
  }
}
set hold_before [hold_buffer_count]
repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
utl::report "eco: [expr {[hold_buffer_count] - $hold_before}] hold buffers inserted"

if {[llength [banned_instances]]} {
  utl::error FLW 91 "[llength [banned_instances]] banned instances remain after repair"
}

set changed {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::report "eco: [llength $changed] cells added or resized"
legalize $changed

set nets $touched_nets
foreach inst $changed {
  lappend nets {*}[signal_nets $inst]
}
set nets [lsort -unique $nets]
unroute $nets
utl::report "eco: [llength $nets] nets routed again"
set violations [route_again [llength $nets]]
utl::report "eco: $violations antenna violations after routing"

# Rerouted long nets can break an antenna rule again. Each pass cuts them
# with a buffer and routes their nets again.
for {set pass 1} {$violations > 0 && $pass <= $eco(antenna_passes)} {incr pass} {
  remove_fillers
  global_route -start_incremental
  set buffers [split_antenna_nets [antenna_violations $reports/${name}_antennas.txt] \
    $eco(antenna_buffer) $eco(antenna_share)]
  legalize $buffers
  set nets {}
  foreach buffer $buffers {
    lappend nets {*}[signal_nets $buffer]
  }
  unroute $nets
  set violations [route_again [llength $nets]]
  utl::report "eco: $violations antenna violations after antenna pass $pass"
}

global_connect
check_supplies
write_db $build/$name.odb
