include = "signoff/rlt_top.limits.toml"
design = "designs/rlt_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# The kit's extra rules run on one core and take hours over the whole die,
# so the top's deck run leaves them out, as a release run does for a
# design of over 10,000 cells. The partition's own run keeps them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/rlt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlt_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rlt_chan"
lef = "build/chan/rlt_chan.lef"
gds = "build/chan/final.gds"
lib = { slow = "build/chan/rlt_chan_slow.lib", typical = "build/chan/rlt_chan_typ.lib", fast = "build/chan/rlt_chan_fast.lib" }

# the top alone, for a sweep started right after an aborted one of the
# same level, whose late search result it must not take
[[extra_bench]]
top = "rlt_top_abort_tb"
files = ["tb/rlt_seq_model.sv", "tb/rlt_dec_model.sv", "tb/rlt_reg_host.sv", "tests/rlt_top_abort_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=abort_final", "+test=abort_result", "+test=abort_step2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# clocks, resets and test ports in functional mode; the resets are also
# bounded by set_max_delay as asynchronous inputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# register port crossing, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_copy_q_reg", "u_regs.held_req_q_reg", "u_regs.irq_q_reg"]
reason = "request, acknowledge and interrupt cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr_q[*]_reg", "u_regs.held_wdata_q[*]_reg", "u_regs.held_write_q_reg"]
to = ["u_regs.access_addr_q[*]_reg", "u_regs.access_wdata_q[*]_reg", "u_regs.access_write_q_reg"]
reason = "held on the clk_reg side while the request is up, sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q[*]_reg"]
to = ["u_regs.reg_rdata_q[*]_reg"]
reason = "held in the core while the acknowledge is up, sampled after the synchronized acknowledge"

# resets, released through their synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1_q_reg", "u_rst_core.stage2_q_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through two stages in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.stage1_q_reg", "u_rst_reg.stage2_q_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through two stages in clk_reg"
