create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# channel sequencers, west edge
set channel_in [get_ports ch* -filter "direction == input"]
set channel_out [get_ports ch* -filter "direction == output"]
set_input_delay {*}$core -max 3.5 $channel_in
set_input_delay {*}$core -min 0.0 $channel_in
set_output_delay {*}$core -max 3.5 $channel_out
set_output_delay {*}$core -min 0.0 $channel_out

# decoder, east edge
set decoder_in [get_ports dec_* -filter "direction == input"]
set decoder_out [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$core -max 4.3 $decoder_in
set_input_delay {*}$core -min 0.0 $decoder_in
set_output_delay {*}$core -max 4.3 $decoder_out
set_output_delay {*}$core -min 0.0 $decoder_out

# buffer manager write data, in at the north, out at the south
set_input_delay {*}$core -max 4.8 [get_ports bm_wdata_in*]
set_input_delay {*}$core -min 0.0 [get_ports bm_wdata_in*]
set_output_delay {*}$core -max 4.8 [get_ports bm_wdata_out*]
set_output_delay {*}$core -min 0.0 [get_ports bm_wdata_out*]

# register port on clk_reg, south edge
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$register -max 18.0 $register_in
set_input_delay {*}$register -min 0.0 $register_in
set_output_delay {*}$register -max 18.0 $register_out
set_output_delay {*}$register -min 0.0 $register_out

# scan ports, which carry data only in shift mode, chain 19 on clk_reg and
# every other chain on clk_core
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[19]}]

# The resets are asserted asynchronously and released through a two-stage
# synchronizer in each domain, so their paths are bounded to one core
# period instead of being timed against a clock.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_reg and clk_core are asynchronous. Every path between them is a
# crossing of the register port (request and acknowledge synchronizers, and
# address, data and read data held until the synchronized handshake), so
# each is bounded to one core period and has no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
