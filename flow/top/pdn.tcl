source flow/common.tcl
source flow/checks.tcl
read_db $build/2_1_floorplan.odb

# supplies, with the SRAMs' array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 straps for the top's own cells, TopMetal2 straps over
# the whole die, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) \
  -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(top_strap_width) \
  -pitch $pdn(top_strap_pitch) -offset $pdn(top_strap_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the offset SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $synth(macros) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(sram_strap_width) \
  -pitch $pdn(sram_strap_pitch) -offset $pdn(sram_strap_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# the partitions' TopMetal1 supply pins, joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells [array names views] -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# The channels between partitions carry wires only, since cells placed
# there crowd the tracks beside the partitions' pins. Their rows are cut
# back to the east column once the rails are in, so that the west margin
# keeps its connection to the straps. A placement blockage would serve as
# well, but the placer counts it inside every fence.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(partition_master)} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partitions]
set cut 0
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set channel_bottom [$lower yMax]
  set channel_top [$upper yMin]
  set channel_left [$lower xMin]
  set channel_right [$lower xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} continue
    if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr cut
    set east_start [expr {$x_min + int(ceil(double($channel_right - $x_min) / $site_width)) * $site_width}]
    set east_sites [expr {($x_max - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
utl::report "$cut rows cut back in the channels between partitions"
check_supplies floorplanning

write_db $build/2_2_pdn.odb
