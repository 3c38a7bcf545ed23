set synth(keep_modules) {}
set synth(blackboxes) {}
set synth(macros) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set synth(block_macros) {}
