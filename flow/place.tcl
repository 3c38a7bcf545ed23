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
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_timing_summary $reports/3_place.timing.txt
write_report $reports/3_place.paths.txt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $reports/3_place.area.txt {
  report_design_area
  report_cell_usage
}

write_db $build/3_place.odb
