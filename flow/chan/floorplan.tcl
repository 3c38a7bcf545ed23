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

# the plane strip sets the width, and the height is the one fixed at the
# RTL freeze
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set plane_master [[ord::get_db] findMaster $floorplan(plane_master)]
set plane_width [expr {double([$plane_master getWidth]) / $micron}]
set plane_height [expr {double([$plane_master getHeight]) / $micron}]
lassign $floorplan(core_margin) margin_x margin_y
set site $platform(site_width)
set row $platform(row_height)

set strip [expr {3 * $plane_width + 2 * $floorplan(macro_gap) + 2 * $floorplan(strip_margin)}]
set core_width [expr {ceil($strip / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height $floorplan(die_height)
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs($core_height / $row - round($core_height / $row)) > 1e-6} {
  utl::error FLW 92 "core height $core_height um is not a whole number of rows"
}
utl::report [format "outline %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $die_width $die_height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
foreach {layer pitches} $platform(tracks) {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# planes in one strip along the north edge, plane 0 at the west, pins south
set planes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(plane_master)} {
    lappend planes [$inst getName]
  }
}
set planes [lsort -dictionary $planes]
if {[llength $planes] != 3} {
  utl::error FLW 1 "expected three plane macros, found [llength $planes]"
}
set x [expr {$core_left + $floorplan(strip_margin)}]
set y [expr {$core_top - $plane_height}]
foreach plane $planes {
  place_macro -macro_name $plane -location [list $x $y] -orientation R0
  set x [expr {$x + $plane_width + $floorplan(macro_gap)}]
}

# histogram at the west end of the south edge, mirrored so that its pins face north
set histograms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(histogram_master)} {
    lappend histograms [$inst getName]
  }
}
if {[llength $histograms] != 1} {
  utl::error FLW 2 "expected one histogram macro, found [llength $histograms]"
}
place_macro -macro_name [lindex $histograms 0] \
  -location [list [expr {$core_left + $floorplan(strip_margin)}] $core_bottom] -orientation MX

# keep-out around the macros
lassign $floorplan(halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# the channel group west between the macros, everything else east around
# the clock at the middle of the east edge
set histogram_master [[ord::get_db] findMaster $floorplan(histogram_master)]
set band_bottom [expr {$core_bottom + double([$histogram_master getHeight]) / $micron + $halo_y}]
set band_top [expr {$core_top - $plane_height - $halo_y}]
set middle [expr {$die_height / 2}]
set track [lindex [dict get $platform(tracks) [lindex $pins(east_west_layers) 0]] 3]

set west [ports_matching $pins(west)]
set west_span [expr {[llength $west] * $pins(west_step) * $track}]
set west_start [expr {($band_bottom + $band_top + $west_span) / 2}]
place_pins_along $west left $west_start -1 $pins(east_west_layers) $pins(west_step)

place_pins_along $pins(clock) right $middle 1 [lindex $pins(east_west_layers) 0]
set top [place_pins_along [ports_matching $pins(east_north)] right [expr {$middle + 4 * $track}] 1 $pins(east_west_layers)]
set bottom [place_pins_along [ports_matching $pins(east_south)] right [expr {$middle - 4 * $track}] -1 $pins(east_west_layers)]
if {$top > $band_top || $bottom < $core_bottom || $west_start - $west_span < $band_bottom} {
  utl::error FLW 3 "pins do not fit on the edges beside the macros"
}

check_macros

write_db $build/2_1_floorplan.odb
