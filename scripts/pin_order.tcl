# pin order along each edge, for the neighbours' floorplans
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set distances [list west [expr {$x - [$die xMin] / double($micron)}] \
    east [expr {[$die xMax] / double($micron) - $x}] \
    south [expr {$y - [$die yMin] / double($micron)}] \
    north [expr {[$die yMax] / double($micron) - $y}]]
  set edge west
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend rows [list $edge $along [$bterm getName] $layer]
}
set channel [open $::env(PINS) w]
puts $channel [format "%-6s %10s  %-10s %s" edge um layer pin]
foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
  lassign $row edge along name layer
  puts $channel [format "%-6s %10.2f  %-10s %s" $edge $along $layer $name]
}
close $channel
