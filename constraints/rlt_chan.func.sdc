create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load, without the driver while timing views are written
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# channel sequencer, west edge, with the top's 3.5 ns and its port buffer
# and wire outside
set channel_in [get_ports ch_* -filter "direction == input"]
set channel_out [get_ports ch_* -filter "direction == output"]
set_input_delay {*}$outside -max 4.0 $channel_in
set_input_delay {*}$outside -min 0.0 $channel_in
set_output_delay {*}$outside -max 4.0 $channel_out
set_output_delay {*}$outside -min 0.0 $channel_out

# retry sequencer, arbiter, table builder, the synchronized reset and scan,
# east edge, with 5.0 ns outside and 3.4 ns left inside
set east_in [get_ports {seq_* llr_* tab_* hst_* rst_core_n scan_in[*]} -filter "direction == input"]
set east_out [get_ports {seq_* llr_* tab_* hst_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$outside -max 5.0 $east_in
set_input_delay {*}$outside -min 0.0 $east_in
set_output_delay {*}$outside -max 5.0 $east_out
set_output_delay {*}$outside -min 0.0 $east_out
