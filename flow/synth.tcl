yosys -import

source flow/config/platform.tcl
source flow/config/$::env(DESIGN)/synth.tcl
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set liberty $platform(cell_lib,slow)

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} { error "cannot count $selection" }
  return $number
}

# kit cells and macros as black boxes
read_liberty -lib $liberty
foreach macro [concat $synth(macros) $synth(block_macros)] {
  read_liberty -lib [sram_file $macro lib]
}

set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $synth(blackboxes) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, module by module
synth -top $design -run :fine
synth -top $design -run fine:check
chformal -remove

# registers are named after their outputs inside their own module, before
# flattening, so that names follow the RTL register by register
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Kept modules hold their cells' names for placement by name. The front end
# names each module after its instance (rlt_arb_mux$rlt_top.u_arb.u_mux01),
# so a kept one gets a plain name first.
foreach pattern $synth(keep_modules) {
  foreach module [split [string trim [tee -q -s result.string select -list-mod $pattern]] "\n"] {
    regsub {^\\} $module {} module
    set plain [string map {$ _ . _} [regsub {\$[^.]*\.} $module {$}]]
    setparam -type $plain t:$module
    yosys rename $module $plain
    setattr -mod -set keep_hierarchy 1 $plain
  }
}
flatten
opt -purge

# mapping
set dont_use {}
foreach cell $platform(dont_use) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $platform(driver)"
puts $constraints "set_load 10.0"
close $constraints
# The script maps for delay. A delay target would let ABC trade speed for
# area on every path shorter than the whole period.
abc -script flow/abc.script -liberty $liberty {*}$dont_use -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$platform(tie_hi) -locell {*}$platform(tie_lo)
insbuf -buf sg13g2_buf_2 A X
opt_clean -purge
check -assert -mapped

# statistics
set libs [list -liberty $liberty]
foreach macro $synth(macros) {
  lappend libs -liberty [sram_file $macro lib]
}
tee -q -o $out/synth_stat.txt stat -top $design {*}$libs

design -save mapped
flatten
set total [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set inverter_pairs [count "t:sg13g2_inv_* %co1 w:* %i %co1 t:sg13g2_inv_* %i"]
set flops [count t:sg13g2_*df*]
set gates [count t:sg13g2_*lgcp*]
set macros [count t:RM_IHPSG13_*]
set logic [expr {$total - $buffers - $ties - 2 * $inverter_pairs}]
set summary [open $out/synth_stat.txt a]
puts $summary ""
puts $summary "kit cells        $total"
puts $summary "buffers          $buffers"
puts $summary "inverter pairs   $inverter_pairs"
puts $summary "tie cells        $ties"
puts $summary "logic cells      $logic"
puts $summary "flip-flops       $flops"
puts $summary "clock gates      $gates"
puts $summary "SRAM macros      $macros"
close $summary
design -load mapped

# A hardened block is instantiated with its defaults, which the front end
# writes out as parameters that the back end's netlist reader can't take.
foreach module $synth(blackboxes) {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
