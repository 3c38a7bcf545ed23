create_clock -name clk_core -period 8.695 [get_ports clk_core]
