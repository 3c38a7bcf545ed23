source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
read_stage $build/4_cts.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion
estimate_parasitics -global_routing

# The chain between the clock port and the top's tree was sized on
# placement estimates, and the routed tree of buf_4 leaves comes out about
# 0.5 ns later than those at slow. The chain is sized again here, on the
# global routes, so that the top's registers meet the blocks' registers:
# each block's clock pin plus the mean arrival of its registers in the
# block's own final timing (its view's insertion delay reads 0.08 ns short
# of that).
if {[llength $cts(blocks)]} {
  set wanted [block_register_mean]
  set top_mean [mean [lmap pin [register_clock_pins] {get_property $pin arrival_max_rise}]]
  set surplus [expr {round(($top_mean - $wanted - $cts(chain_route_shift)) / $cts(delay_step))}]
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_delay([0-9]+)$} [$inst getName] -> index]} {
      lappend chain [list $index [$inst getName]]
    }
  }
  set heads [lrange [lmap item [lsort -integer -decreasing -index 0 $chain] {lindex $item 1}] 0 [expr {$surplus - 1}]]
  set port_net [[$block findBTerm $cts(clock_port)] getNet]
  foreach name $heads {
    set head [$block findInst $name]
    set output [[$head findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$head findITerm X]]
    odb::dbInst_destroy $head
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $output
  }
  set line [format "clock chain: top registers at %.3f ns, blocks' registers at %.3f ns, %d delay buffers taken out" \
    $top_mean $wanted [llength $heads]]
  utl::report $line
  set channel [open $build/reports/4_cts_chain.txt w]
  puts $channel "# slow corner, global-route parasitics; blocks' registers: clock pin mean plus $cts(block_report) mean"
  puts $channel $line
  close $channel
  if {$surplus < 0} {
    utl::warn FLW 53 "the top's registers are [format %.3f [expr {$wanted - $top_mean}]] ns early; the chain is not lengthened here"
  }
}

# The builder gives the root net of every gated branch a non-default rule
# of its own. Global routing stopped on one of them during repair
# (GRT-0183, heap underflow on u_retry's op_clk root), so the rule stays
# only on the trees of the two clock ports.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[string match *clk_core* [$net getName]] || [string match *clk_reg* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr cleared
}
utl::report "non-default rule taken off $cleared gated clock nets"

write_db $build/4_cts_chain.odb
