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
# An o21ai_1, which has no larger size, drove a 300 um run at 2.65 ns of
# slew after the first round's reroute.
set eco(slew_buffer) sg13g2_buf_4
# Flat timing at fast found channel inputs 0.116 ns short of hold at the
# partitions' ingress registers, which sit at the partition's west edge and
# are clocked about 0.27 ns after its mean; the partition's view reads them
# 0.146 ns better than the flat netlist does. A trial of this round with
# {ch* 0.17} inserted 674 hold buffers for 262 endpoints, which the
# legalizer had to move up to 292 um out of the full 20 um west margin
# (5% more wire), and the incremental global route had not ended after
# ten minutes. The margin belongs inside the partition, beside its ingress
# registers, so it is not used here.
set eco(input_hold_extra) {}
