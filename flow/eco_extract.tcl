source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
read_stage $build/5_2_route.odb later
read_extracted {slow fast} $build/5_3_eco.spef
