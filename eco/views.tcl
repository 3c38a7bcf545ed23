# Abstract and one timing view a corner, each in a session of its own:
# with several corners loaded, the fast view gets the slow corner's
# clock-to-output. The views are written without the ports' driving cell,
# which write_timing_model would count into every arc.
source flow/common.tcl
source flow/timing.tcl
source eco/update.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $build/final.odb
apply_dont_use

set ::timing_view 1
set ::clock_tree_built 1
read_extracted $corner $build/6_views.spef
read_constraints constraints/$design.func.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
