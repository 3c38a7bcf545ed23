# The update's wires cost the port paths across the partition about
# 0.17 ns at slow, and the flow reads setup about 0.04 ns below sign-off.
set eco(setup_margin) 0.05
# Paths from inputs are sized within this margin: flat timing counts the
# partition's port budgets from its own registers' clock. At 0.0, setup
# from llr_ready to the egress output's clock gate enable read +0.015 ns
# in the second round's own timing and -0.006 ns once routed, at sign-off
# too (runs/release-1.4.rst).
set eco(input_setup_margin) 0.05
# hold to 0.04 ns at fast in sign-off, as in the frozen partition's rounds
set eco(hold_margin) 0.05
set eco(delay_cells) {sg13g2_dlygate4sd*}
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
set eco(slew_buffer) sg13g2_buf_4
set eco(macro_output_span) 200
# A sg13g2_sdfrbpq_1 output allows 300 fF, about 1,400 um of the update's
# wire: loads farther than this get a buffer beside the register.
set eco(register_output_span) 1000
# After the update, setup from llr_ready missed by 0.10 ns through a nor2_2
# (no larger size) that drove 120 fF at 0.78 ns of slew into the egress
# output's hold muxes: such drivers on paths within the margin get a buffer.
# In release 1.4's run the same path missed by 0.006 ns through that nor2_2
# driving 70 fF at 0.44 ns of slew, so the bar is 0.4 ns.
set eco(weak_driver_slew) 0.4
set eco(weak_driver_buffer) sg13g2_buf_8
