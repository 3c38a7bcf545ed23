# Repair on the extracted wires of the routed database. Flat timing reads
# paths from the partitions' outputs up to about 0.03 ns below this level's
# own timing: at 0.03 the frozen top of release 1.4's run read +0.027 ns
# here and -0.000 ns flat (u_chan3's out_valid_q into the arbiter head);
# at 0.06, on the same routed database, +0.060 and +0.034 ns.
set eco(setup_margin) 0.06
# hold to 0.04 ns at fast in sign-off, as in the partition
set eco(hold_margin) 0.05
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
# Flat timing at fast reads the paths from inputs about 0.12 ns worse than
# this level's own timing, since it counts the port budgets from the early
# clock arrival of a reference register behind a clock gate in u_chan0.
# Two trials gave inputs more hold margin in this round, and neither is
# kept (runs/route-top.rst):
#   {ch* 0.17}: 674 hold buffers for 262 endpoints, legalized up to 292 um
#     out of the full 20 um west margin; the incremental global route had
#     not ended after ten minutes;
#   {bm_wdata_in* 0.12 dec_* 0.12}, on a partition whose own round gave
#     its channel inputs 0.22 ns more: 427 hold buffers, and global routing
#     stopped with GRT-0232 (congestion too high).
set eco(input_hold_extra) {}
set eco(input_reference) core
# SRAM data outputs allow 64 fF: a load over 200 um from the pin gets a
# buffer beside it, as in the kit update's ECO.
set eco(macro_output_span) 200
# clock-pin slew: 150 ps at typical in sign-off, about 0.24 ns at slow;
# slower pins get leaf buffers in clusters of eco(leaf_size) pins within
# eco(leaf_diameter) um (below)
set eco(clock_pin_slew) 0.22
set eco(clock_leaf_buffer) sg13g2_buf_4
# Flat timing missed setup by 0.027 ns from a partition's out_valid into
# the arbiter head's load muxes, where a nand2_2 in u_arb's mux drove
# 140 fF at 0.69 ns of slew and an o21ai_1 drove the register's D at
# 0.67 ns (0.51 ns of setup time). Flat timing reads such paths up to
# about 0.03 ns below this level's own timing on the partitions' views,
# and the update's wires take more, so paths within 0.15 ns are searched.
set eco(weak_driver_slew) 0.5
set eco(weak_driver_margin) 0.15
set eco(weak_driver_buffer) sg13g2_buf_8
# Registers whose clock pin lies over 300 um from their net's driver get
# leaf buffers of their own, with at most 8 pins within 60 um, as the tree's
# own leaves (flow/clock_leaves.tcl); slow clock pins are clustered so too. In release 1.1's whole run 65 pins
# lay over 300 um away, up to 1.48 mm, against 2,317 within 150 um.
set eco(clock_reach) 300
set eco(leaf_size) 8
set eco(leaf_diameter) 60
# Hold buffers from the tree stage on the buffer manager's and the
# decoder's inputs kept 0.12 to 0.23 ns of hold on the routed wires of
# release 1.1. Each is taken out where its loads keep 0.17 ns without it:
# this level's 0.05 ns and the 0.12 ns by which flat timing read input
# paths worse than this level's timing (above).
set eco(port_hold_ports) {bm_wdata_in* dec_*}
set eco(port_hold_margin) 0.17
