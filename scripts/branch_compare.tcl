# Each clock gate's branch of one level, read on one kind of parasitics:
# the gate's clock-pin arrival and its registers' late mean at slow, and
# that mean against the plain registers' mean. scripts/branch_compare.py
# compares two such readings.
#   DESIGN=rlt_chan BUILD_DIR=build/chan MODE=place|final [ODB=4_cts.odb] OUT=file \
#     openroad -exit scripts/branch_compare.tcl
# place: ODB with the tree stage's wire estimates (set_clock_wire_rc; with
# CLOCK_RC=nominal, the layer's values at every corner, as release 1.2's
# first flow had them); final: final.odb with the flow's extracted
# 6_final_CORNER.spef.
source flow/common.tcl
source flow/timing.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
if {$mode eq "final"} {
  read_stage $build/final.odb later
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
  read_stage_constraints
} elseif {$mode eq "place"} {
  read_stage $build/$::env(ODB)
  set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
  if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) eq "nominal"} {
    set_wire_rc -clock -layer $cts(wire_layer)
  } else {
    set_clock_wire_rc $cts(wire_layer)
  }
  estimate_parasitics -placement
} else {
  error "MODE is '$mode', not place or final"
}
set_propagated_clock [all_clocks]
set gated {}
set rows {}
foreach inst [macro_instances $cts(gates)] {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {$cts(clock_port) ni [lmap clock $clocks {get_name $clock}]} continue
  set branch [sta_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
  if {![llength $branch]} continue
  lappend gated {*}$branch
  lappend rows [list [$inst getName] [llength $branch] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] [late_mean $branch]]
}
set plain {}
foreach pin [register_clock_pins] {
  if {$pin ni $gated} {
    lappend plain $pin
  }
}
if {![llength $rows] || ![llength $plain]} {
  error "no gated branch or no plain register found"
}
set plain_mean [late_mean $plain]
set channel [open $::env(OUT) w]
puts $channel [format "plain %d %.4f" [llength $plain] $plain_mean]
foreach row $rows {
  lassign $row name count clock mean
  puts $channel [format "%s %d %.4f %.4f %+.4f" $name $count $clock $mean [expr {$mean - $plain_mean}]]
}
close $channel
