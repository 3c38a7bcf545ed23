source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/checks.tcl
read_db $build/2_2_pdn.odb
read_libs
apply_dont_use
read_constraints constraints/$design.func.sdc
set_wire_estimates
set_routing_layers -signal [join $route(layers) -]

# wirelength-driven, with timing repaired in the place stage
global_placement -density $place(density) {*}$place(options)

# Each macro data output is captured by a register beside its pin. The
# placer pulls these registers up to 350 um towards their loads, and the
# output pins, which can drive 64 fF only, then exceed it once routed. The
# registers go in rows outside the halo, facing the pin, and the detailed
# placement legalizes them there. Where the pin's one load is the
# register's enable mux, the mux goes beside the pin and the register
# beside the mux.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round($platform(row_height) * $micron)}]
set halo_y [expr {round([lindex $floorplan(halo) 1] * $micron)}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set index 0
  foreach iterm [$inst getITerms] {
    if {![string match $place(pin_registers) [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} continue
    # the register, or an enable mux with the register behind it
    set cells [list [[lindex $loads 0] getInst]]
    if {![[[lindex $cells 0] getMaster] isSequential]} {
      set register ""
      foreach output [[lindex $cells 0] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
            set register [$next getInst]
          }
        }
      }
      if {$register eq ""} continue
      lappend cells $register
    }
    set pin_box [$iterm getBBox]
    set width [[[lindex $cells 0] getMaster] getWidth]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set depth [expr {$halo_y + (1 + $index % 3) * $row_height}]
    if {[$pin_box yMin] < $macro_middle} {
      set y [expr {[$macro_box yMin] - $depth}]
    } else {
      set y [expr {[$macro_box yMax] + $depth - $row_height}]
    }
    foreach cell $cells {
      $cell setLocation $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr index
    incr moved
  }
}
utl::report "$moved macro output registers moved beside their pins"

# Port buffers of the listed ports go straight in front of their pins, two
# to a row, so that each net runs as a straight wire across the margin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $place(front_buffers) {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match $platform(port_buffer) [[$buffer getMaster] getName]]} continue
  set pin_box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
  set x [expr {[$core xMin] + ($moved % 2) * $width}]
  $buffer setLocation $x $y
  incr moved
}
utl::report "$moved port buffers moved in front of their pins"

# scan chains by location, then a buffer on each newly used scan input
set chains [stitch_scan_chains $scan(chains) $scan(first_stage)]
set channel [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock length
  puts $channel [format "scan_in\[%d\] %-10s %6d" $index $clock $length]
}
close $channel
buffer_held_inputs
global_connect

check_macros
check_supplies floorplanning
check_constraints $checks(asynchronous_inputs)

write_db $build/3_1_global_place.odb
