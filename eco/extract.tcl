# Extraction with the update's rules, in a session of its own, since it
# drops the router's patches from the database that it reads. The timing
# of that database on the new wires is reported alongside.
source flow/common.tcl
source flow/timing.tcl
source eco/update.tcl
set source $::env(ECO_FROM)
set spef $::env(ECO_SPEF)
read_update_stage $source later
read_extracted {slow fast} $spef
read_stage_constraints

set reports $build/reports
file mkdir $reports
set name [file rootname [file tail $spef]]
report_corner_summary $reports/$name.timing.txt
report_hold_buffers $reports/$name.hold_buffers.txt
write_report $reports/$name.paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 10
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
