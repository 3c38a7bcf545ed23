# DESIGN=rlt_chan BUILD_DIR=build/chan [STAGE=3_1_global_place] [CASE=file.tcl] openroad -exit scripts/check_flow.tcl
# Runs the checks of the flow's stages on a database. CASE names a Tcl file
# that damages the database or names other constraints (variable sdc), so
# that a bad input can be shown to fail.

source flow/common.tcl
source flow/checks.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
read_db $build/$stage.odb
read_libs
apply_dont_use
set sdc constraints/$design.func.sdc
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

read_constraints $sdc
check_macros
check_supplies floorplanning
check_constraints $checks(asynchronous_inputs)
puts "flow checks of $design passed"
