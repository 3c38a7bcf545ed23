# The clock port and edge that reach a register's clock pin, through
# buffers, inverters and clock gates.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    set inst [$driver getInst]
    if {[string match *lgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown $inverted]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the registers of one chain region: the region is split at its
# median height, the upper half runs west, the lower half back east, so
# that the chain starts and ends at the east edge.
proc order_by_location {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap item [concat $upper $lower] {lindex $item 0}]
}

# A synchronizer's second stage follows its first stage directly, so that
# the first stage drives nothing but the second and never ends a chain.
proc keep_synchronizers_together {order first_stage_pattern} {
  foreach inst $order {
    if {![string match $first_stage_pattern [$inst getName]]} continue
    set q [[$inst findITerm Q] getNet]
    set second "NULL"
    foreach load [$q getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set second [$load getInst]
      }
    }
    if {$second eq "NULL" || [lsearch -exact $order $second] < 0} continue
    set order [lsearch -all -inline -not -exact $order $second]
    set position [lsearch -exact $order $inst]
    set order [linsert $order [expr {$position + 1}] $second]
  }
  return $order
}

proc connect_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stitches this level's scan registers into chains by location, on the
# scan ports that the settings give each clock ({clk_core {0 1 2 3}}), one
# clock and edge to a chain.
proc stitch_scan_chains {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  set domains {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} continue
    connect_iterm $sce $enable
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {$inverted || ![dict exists $chains $clock]} {
      utl::error FLW 10 "[$inst getName]: no scan chain for clock $clock (inverted $inverted)"
    }
    dict lappend domains $clock $inst
  }

  set report {}
  dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      utl::error FLW 11 "no scan register on clock $clock"
    }
    # bands of equal register count from north to south, one a chain
    set placed [lmap inst [dict get $domains $clock] {list $inst [lindex [location $inst] 1]}]
    set placed [lsort -integer -decreasing -index 1 $placed]
    set size [expr {int(ceil(double([llength $placed]) / [llength $ports]))}]
    foreach index $ports {
      set band [lmap item [lrange $placed 0 [expr {$size - 1}]] {lindex $item 0}]
      set placed [lrange $placed $size end]
      set order [keep_synchronizers_together [order_by_location $band] $first_stage_pattern]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        connect_iterm [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
      }
      connect_scan_output $index $previous
      lappend report [list $index $clock [llength $order]]
    }
  }
  return $report
}

# The scan output's port buffer, or the port itself, moves from its tie
# cell to the chain's last register.
proc connect_scan_output {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm A] getNet]
    connect_iterm [$inst findITerm A] $net
  } else {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_unused_tie $tie_net
}

proc remove_unused_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} return
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
