# Liberty's fanout limit of 8 binds the tree too, so leaves hold eight sinks
# at most.
set cts(clock_port) clk_core
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size) 8
set cts(cluster_diameter) 100

# Leaf, tree and root buffers are sized as in the partitions, and the trunk
# keeps its buf_16 (clock power at typical 14.2 mW before, 7.5 mW so).
# Clusters of 60 um gained 5 ps of slew here for 1 mW more.
set cts(sink_buffer) sg13g2_buf_4
set cts(tree_buffer) sg13g2_buf_8
set cts(root_buffer) sg13g2_buf_8

set cts(buffer_distance) 200
set cts(wire_layer) Metal5

# The partitions hang on a symmetric trunk from the clock port, and the
# top's own tree waits for their insertion delay, one delay buffer at a time.
# The trunk's spine runs between the arbiter mux fences and the bus stages,
# where vertical tracks are free. Along the partitions' east edges their pin
# escapes fill the vertical tracks, and the global router detoured one half
# of a spine there by 900 um (0.14 ns at fast). Each partition's last
# buffer sits beside its clock pin.
set cts(blocks) {rlt_chan}
set cts(block_view) build/chan/rlt_chan_slow.lib
set cts(block_report) build/chan/reports/6_final.clock.txt
set cts(block_clock_pin) clk_core
set cts(trunk_buffer) sg13g2_buf_16
set cts(trunk_offset) 280.0
set cts(trunk_leaf_offset) 15.0
set cts(delay_buffer) sg13g2_buf_4
set cts(delay_step) 0.13

# offset SRAMs on early taps, as in the partitions
set cts(early_macros) {RM_IHPSG13_1P_512x64_c2_bm_bist}
set cts(macro_clock_pin) A_CLK
set cts(macro_lead) 1.1
set cts(lead_tolerance) 0.15
set cts(tap_buffer) sg13g2_buf_8
# Each span starts with a sg13g2_buf_2 beside its tap's driver (2.5 fF on
# the tap, against 8 fF for a buf_8): at the top, one balance pass hung 98
# branches and the plain registers came 0.071 ns later by its end, the
# branches hung on the builder's delay buffers 0.044 ns later still, so
# that half the branches were off again after each pass.
set cts(tap_input_buffer) sg13g2_buf_2
set cts(span_step) 400.0
set cts(span_delay) 0.5
set cts(tap_offset) 12.0
set cts(tap_trials) 6

set cts(gates) {sg13g2_slgcp_1 sg13g2_lgcp_1}

# in um: the top's 30 um channels fill up, and a cell pushed out of one has
# to reach the east column along it
set cts(max_displacement) {1000 400}
set cts(setup_margin) 0.0
set cts(hold_margin) 0.05

# every branch measured again after all are hung, and hung again while off
set cts(balance_tolerance) 0.03
set cts(balance_passes) 3
set cts(leaf_tolerance) 0.1
# sizes of the delay chain's buffers on the routed database (flow/eco.tcl)
set cts(delay_sizes) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Extracted, the top's registers came 0.18 ns earlier against the blocks'
# registers than on the global routes, where the chain is counted (a
# whole run of release 1.2's flow: +0.635 ns there, -0.015 ns expected
# after five buffers out, -0.194 ns on the routed database), so the count
# allows for it and the routed sizing (flow/eco.tcl) takes the rest.
set cts(chain_route_shift) 0.18
