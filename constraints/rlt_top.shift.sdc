create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds every flop on its chain, clock gates open and the reset
# synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# every port but the clocks and resets against the shift clocks, scan
# chain 19 and the register port on clk_reg
set core_in [get_ports {ch* dec_* bm_* test_mode scan_en} -filter "direction == input"]
set core_out [get_ports {ch* dec_* bm_*} -filter "direction == output"]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set register_in [get_ports {reg_* scan_in[19]} -filter "direction == input"]
set register_out [get_ports {reg_* scan_out[19]} -filter "direction == output"]
set_input_delay {*}$register -max 10.0 $register_in
set_input_delay {*}$register -min 0.0 $register_in
set_output_delay {*}$register -max 10.0 $register_out
set_output_delay {*}$register -min 0.0 $register_out

# The resets reach the flops straight from their pins while test_mode
# bypasses the synchronizers, so their paths are bounded to one core
# period instead of being timed against a clock.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_reg and clk_core stay asynchronous in shift mode, and every path
# between them is a crossing of the register port, bounded to one core
# period with no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
