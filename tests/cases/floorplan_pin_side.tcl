# check: floorplan
# expect: FAIL pins
# A channel pin moved to the east edge, away from the channel sequencer.
set block [ord::get_db_block]
set bterm [$block findBTerm ch_rd_valid]
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set layer [$box getTechLayer]
  set y [$box yMin]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}
