source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_stage $build/5_2_route.odb later
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Timing on the router's wires, as the final stage extracts them. The
# extraction runs in a session of its own, since it drops the router's
# patches from the database that it reads.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_$corner.spef
}
read_stage_constraints
report_corner_summary $reports/5_3_eco.before.timing.txt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells are sized, and buffers added, where setup fails on the extracted
# wires. Paths from input ports are left alone by repair_timing, so their
# cells are sized separately.
remove_fillers
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The top's delay chain was sized on global routes, and the routed tree
# lands the top's registers tens of picoseconds off the blocks' registers,
# so its buffers are sized again here on the extracted wires.
if {[llength $cts(blocks)]} {
  lassign [size_clock_delay $cts(delay_sizes)] before after count
  set line [format "clock delay chain, %d buffers: top registers %+.3f ns from the blocks' registers before, %+.3f ns after" \
    $count $before $after]
  utl::report $line
  set channel [open $reports/5_3_eco_chain.txt w]
  puts $channel "# slow corner, extracted wires; blocks' registers: clock pin plus $cts(block_report) mean"
  puts $channel $line
  close $channel
}

# Hold buffers that the tree stage put on input paths, on placement
# estimates, are taken out where the routed path keeps its margin.
set port_nets {}
if {[llength $eco(port_hold_ports)]} {
  lassign [remove_port_hold_buffers $eco(port_hold_ports) $eco(port_hold_margin)] port_nets lines removed candidates
  set channel [open $reports/5_3_eco_port_hold.txt w]
  puts $channel "# fast corner, extracted wires; margin $eco(port_hold_margin) ns"
  puts $channel "hold buffers on input paths: $candidates, removed $removed"
  puts $channel [join $lines \n]
  close $channel
  utl::report "eco: $removed of $candidates hold buffers on input paths removed"
}

if {$eco(repair_design)} {
  repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
}
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
size_input_paths slow
repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::report "eco: [llength $changed] cells added or resized"

# Only the changed cells may move in legalization.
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

# the nets of changed cells are routed again
set nets $port_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [llength $nets] nets routed again"

global_route -end_incremental
filler_placement $route(fill_cells)
global_connect
detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -droute_end_iter $route(end_iteration) -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_3_antennas.txt

global_connect
check_supplies
write_db $build/5_3_eco.odb
