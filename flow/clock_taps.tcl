proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# clock pins below a net, through buffers
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

proc late_mean {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Taps are the nets of the tree that reach no clock gate's output and can
# take one more load. Spans of other branches and the blocks' trunk are
# never taps, since a load added there moves a branch that is already
# balanced.
proc tap_candidates {skip} {
  global cts
  set found {}
  set port_net [[[ord::get_db_block] findBTerm $cts(clock_port)] getNet]
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set inst [$iterm getInst]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {$output in $skip || [llength [$output getITerms]] > $cts(cluster_size)} continue
      if {[string match clock_tap_* [$output getName]] || [string match clock_trunk_* [$output getName]]} continue
      lappend found [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise] $inst]
    }
  }
  return $found
}

# Parasitics of the given nets alone, since a full estimate takes seconds
# and each trial tap changes a few nets only
proc estimate_nets {nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Points spaced along an L-shaped path, across first or up first.
proc span_points {from to count across_first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    if {$across_first} {
      set corner [list $x1 $y0]
    } else {
      set corner [list $x0 $y1]
    }
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set step [expr {$share * ($first + abs($x1 - $cx) + abs($y1 - $cy))}]
    if {$step <= $first} {
      set fraction [expr {$first > 0 ? $step / $first : 0}]
      lappend points [list [expr {int($x0 + ($cx - $x0) * $fraction)}] [expr {int($y0 + ($cy - $y0) * $fraction)}]]
    } else {
      set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
      set fraction [expr {($step - $first) / $rest}]
      lappend points [list [expr {int($cx + ($x1 - $cx) * $fraction)}] [expr {int($cy + ($y1 - $cy) * $fraction)}]]
    }
  }
  return $points
}

proc points_in_macros {points} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
  }
  return $count
}

# Buffers from a tap to the net of a pin-side buffer, the first beside the
# tap's driver and the others spaced along an L-shaped path that keeps them
# out of the macros, so that a long span keeps sharp edges. Returns the new
# buffers, then the new nets.
proc make_span {tap from to end_net name {input_buffer ""}} {
  global cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts(tap_buffer)]
  set micron [$block getDbUnitsPerMicron]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(0, int(ceil($length / ($cts(span_step) * $micron))) - 1)}]
  set points [span_points $from $to $count 1]
  set other [span_points $from $to $count 0]
  if {[points_in_macros $other] < [points_in_macros $points]} {
    set points $other
  }
  # a small buffer first, beside the tap's driver, where one is given
  set masters [lrepeat [expr {$count + 1}] $master]
  if {$input_buffer ne ""} {
    set points [linsert $points 0 [lindex $points 0]]
    set masters [linsert $masters 0 [[ord::get_db] findMaster $input_buffer]]
    incr count
  }
  set buffers {}
  set nets {}
  set input $tap
  for {set index 0} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block [lindex $masters $index] clock_tap_${name}_span$index]
    $buffer setLocation {*}[lindex $points $index]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$index == $count} {
      set output $end_net
    } else {
      set output [odb::dbNet_create $block clock_tap_${name}_span${index}_net]
      $output setSigType CLOCK
      lappend nets $output
    }
    [$buffer findITerm X] connect $output
    lappend buffers $buffer
    set input $output
  }
  global_connect
  return [list $buffers $nets]
}

proc remove_span {span} {
  lassign $span buffers nets
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# in mm, from a tap's driver to a pin-side location
proc span_length {driver location} {
  lassign [$driver getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / 1000.0 / $micron}]
}

# Moves a clock pin onto a tap of the tree through a buffer beside the pin
# and a span from the tap, so that the late mean at the measured pins comes
# lead ahead of the late mean at the reference pins. The first tap is a
# guess, and each trial's delay from tap to measured pins ranks the next.
# A branch that is hung again keeps its pin-side buffer and takes a new
# span.
proc hang_on_tap {pin location reference measured lead} {
  global cts spans
  set block [ord::get_db_block]
  set name [string map {. _ [ _ ] _ \\ {} / _} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
  if {[info exists spans($name)]} {
    set old_tap [[[lindex $spans($name) 0 0] findITerm A] getNet]
    remove_span $spans($name)
    estimate_nets [list $old_tap]
    set span_net [$block findNet clock_tap_${name}_span_net]
    set pin_net [$pin getNet]
    set old "NULL"
  } else {
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
    }
    # the pin-side buffer: cts(pin_buffer) where given, else the span's own
    set pin_master [expr {[info exists cts(pin_buffer)] ? $cts(pin_buffer) : $cts(tap_buffer)}]
    set near_pin [odb::dbInst_create $block [[ord::get_db] findMaster $pin_master] clock_tap_${name}_pin]
    $near_pin setLocation {*}$location
    $near_pin setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clock_tap_${name}_pin_net]
    set span_net [odb::dbNet_create $block clock_tap_${name}_span_net]
    foreach net [list $pin_net $span_net] {
      $net setSigType CLOCK
    }
    [$near_pin findITerm X] connect $pin_net
    $pin connect $pin_net
    [$near_pin findITerm A] connect $span_net
    estimate_nets [list $old $pin_net]
  }

  set candidates [tap_candidates [list $old $pin_net $span_net]]
  set fixed 0.3
  set tried {}
  set best ""
  set best_error 1e9
  for {set trial 0} {$trial < $cts(tap_trials)} {incr trial} {
    set wanted [expr {[late_mean $reference] - $lead}]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate tap arrival driver
      if {$tap in $tried} continue
      set guess [expr {$arrival + $fixed + $cts(span_delay) * [span_length $driver $location]}]
      lappend ranked [list [expr {abs($guess - $wanted)}] $tap $arrival $driver]
    }
    if {![llength $ranked]} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] guess tap arrival driver
    lappend tried $tap
    set span [make_span $tap [$driver getLocation] $location $span_net $name $cts(tap_input_buffer)]
    estimate_nets [concat [list $tap $span_net] [lindex $span 1]]
    set measured_mean [late_mean $measured]
    set error [expr {[late_mean $reference] - $measured_mean - $lead}]
    set fixed [expr {$measured_mean - [get_property [get_pins [$driver getName]/X] arrival_max_rise] \
      - $cts(span_delay) * [span_length $driver $location]}]
    remove_span $span
    estimate_nets [list $tap]
    if {abs($error) < abs($best_error)} {
      set best [list $tap [$driver getLocation]]
      set best_error $error
    }
    if {abs($error) < 0.02} break
  }
  lassign $best tap from
  set spans($name) [make_span $tap $from $location $span_net $name $cts(tap_input_buffer)]
  estimate_nets [concat [list $tap $span_net] [lindex $spans($name) 1]]
  utl::report [format "%s on %s, lead %+.3f ns off %.2f ns" [[$pin getInst] getName] [$tap getName] $best_error $lead]
  return $best_error
}

# clock buffers left with no load once the gates have moved
proc remove_idle_clock_buffers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

proc branch_error {branch} {
  lassign $branch pin location reference measured lead
  return [expr {[late_mean $reference] - [late_mean $measured] - $lead}]
}

# The branches of the tree: each plain leaf that lies more than the
# tolerance off the plain mean or hangs on a tap already, each gate of the
# port's clock and each early SRAM, as {pin location reference measured
# lead}. Sets ::plain to the plain registers' clock pins.
proc tree_branches {srams} {
  global cts
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gates {}
  set gated {}
  foreach inst [macro_instances $cts(gates)] {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {$cts(clock_port) ni [lmap clock $clocks {get_name $clock}]} continue
    lappend gates $inst
    lappend gated {*}[sta_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
  }
  set ::plain {}
  foreach pin [register_clock_pins] {
    if {$pin ni $gated} {
      lappend ::plain $pin
    }
  }

  set plain_mean [late_mean $::plain]
  set leaves {}
  foreach pin $::plain {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend leaves [get_full_name $driver] $pin
  }
  set leaf_branches {}
  set hung_pins {}
  dict for {leaf leaf_pins} $leaves {
    set inst [$block findInst $leaf]
    if {![string match clkbuf_* $leaf] || ![is_buffer $inst]} continue
    set hung [string match clock_tap_* [[[$inst findITerm A] getNet] getName]]
    if {!$hung && abs([late_mean $leaf_pins] - $plain_mean) <= $cts(leaf_tolerance)} continue
    lappend leaf_branches [list [$inst findITerm A] [$inst getLocation] $leaf_pins]
    lappend hung_pins {*}$leaf_pins
  }
  # The aim is the mean of the plain registers on the builder's own leaves.
  # Those of the hung leaves were part of it once, and each leaf hung again
  # then moved the aim of every branch (at the top about half the plain
  # registers sit on hung leaves).
  set ::reference {}
  foreach pin $::plain {
    if {$pin ni $hung_pins} {
      lappend ::reference $pin
    }
  }
  if {![llength $::reference]} {
    set ::reference $::plain
  }
  set branches {}
  foreach leaf $leaf_branches {
    lassign $leaf pin location leaf_pins
    lappend branches [list $pin $location $::reference $leaf_pins 0.0]
  }

  foreach gate $gates {
    lappend branches [list [$gate findITerm CLK] [$gate getLocation] $::reference \
      [sta_pins [clock_sinks [[$gate findITerm GCLK] getNet]]] 0.0]
  }
  foreach inst $srams {
    set pin [$inst findITerm $cts(macro_clock_pin)]
    lassign [center [$pin getBBox]] x y
    set macro [$inst getBBox]
    set offset [expr {round($cts(tap_offset) * $micron)}]
    set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - $offset : [$macro yMax] + $offset}]
    lappend branches [list $pin [list $x $y] [facing_registers $inst] \
      [list [get_pins [$inst getName]/$cts(macro_clock_pin)]] $cts(macro_lead)]
  }
  return $branches
}

# spans of the branches hung in an earlier session, by their names
proc find_spans {} {
  global spans
  set buffers {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(.*)_span([0-9]+)$} [$inst getName] -> name index]} {
      dict lappend buffers $name [list $index $inst]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clock_tap_(.*)_span([0-9]+)_net$} [$net getName] -> name index]} {
      dict lappend nets $name [list $index $net]
    }
  }
  dict for {name items} $buffers {
    if {$name eq "trunk"} continue
    set span_nets {}
    if {[dict exists $nets $name]} {
      set span_nets [lmap item [lsort -integer -index 0 [dict get $nets $name]] {lindex $item 1}]
    }
    set spans($name) [list [lmap item [lsort -integer -index 0 $items] {lindex $item 1}] $span_nets]
  }
}

# insertion delay of a hardened block, from the clock pin of a view
proc block_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 51 "$file gives no insertion delay"
  }
  return $value
}
