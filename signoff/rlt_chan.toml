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

# the locked bench with programs of its own: a soft read in test mode with
# beats held at the partition's output, and a sweep whose cell set changes
# between two frames to count over 4,096 flips in one interval
[[extra_bench]]
top = "rlt_tb"
files = [
  "rtl/lib/rlt_rst_sync.sv",
  "rtl/lib/rlt_sync2.sv",
  "rtl/lib/rlt_sram_512x64.sv",
  "rtl/top/rlt_arb.sv",
  "rtl/top/rlt_arb_mux.sv",
  "rtl/top/rlt_arb_outbuf.sv",
  "rtl/top/rlt_bmpipe.sv",
  "rtl/top/rlt_llrtab.sv",
  "rtl/top/rlt_offs.sv",
  "rtl/top/rlt_regs.sv",
  "rtl/top/rlt_retry.sv",
  "rtl/top/rlt_retry_chan.sv",
  "rtl/rlt_top.sv",
  "tb/rlt_seq_model.sv",
  "tb/rlt_dec_model.sv",
  "tb/rlt_reg_host.sv",
  "tb/rlt_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=test_hold", "+test=cell_switch"]

# the partition alone, for what the top does not pass on (frame report
# tags) or never sends (a soft pass after a final one, a lost final pass
# ahead of the next read)
[[extra_bench]]
top = "rlt_chan_extra_tb"
files = ["tests/rlt_chan_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=report_tag", "+test=final_pass", "+test=lost_final"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
