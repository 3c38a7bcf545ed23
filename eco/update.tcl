# The kit's late update replaces the cell views, the extraction rules and
# the wire estimates of the platform. It is sourced after flow/timing.tcl,
# which sets the kit's own rules.
set update $::env(KIT_UPDATE)
set platform(cell_lef) $update/sg13g2_stdcell.lef
foreach corner {slow typ fast} {
  set platform(cell_lib,$corner) $update/sg13g2_stdcell_$corner.lib
}
set extraction(rules) $update/IHP_rcx_patterns_eco.rules

set channel [open $update/banned.txt]
set banned {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend banned $line
  }
}
close $channel
if {![llength $banned]} {
  utl::error FLW 81 "$update/banned.txt lists no cell"
}
lappend platform(dont_use) {*}$banned

foreach file [lsort [glob -nocomplain eco/config/$design.tcl]] {
  source $file
}
set_thread_count 4

proc set_update_estimates {} {
  global update
  set_wire_estimates
  source $update/layer_rc.tcl
}

proc banned_instances {} {
  global banned
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      lappend found $inst
    }
  }
  return $found
}

# As read_stage: with 'later', the constraints wait for the SPEF
proc read_update_stage {odb {constraints now}} {
  global design views
  read_corners {slow fast}
  read_db $odb
  apply_dont_use
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  if {$constraints eq "now"} {
    read_stage_constraints
  }
  set_update_estimates
}
