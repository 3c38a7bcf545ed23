# Reading of one balance pass on the tree stage's first database
# ($build/4_cts_tree.odb): each branch that lies off its aim is hung again
# as flow/cts_balance.tcl does, and for each the report gives its error
# when hung, its error once the pass has ended, how far its registers and
# the aim's registers moved in the meantime, and the tap that it took.
# Nothing is written back.
#   DESIGN=rlt_top BUILD_DIR=build/top OUT=file openroad -exit scripts/balance_drift.tcl
source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/clock_taps.tcl
read_stage $build/4_cts_tree.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set_clock_wire_rc $cts(wire_layer)
estimate_parasitics -placement
find_spans
set branches [tree_branches [macro_instances $cts(early_macros)]]
set aim_before [late_mean $::reference]
set hung {}
foreach branch $branches {
  lassign $branch pin
  if {abs([branch_error $branch]) <= $cts(balance_tolerance)} continue
  set error [hang_on_tap {*}$branch]
  set name [string map {. _ [ _ ] _ \\ {} / _} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
  set tap [[[lindex $::spans($name) 0 0] findITerm A] getNet]
  lappend hung [list $branch $error [$tap getName] [late_mean [lindex $branch 3]] [late_mean $::reference]]
}
set channel [open $::env(OUT) w]
puts $channel [format "# one balance pass, slow corner, placement parasitics: aim %.3f ns before, %.3f ns after, %d of %d branches hung again" \
  $aim_before [late_mean $::reference] [llength $hung] [llength $branches]]
puts $channel [format "%-48s %-44s %8s %8s %8s %8s" branch tap "at hang" "at end" "moved" "aim moved"]
foreach item $hung {
  lassign $item branch error tap mean aim
  lassign $branch pin
  puts $channel [format "%-48s %-44s %+8.3f %+8.3f %+8.3f %+8.3f" [[$pin getInst] getName] $tap $error \
    [branch_error $branch] [expr {[late_mean [lindex $branch 3]] - $mean}] [expr {[late_mean $::reference] - $aim}]]
}
close $channel
