source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/checks.tcl
read_db $build/2_2_pdn.odb
read_libs
apply_dont_use
read_constraints constraints/$design.func.sdc
set_wire_estimates
set_routing_layers -signal [join $route(layers) -]

# wirelength-driven, with timing repaired in the place stage
global_placement -density $place(density)

# scan chains by location, then a buffer on each newly used scan input
set chains [stitch_scan_chains $scan(chains) $scan(first_stage)]
set channel [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock length
  puts $channel [format "scan_in\[%d\] %-10s %6d" $index $clock $length]
}
close $channel
buffer_held_inputs
global_connect

check_macros
check_supplies floorplanning
check_constraints $checks(asynchronous_inputs)

write_db $build/3_1_global_place.odb
