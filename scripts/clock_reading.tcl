# Reading of one level's clock tree, one corner per session (sta, as
# scripts/flat_timing.tcl loads it). It judges nothing: it prints where the
# level's registers and SRAMs see clk_core, grouped by the branch of the
# tree that clocks them, how far the SRAM taps lead the registers that
# face them, and which paths the level's hold buffers (holdN) sit on. The
# top is read on the flat netlist of both levels, the partition alone with
# its own constraints. Any input that is missing, or a report line that
# can't be read, stops it with exit 1.
#
#   LEVEL=top CORNER=slow|fast CHAN_BUILD=... TOP_BUILD=... [CELL_LIB=...] sta scripts/clock_reading.tcl
#   LEVEL=chan CORNER=slow|fast CHAN_BUILD=... [CELL_LIB=...] sta scripts/clock_reading.tcl
#
# make clock-reading and clock-reading-chan run it on the ECO's folders at
# both corners (scripts/checks.mk).
source flow/config/platform.tcl
sta::set_thread_count 4

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# level read, top or chan
set own [setting LEVEL top]
if {$own ni {top chan}} {
  puts "ERROR LEVEL is top or chan, not $own"
  exit 1
}
set corner [setting CORNER slow]
set chan_build [setting CHAN_BUILD build/chan_eco]
set top_build [setting TOP_BUILD build/top_eco]
set sdc [setting SDC constraints/rlt_$own.func.sdc]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set macros {}
foreach level {rlt_chan rlt_top} {
  source flow/config/$level/synth.tcl
  lappend macros {*}$synth(macros)
}
set macros [lsort -unique $macros]
set libraries [list [string map [list CORNER $corner] [setting CELL_LIB $platform(cell_lib,$corner)]]]
foreach macro $macros {
  lappend libraries [sram_file $macro lib $corner]
}
set builds [expr {$own eq "top" ? [list $chan_build $top_build] : [list $chan_build]}]
set inputs [concat $libraries [list $sdc]]
foreach build $builds {
  lappend inputs $build/final.v $build/6_final_$corner.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "ERROR missing $file"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach build $builds {
  read_verilog $build/final.v
}
link_design rlt_$own
if {$own eq "top"} {
  read_spef $top_build/6_final_$corner.spef
  foreach partition $partitions {
    read_spef -path $partition $chan_build/6_final_$corner.spef
  }
} else {
  read_spef $chan_build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc
# clk_reg and clk_core share no period; each query of a crossing says so
suppress_msg 1010
set_propagated_clock [all_clocks]
set arrival [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
puts "level $own, corner $corner ($arrival), [join $builds {, }], $sdc"

# The chain of cells from a clock pin back to the clock port: each step is
# the cell that drives the net of the pin before.
proc clock_chain {pin} {
  set chain {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && !is_hierarchical"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      error "clock chain: [get_full_name $cell] ([get_property $cell ref_name]) has no input A or CLK"
    }
    lappend chain [list [get_full_name $cell] [get_property $cell ref_name] [get_property $driver $::arrival] \
      [get_property $pin $::arrival]]
  }
  return $chain
}

# The step that a tap span hangs from: above the cell at index, past the
# buffers of its own span (clock_tap_NAME_pin, clock_tap_NAME_spanN). A
# driver named clock_tap_ is the span of another gate or SRAM.
proc tap_driver {chain index} {
  set span ""
  foreach step [lrange $chain [expr {$index + 1}] end] {
    if {![regexp {^(?:u_chan\d/)?(clock_tap_.*)_(?:pin|span\d+)$} [lindex $step 0] -> name]} {
      return $step
    }
    if {$span eq ""} {
      set span $name
    } elseif {$name ne $span} {
      return $step
    }
  }
  return [list - - 0.0 0.0]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [format "%7.3f %7.3f %7.3f %6.3f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# placed location of each of the level's instances (um), which sta doesn't
# read: written from the level's final database by scripts/clock_positions.tcl
set positions [setting POSITIONS build/checks_eco/${own}_positions.txt]
if {![file exists $positions]} {
  puts "ERROR missing $positions"
  exit 1
}
set channel [open $positions]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} {
    puts "ERROR unread line in $positions: $line"
    exit 1
  }
  set place([lindex $line 0]) [lrange $line 1 2]
}
close $channel
proc where {name} {
  if {![info exists ::place($name)]} {
    return "(-)"
  }
  return [format "(%.0f %.0f)" {*}$::place($name)]
}
proc centre {names} {
  set xs {}
  set ys {}
  foreach name $names {
    if {[info exists ::place($name)]} {
      lassign $::place($name) x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return "(-)"
  }
  return [format "centre (%.0f %.0f) box (%.0f %.0f)-(%.0f %.0f)" \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# every clk_core clock pin, by level, kind and branch
# (all_registers may give a pin once for each clock edge that reaches it,
# so the pins are taken once by name)
set rows {}
set counted {}
foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk_core]] {
  set name [get_full_name $pin]
  if {[dict exists $counted $name]} continue
  dict set counted $name 1
  set cell [get_cells -of_objects $pin]
  set level [expr {[string match u_chan?/* $name] ? [lindex [split $name /] 0] : $own}]
  set kind [expr {[get_property $cell ref_name] in $::macros ? "SRAM" : "register"}]
  set chain [clock_chain $pin]
  set gate "-"
  set tap "-"
  foreach step $chain {
    lassign $step inst ref
    if {$gate eq "-" && [string match sg13g2_*lgcp* $ref]} {
      set gate $inst
    }
    if {[regexp {^(?:u_chan\d/)?clock_tap_(.*)_(?:pin|span\d+)$} $inst -> tapped]} {
      set tap $tapped
    }
  }
  set leaf [lindex $chain 0 0]
  lappend rows [list $level $kind $gate $tap $leaf [get_property $pin $arrival] $name [get_full_name $cell] $chain]
}
puts "clock pins [llength $rows]"

# per level and kind
set groups {}
foreach row $rows {
  lassign $row level kind gate tap leaf time
  dict lappend groups "[expr {$level eq $own ? $own : "partition"}] $kind" $time
  if {$level ne $own} {
    dict lappend groups "$level $kind" $time
  }
}
puts [format "%-28s %6s %7s %7s %7s %6s" group pins min mean max spread]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "GROUP %-22s %6d %s" $key [llength $values] [spread $values]]
}

# the level's registers by gate: ungated registers as one branch
set branches {}
set members {}
set gate_tap {}
foreach row $rows {
  lassign $row level kind gate tap leaf time name cell chain
  if {$level ne $own || $kind ne "register"} continue
  dict lappend branches $gate $time
  dict lappend members $gate $cell
  if {$gate ne "-"} {
    # the gate's clock input, the first cell above it and the tap's driver
    set index [lsearch -exact -index 0 $chain $gate]
    dict set gate_tap $gate [list [lindex $chain $index 3] [lindex $chain [expr {$index + 1}]] [tap_driver $chain $index]]
  }
}
set ordered [lsort -real -index 1 [lmap key [dict keys $branches] {
  set values [dict get $branches $key]
  list $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}]]
foreach item $ordered {
  set key [lindex $item 0]
  set values [dict get $branches $key]
  set above "-"
  if {[dict exists $gate_tap $key]} {
    lassign [dict get $gate_tap $key] input driver hung
    set above [format "gate at %s, CLK at %.3f, driven by %s at %.3f, hung on %s at %.3f" [where $key] $input \
      [lindex $driver 0] [lindex $driver 2] [lindex $hung 0] [lindex $hung 2]]
  }
  puts [format "BRANCH %-44s %5d %s  registers %s; %s" $key [llength $values] [spread $values] \
    [centre [lsort -unique [dict get $members $key]]] $above]
}

# SRAMs: their tap and their lead over the registers that face them (those
# that launch into the SRAM's driven inputs, as the tree stage counts them)
proc facing {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "facing: no cell $name"
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && !is_hierarchical"]
    if {$driver eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    lappend inputs $pin
  }
  if {![llength $inputs]} {
    return {}
  }
  return [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_clock]} continue
    set pin
  }]
}
foreach row $rows {
  lassign $row level kind gate tap leaf time name cell chain
  if {$kind ne "SRAM" || $level ne $own} continue
  set registers [lsort -unique [facing $cell]]
  if {![llength $registers]} {
    puts "ERROR no register faces $cell"
    exit 1
  }
  set times [lmap pin $registers {get_property $pin $arrival}]
  set hung [tap_driver $chain -1]
  puts [format "SRAM %-44s %7.3f at %s, facing %4d registers mean %7.3f lead %6.3f, hung on %s at %.3f, leaf %s" \
    $name $time [where $cell] [llength $registers] [mean $times] [expr {[mean $times] - $time}] \
    [lindex $hung 0] [lindex $hung 2] $leaf]
}

# the earliest and latest registers of the level, each with its gate and leaf driver
set own_rows [lsort -real -index 5 [lmap row $rows {
  if {[lindex $row 0] ne $own || [lindex $row 1] ne "register"} continue
  set row
}]]
foreach {label range} {EARLY {0 9} LATE {end-9 end}} {
  foreach row [lrange $own_rows {*}$range] {
    lassign $row level kind gate tap leaf time name cell
    puts [format "%s %7.3f %-50s at %s gate %s leaf %s" $label $time $name [where $cell] $gate $leaf]
  }
}

# The level's hold buffers: for each, the worst hold path through it, with
# its launch and capture clock arrivals. Paths are grouped by where they
# start and end.
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[\d+\]$} $name {} name
    return "port $name"
  }
  set cell [get_cells -of_objects $pin]
  set prefix [expr {[string match u_chan?/* $name] ? "partition" : $::own}]
  if {[get_property $cell ref_name] in $::macros} {
    return "$prefix SRAM"
  }
  return "$prefix register [get_property $pin lib_pin_name]"
}

# clock arrival at the register or SRAM of an endpoint, 0 at a port
proc clock_of {pin} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $other lib_pin_name] in {CLK A_CLK}} {
      return [get_property $other $::arrival]
    }
  }
  error "no clock pin beside [get_full_name $pin]"
}

# each register's gate ("-" for none), by instance name
set gate_of {}
foreach row $rows {
  lassign $row level kind gate tap leaf time name cell
  dict set gate_of $cell $gate
}
proc branch_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::gate_of $cell]} {
    return other
  }
  return [dict get $::gate_of $cell]
}

set hold_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*" hold*]
puts "$own hold buffers [llength $hold_cells]"
set classes {}
set seen {}
foreach cell $hold_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    dict incr classes "no path" 1
    continue
  }
  set end [lindex $ends 0]
  # read the path end before any other query, which may free it
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set key "[get_full_name $start_pin] [get_full_name $end_pin]"
  set class "[place_of $start_pin] -> [place_of $end_pin]"
  set same [expr {[branch_of $start_pin] eq [branch_of $end_pin] ? "same branch" : "across branches"}]
  dict incr classes $class 1
  if {[string match "$own register*" $class]} {
    dict incr classes "$class, $same" 1
  }
  if {[dict exists $seen $key]} continue
  # a port launches at its data arrival (the input delay counts from the
  # port budgets' reference clock pin)
  if {[get_property $start_pin is_port]} {
    set launch [get_property $start_pin $::arrival]
  } else {
    set launch [clock_of $start_pin]
  }
  set capture [clock_of $end_pin]
  dict set seen $key [list $class $slack $launch $capture $same]
}
foreach class [lsort [dict keys $classes]] {
  puts [format "HOLD %-60s buffers %4d" $class [dict get $classes $class]]
}
# distinct paths: slack, launch early, capture late, capture minus launch
set by_class {}
dict for {key values} $seen {
  lassign $values class slack launch capture same
  dict lappend by_class $class [list $slack $launch $capture [expr {$capture - $launch}]]
}
set by_branch {}
dict for {key values} $seen {
  lassign $values class slack launch capture same
  if {![string match "$own register*" $class]} continue
  dict lappend by_branch "[lindex $class end] $same" [expr {$capture - $launch}]
}
dict for {key skews} $by_branch {
  puts [format "HOLDBRANCH %-30s paths %4d skew(capture-launch) %s" $key [llength $skews] [spread $skews]]
}
dict for {class items} $by_class {
  set skews [lmap item $items {lindex $item 3}]
  set slacks [lmap item $items {lindex $item 0}]
  puts [format "HOLDPATHS %-44s paths %4d skew(capture-launch) %s slack %s" $class [llength $items] \
    [spread $skews] [spread $slacks]]
}
set listed [lsort -real -decreasing -index 6 [lmap {key values} $seen {
  concat [list $key] $values [list [expr {[lindex $values 3] - [lindex $values 2]}]]
}]]
foreach item [lrange $listed 0 14] {
  lassign $item key class slack launch capture same
  puts [format "HOLDPATH %-36s slack %6.3f launch %6.3f capture %6.3f  %s (%s)" $class $slack $launch $capture $key $same]
}
puts "DONE"
