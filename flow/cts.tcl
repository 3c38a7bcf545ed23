source flow/common.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/clock_taps.tcl
read_stage $build/3_place.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]

# The platform's correlated clock RC makes long spans about a quarter slower
# than extraction does, which took 0.25 ns off the SRAM leads after routing.
# The technology LEF's values for a clock layer track the extracted leads.
set_clock_wire_rc $cts(wire_layer)
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Scan chains that end on a port whose only driver was a tie cell reach it
# with no buffer, so each such output gets its port buffer here.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
  lassign [center [$bterm getBBox]] x y
  insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $platform(port_buffer) \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name output_buffer -net_name output_net
}

# The tree builder would clock the SRAMs on a macro tree of its own, so
# their clock pins leave the clock net until the register tree is built.
set srams [macro_instances $cts(early_macros)]
foreach inst $srams {
  [$inst findITerm $cts(macro_clock_pin)] disconnect
}

# Hardened blocks too, since the tree builder would balance its registers to
# their insertion delay with a chain of small buffers. They take a trunk of
# their own after the tree.
set block_pins {}
foreach inst [macro_instances $cts(blocks)] {
  set pin [$inst findITerm $cts(block_clock_pin)]
  lappend block_pins $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -tree_buf $cts(tree_buffer) -sink_clustering_buffer $cts(sink_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder can leave registers on a net of its tree beside its leaf
# buffers, one buffer level above their neighbours: in the partition 14
# registers behind the egress gates, 0.2 ns early at slow, which set the
# partition's earliest clock. Each such net's registers get a leaf buffer
# of their own at their centre.
proc pad_leaves {} {
  global cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts(sink_buffer)]
  set padded 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [is_buffer $inst]} {
        incr buffers
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_pad_$index]
    $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_pad_$index]
    $leaf setSigType CLOCK
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    incr padded [llength $registers]
    incr index
  }
  global_connect
  utl::report "$padded registers beside leaf buffers moved onto $index leaves of their own"
}
pad_leaves
estimate_parasitics -placement

# A delay between the clock port and the tree leaves room for early taps
# that serve the SRAMs across the whole partition. Each call puts one more
# buffer between the port's net and the given loads.
proc delay_loads {loads} {
  global cts
  set block [ord::get_db_block]
  set port [$block findBTerm $cts(clock_port)]
  set micron [$block getDbUnitsPerMicron]
  lassign [center [$port getBBox]] x y
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay*]]
  # The buffer that drives the tree's roots gets cts(delay_root_buffer)
  # where set: a sg13g2_buf_4 there drove 0.3 pF at 0.5 ns of slew, and
  # the routed arrivals behind it drifted 0.07 to 0.10 ns from the
  # estimates.
  set master $cts(delay_buffer)
  if {$index == 0 && [info exists cts(delay_root_buffer)]} {
    set master $cts(delay_root_buffer)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay$index]
  $buffer setLocation [expr {$x - 20 * $micron * ($index + 1)}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay${index}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm X] connect $net
  global_connect
  return [$buffer findITerm A]
}

# A symmetric trunk from the port to the hardened blocks' clock pins: a
# span to a root level with the pins' mean height, then a buffer at the
# mean height of each half of the pins, down to a buffer beside each pin.
proc trunk_level {input pins x name} {
  global cts
  set block [ord::get_db_block]
  set heights [lmap pin $pins {lindex [center [$pin getBBox]] 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(trunk_buffer)] clock_trunk_$name]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block clock_trunk_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  if {[llength $pins] == 1} {
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set micron [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($pin_x + $cts(trunk_leaf_offset) * $micron)}] $pin_y
    [lindex $pins 0] connect $net
    return
  }
  $buffer setLocation $x [expr {round([mean $heights])}]
  set order [lsort -integer -index 1 [lmap pin $pins height $heights {list $pin $height}]]
  set half [expr {[llength $order] / 2}]
  trunk_level $net [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}] $x ${name}0
  trunk_level $net [lmap item [lrange $order $half end] {lindex $item 0}] $x ${name}1
}

proc build_trunk {pins} {
  global cts
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {round([tcl::mathfunc::max {*}[lmap pin $pins {lindex [center [$pin getBBox]] 0}]] + $cts(trunk_offset) * $micron)}]
  set y [expr {round([mean [lmap pin $pins {lindex [center [$pin getBBox]] 1}]])}]
  set root [odb::dbNet_create $block clock_trunk_net]
  $root setSigType CLOCK
  set port [$block findBTerm $cts(clock_port)]
  set span [make_span [$port getNet] [center [$port getBBox]] [list $x $y] $root trunk]
  trunk_level $root $pins $x root
  return [lindex $span 0 0]
}

set port_net [[$block findBTerm $cts(clock_port)] getNet]
if {[llength $cts(blocks)]} {
  set trunk_input [[build_trunk $block_pins] findITerm A]
  estimate_parasitics -placement
  set reference [register_clock_pins]
  set arrival [mean [lmap pin $block_pins {get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise}]]
  set wanted [expr {$arrival + [block_insertion $cts(block_view)]}]
  while {[late_mean $reference] < $wanted - $cts(delay_step) / 2} {
    delay_loads [lsearch -all -inline -not -exact [$port_net getITerms] $trunk_input]
    estimate_parasitics -placement
  }
  utl::report [format "blocks' clock pins at %.3f ns, their registers at %.3f ns, the top's at %.3f ns" \
    $arrival $wanted [late_mean $reference]]
} else {
  for {set index 0} {$index < $cts(tree_delay)} {incr index} {
    delay_loads [$port_net getITerms]
  }
}

# Leaves of the plain tree whose registers lie off the plain mean, such as
# registers far from the rest beside a macro, take a tap of their own like
# a gate. Only gates on the port's clock are hung on its tree; a gate of
# another clock (the top's clk_reg) keeps the tree that the builder gave it.
estimate_parasitics -placement
set branches [tree_branches $srams]
utl::report "[llength $branches] branches: plain leaves off the plain mean, gates and SRAMs"
foreach branch $branches {
  hang_on_tap {*}$branch
}
remove_idle_clock_buffers
detailed_placement -max_displacement $cts(max_displacement)
write_db $build/4_cts_tree.odb
