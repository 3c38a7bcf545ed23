# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
# Long nets from the first-level muxes to the output buffer came out of
# detailed routing with 1.5 ns of slew behind one-drive cells, so slew and
# load are repaired again on the extracted wires.
set eco(repair_design) 1

# second round, after the first round's reroute (flow/eco_round.tcl)
# The tree builder gave the clk_reg root sixteen sinks, against Liberty's
# fanout limit of 8.
set eco(clock_fanout) 8
# A buffer four fifths of the way to the pin whose gate collects the charge
# leaves that pin a short run, and the driver a run into a large gate.
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
# An o21ai_1, which has no larger size, drove a 300 um run at 2.65 ns of
# slew after the first round's reroute.
set eco(slew_buffer) sg13g2_buf_4
# Flat timing at fast counts the port budgets from the early clock arrival
# of the flat netlist's reference register, a register behind a clock gate
# in u_chan0, and reads the paths from inputs about 0.12 ns worse than this
# level's own timing does. With the partition's channel inputs repaired in
# its own round, the buffer manager's write data into u_bmpipe (144
# endpoints, worst -0.049 ns) and the decoder's syndrome inputs into
# u_llrtab (worst -0.014 ns) still missed there, so those inputs get
# 0.12 ns more hold margin. A trial with {ch* 0.17} here inserted 674 hold
# buffers for 262 endpoints, which the legalizer had to move up to 292 um
# out of the full 20 um west margin (5% more wire); the incremental global
# route had not ended after ten minutes. The partition's own ECO round
# takes the channel inputs' margin beside its ingress registers instead.
set eco(input_hold_extra) {bm_wdata_in* 0.12 dec_* 0.12}
set eco(input_reference) core
