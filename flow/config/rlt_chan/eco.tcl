# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
# Sign-off read hold 0.002 ns over a 0.03 ns margin here in release 1.1,
# and the block wants 0.04 ns at fast.
set eco(hold_margin) 0.05
# the partition's routed wires kept every slew and load within its limits
set eco(repair_design) 0

# second round, on the first round's extracted wires (flow/eco_round.tcl)
set eco(clock_fanout) 8
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
set eco(slew_buffer) sg13g2_buf_4
# The ingress registers on the west edge are clocked 0.13 ns after the
# partition's mean, and the top's trunk reaches two of the four copies
# later than the others, so flat timing at fast left the channel inputs
# with no hold margin. They get 0.22 ns more here, where the partition has
# room beside its ingress registers.
set eco(input_hold_extra) {ch_* 0.22}
set eco(input_reference) outside
# SRAM data outputs allow 64 fF. Histogram outputs with hold muxes up to
# 270 um away read 72.81 fF at slow on the fixed outline, so a load over
# 200 um from the pin gets a buffer beside it, as in the kit update's ECO.
set eco(macro_output_span) 200
# Sign-off holds clock-pin slew to 150 ps at typical. Above 0.20 ns at
# slow the clock buffer that drives the pin is sized up first, and the
# registers still over get leaf buffers, one for each cluster of at most 8
# such pins within 60 um on a clock net, as the tree's own leaves. The ratio of
# the corners varies: one register read 0.195 ns at typical and 0.308 ns
# at slow, and u_hist.back_written_q, 760 um from its leaf buffer, read
# 150.98 ps at typical and 0.218 ns at slow on release 1.4's partition.
# Behind a leaf buffer of its own it came 0.22 ns later, at 3.084 ns, the
# latest register; with its driver sized up from buf_8 to buf_16 instead,
# no pin stayed over 0.20 ns and the latest register read 2.914 ns on the
# same routed database.
set eco(clock_pin_slew) 0.20
set eco(clock_leaf_buffer) sg13g2_buf_4
set eco(leaf_size) 8
set eco(leaf_diameter) 60
# After the kit update, setup from llr_ready missed by 0.10 ns through a
# nor2_2 (no larger size) that drove 120 fF at 0.78 ns of slew into the
# egress output's hold muxes.
# The update's wires cost the port paths across the partition about
# 0.17 ns at slow, so paths within 0.25 ns are searched.
set eco(weak_driver_slew) 0.5
set eco(weak_driver_margin) 0.25
set eco(weak_driver_buffer) sg13g2_buf_8
set eco(port_hold_ports) {}
