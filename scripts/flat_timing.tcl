source flow/config/platform.tcl
sta::set_thread_count 4

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER slow]
set chan_build [setting CHAN_BUILD build/chan]
set top_build [setting TOP_BUILD build/top]
set file(chan_netlist) [setting CHAN_NETLIST $chan_build/final.v]
set file(top_netlist) [setting TOP_NETLIST $top_build/final.v]
set file(chan_spef) [setting CHAN_SPEF $chan_build/6_final_$corner.spef]
set file(top_spef) [setting TOP_SPEF $top_build/6_final_$corner.spef]
set file(sdc) [setting SDC constraints/rlt_top.func.sdc]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}

set limit(unannotated) 0
set limit(unlinked) 0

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

# kit views of the corner
set macros {}
foreach level {rlt_chan rlt_top} {
  source flow/config/$level/synth.tcl
  lappend macros {*}$synth(macros)
}
# CELL_LIB names other cell views, with CORNER in place of the corner
set file(cell_lib) [string map [list CORNER $corner] [setting CELL_LIB $platform(cell_lib,$corner)]]
set libraries [list $file(cell_lib)]
foreach macro [lsort -unique $macros] {
  lappend libraries [sram_file $macro lib $corner]
}

puts "corner $corner, cells $file(cell_lib)"
set missing 0
foreach key {chan_netlist top_netlist chan_spef top_spef sdc} {
  if {![file exists $file($key)]} {
    result FAIL "missing $key $file($key)"
    incr missing
  }
}
foreach library $libraries {
  if {![file exists $library]} {
    result FAIL "missing Liberty $library"
    incr missing
  }
}
if {$missing == 0} {
  result PASS "inputs present"
}
foreach key {chan_netlist top_netlist sdc} {
  if {![file exists $file($key)]} {
    puts FAIL
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}

# both levels, the partition as the module behind its four instances
read_verilog $file(chan_netlist)
read_verilog $file(top_netlist)
link_design rlt_top

set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} continue
  lappend unlinked [get_full_name $inst]
}
result [verdict [expr {[llength $unlinked] <= $limit(unlinked)}]] \
  [string trim "unlinked instances [llength $unlinked] (limit $limit(unlinked)) [lrange $unlinked 0 4]"]

set found {}
foreach partition $partitions {
  set inst [get_cells -quiet $partition]
  if {[llength $inst] == 1 && [get_property $inst ref_name] eq "rlt_chan" && [get_property $inst is_hierarchical]} {
    lappend found $partition
  }
}
result [verdict [expr {[llength $found] == [llength $partitions]}]] "partitions linked to the netlist [join $found {, }]"

set spef_copies $partitions

# A bad case changes the parasitics to be read, or the constraints in a
# proc case_constraints that runs once the SDC has been read.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case $::env(CASE)"
  source $::env(CASE)
}

# The top's parasitics go first: each partition's port nets are then added
# to the top's networks at the partition pins, where reading the top last
# would replace them.
proc read_parasitics {spef path} {
  sta::redirect_string_begin
  if {$path eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $path $spef} message]
  }
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    puts $text
  }
  return $warnings
}

set spef_warnings 0
set read 0
if {[file exists $file(top_spef)]} {
  incr spef_warnings [read_parasitics $file(top_spef) ""]
  incr read
}
if {[file exists $file(chan_spef)]} {
  foreach partition $spef_copies {
    incr spef_warnings [read_parasitics $file(chan_spef) $partition]
    incr read
  }
}
result [verdict [expr {$spef_warnings == 0 && $read == 5}]] "parasitics read for [expr {$read == 5 ? "both levels" : "$read of 5 netlists"}], $spef_warnings warnings"

# The func SDC as the flow reads it once the tree is built. Its port
# budgets count from the register at the mean clock arrival, which is
# measured when the SDC is read, so the parasitics go first. Every warning
# while it is read is an error, so that a name that matches nothing stops
# the run.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
  error "while reading $::file(sdc): $message"
}
set sdc_failed [catch {read_sdc $file(sdc)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn
if {$sdc_failed} {
  result FAIL "constraints $file(sdc): $message"
  puts FAIL
  exit 1
}
if {[llength [info procs case_constraints]]} {
  case_constraints
}
set_propagated_clock [all_clocks]

# In the flat netlist the SDC's mean clock arrival counts the partitions'
# registers and the SRAMs as well, so the port budgets may count from
# another register than in the top's own timing.
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# unannotated drivers, less those that drive nothing (the tree's dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set heading ""
set listed {unannotated {} partial {}}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set heading [expr {$partially eq "" ? "unannotated" : "partial"}]
    set counted($heading) $count
  } elseif {$heading ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $heading $name
  } elseif {$heading eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    set heading unparsed
  }
}
if {$heading eq "unparsed" || ![info exists counted(unannotated)] || ![info exists counted(partial)]
    || $counted(unannotated) != [llength [dict get $listed unannotated]]
    || $counted(partial) != [llength [dict get $listed partial]]} {
  result FAIL "parasitic annotation report not understood: [lrange [split $annotation \n] 0 9]"
} elseif {$counted(unannotated) + $counted(partial) > 10000} {
  # Each listed driver's fanout is looked up below. The clock gates' trees
  # give release 1.1 about 1,640 dummy loads (clkload*) that drive nothing,
  # so the bound on the list is set well above that.
  result FAIL "unannotated drivers $counted(unannotated), partially annotated $counted(partial):\
    [lrange [dict get $listed unannotated] 0 9] [lrange [dict get $listed partial] 0 4]"
} else {
  set loaded {}
  set dangling 0
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  result [verdict [expr {[llength $loaded] <= $limit(unannotated)}]] \
    [string trim "unannotated drivers with loads [llength $loaded] (limit $limit(unannotated)), without loads $dangling [lrange $loaded 0 4]"]
}

# Clock arrival, early and late at this corner, at the registers and SRAMs
# of each level, at the registers on the top's data ports, at the first
# cell inside each partition's clock pin and at the port budgets'
# reference pins. This
# shows how the top's tree meets the partitions' trees.
set macro_cells [lsort -unique $macros]
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs [get_ports -quiet -filter "direction == output" {ch* dec_* bm_wdata_out* reg_*}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]

set groups {}
foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk_core]] {
  set name [get_full_name $pin]
  set level [expr {[string match u_chan?/* $name] ? "partition" : "top"}]
  set cell [get_cells -of_objects $pin]
  set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  if {[get_property $cell ref_name] in $macro_cells} {
    dict lappend groups "$level SRAM clock pins" $times
    continue
  }
  dict lappend groups "all registers" $times
  dict lappend groups "$level registers" $times
  if {[get_full_name $cell] in $port_registers} {
    dict lappend groups "$level port registers" $times
  }
}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_nets $partition/clk_core] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      dict lappend groups "$partition clock input" [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict lappend groups "$clock reference pin" [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc spread {values} {
  return [format "min %.3f mean %.3f max %.3f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach group {{all registers} {partition registers} {top registers} {partition port registers}
               {top port registers} {top SRAM clock pins} {partition SRAM clock pins}
               {u_chan0 clock input} {u_chan1 clock input} {u_chan2 clock input} {u_chan3 clock input}
               {clk_core reference pin}} {
  if {![dict exists $groups $group]} {
    result FAIL "clk_core arrival at $group: none found"
    continue
  }
  set pairs [dict get $groups $group]
  puts [format "clk_core arrival at %s, %d pins: early %s, late %s ns" $group [llength $pairs] \
    [spread [lmap pair $pairs {lindex $pair 0}]] [spread [lmap pair $pairs {lindex $pair 1}]]]
}
set late_means {}
foreach level {top partition} {
  set values [lmap pair [dict get $groups "$level registers"] {lindex $pair 1}]
  dict set late_means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "clk_core late mean, top registers against partition registers: %+.3f ns" \
  [expr {[dict get $late_means top] - [dict get $late_means partition]}]]

# paths through the partitions' pins, which neither level's own timing
# sees whole
set boundary [get_pins -quiet [lmap partition $partitions {string cat $partition /*}]]

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return "$start to $end"
}

# the arguments that give report_checks the same path
proc same_path {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    set from [get_ports [get_full_name $start]]
  } else {
    set from [get_cells -of_objects $start]
  }
  return [list -from $from -to [get_property $path_end endpoint]]
}

set reports {}
foreach {label side} {setup max hold min} {
  foreach {scope through} [list all {} crossing [list -through $boundary]] {
    set path_end [worst_path $side {*}$through]
    if {$path_end eq ""} {
      result FAIL "$label $scope no path found"
      continue
    }
    set slack [get_property $path_end slack]
    result [verdict [expr {$slack >= 0}]] [format "%s %-8s worst %8.3f ns  %s" $label $scope $slack [describe $path_end]]
    lappend reports $label $scope $side [concat [same_path $path_end] $through]
  }
  foreach partition $partitions {
    set path_end [worst_path $side -through [get_pins $partition/*]]
    if {$path_end eq ""} {
      result FAIL "$label $partition no path through its pins"
      continue
    }
    set slack [get_property $path_end slack]
    result [verdict [expr {$slack >= 0}]] [format "%s %-8s worst %8.3f ns  through its pins" $label $partition $slack]
  }
}

foreach {label scope side selection} $reports {
  puts "\nworst $label path, $scope"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 {*}$selection
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
