# Liberty's fanout limit of 8 binds the tree too, so leaves hold eight sinks
# at most.
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(clock_port) clk_core
set cts(cluster_size) 8

# A leaf of eight flops needs no more than a buf_4, and the levels above it a
# buf_8. The tree builder also puts the root buffer at the end of every
# branch of its H-tree, so the root is a buf_8 too (clock power at typical
# 17.5 mW with buf_16 throughout, 9.2 mW so).
set cts(sink_buffer) sg13g2_buf_4
set cts(tree_buffer) sg13g2_buf_8
set cts(root_buffer) sg13g2_buf_8

# Clusters 60 um across keep the buf_4 leaves' clock-pin slew near 0.1 ns at
# typical (0.12 ns at 100 um) for 0.03 mW more.
set cts(cluster_diameter) 60

set cts(buffer_distance) 200
set cts(wire_layer) Metal4

# SRAM clocks on early taps, 1.1 ns ahead of the registers that face them at
# the slow corner, so that their inputs' hold closes without hold buffers
set cts(early_macros) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set cts(macro_clock_pin) A_CLK
set cts(macro_lead) 1.1
set cts(lead_tolerance) 0.15
set cts(tap_buffer) sg13g2_buf_8
# The buffer beside each hung pin, which drives that one clock pin, is the
# span's buffer too. A sg13g2_buf_2 (cts(pin_buffer)) saved 0.31 mW of the
# partition's 15.54 mW on the third attempt's trial but widened the routed
# registers' spread at slow from 0.288 to 0.341 ns (runs/release-1.2.rst,
# Third attempt: readings and trials).
# Each span starts with a sg13g2_buf_2 beside its tap's driver (2.5 fF on
# the tap, against 8 fF for a buf_8): at the top, one balance pass hung 98
# branches and the plain registers came 0.071 ns later by its end, the
# branches hung on the builder's delay buffers 0.044 ns later still, so
# that half the branches were off again after each pass.
set cts(tap_input_buffer) sg13g2_buf_2
set cts(span_step) 400.0
set cts(span_delay) 0.5
set cts(tree_delay) 4
set cts(delay_buffer) sg13g2_buf_4
# the chain's last buffer drives the roots of the tree and of the SRAM spans
set cts(delay_root_buffer) sg13g2_buf_16
set cts(tap_offset) 12.0
set cts(tap_trials) 6

# The tree builder balances clock gates coarsely (their registers came
# 0.23 ns early), so each gate is hung again where its registers meet the
# mean of the others.
set cts(gates) {sg13g2_slgcp_1 sg13g2_lgcp_1}

# legalizer reach in um, as at the top
set cts(max_displacement) {1000 400}
set cts(setup_margin) 0.0
set cts(hold_margin) 0.05

set cts(blocks) {}

# every branch measured again after all are hung, and hung again while off
set cts(balance_tolerance) 0.03
set cts(balance_passes) 3
set cts(leaf_tolerance) 0.1
