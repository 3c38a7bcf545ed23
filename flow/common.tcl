source flow/config/platform.tcl
set design $::env(DESIGN)
foreach file [lsort [glob flow/config/$design/*.tcl]] {
  source $file
}
set build $::env(BUILD_DIR)
set_thread_count 8

# kit views, and those of the hardened blocks that this level holds
proc read_lefs {} {
  global platform synth views
  read_lef $platform(tech_lef)
  read_lef $platform(cell_lef)
  foreach macro $synth(macros) {
    read_lef [sram_file $macro lef]
  }
  foreach {block folder} [array get views] {
    read_lef $folder/$block.lef
  }
}

proc read_libs {{corner slow}} {
  global platform synth views
  read_liberty $platform(cell_lib,$corner)
  foreach macro $synth(macros) {
    read_liberty [sram_file $macro lib $corner]
  }
  foreach {block folder} [array get views] {
    read_liberty $folder/${block}_$corner.lib
  }
}

# after link_design or read_db (the pad pattern matches no cell here)
proc apply_dont_use {} {
  global platform
  set cells {}
  foreach pattern $platform(dont_use) {
    lappend cells {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $cells
}

# Every warning that the timer raises while it reads the constraints is made
# an error, so that a name that matches nothing stops the run.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    utl::error STA $id "while reading constraints: $message"
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

proc set_wire_estimates {} {
  global platform
  foreach {layer resistance capacitance} $platform(layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $platform(signal_rc) 0] -capacitance [lindex $platform(signal_rc) 1]
  set_wire_rc -clock -resistance [lindex $platform(clock_rc) 0] -capacitance [lindex $platform(clock_rc) 1]
}

proc write_report {file script} {
  utl::redirectFileBegin $file
  set failed [catch {uplevel 1 $script} message]
  utl::redirectFileEnd
  if {$failed} {
    error $message
  }
}

proc report_timing_summary {file} {
  set channel [open $file w]
  foreach {label side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $channel [format "%-6s wns %9.3f ns  tns %11.3f ns" $label $worst $total]
  }
  close $channel
}
