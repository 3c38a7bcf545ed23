# Cell outlines of a placed database, each with the unit that it belongs
# to, for scripts/layout_units.py. A cell whose name carries no unit (a
# synthesised gate or a repair buffer) takes the unit that most of the
# named cells on its nets belong to. Clock-tree cells are their own class.
#   ODB=... CSV=... openroad -exit scripts/layout_units.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc own_unit {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match RM_* [$master getName]] ? "sram" : "partition"}]
  }
  set kind [$master getType]
  if {$kind ne "CORE"} {
    return skip
  }
  if {[regexp {^(clkbuf|clknet|clock_|delaybuf|clkload)} $name]} {
    return clock
  }
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]] || [string match *tap* [$master getName]] || [string match *antenna* [$master getName]]} continue
  dict set units $inst [own_unit $inst]
}
set named [dict create]
dict for {inst unit} $units {
  if {$unit eq "" || $unit eq "skip"} continue
  dict set named $inst $unit
}
# Cells without a unit take their neighbours' unit, in rounds, so that a
# chain of gates takes the unit at either end of it.
set pending {}
dict for {inst unit} $units {
  if {$unit eq ""} {
    lappend pending $inst
  }
}
set anonymous [llength $pending]
for {set round 0} {$round < 6 && [llength $pending]} {incr round} {
  set assigned {}
  set left {}
  foreach inst $pending {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set terms [$net getITerms]
      if {[llength $terms] > 50} continue
      foreach other $terms {
        set other_inst [$other getInst]
        if {[dict exists $named $other_inst]} {
          set candidate [dict get $named $other_inst]
          if {$candidate ni {clock sram partition}} {
            dict incr votes $candidate
          }
        }
      }
    }
    if {![dict size $votes]} {
      lappend left $inst
      continue
    }
    set best 0
    dict for {candidate count} $votes {
      if {$count > $best} {
        set best $count
        set unit $candidate
      }
    }
    lappend assigned $inst $unit
  }
  foreach {inst unit} $assigned {
    dict set named $inst $unit
    dict set units $inst $unit
  }
  set pending $left
}
foreach inst $pending {
  dict set units $inst other
}

set channel [open $::env(CSV) w]
puts $channel "unit,x1,y1,x2,y2"
dict for {inst unit} $units {
  if {$unit eq "skip"} continue
  set box [$inst getBBox]
  puts $channel [format "%s,%.2f,%.2f,%.2f,%.2f" $unit [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
set die [$block getDieArea]
puts $channel [format "die,%.2f,%.2f,%.2f,%.2f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
close $channel
puts "[dict size $units] cells, $anonymous without a unit of their own, [llength $pending] left without one"
