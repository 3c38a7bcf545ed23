set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set platform(tech_lef) $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set platform(cell_lef) $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set platform(sram_dir) $kit/sg13g2_sram

# corners by Liberty suffix (the SRAMs' fast views are characterised at -55 C)
set platform(cell_lib,slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set platform(cell_lib,typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set platform(cell_lib,fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set platform(sram_suffix,slow) slow_1p08V_125C
set platform(sram_suffix,typ) typ_1p20V_25C
set platform(sram_suffix,fast) fast_1p32V_m55C

# kept out of synthesis and repair: pads, the cells that the late kit update
# bans, clock gates (only the RTL places them) and the kit flow's exclusions
set platform(dont_use) {
  sg13g2_IOPad*
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd* sg13g2_a22oi_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set platform(tie_hi) {sg13g2_tiehi L_HI}
set platform(tie_lo) {sg13g2_tielo L_LO}
set platform(driver) sg13g2_buf_4
set platform(port_buffer) sg13g2_buf_4
set platform(site) CoreSite
set platform(row_height) 3.78
set platform(site_width) 0.48

# routing tracks on the cells' pin grid, with the TopMetal pitches of the kit's flow
set platform(tracks) {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# wire estimates before routing, from the kit flow's correlated setRC values
set platform(layer_rc) {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set platform(signal_rc) {2.07259E-03 1.73072E-04}
set platform(clock_rc) {2.48603E-03 1.44812E-04}

proc sram_file {master kind {corner slow}} {
  global platform
  switch $kind {
    lef { return $platform(sram_dir)/lef/$master.lef }
    lib { return $platform(sram_dir)/lib/${master}_$platform(sram_suffix,$corner).lib }
  }
}
