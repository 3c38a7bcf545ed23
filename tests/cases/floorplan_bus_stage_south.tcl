# check: floorplan
# design: rlt_top
# expect: FAIL groups
# The first crossing-bus stage placed at the south edge, so that one segment
# of the bus spans two thirds of the height.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_bmpipe.stage1_q*_reg} [$inst getName]]} {
    lassign [$inst getOrigin] x y
    $inst setOrigin $x [expr {[[$block getCoreArea] yMin]}]
  }
}
