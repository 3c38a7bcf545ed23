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
check_supplies floorplanning

write_db $build/2_2_pdn.odb
