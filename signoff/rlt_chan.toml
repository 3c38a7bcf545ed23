include = "signoff/rlt_chan.limits.toml"
design = "designs/rlt_chan.json"

[files]
synth = "build/chan/1_synth.v"
odb = "build/chan/final.odb"
gds = "build/chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlt_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlt_chan.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's offset SRAM, needed only by the top-level bench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# partition budgets, derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the partition alone, for what the top does not pass on (frame report
# tags) or never sends (a soft pass after a final one, a lost final pass
# ahead of the next read)
[[extra_bench]]
top = "rlt_chan_extra_tb"
files = ["tests/rlt_chan_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=report_tag", "+test=final_pass", "+test=lost_final"]

# the partition alone, for the repaired histogram, valley search and drop
# after a reset, which the top's bench cannot reach at the partition's ports
[[extra_bench]]
top = "rlt_chan_repair_tb"
files = ["tests/rlt_chan_repair_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hist_meet", "+test=clear_search", "+test=search_overlap", "+test=lost_marker",
            "+test=unmark", "+test=few_after_marker", "+test=lost_later_marker", "+test=flush_soft",
            "+test=extra_in_drop"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
