source flow/common.tcl
source flow/checks.tcl

# Read back from disk in a session of its own, the nets lie in memory the
# same way in every run, so the mirroring repeats. It runs before the
# libraries and constraints are read, as in the runs that showed it.
read_db $build/3_2_detail_place.odb
optimize_mirroring

read_libs
apply_dont_use
read_constraints constraints/$design.func.sdc
set_wire_estimates
set_routing_layers -signal [join $route(layers) -]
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
