source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source eco/update.tcl
set start $::env(ECO_START)
set source $::env(ECO_FROM)
set reports $build/reports
file mkdir $reports

# instances of the frozen database, fill aside
proc instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $start
set frozen [instance_table [[$frozen_db getChip] getBlock]]
odb::dbDatabase_destroy $frozen_db

read_update_stage $source later
set block [ord::get_db_block]
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/final_antennas.txt

set remaining [banned_instances]
foreach inst $remaining {
  utl::warn FLW 100 "[$inst getName] is a banned [[$inst getMaster] getName]"
}
if {[llength $remaining]} {
  utl::error FLW 101 "[llength $remaining] banned instances remain"
}

# instances changed against the frozen database
set final [instance_table $block]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {inst_name entry} $final {
  if {![dict exists $frozen $inst_name]} {
    dict incr counts added
    continue
  }
  set before [dict get $frozen $inst_name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    dict incr counts resized
  }
  if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
    dict incr counts moved
  }
}
dict for {inst_name entry} $frozen {
  if {![dict exists $final $inst_name]} {
    dict incr counts removed
  }
}
set channel [open $reports/changes.txt w]
puts $channel "$design against $start, fill cells aside"
puts $channel [format "%-8s %8s" instances [dict size $final]]
dict for {kind count} $counts {
  puts $channel [format "%-8s %8d" $kind $count]
}
close $channel

# database and DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $route(fill_cells) $build/final.v

# The banned masters leave the written database's library too, so that it
# holds only cells of the updated LEF. A bare copy of the database serves,
# since the timer of this session holds the masters that it read.
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $build/final.odb
foreach master $banned {
  set found [$final_db findMaster $master]
  if {$found ne "NULL"} {
    odb::dbMaster_destroy $found
  }
}
odb::write_db $final_db $build/final.odb
odb::dbDatabase_destroy $final_db

read_extracted {slow fast} $build/6_final.spef
read_stage_constraints
report_corner_summary $reports/6_final.timing.txt
report_hold_buffers $reports/6_final.hold_buffers.txt
if {[llength $cts(early_macros)]} {
  report_macro_hold $reports/6_final.macro_hold.txt $cts(early_macros)
}
write_report $reports/6_final.paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 5
  report_checks -path_delay min -scenes slow -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $reports/6_final.area.txt {
  report_design_area
  report_cell_usage
}
