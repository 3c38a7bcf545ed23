source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/clock_taps.tcl
read_stage $build/4_cts_tree.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set_clock_wire_rc $cts(wire_layer)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set srams [macro_instances $cts(early_macros)]
set block_pins [lmap inst [macro_instances $cts(blocks)] {$inst findITerm $cts(block_clock_pin)}]

# Each branch is measured again in a session of its own, once all are hung
# and the cells are legal: later spans load the tree under earlier ones,
# and the session that built the tree read some branches up to 0.15 ns
# early against the same database read afresh. A branch is hung again
# while its mean lies off the aim.
estimate_parasitics -placement
find_spans
set branches [tree_branches $srams]
for {set pass 1} {$pass <= $cts(balance_passes)} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach branch $branches {
    if {abs([branch_error $branch]) <= $cts(balance_tolerance)} continue
    hang_on_tap {*}$branch
    incr moved
  }
  utl::report "balance pass $pass: $moved of [llength $branches] branches hung again"
  if {!$moved} break
  remove_idle_clock_buffers
  detailed_placement -max_displacement $cts(max_displacement)
}
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set channel [open $reports/4_cts.branches.txt w]
puts $channel [format "%-48s %9s %9s %9s" branch sinks "late mean" "off aim"]
set worst 0.0
foreach branch $branches {
  lassign $branch pin location reference measured lead
  set error [branch_error $branch]
  set worst [expr {max($worst, abs($error))}]
  puts $channel [format "%-48s %9d %9.3f %+9.3f" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [llength $measured] [late_mean $measured] $error]
  if {abs($error) > $cts(lead_tolerance)} {
    utl::warn FLW 50 "[[$pin getInst] getName]: no tap within $cts(lead_tolerance) ns of its clock lead"
  }
}
puts $channel [format "worst %.3f ns off the aim, slow corner, placement parasitics" $worst]
close $channel

# scan chains again, each clock branch together, latest branch first
set restitched [restitch_by_clock $scan(chains) $scan(first_stage)]
utl::report "scan chains ordered by clock branch: $restitched"

# port budgets against the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
report_corner_summary $reports/4_cts.pre_repair.timing.txt
report_clock_arrival $reports/4_cts.pre_repair.clock.txt

repair_timing -setup -setup_margin $cts(setup_margin)
size_input_paths slow
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement -max_displacement $cts(max_displacement)
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_corner_summary $reports/4_cts.timing.txt
report_clock_arrival $reports/4_cts.clock.txt

# The chain is sized on the tree before the gates and SRAMs are hung and
# the cells legalized, so the top's registers are measured again here
# against the blocks' registers, each block's pin arrival plus its view's
# insertion delay. Routed, the trunk and the blocks' trees differ from
# these estimates, and flat timing gives the final figures.
if {[llength $cts(blocks)]} {
  set channel [open $reports/4_cts.blocks.txt w]
  foreach {corner arrival} {slow arrival_max_rise fast arrival_min_rise} {
    set view [string map [list _slow.lib _$corner.lib] $cts(block_view)]
    set insertion [block_insertion $view]
    set top [lmap pin [register_clock_pins] {get_property $pin $arrival}]
    set blocks [lmap pin $block_pins {
      expr {[get_property [sta_pins [list $pin]] $arrival] + $insertion}
    }]
    puts $channel [format "%s top registers min %.3f mean %.3f max %.3f, blocks' registers min %.3f mean %.3f max %.3f, top minus blocks %+.3f ns" \
      $corner [tcl::mathfunc::min {*}$top] [mean $top] [tcl::mathfunc::max {*}$top] \
      [tcl::mathfunc::min {*}$blocks] [mean $blocks] [tcl::mathfunc::max {*}$blocks] [expr {[mean $top] - [mean $blocks]}]]
  }
  close $channel
}
report_macro_leads $reports/4_cts.macro_leads.txt $cts(early_macros) $cts(macro_clock_pin)
report_macro_hold $reports/4_cts.macro_hold.txt $cts(early_macros)
report_hold_buffers $reports/4_cts.hold_buffers.txt
write_report $reports/4_cts.paths.txt {
  report_clock_skew -scenes slow
  report_clock_skew -hold -scenes fast
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 5
  report_checks -path_delay min -scenes slow -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $reports/4_cts.area.txt {
  report_design_area
  report_cell_usage
}

write_db $build/4_cts.odb
