include = "signoff/rlt_top.limits.toml"
design = "designs/rlt_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
