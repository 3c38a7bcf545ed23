# Placed location (um) of every instance of a level's final database, one
# "name x y" line each, for scripts/clock_reading.tcl, which runs in sta.
#   ODB=... OUT=... openroad -exit scripts/clock_positions.tcl
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "ERROR missing $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set channel [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  puts $channel [format "%s %.2f %.2f" [$inst getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr count
}
close $channel
puts "positions of $count instances in $::env(OUT)"
