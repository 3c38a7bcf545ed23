source flow/common.tcl
source flow/timing.tcl
set_thread_count 4
set out $::env(HANDOFF_DIR)
set origin "by scripts/handoff_views.tcl from $build/final.odb"
if {[info exists views(rlt_chan)]} {
  set views(rlt_chan) $::env(CHAN_VIEWS)
}

proc prepend {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

# abstract, from the database alone
if {![info exists ::env(CORNER)]} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  prepend $out/$design.lef "# generated $origin"
  exit
}

set corner $::env(CORNER)

# parasitics with the corner's own rules, which carry its spread
if {[info exists ::env(RULES)]} {
  read_db $build/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $out/${design}_$corner.spef
  exit
}

read_libs $corner
read_db $build/final.odb

# The parasitics go ahead of the constraints, since the port budgets count
# from the register at the mean clock arrival, which is measured while the
# SDC is read. The driving cell stays out, as write_timing_model would
# count it into every arc.
read_spef $out/${design}_$corner.spef
set ::timing_view 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
prepend $out/${design}_$corner.lib "/* generated $origin and constraints/$design.func.sdc, $corner corner */"
