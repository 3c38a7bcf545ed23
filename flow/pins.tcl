# ports by pattern, in the order of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places pins one after another along a die edge (left, right, top or
# bottom), from a start coordinate in steps of one or more tracks of the
# edge's layers, which take turns. Returns the coordinate after the last
# pin.
proc place_pins_along {names edge start direction layers {step 1}} {
  global platform
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  if {$edge in {left right}} {
    set pitch [lindex [dict get $platform(tracks) [lindex $layers 0]] 3]
  } else {
    set pitch [lindex [dict get $platform(tracks) [lindex $layers 0]] 1]
  }
  set position [expr {round($start / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      left   { set location [list 0.5 $position]; set size {1.0 0.2} }
      right  { set location [list [expr {double([$die xMax]) / $micron - 0.5}] $position]; set size {1.0 0.2} }
      bottom { set location [list $position 0.5]; set size {0.2 1.0} }
      top    { set location [list $position [expr {double([$die yMax]) / $micron - 0.5}]]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $direction * $step * $pitch}]
    incr index
  }
  return $position
}

# Inputs that the constraints hold by case analysis get no buffer from
# buffer_ports, so they get one here.
proc buffer_held_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} continue
    }
    if {[$bterm getName] in $clock_ports} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set place {}
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set place [list -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]]
    }
    insert_buffer -net [$net getName] -buffer_cell $::platform(port_buffer) \
      -buffer_name input_buffer_$name -net_name ${name}_buffered {*}$place
  }
}
