source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
set ::clock_tree_built 1
# The top starts from the tree whose delay chain was sized again on the
# global routes (flow/chain.tcl); a partition from its tree.
read_stage [expr {[llength $cts(blocks)] ? "$build/4_cts_chain.odb" : "$build/4_cts.odb"}]
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports

# A diode beside each input of a hardened block and beside each gate input
# that a block drives, just outside the block.
proc protect_block_pins {cell blocks} {
  global cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [macro_instances $blocks] {
    lassign [center [$inst getBBox]] middle_x
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [center [$target getBBox]] x y
        if {[[[$target getInst] getMaster] isBlock]} {
          set x [expr {$x + ($x < $middle_x ? -2 : 2) * $micron}]
        }
        set diode [odb::dbInst_create $block $master block_antenna$count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  global_connect
  detailed_placement -max_displacement $cts(max_displacement)
  utl::report "$count block antenna diodes"
}

if {$route(block_antennas)} {
  protect_block_pins $route(antenna_cell) $cts(blocks)
}

global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_summary $reports/5_1_grt.pre_repair.timing.txt

# Repair on global-route parasitics, rerouting only the nets that changed.
# Slew and load keep wide margins, since extraction read 30% more on the
# SRAMs' pins than global routing did, and those limit their inputs' slew
# to 0.6 ns and their outputs' load to 64 fF.
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin)
size_input_paths slow
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement -max_displacement $cts(max_displacement)

# The route after repair can leave global cells one track over capacity
# where the first route had none. At the top they lie where the
# partitions' east-edge pins turn north and south (x 2,448 to 2,548 um)
# and beside the decoder pins: 23 cells in release 1.2's first run, 1 or 2
# on the trial placements of its second. Routing the whole design again
# with the full rip-up rounds left 8 or 9 there, and a region adjustment
# only lowers capacity further. The capacity held back by
# route(adjustments) stays free to the detailed router, so up to
# route(repair_overflow) such cells are let through, counted from the
# report.
file delete -force $reports/5_1_congestion.rpt $reports/5_1_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair.rpt
set overflow 0
foreach file [glob -nocomplain $reports/5_1_congestion*.rpt] {
  set channel [open $file]
  incr overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
utl::report "global cells over capacity after repair: $overflow"
if {$overflow > $route(repair_overflow)} {
  utl::error FLW 54 "$overflow global cells over capacity after repair, $route(repair_overflow) allowed"
}

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_corner_summary $reports/5_1_grt.timing.txt
report_clock_arrival $reports/5_1_grt.clock.txt
report_hold_buffers $reports/5_1_grt.hold_buffers.txt
write_report $reports/5_1_grt.paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $build/5_1_grt.odb
