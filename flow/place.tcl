source flow/common.tcl
source flow/checks.tcl
read_db $build/3_1_global_place.odb
read_libs
apply_dont_use
read_constraints constraints/$design.func.sdc
set_wire_estimates
set_routing_layers -signal [join $route(layers) -]
estimate_parasitics -placement

# The scan enable and test mode are held by case analysis in functional
# mode, which would leave their nets to every scan flop unbuffered, so they
# are released for the design repair. Nets longer than 400 um are buffered
# by length, because several cells here have one drive strength only
# (nand3, o21ai) and repair_timing left such a net at 1.6 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 400
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
global_connect
detailed_placement

# optimize_mirroring takes nets of equal wirelength in the order of their
# addresses in memory. Nets added by the buffering above lie differently in
# every run, so it mirrored other cells at the top each time. It runs in
# flow/mirror.tcl instead, on this database read back from disk.
write_db $build/3_2_detail_place.odb
