set pdn(rail_width) 0.44
set pdn(strap_width) 2.2
set pdn(strap_pitch) 75.6
set pdn(strap_offset) 13.6
set pdn(sram_strap_width) 2.0
set pdn(sram_strap_pitch) 20.0
set pdn(sram_strap_offset) 5.0
