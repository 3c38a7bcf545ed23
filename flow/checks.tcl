# Every macro and hardened block lies placed inside the core, on the
# manufacturing grid, apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    } elseif {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    utl::warn FLW 40 $fault
  }
  if {[llength $faults]} {
    utl::error FLW 41 "[llength $faults] illegal macro placements"
  }
}

# Every supply pin is on the supply net of its kind, and the grid of each
# net is connected. With floorplanning, cells that are not yet legally
# placed are left out of the grid check.
proc check_supplies {{mode ""}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        utl::warn FLW 42 "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 43 "$faults supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {$mode eq "floorplanning"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# No endpoint is left unconstrained, no input or output lacks a delay and
# no clock is missing. Inputs that the constraints bound by set_max_delay
# alone (the settings' asynchronous inputs) may have no input delay.
proc check_constraints {{asynchronous {}}} {
  set faults 0
  foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
    utl::warn FLW 45 "[lindex $error 0] [lrange $error 1 5]"
    incr faults
  }
  foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
      if {$port ni $asynchronous} {
        utl::warn FLW 45 "input $port has no input delay"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 44 "the constraints leave timing checks open"
  }
}
