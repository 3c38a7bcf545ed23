set views(rlt_chan) build/chan

set floorplan(aspect) 1.3
set floorplan(core_margin) {4.8 3.78}
set floorplan(west_margin) 20.0
# 71 tracks of 0.42 um, under the 30 um limit, so that the partitions' pins
# stay on the top's tracks
set floorplan(channel) 29.82
set floorplan(column_width) 360.0
set floorplan(band_strip) 60.0
set floorplan(macro_gap) 30.0
set floorplan(halo) {6.0 7.56}
set floorplan(partition_master) rlt_chan
set floorplan(offset_master) RM_IHPSG13_1P_512x64_c2_bm_bist

# fences as {width height}: crossing-bus stages, first-level arbiter muxes
# and the arbiter's output buffer. Each holds its cells at about a third of
# its area, under the placement density, or the placer cannot converge.
set floorplan(bus_stage_fence) {240.0 120.0}
set floorplan(mux_fence) {140.0 220.0}
# clear of the pins' escape routes along the partitions' east edges
set floorplan(mux_offset) 60.0
set floorplan(output_fence) {200.0 450.0}
# Fan-in levels of logic that the output fence takes in (flow/top/
# floorplan.tcl), its density and its widest extent, clear of the
# crossing-bus stages' fences to the west. Two levels (1,309 cells on the
# third attempt's trial, a fence 275.9 um wide at 0.41) empty the packed
# strips along its west and north edges, where the placer otherwise piles
# the gates in front of its registers: global route after repair read
# -0.026 ns of setup with 66 hold buffers (-0.796 ns and 230 without), and
# the first detailed route ended in 9 iterations (29 without), at the cost
# of 15 global cells over capacity (5 without) and a tree spread of
# 0.241 ns (0.184) (runs/release-1.2.rst, Third attempt).
set floorplan(output_fanin) 2
set floorplan(output_density) 0.41
set floorplan(output_max_width) 295.0
# the offset SRAMs' read registers, their enable muxes and read clock gate,
# at a third of the fence's area like the fences above
set floorplan(capture_pins) {A_DOUT*}
set floorplan(capture_density) 0.33

set pins(decoder) {dec_llr_valid dec_llr_first dec_llr_last dec_llr_error dec_llr_chan* dec_llr_data* dec_llr_ready dec_synd_valid dec_synd_chan* dec_synd_weight* dec_synd_ready}
set pins(south) {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq clk_reg rst_reg_n rst_core_n test_mode scan_en scan_in* scan_out*}
# four tracks (1.92 um) apart, so that the port buffers do not stack
# along the 60 um strip under the offset SRAMs
set pins(south_step) 4
set pins(east_west_layers) {Metal3 Metal5}
set pins(north_south_layers) {Metal2 Metal4}
