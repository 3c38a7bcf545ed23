# check: floorplan
# expect: FAIL macros
# The histogram macro placed without mirroring, so that its pins face the
# south edge instead of the sweep counter.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
