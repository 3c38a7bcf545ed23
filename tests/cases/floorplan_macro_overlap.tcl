# check: flow
# expect: FLW-0041
# Plane 1 moved onto plane 0.
set planes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend planes $inst
  }
}
lassign [[lindex $planes 0] getOrigin] x y
[lindex $planes 1] setPlacementStatus PLACED
[lindex $planes 1] setOrigin [expr {$x + 100000}] $y
