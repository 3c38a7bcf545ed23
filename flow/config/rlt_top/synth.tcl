set synth(keep_modules) {rlt_arb_mux*}
set synth(blackboxes) {rlt_chan}
set synth(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist}
# the partition's SRAMs, known only so that its RTL, which stays in the
# file list, parses
set synth(block_macros) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
