create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_input_delay -clock clk_core -max 4.0 [get_ports ch_rd_strobe]
