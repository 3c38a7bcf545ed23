# Helpers of the stages from the clock tree on, which time the slow and the
# fast corner in one session.

proc read_corners {corners} {
  global platform synth views
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform(cell_lib,$corner)
    foreach macro $synth(macros) {
      read_liberty -corner $corner [sram_file $macro lib $corner]
    }
    foreach {block folder} [array get views] {
      read_liberty -corner $corner $folder/${block}_$corner.lib
    }
  }
}

# A stage that times on extracted parasitics reads its SPEF before the
# constraints (read_stage ODB later, read_spef, read_stage_constraints).
# The SDC takes the register nearest the mean clock arrival as its port
# budgets' reference while it is read, on the wires that the timer holds
# at that moment.
proc read_stage {odb {constraints now}} {
  read_corners {slow fast}
  read_db $odb
  apply_dont_use
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  if {$constraints eq "now"} {
    read_stage_constraints
  }
  set_wire_estimates
}

proc read_stage_constraints {} {
  global design
  read_constraints constraints/$design.func.sdc
}

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# setup and hold at each corner, one line each
proc report_corner_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach {label side} {setup max hold min} {
      lassign [corner_slack $corner $side] worst total
      puts $channel [format "%-5s %-6s wns %9.3f ns  tns %11.3f ns" $corner $label $worst $total]
    }
  }
  close $channel
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at every register clock pin of the core clock. The late
# arrival is the slow corner's and the early one the fast corner's.
proc register_clock_pins {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks $::cts(clock_port)]] {
    if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} continue
    lappend found $pin
  }
  return $found
}

proc report_clock_arrival {file} {
  set late {}
  set early {}
  set slews {}
  foreach pin [register_clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set channel [open $file w]
  puts $channel "register clock pins [llength $late]"
  puts $channel [format "slow arrival  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  puts $channel [format "fast arrival  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
    [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  puts $channel [format "slow clock slew max %6.3f ns" [tcl::mathfunc::max {*}$slews]]
  close $channel
}

proc macro_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# inputs of a macro that a signal drives, ties left out
proc driven_inputs {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    lappend found $pin
  }
  return $found
}

# clock pins of the registers that launch into a macro's inputs
proc facing_registers {inst} {
  set found {}
  foreach pin [get_fanin -to [driven_inputs $inst] -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

# Lead of each macro's clock over the registers that face it: late
# arrivals for the slow corner, early ones for the fast corner.
proc macro_leads {masters clock_pin} {
  set rows {}
  foreach inst [macro_instances $masters] {
    set pin [get_pins [$inst getName]/$clock_pin]
    set late {}
    set early {}
    foreach register [facing_registers $inst] {
      lappend late [get_property $register arrival_max_rise]
      lappend early [get_property $register arrival_min_rise]
    }
    lappend rows [list [$inst getName] [llength $late] \
      [get_property $pin arrival_max_rise] [expr {[mean $late] - [get_property $pin arrival_max_rise]}] \
      [get_property $pin arrival_min_rise] [expr {[mean $early] - [get_property $pin arrival_min_rise]}] \
      [get_property $pin slew_max]]
  }
  return $rows
}

proc report_macro_leads {file masters clock_pin} {
  set channel [open $file w]
  puts $channel [format "%-40s %9s %10s %10s %10s %10s %10s" macro registers "slow clk" "slow lead" \
    "fast clk" "fast lead" "clk slew"]
  foreach row [macro_leads $masters $clock_pin] {
    puts $channel [format "%-40s %9d %10.3f %10.3f %10.3f %10.3f %10.3f" {*}$row]
  }
  close $channel
}

# Worst hold slack at each macro input at each corner, and the hold
# buffers of the flow (named hold*) that drive those inputs.
proc report_macro_hold {file masters} {
  set pins {}
  foreach inst [macro_instances $masters] {
    lappend pins {*}[driven_inputs $inst]
  }
  set channel [open $file w]
  puts $channel "macro inputs [llength $pins]"
  foreach corner {slow fast} {
    set worst 1e9
    set failing 0
    foreach pin $pins {
      set paths [find_timing_paths -to $pin -path_delay min -scenes $corner]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
    puts $channel [format "%-5s hold worst %7.3f ns  failing %d" $corner $worst $failing]
  }
  set buffered 0
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [string match hold* [get_name [get_cells -of_objects $driver]]]} {
      incr buffered
    }
  }
  puts $channel "hold buffers on macro inputs $buffered"
  close $channel
}

# hold buffers of the flow and their share of the standard-cell area
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set total [expr {$total + $size}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set channel [open $file w]
  puts $channel [format "hold buffers %d, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
    $count $area [expr {100.0 * $area / $total}] $total]
  close $channel
}

# Parasitics of the routed layout at each corner, extracted with the kit's
# rules, which are nominal. Capacitance is scaled as the sign-off timer
# scales it for the RC spread of the corners.
set extraction(rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction(scale,slow) 1.12
set extraction(scale,typ) 1.0
set extraction(scale,fast) 0.88

proc read_extracted {corners spef} {
  global extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction(rules)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $extraction(scale,$corner) PF"] $text]
    close $channel
    if {[llength $corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

# Clock wires before routing, with one layer's resistance and capacitance
# as set_wire_estimates gives them (platform(layer_rc), the kit flow's
# correlated values), and the capacitance scaled for each corner as
# extraction scales it (extraction(scale,CORNER)). Timed with the nominal
# capacitance at every corner, the tree stage read the slow corner's
# clock wires 12% light against the routed ones.
proc set_clock_wire_rc {layer_name} {
  global extraction
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $micron}]
  # kohm and pF per um
  set resistance [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  foreach corner {slow fast} {
    set scaled [expr {$capacitance * $extraction(scale,$corner)}]
    set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $scaled
    utl::report [format "clock wires at %s: %.4g kohm/um, %.4g pF/um (%s)" $corner $resistance $scaled $layer_name]
  }
}

# repair_timing leaves paths from input ports alone, so the cells on those
# with less slack than margin (ns; 0 by default: those that fail) are
# sized up here, one drive step at a time while the slack at the endpoint
# improves. The paths are read first, since a change of the netlist leaves
# the timer's paths behind.
proc size_input_paths {corner {margin 0.0}} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 500 -slack_max $margin] {
    if {![get_property [get_property $path_end startpoint] is_port]} continue
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  set resized 0
  foreach path $paths {
    lassign $path endpoint cells
    set endpoint [get_pins $endpoint]
    foreach name $cells {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_(\d+)$} $master -> function drive]} continue
      foreach larger {2 4 8 16} {
        set candidate [get_lib_cells -quiet */${function}_$larger]
        if {$larger <= $drive || $candidate eq "" || [get_property [lindex $candidate 0] dont_use]} continue
        set before [get_property $endpoint slack_max]
        replace_cell $cell ${function}_$larger
        if {[get_property $endpoint slack_max] <= $before} {
          replace_cell $cell $master
        } else {
          incr resized
        }
        break
      }
    }
  }
  utl::report "input paths: [llength $paths] under [format %.3f $margin] ns of slack, $resized cells sized up"
}

# late mean of the hardened blocks' registers: each block's clock pin plus
# the mean arrival of its registers in the block's own final timing
proc block_register_mean {} {
  global cts
  set channel [open $cts(block_report)]
  set text [read $channel]
  close $channel
  if {![regexp {slow arrival\s+min\s+[0-9.]+\s+mean\s+([0-9.]+)} $text -> block_mean]} {
    utl::error FLW 52 "$cts(block_report) gives no mean clock arrival"
  }
  set pins [lmap inst [macro_instances $cts(blocks)] {get_pins [$inst getName]/$cts(block_clock_pin)}]
  return [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] + $block_mean}]
}

proc clock_delay_offset {} {
  return [expr {[mean [lmap pin [register_clock_pins] {get_property $pin arrival_max_rise}]] - [block_register_mean]}]
}

# The delay buffers ahead of the top's tree are sized one at a time, twice
# over, to the size that brings the top's registers nearest the blocks'
# registers at slow. Returns the offset before and after.
proc size_clock_delay {sizes} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay[0-9]+$} [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  set before [clock_delay_offset]
  foreach pass {1 2} {
    foreach name [lsort -dictionary $chain] {
      set cell [get_cells $name]
      set best [get_property $cell ref_name]
      set best_offset [clock_delay_offset]
      foreach size $sizes {
        replace_cell $cell $size
        set offset [clock_delay_offset]
        if {abs($offset) < abs($best_offset) - 0.001} {
          set best $size
          set best_offset $offset
        }
      }
      replace_cell $cell $best
    }
  }
  return [list $before [clock_delay_offset] [llength $chain]]
}

# input port behind a net, through buffers, or "" when a cell other than a
# buffer drives it
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc worst_hold {pins} {
  return [tcl::mathfunc::min 1e9 {*}[lmap pin $pins {get_property $pin slack_min}]]
}

# Hold buffers on paths from the listed input ports that keep more than the
# margin without them are taken out one at a time, the largest surplus
# first, and each removal is timed at its loads; one that leaves a load
# under the margin is put back. Returns the nets that need routing again
# and the report's lines.
proc remove_port_hold_buffers {patterns margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set port [driving_port [[$inst findITerm A] getNet]]
    if {$port eq ""} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set name [$inst getName]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set delay [expr {[get_property [get_pins $name/X] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    lappend candidates [list [expr {[worst_hold $loads] - $delay}] $name $port]
  }

  set names {}
  set lines {}
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate estimate name port
    if {$estimate < $margin} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set output [[$inst findITerm X] getNet]
    lappend names [[[$inst findITerm A] getNet] getName] [$output getName]
    set load_pins [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
    set before [worst_hold $load_pins]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      lappend lines [format "%-12s %-24s hold %+.3f ns: not removable" $name $port $before]
      continue
    }
    set after [worst_hold $load_pins]
    if {$after < $margin} {
      insert_buffer -load_pins $load_pins -buffer_cell $master -buffer_name hold_port -net_name hold_port_net
      lappend lines [format "%-12s %-24s hold %+.3f ns, %+.3f without: put back" $name $port $before $after]
    } else {
      incr removed
      lappend lines [format "%-12s %-24s hold %+.3f ns, %+.3f without: removed" $name $port $before $after]
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [list $nets $lines $removed [llength $candidates]]
}
