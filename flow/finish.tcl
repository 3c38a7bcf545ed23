source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_stage $build/5_3_eco.odb later
set reports $build/reports
file mkdir $reports

global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/6_antennas.txt

# database and DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $route(fill_cells) $build/final.v

read_extracted {slow fast} $build/6_final.spef
read_stage_constraints
report_corner_summary $reports/6_final.timing.txt
report_clock_arrival $reports/6_final.clock.txt
report_hold_buffers $reports/6_final.hold_buffers.txt
if {[llength $cts(early_macros)]} {
  report_macro_leads $reports/6_final.macro_leads.txt $cts(early_macros) $cts(macro_clock_pin)
  report_macro_hold $reports/6_final.macro_hold.txt $cts(early_macros)
}
write_report $reports/6_final.paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 5
  report_checks -path_delay min -scenes slow -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $reports/6_final.area.txt {
  report_design_area
  report_cell_usage
}
