# DESIGN=rlt_chan BUILD_DIR=build/chan [STAGE=3_place] [CASE=file.tcl] openroad -exit scripts/check_floorplan.tcl
# CASE names a Tcl file that damages the database or the settings before
# the checks run, so that a bad input can be shown to fail.

source flow/common.tcl
source flow/scan.tcl

# the plan, as the specification's floorplan states it
set plan(rlt_chan) {
  utilization 0.54
  utilization_tolerance 0.04
  utilization_ceiling 0.70
  chains 4
  top_layer Metal5
  planes 3
}
set plan(rlt_top) {
  aspect 1.3
  aspect_tolerance 0.01
  west_margin 20.0
  channel_limit 30.0
  chains 4
  top_layer TopMetal1
  partitions 4
  offset_srams 2
  group_tolerance 150.0
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build/$stage.odb
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc result {name faults} {
  global results
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "     $fault"
    }
    if {[llength $faults] > 10} {
      puts "     and [expr {[llength $faults] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
  lappend results [list $name [llength $faults]]
}

proc um {value} {
  return [expr {$value / $::micron}]
}

proc plan {key} {
  return [dict get $::plan($::design) $key]
}

# instances of a master, in the dictionary order of their names
proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# the die edge that a pin lies on
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

# utilization of cells and macros over the die
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set utilization [expr {($cell_area + $macro_area) / $die_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, die %.2f x %.2f um)" \
  $utilization $cell_area $macro_area [um [$die dx]] [um [$die dy]]]
if {$design eq "rlt_chan"} {
  set faults {}
  # Repair buffers and the clock tree add to the starting 54%; the ceiling
  # keeps the room that the late kit update's ECO needs.
  set floor [expr {[plan utilization] - [plan utilization_tolerance]}]
  if {$utilization < $floor || $utilization > [plan utilization_ceiling]} {
    lappend faults [format "utilization %.3f, planned %.2f to %.2f" $utilization $floor [plan utilization_ceiling]]
  }
  if {abs($floorplan(utilization) - [plan utilization]) > 1e-6} {
    lappend faults "the flow's starting utilization is $floorplan(utilization)"
  }
  result utilization $faults
} else {
  set faults {}
  set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
  if {abs($aspect - [plan aspect]) > [plan aspect_tolerance]} {
    lappend faults [format "die is %.3f wide to 1 tall" $aspect]
  }
  result aspect $faults
}

# no cell within the halo of a macro or hardened block
lassign $floorplan(halo) halo_x halo_y
set faults {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - $halo_x * $micron}] [expr {[$box yMin] - $halo_y * $micron}] \
    [expr {[$box xMax] + $halo_x * $micron}] [expr {[$box yMax] + $halo_y * $micron}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend faults "[$inst getName] lies within the keep-out of $name"
    }
  }
}
result keepouts $faults

# macro orientation and place in the floorplan
set faults {}
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_left [um [$core xMin]]
if {$design eq "rlt_chan"} {
  set planes [instances_of $floorplan(plane_master)]
  if {[llength $planes] != [plan planes]} {
    lappend faults "[llength $planes] plane macros"
  }
  set previous_x -1
  foreach plane $planes {
    set box [$plane getBBox]
    if {[$plane getOrient] ne "R0"} {
      lappend faults "[$plane getName] is [$plane getOrient], its pins must face the logic band to the south"
    }
    if {abs([um [$box yMax]] - $core_top) > 0.01} {
      lappend faults "[$plane getName] is not in the strip along the north edge"
    }
    if {[$box xMin] <= $previous_x} {
      lappend faults "[$plane getName] is not east of the plane before it"
    }
    set previous_x [$box xMin]
  }
  set histograms [instances_of $floorplan(histogram_master)]
  foreach histogram $histograms {
    set box [$histogram getBBox]
    if {[$histogram getOrient] ne "MX"} {
      lappend faults "[$histogram getName] is [$histogram getOrient], its pins must face north (MX)"
    }
    if {abs([um [$box yMin]] - $core_bottom) > 0.01 || [um [$box xMin]] - $core_left > $floorplan(strip_margin) + 1.0} {
      lappend faults "[$histogram getName] is not at the west end of the south edge"
    }
  }
  if {[llength $histograms] != 1} {
    lappend faults "[llength $histograms] histogram macros"
  }
} else {
  set partitions [instances_of $floorplan(partition_master)]
  if {[llength $partitions] != [plan partitions]} {
    lappend faults "[llength $partitions] partitions"
  }
  set previous ""
  foreach partition $partitions {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0"} {
      lappend faults "[$partition getName] is [$partition getOrient]"
    }
    if {abs([um [$box xMin]] - [plan west_margin]) > $platform(site_width)} {
      lappend faults [format "%s starts %.2f um from the west edge" [$partition getName] [um [$box xMin]]]
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      if {$channel < 0 || $channel > [plan channel_limit]} {
        lappend faults [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$partition getName]]
      }
    }
    set previous $partition
  }
  set srams [instances_of $floorplan(offset_master)]
  if {[llength $srams] != [plan offset_srams]} {
    lappend faults "[llength $srams] offset SRAMs"
  }
  foreach sram $srams {
    if {[$sram getOrient] ne "R0"} {
      lappend faults "[$sram getName] is [$sram getOrient], its pins must face the south edge"
    }
    if {$previous ne "" && [[$sram getBBox] yMax] > [[$previous getBBox] yMin]} {
      lappend faults "[$sram getName] is not in the south band"
    }
  }
}
result macros $faults

# placed groups of the top: crossing-bus stages at one and two thirds of
# the height from the north, first-level arbiter muxes beside the LLR pins
# of u_chan1 and u_chan2, the arbiter's output buffer at the east edge
proc mean_location {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + [um $inst_x]}]
    set y [expr {$y + [um $inst_y]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

if {$design eq "rlt_top"} {
  set faults {}
  set height [um [$die dy]]
  set tolerance [plan group_tolerance]
  foreach {stage fraction} {1 2.0 2 1.0} {
    set mean [mean_location "u_bmpipe.stage${stage}_q*_reg"]
    set planned [expr {$height * $fraction / 3.0}]
    if {$mean eq "" || abs([lindex $mean 1] - $planned) > $tolerance} {
      lappend faults [format "crossing-bus stage %d is not at %.0f um" $stage $planned]
    }
  }
  foreach {mux partition} {u_mux01 1 u_mux23 2} {
    set inst [lindex [instances_of $floorplan(partition_master)] $partition]
    set pins_y {}
    foreach iterm [$inst getITerms] {
      if {[string match llr_data* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend pins_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    set mean [mean_location "u_arb.$mux/*"]
    if {$mean eq "" || abs([lindex $mean 1] - $pin_y) > $tolerance
        || [lindex $mean 0] - [um [[$inst getBBox] xMax]] > $tolerance} {
      lappend faults "$mux is not beside the LLR pins of [$inst getName]"
    }
  }
  set partitions [instances_of $floorplan(partition_master)]
  set upper [[lindex $partitions 1] getBBox]
  set lower [[lindex $partitions 2] getBBox]
  set channel_y [um [expr {([$upper yMin] + [$lower yMax]) / 2.0}]]
  set mean [mean_location "u_arb.u_outbuf.*_reg"]
  if {$mean eq "" || abs([lindex $mean 1] - $channel_y) > $tolerance
      || [um [$die xMax]] - [lindex $mean 0] > $tolerance} {
    lappend faults "the arbiter's output buffer is not at the east edge beside the channel between u_chan1 and u_chan2"
  }
  result groups $faults
}

# each interface on its edge
set faults {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$design eq "rlt_chan"} {
    set expected [expr {[string match ch_* $name] ? "west" : "east"}]
  } else {
    switch -glob $name {
      ch* { set expected west }
      dec_* - clk_core { set expected east }
      bm_wdata_in* { set expected north }
      default { set expected south }
    }
  }
  if {$side ne $expected} {
    lappend faults "$name is on the $side edge, planned $expected"
  }
  dict set sides $name $bterm
}
set middle [um [expr {([$die yMin] + [$die yMax]) / 2.0}]]
if {$design eq "rlt_chan" && abs([pin_y [dict get $sides clk_core]] - $middle) > 2.0} {
  lappend faults [format "clk_core is %.2f um from the middle of the east edge" [expr {[pin_y [dict get $sides clk_core]] - $middle}]]
}
if {$design eq "rlt_top"} {
  # channel groups in channel order from the north, bus out straight below the bus in
  for {set channel 0} {$channel < 3} {incr channel} {
    set lowest [tcl::mathfunc::min {*}[lmap name [dict keys $sides ch${channel}_*] {pin_y [dict get $sides $name]}]]
    set highest [tcl::mathfunc::max {*}[lmap name [dict keys $sides ch[expr {$channel + 1}]_*] {pin_y [dict get $sides $name]}]]
    if {$lowest < $highest} {
      lappend faults "channel $channel's pins are not north of channel [expr {$channel + 1}]'s"
    }
  }
  foreach name [dict keys $sides bm_wdata_in*] {
    set below [string map {_in _out} $name]
    if {abs([pin_x [dict get $sides $name]] - [pin_x [dict get $sides $below]]) > 0.01} {
      lappend faults "$below is not straight below $name"
    }
  }
}
result pins $faults

# the planned count of scan chains, each from its input to its output, one
# clock to a chain, none ending on a synchronizer's first stage, every
# scan register of this level on a chain
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set faults {}
set chained {}
set chain_count 0
dict for {clock ports} $scan(chains) {
  foreach index $ports {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set last ""
    set length 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        lappend faults "chain $index forks at [[lindex $loads 0] getName]"
        break
      }
      set last [lindex $loads 0]
      if {[dict exists $chained $last]} {
        lappend faults "[$last getName] is on two chains"
        break
      }
      dict set chained $last $index
      dict set clocks [lindex [clock_source [$last findITerm CLK]] 0] 1
      incr length
      set net [[$last findITerm Q] getNet]
    }
    if {$length == 0} {
      lappend faults "chain $index is empty"
      continue
    }
    if {![reaches_port $net "scan_out\[$index\]"]} {
      lappend faults "chain $index does not end at scan_out\[$index\]"
    }
    if {[dict size $clocks] > 1} {
      lappend faults "chain $index mixes clocks [dict keys $clocks]"
    }
    if {[string match $scan(first_stage) [$last getName]]} {
      lappend faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts [format "chain %2d: %5d registers on %s" $index $length [dict keys $clocks]]
  }
}
if {$chain_count != [plan chains]} {
  lappend faults "$chain_count chains, planned [plan chains]"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} {
    lappend faults "[$inst getName] is on no chain"
  }
}
result scan $faults

# routing layers of the flow's settings and of the pins
set faults {}
set top_layer [lindex $route(layers) end]
if {$top_layer ne [plan top_layer]} {
  lappend faults "the flow routes signals up to $top_layer, planned [plan top_layer]"
}
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer [plan top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
result layers $faults

set failed [llength [lsearch -all -index 1 -not -exact $results 0]]
puts "floorplan check of $design: [expr {[llength $results] - $failed}] of [llength $results] passed"
exit [expr {$failed ? 1 : 0}]
