include = "signoff/rlt_top.limits.toml"
name = "rlt_top_eco"
design = "designs/rlt_top.json"

# Folders of the frozen level and of its ECO. Other copies are named with
# -D frozen=... and -D eco=...; with eco set to the frozen folder, the
# frozen layout is timed on the update's views.
[vars]
frozen = "build/top"
eco = "build/top_eco"

[files]
synth = "$frozen/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# the kit's late update: cells without the banned ones, and wire
# capacitance 12% higher on Metal1 to Metal5. Sign-off gives a corner with
# its own rules no spread, so each corner's rules carry the spread that it
# gives the kit's rules (capacitance x1.12 at slow, x0.88 at fast).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/sg13g2_stdcell_slow.lib"
rcx = "build/kit_update/IHP_rcx_patterns_eco_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/sg13g2_stdcell_typ.lib"
rcx = "build/kit_update/IHP_rcx_patterns_eco_typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/sg13g2_stdcell_fast.lib"
rcx = "build/kit_update/IHP_rcx_patterns_eco_fast.rules"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit_update/sg13g2_stdcell.lef"]

# Resized cells may move in legalization and their nets are routed
# again, so placement, netlist and the lower layers are not kept. The
# supply straps on the top layer stay as they were.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["TopMetal2"]
# The ECO's clock-tap stage (eco/clock_taps.tcl) feeds this tap buffer
# from one delay-chain buffer earlier, since the read registers behind the
# offset table's first read gate came 0.537 ns after the port registers'
# mean at slow (at most 0.5). No cell of the tree is added or moved.
except = ["clock_tap_u_offs_g_macro_0__u_read_gate_u_cell_CLK_span0"]
reason = "the offset table's first read gate is hung one delay-chain point earlier after the update, for the port registers' clock skew"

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
lef = "build/chan_eco/rlt_chan.lef"
gds = "build/chan_eco/final.gds"
lib = { slow = "build/chan_eco/rlt_chan_slow.lib", typical = "build/chan_eco/rlt_chan_typ.lib", fast = "build/chan_eco/rlt_chan_fast.lib" }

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

# the ECO stays local: at most 5% of the placed cells added, removed or resized
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_removed + cells_resized) / placed_cells"
max = 0.05

# release 1.1: workload power 20% below release 1.0's 207.48 mW
[[goal]]
figure = "power_mw"
max = 166.0
