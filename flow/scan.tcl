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

# the clock gate above a register's clock pin, through buffers, or "" for a
# register on the plain tree
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *lgcp* $cell]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf_* $cell]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_plain_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The scan input that a net reaches, through buffers, and the buffers on
# the way. Returns the SCD pin (or NULL) and the buffers.
proc scan_load {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $iterm $buffers]
      }
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list NULL $buffers]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Orders each chain of this level again once the tree is built, with its
# registers unchanged: the registers of one clock branch (a gate, or the
# plain tree) stay together in location order, and the branches follow
# from the latest late mean to the earliest, so that a hop between
# branches captures no later than it launches. Buffers that served only
# the old hops are removed. Returns the chains' lengths.
proc restitch_by_clock {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set lengths {}
  set stale {}
  dict for {clock ports} $chains {
    foreach index $ports {
      lassign [scan_load [[$block findBTerm "scan_in\[$index\]"] getNet]] load buffers
      if {$load eq "NULL"} {
        utl::error FLW 12 "scan_in\[$index\] reaches no scan register"
      }
      set head [$load getNet]

      set registers {}
      while {$load ne "NULL"} {
        set inst [$load getInst]
        if {$inst in $registers} {
          utl::error FLW 13 "scan chain $index loops at [$inst getName]"
        }
        lappend registers $inst
        lassign [scan_load [[$inst findITerm Q] getNet]] load buffers
        lappend stale {*}$buffers
      }

      # the scan output's own buffers move with it, up to the first net
      # that serves other loads too
      set outlet [$block findBTerm "scan_out\[$index\]"]
      while {1} {
        set driver [driver_of [$outlet getNet]]
        if {$driver eq "NULL"} {
          utl::error FLW 14 "scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        set sinks [expr {[llength [[$outlet getNet] getITerms]] + [llength [[$outlet getNet] getBTerms]]}]
        if {$inst eq [lindex $registers end] || ![is_plain_buffer $inst] || $sinks != 2} break
        set outlet [$inst findITerm A]
      }
      set reached [list [[[lindex $registers end] findITerm Q] getNet]]
      foreach buffer [lindex [scan_load [lindex $reached 0]] 1] {
        lappend reached [[$buffer findITerm X] getNet]
      }
      if {[$outlet getNet] ni $reached} {
        utl::error FLW 14 "scan_out\[$index\] is not reached from the end of scan chain $index"
      }

      set branches {}
      foreach inst $registers {
        dict lappend branches [clock_gate [$inst findITerm CLK]] $inst
      }
      set ranked {}
      dict for {gate members} $branches {
        set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
        lappend ranked [list [mean [lmap pin $pins {get_property $pin arrival_max_rise}]] $members]
      }
      set order {}
      foreach item [lsort -real -decreasing -index 0 $ranked] {
        lappend order {*}[order_by_location [lindex $item 1]]
      }
      set order [keep_synchronizers_together $order $first_stage_pattern]
      if {[llength $order] != [llength $registers]} {
        utl::error FLW 15 "scan chain $index: [llength $order] registers ordered of [llength $registers]"
      }

      set previous $head
      foreach inst $order {
        connect_iterm [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
      }
      $outlet disconnect
      $outlet connect $previous
      lappend lengths [llength $order]
    }
  }

  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [lsort -unique $stale] {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      set stale [lsearch -all -inline -not -exact $stale $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
  return $lengths
}
