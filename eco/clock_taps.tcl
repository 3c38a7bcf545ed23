# Clock taps hung on another point of the top's delay chain, on the first
# ECO round's database (1_eco.odb), before the second round extracts it.
#
# The tree stage hangs each gate and SRAM tap on the chain point that its
# estimated wires call for. The span from clock_delay2 to the offset
# table's first read gate runs 4.4 mm along the east and south edges, and
# in release 1.5's release run it reached the gate 0.31 ns after the second
# read gate's span, where the tree stage had estimated 0.14 ns. After the
# update, sign-off read the 64 read registers behind that gate up to
# 0.537 ns after the mean of the port registers at slow (at most 0.5),
# and a clock skew of 0.797 ns. One chain point earlier (clock_delay3)
# brings them about 0.24 ns forward.
#
# Only the nets of the moved inputs are routed again. A signal net left
# without a wire stops the stage.
source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source eco/update.tcl
read_update_stage $::env(ECO_FROM)
set block [ord::get_db_block]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set reports $build/reports
file mkdir $reports

# tap input, chain buffer whose output it moves to
set moves {
  clock_tap_u_offs_g_macro_0__u_read_gate_u_cell_CLK_span0 clock_delay3
}

remove_fillers
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set nets {}
foreach {tap point} $moves {
  set tap_inst [$block findInst $tap]
  set point_inst [$block findInst $point]
  if {$tap_inst eq "NULL" || $point_inst eq "NULL"} {
    utl::error FLW 111 "clock tap $tap or chain point $point not found"
  }
  set input [$tap_inst findITerm A]
  set target [[$point_inst findITerm X] getNet]
  set source [$input getNet]
  if {$input eq "NULL" || $target eq "NULL" || $source eq "NULL"} {
    utl::error FLW 112 "$tap has no connected input, or $point no output net"
  }
  $input disconnect
  $input connect $target
  lappend nets $source $target
  utl::report "clock taps: $tap moved from [$source getName] to [$target getName]"
}

foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
filler_placement $route(fill_cells)
global_connect
detailed_route -output_drc $reports/1_taps_drc.rpt -output_maze $build/logs/1_taps_maze.log \
  -droute_end_iter $route(end_iteration) -verbose 1

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unwired
  }
}
if {$unwired} {
  utl::error FLW 113 "$unwired signal nets without wires after routing"
}
set violations [check_antennas -report_file $reports/1_taps_antennas.txt]
if {$violations} {
  utl::error FLW 114 "$violations antenna violations after routing the moved clock taps"
}

global_connect
check_supplies
write_db $build/1_taps.odb
