# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
# the partition's routed wires kept every slew and load within its limits
set eco(repair_design) 0

# second round, on the first round's extracted wires (flow/eco_round.tcl)
set eco(clock_fanout) 8
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
set eco(slew_buffer) sg13g2_buf_4
# Flat timing at fast found the channel inputs up to 0.112 ns short of hold
# at the ingress registers (runs/signoff-final.rst). There the port budget
# counts from the early arrival of a reference register in another
# partition and the capture from the late arrival of the ingress register,
# 0.373 ns apart at fast, where the partition alone sees 0.127 ns between
# its own reference and the same register. The worst such input had 0.089
# ns of hold slack in the partition and -0.112 flat, so an input needs
# about 0.20 ns more in the partition than it has. The channel inputs get
# 0.22 ns more hold margin here, where the partition has room beside its
# ingress registers.
set eco(input_hold_extra) {ch_* 0.22}
set eco(input_reference) outside
