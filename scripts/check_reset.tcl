source flow/config/platform.tcl

set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "rlt_top rlt_chan"}]
set netlist(rlt_chan) [expr {[info exists ::env(CHAN_NETLIST)] ? $::env(CHAN_NETLIST) : "build/chan/1_synth.v"}]
set netlist(rlt_top) [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/top/1_synth.v"}]

# Flops whose asynchronous clear or preset may be driven, by level, with the
# clock that each must be on. A port copy must drive its port, through
# buffers only, and nothing else.
# level    pattern                            clock    port           reason
set allowed {
  rlt_top  {u_rst_core.stage?_q_reg}          clk_core {}             "synchronizer of rst_core_n, asserted with the pin"
  rlt_top  {u_rst_reg.stage?_q_reg}           clk_reg  {}             "synchronizer of rst_reg_n, asserted with the pin"
  rlt_top  {u_regs.*}                         clk_reg  {}             "register port's clk_reg side and its synchronizers, which drive no memory"
  rlt_top  {u_regs.u_req_sync.stage?_q_reg}   clk_core {}             "register port's request synchronizer, which drives no memory"
  rlt_top  {u_regs.ack_copy_q_reg}            clk_core {}             "copy of the core's acknowledge for u_ack_sync, cleared as soon as rst_core_n falls"
  rlt_top  {u_arb.u_outbuf.valid_pin_q_reg}   clk_core dec_llr_valid  "copy that drops the beat as soon as rst_core_n falls"
  rlt_top  {u_llrtab.synd_ready_pin_q_reg}    clk_core dec_synd_ready "copy that drops ready as soon as rst_core_n falls"
  rlt_chan {u_ingress.ready_pin_q_reg}        clk_core ch_rd_ready    "copy that drops ready as soon as the reset falls"
  rlt_chan {u_fdq.cmd_valid_pin_q_reg}        clk_core ch_cmd_valid   "copy that drops the command as soon as the reset falls"
}

# Clock ports by level, each with the reset port of its domain, the ports
# that only select a reset's test bypass, and the hardened blocks that a
# netlist may leave unlinked. An asynchronous clear or preset must be reached
# by the reset of the flop's own domain alone, and through synchronizers on
# the flop's own clock.
set domains(rlt_top) {clk_core rst_core_n clk_reg rst_reg_n}
set domains(rlt_chan) {clk_core rst_core_n}
set bypass(rlt_top) {test_mode}
set bypass(rlt_chan) {test_mode}
set blocks(rlt_top) {rlt_chan}
set blocks(rlt_chan) {}

set failed 0
proc result {verdict text {details {}}} {
  global failed
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "$verdict $text"
  foreach line [lrange $details 0 19] {
    puts "     $line"
  }
  if {[llength $details] > 20} {
    puts "     and [expr {[llength $details] - 20}] more"
  }
}

# asynchronous pins of each register cell and the value that holds them off
proc asynchronous_pins {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set found {}
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set ends [concat [lmap {whole name} [lrange $starts 2 end] {lindex $whole 0}] [string length $text]]
  foreach {whole name} $starts end $ends {
    set cell [string range $text {*}$name]
    set body [string range $text [lindex $whole 1] $end]
    foreach {match kind expression} [regexp -all -inline {\m(clear|preset)\s*:\s*"([^"]*)"} $body] {
      set expression [string map {" " ""} $expression]
      if {[regexp {^!([A-Za-z0-9_]+)$} $expression -> pin] || [regexp {^([A-Za-z0-9_]+)'$} $expression -> pin]} {
        dict set found $cell $pin 1
      } elseif {[regexp {^([A-Za-z0-9_]+)$} $expression -> pin]} {
        dict set found $cell $pin 0
      } else {
        error "$liberty: $cell has a $kind of '$expression', which this check can't read"
      }
    }
  }
  if {![dict size $found]} {
    error "$liberty: no cell with a clear or preset"
  }
  return $found
}

set async [asynchronous_pins $platform(cell_lib,slow)]
read_liberty $platform(cell_lib,slow)
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [sram_file $macro lib slow]
}

# cells from a register's output to the ports that it reaches, or "logic"
# once it meets a cell that is no buffer or inverter
proc copy_loads {pin} {
  set source [get_full_name [get_cells -of_objects $pin]]
  set ports {}
  foreach cell [get_fanout -from $pin -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name in [list "" $source] || [get_property $cell is_hierarchical]} continue
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
    return logic
  }
  foreach endpoint [get_fanout -from $pin -flat -endpoints_only] {
    if {[get_property $endpoint is_port]} {
      lappend ports [get_full_name $endpoint]
    } else {
      return logic
    }
  }
  return [lsort -unique $ports]
}

# Reset ports behind an asynchronous pin, the clocks of the registers on the
# way and any other source. get_fanin stops at a register's clock pin, so the
# trace goes on from that register's asynchronous pins, which carry a reset
# synchronizer's assertion.
proc reset_sources {pin level} {
  global async domains bypass
  set ports {}
  set clocks {}
  set unknown {}
  set passed {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach start [get_fanin -to $current -flat -startpoints_only -trace_arcs all] {
      set name [get_full_name $start]
      if {[get_property $start is_port]} {
        if {$name in [dict values $domains($level)]} {
          lappend ports $name
        } elseif {$name ni $bypass($level)} {
          lappend unknown "port $name"
        }
        continue
      }
      if {[sta::pin_sim_logic_value $start] in {0 1}} continue

      set inst [get_cells -of_objects $start]
      set cell [get_property $inst ref_name]
      set inputs {}
      if {[dict exists $async $cell] && [get_property $start is_clock]} {
        dict for {async_pin off} [dict get $async $cell] {
          set input [get_pins -of_objects $inst -filter "lib_pin_name == $async_pin"]
          if {[sta::pin_sim_logic_value $input] ne $off} {
            lappend inputs $input
          }
        }
      }
      set register [get_full_name $inst]
      if {![llength $inputs]} {
        lappend unknown [expr {[get_property $start is_clock] ? "$register with no asynchronous clear" : "pin $name"}]
        continue
      }
      if {$register in $passed} continue
      lappend passed $register
      set register_clocks [lmap object [get_property $start clocks] {get_full_name $object}]
      if {![llength $register_clocks]} {
        lappend unknown "$register on no clock"
      }
      lappend clocks {*}$register_clocks
      lappend pending {*}$inputs
    }
  }
  return [list [lsort -unique $ports] [lsort -unique $clocks] [lsort -unique $unknown]]
}

# levels are linked one after the other, the top first, whose netlist leaves
# the partition as a black box
foreach level $levels {
  if {![file exists $netlist($level)]} {
    result FAIL "$level netlist $netlist($level) is missing"
    continue
  }
  read_verilog $netlist($level)
  link_design $level
  puts "$level netlist $netlist($level)"

  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} continue
    if {[get_property $inst ref_name] in $blocks($level)} continue
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
  result [expr {[llength $unlinked] ? "FAIL" : "PASS"}] "$level unlinked instances [llength $unlinked]" $unlinked

  foreach clock [dict keys $domains($level)] {
    if {[llength [get_ports -quiet $clock]] != 1} {
      result FAIL "$level has no clock port $clock"
      continue
    }
    create_clock -name $clock -period 10 [get_ports $clock]
  }

  set flops 0
  set tied 0
  set forbidden {}
  set crossing {}
  set undetermined {}
  set matched [dict create]
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![dict exists $async $cell]} continue
    incr flops
    set driven {}
    dict for {pin off} [dict get $async $cell] {
      set value [sta::pin_sim_logic_value [get_pins -of_objects $inst -filter "lib_pin_name == $pin"]]
      if {$value ne $off} {
        lappend driven $pin
      }
    }
    if {![llength $driven]} {
      incr tied
      continue
    }
    set name [get_full_name $inst]
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    set clock [lsort -unique [lmap object [get_property $clock_pin clocks] {get_full_name $object}]]

    foreach pin $driven {
      lassign [reset_sources [get_pins -of_objects $inst -filter "lib_pin_name == $pin"] $level] ports clocks unknown
      set head "$name $pin on [expr {$clock eq "" ? "no clock" : $clock}]"
      if {![dict exists $domains($level) $clock]} {
        lappend undetermined "$head, which has no reset domain"
      } elseif {![llength $ports]} {
        lappend undetermined "$head from no reset port[expr {[llength $unknown] ? ", only [join $unknown {, }]" : ""}]"
      } elseif {[llength $unknown]} {
        lappend undetermined "$head from [join [concat $ports $unknown] {, }]"
      } else {
        set other [lsearch -all -inline -exact -not $clocks $clock]
        if {$ports ne [list [dict get $domains($level) $clock]] || [llength $other]} {
          lappend crossing "$head from [join $ports {, }][expr {[llength $other] ? " through flops on [join $other {, }]" : ""}]"
        }
      }
    }

    set entry ""
    foreach {entry_level pattern entry_clock port reason} $allowed {
      if {$entry_level eq $level && [string match $pattern $name] && $clock eq $entry_clock} {
        set entry $pattern
        break
      }
    }
    if {$entry eq ""} {
      lappend forbidden "$name [join $driven /] on [expr {$clock eq "" ? "no clock" : $clock}]"
      continue
    }
    dict lappend matched $entry $name
    if {$port ne ""} {
      set loads [copy_loads [get_pins -of_objects $inst -filter "direction == output"]]
      if {$loads ne $port} {
        result FAIL "$level $name is the copy for $port but drives [expr {$loads eq "" ? "nothing" : $loads}]"
      }
    }
  }
  puts "$level flops $flops, asynchronous pins tied inactive on $tied"

  foreach {entry_level pattern clock port reason} $allowed {
    if {$entry_level ne $level} continue
    set names [expr {[dict exists $matched $pattern] ? [dict get $matched $pattern] : {}}]
    if {[llength $names]} {
      result PASS "$level allowed $pattern [llength $names] ($reason)"
    } else {
      result FAIL "$level allowed $pattern matches no asynchronously reset flop on $clock ($reason)"
    }
    if {$port ne ""} {
      set drivers [lmap pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
        get_full_name [get_cells -of_objects $pin]
      }]
      if {[llength $drivers] != 1 || ![string match $pattern [lindex $drivers 0]]} {
        result FAIL "$level $port is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "no flop"}], not by $pattern"
      }
    }
  }
  result [expr {[llength $forbidden] ? "FAIL" : "PASS"}] "$level forbidden asynchronous resets [llength $forbidden]" $forbidden
  result [expr {[llength $undetermined] ? "FAIL" : "PASS"}] "$level asynchronous pins of undetermined reset [llength $undetermined]" $undetermined
  result [expr {[llength $crossing] ? "FAIL" : "PASS"}] "$level asynchronous pins reached from another domain [llength $crossing]" $crossing
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
