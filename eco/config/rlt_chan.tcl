# The update's wires cost the port paths across the partition about
# 0.17 ns at slow, and the flow reads setup about 0.04 ns below sign-off.
set eco(setup_margin) 0.05
set eco(hold_margin) 0.03
set eco(delay_cells) {sg13g2_dlygate4sd*}
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
set eco(slew_buffer) sg13g2_buf_4
set eco(macro_output_span) 200
# sizing alone closes the partition
set eco(weak_driver_slew) 0
set eco(weak_driver_buffer) sg13g2_buf_8
