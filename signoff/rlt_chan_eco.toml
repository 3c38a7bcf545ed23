include = "signoff/rlt_chan.limits.toml"
name = "rlt_chan_eco"
design = "designs/rlt_chan.json"

# Folders of the frozen level and of its ECO. Other copies are named with
# -D frozen=... and -D eco=...; with eco set to the frozen folder, the
# frozen layout is timed on the update's views.
[vars]
frozen = "build/chan"
eco = "build/chan_eco"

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
layers = ["TopMetal1"]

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

# the ECO stays local: at most 5% of the placed cells added, removed or resized
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_removed + cells_resized) / placed_cells"
max = 0.05

# release 1.1: workload power 20% below release 1.0's 43.42 mW
[[goal]]
figure = "power_mw"
max = 34.7
