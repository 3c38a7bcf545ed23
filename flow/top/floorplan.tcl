source flow/common.tcl
source flow/scan.tcl
source flow/pins.tcl
source flow/checks.tcl
read_lefs
read_libs
read_verilog $build/1_synth.v
link_design $design
apply_dont_use
read_constraints constraints/$design.func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesis buffers out, a buffer at every port, scan flops in
remove_buffers
buffer_ports -buffer_cell $platform(port_buffer)
buffer_held_inputs
scan_replace
repair_tie_fanout -separation 5 [join $platform(tie_hi) /]
repair_tie_fanout -separation 5 [join $platform(tie_lo) /]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# The partition stack with the south band below it sets the least height,
# the stack with the east column the least width, and the aspect ratio then
# widens the column or deepens the band.
lassign [size_of $floorplan(partition_master)] partition_width partition_height
lassign [size_of $floorplan(offset_master)] sram_width sram_height
lassign $floorplan(core_margin) margin_x margin_y
set site $platform(site_width)
set row $platform(row_height)
set least_height [expr {2 * $margin_y + 4 * $partition_height + 4 * $floorplan(channel) \
  + $sram_height + $floorplan(band_strip)}]
set least_width [expr {$floorplan(west_margin) + $partition_width + $floorplan(channel) \
  + $floorplan(column_width) + $margin_x}]
if {$least_width / $least_height < $floorplan(aspect)} {
  set least_width [expr {$least_height * $floorplan(aspect)}]
}
set die_width [expr {ceil(($least_width - 2 * $margin_x) / $site) * $site + 2 * $margin_x}]
set core_height [expr {ceil(($die_width / $floorplan(aspect) - 2 * $margin_y) / $row) * $row}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top [expr {$die_height - $margin_y}]
set core_right [expr {$die_width - $margin_x}]
utl::report [format "die %.2f x %.2f um, partitions %.2f x %.2f um" $die_width $die_height $partition_width $partition_height]

initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
foreach {layer pitches} $platform(tracks) {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# partitions stacked on the west, u_chan0 at the north
set partitions [instances_of $floorplan(partition_master)]
if {[llength $partitions] != 4} {
  utl::error FLW 20 "expected four partitions, found [llength $partitions]"
}
set partition_left [expr {round($floorplan(west_margin) / $site) * $site}]
set partition_right [expr {$partition_left + $partition_width}]
set y [expr {$core_top - $partition_height}]
foreach partition $partitions {
  place_macro -macro_name $partition -location [list $partition_left $y] -orientation R0
  set partition_bottom($partition) $y
  set y [expr {$y - $partition_height - $floorplan(channel)}]
}
set band_top [expr {$partition_bottom([lindex $partitions end]) - $floorplan(channel)}]

# offset SRAMs at the west of the south band, pins facing the south edge
set x $partition_left
foreach sram [instances_of $floorplan(offset_master)] {
  place_macro -macro_name $sram -location [list $x [expr {$band_top - $sram_height}]] -orientation R0
  set x [expr {$x + $sram_width + $floorplan(macro_gap)}]
}
set band_east [expr {$x - $floorplan(macro_gap)}]

lassign $floorplan(halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# fences that hold groups of cells to their place in the data flow
proc fence {name box patterns} {
  set region [fence_group $name $patterns]
  fence_box $region $box
}

# a fence's region and group with the instances that match its patterns, no
# box yet
proc fence_group {name patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 22 "fence $name holds no instance"
  }
  utl::report "fence $name: $count instances"
  return $region
}

# the fence's box, given in um
proc fence_box {region box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
}

# Adds to a fence's group the combinational cells whose every load is in
# the group, one level of logic at a time.
proc fence_fanin {name levels} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set total 0
  for {set level 1} {$level <= $levels} {incr level} {
    set added {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match *gcp* [$master getName]]} continue
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
          set inside 0
          break
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            set load_group [[$load getInst] getGroup]
            if {$load_group eq "NULL" || [$load_group getName] ne $name} {
              set inside 0
            }
          }
        }
      }
      if {$inside && $loads} {
        lappend added $inst
      }
    }
    foreach inst $added {
      $group addInst $inst
    }
    utl::report "fence $name, fan-in level $level: [llength $added] instances"
    incr total [llength $added]
    if {![llength $added]} break
  }
  return $total
}

# cell area of a fence's group in um2
proc group_area {name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[$block findGroup $name] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

set column_left [expr {$partition_right + $floorplan(channel)}]
set column_middle [expr {($column_left + $core_right) / 2}]

# crossing bus stages at one and two thirds of the height from the north
lassign $floorplan(bus_stage_fence) width height
foreach stage {1 2} {
  set y [expr {$die_height * (1.0 - $stage / 3.0)}]
  fence bus_stage$stage [list [expr {$column_middle - $width / 2}] [expr {$y - $height / 2}] \
    [expr {$column_middle + $width / 2}] [expr {$y + $height / 2}]] [list "u_bmpipe.stage${stage}_q*"]
}

# first-level arbiter muxes beside the LLR pins of u_chan1 and u_chan2
proc pin_center {inst_name pattern} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count / [$block getDbUnitsPerMicron]}]
}
lassign $floorplan(mux_fence) width height
set mux_left [expr {$column_left + $floorplan(mux_offset)}]
foreach {mux partition} [list u_mux01 [lindex $partitions 1] u_mux23 [lindex $partitions 2]] {
  set y [pin_center $partition llr_data*]
  fence $mux [list $mux_left [expr {$y - $height / 2}] [expr {$mux_left + $width}] [expr {$y + $height / 2}]] \
    [list "u_arb.$mux/*"]
}

# arbiter output buffer at the east edge, level with the channel between
# u_chan1 and u_chan2, where the decoder pins are
set decoder_y [expr {$partition_bottom([lindex $partitions 1]) - $floorplan(channel) / 2}]
lassign $floorplan(output_fence) width height
# The gates in front of the output buffer's registers are top-level cells of
# the flat netlist and stay outside the fence: the placer stacked them along
# its west and north edges (0.81 and 0.73 of the 20 um strip's area on the
# release 1.2 top at global route, against 0.41 inside), where the route
# after repair left its cells over capacity. The fence takes in the cells
# whose every load is one of its own, floorplan(output_fanin) levels deep,
# and grows west to hold them at floorplan(output_density).
set region [fence_group arbiter_output [list "u_arb.u_outbuf.*"]]
fence_fanin arbiter_output $floorplan(output_fanin)
set area [group_area arbiter_output]
set wide $width
if {$floorplan(output_fanin) > 0} {
  set wide [expr {min($floorplan(output_max_width), max($width, $area / $floorplan(output_density) / $height))}]
}
fence_box $region [list [expr {$core_right - $wide}] [expr {$decoder_y - $height / 2}] \
  $core_right [expr {$decoder_y + $height / 2}]]
utl::report [format "fence arbiter_output: %.0f um2 of cells, %.1f um wide" $area $wide]

# Each offset SRAM's read data is captured beside its pins (specification,
# Memories): the read registers, the enable muxes in front of them and the
# read clock gate that clocks them are held in a fence along the SRAM's pin
# edge, just outside its halo, as wide as the SRAM and as many rows deep as
# holds them at floorplan(capture_density). The cells are found from the
# netlist: each data output's one load, the register behind it where that
# load is combinational, and the cell that drives those registers' clock.
proc capture_cells {sram pattern} {
  set cells {}
  set clocks {}
  foreach iterm [$sram getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} {
      utl::error FLW 24 "[$net getName] has [llength $loads] loads, not one"
    }
    set load [[lindex $loads 0] getInst]
    if {![[$load getMaster] isSequential]} {
      lappend cells $load
      set outputs [lsearch -all -inline -not [lmap o [$load getITerms] {expr {[$o isOutputSignal] ? [$o getNet] : ""}}] ""]
      set load ""
      foreach output $outputs {
        foreach next [$output getITerms] {
          if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
            set load [$next getInst]
          }
        }
      }
      if {$load eq ""} {
        utl::error FLW 25 "no register behind [$net getName]"
      }
    }
    lappend cells $load
    foreach clock_pin [$load getITerms] {
      if {[[$clock_pin getMTerm] getName] eq "CLK" && [$clock_pin getNet] ne "NULL"} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] ni $clocks} {
          lappend clocks [$driver getInst]
        }
      }
    }
  }
  return [concat $cells $clocks]
}
set row_units [expr {round($row * $micron)}]
set core_bottom [[$block getCoreArea] yMin]
foreach sram [instances_of $floorplan(offset_master)] {
  set inst [$block findInst $sram]
  set cells [capture_cells $inst $floorplan(capture_pins)]
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set box [$inst getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $micron}]
  set rows [expr {int(ceil($area / $floorplan(capture_density) / $width / $row))}]
  set top [expr {$core_bottom + (([$box yMin] - round($halo_y * $micron) - $core_bottom) / $row_units) * $row_units}]
  set name [string map {. _} [$inst getName]]_capture
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {$top - $rows * $row_units}] [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  utl::report [format "fence %s: %d instances, %.0f um2, %d rows of %.2f um" $name [llength $cells] $area $rows $width]
}

# each channel's pins in front of its partition's, on the same layers
foreach partition $partitions {
  set channel [lsearch -exact $partitions $partition]
  foreach iterm [[$block findInst $partition] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ch_* $name]} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name [string map [list ch_ ch${channel}_] $name] -layer [[$geometry getTechLayer] getName] \
      -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  }
}

# decoder and core clock on the east edge, level with the output buffer
set track [lindex [dict get $platform(tracks) [lindex $pins(east_west_layers) 0]] 3]
set decoder [ports_matching $pins(decoder)]
set outputs [lsearch -all -inline $decoder dec_llr_*]
set inputs [lsearch -all -inline -not $decoder dec_llr_*]
place_pins_along clk_core right $decoder_y 1 [lindex $pins(east_west_layers) 0]
place_pins_along $outputs right [expr {$decoder_y + 4 * $track}] 1 $pins(east_west_layers)
place_pins_along $inputs right [expr {$decoder_y - 4 * $track}] -1 $pins(east_west_layers)

# crossing bus in at the north and out at the south, straight below, in
# the middle of the east column
set track [lindex [dict get $platform(tracks) [lindex $pins(north_south_layers) 0]] 1]
set bus_in [ports_matching bm_wdata_in*]
set bus_start [expr {$column_middle - [llength $bus_in] * $track / 2}]
place_pins_along $bus_in top $bus_start 1 $pins(north_south_layers)
place_pins_along [ports_matching bm_wdata_out*] bottom $bus_start 1 $pins(north_south_layers)

# register port, clocks, resets and test pins south, east of the SRAMs
set south_end [place_pins_along [ports_matching $pins(south)] bottom [expr {$band_east + 40.0}] 1 $pins(north_south_layers) \
  $pins(south_step)]
if {$south_end > $bus_start} {
  utl::error FLW 23 "south pins run into the crossing bus"
}

check_macros

write_db $build/2_1_floorplan.odb
