source flow/common.tcl
source flow/timing.tcl
set corner $::env(CORNER)
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final"}]
read_libs $corner
read_db $build/$source.odb
apply_dont_use

# The views are written without the ports' driving cell, which
# write_timing_model would count into every arc.
set ::timing_view 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
if {$source eq "3_place"} {
  set_wire_estimates
  estimate_parasitics -placement
} else {
  read_extracted $corner $build/6_views.spef
}
read_constraints constraints/$design.func.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
