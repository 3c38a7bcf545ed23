set floorplan(utilization) 0.54

# The height came from 54% utilization over the frozen RTL's cells and was
# fixed with the outline at the RTL freeze. Later RTL keeps it, so the
# partition and the die keep their outlines as the cell count changes.
set floorplan(die_height) 544.32
set floorplan(core_margin) {4.8 3.78}
set floorplan(strip_margin) 20.0
set floorplan(macro_gap) 10.08
set floorplan(halo) {6.0 7.56}
set floorplan(plane_master) RM_IHPSG13_1P_256x64_c2_bm_bist
set floorplan(histogram_master) RM_IHPSG13_1P_256x16_c2_bm_bist

# pin groups in order along the edge, away from the clock on the east edge
set pins(west) {ch_rd_valid ch_rd_last ch_rd_tag* ch_rd_data* ch_rd_ready ch_cmd_valid ch_cmd_data* ch_cmd_ready}
# Five tracks (2.1 um) apart, so that the top's port buffers, two to a row
# of its 20 um west margin, each sit in front of their pin.
set pins(west_step) 5
set pins(east_north) {hst_* tab_*}
set pins(east_south) {llr_* seq_* rst_core_n test_mode scan_*}
set pins(clock) clk_core
set pins(east_west_layers) {Metal3 Metal5}
