source flow/common.tcl
set corner $::env(CORNER)
read_db $build/3_place.odb
read_libs $corner
apply_dont_use

# The views are written without the ports' driving cell, which
# write_timing_model would count into every arc.
set ::timing_view 1
read_constraints constraints/$design.func.sdc
set_wire_estimates
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
