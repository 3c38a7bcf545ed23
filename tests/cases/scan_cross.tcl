# check: scan
# design: rlt_top
# expect: FAIL chain 19
# The scan inputs of the 50th register of chain 16 (clk_core) and the 50th
# of chain 19 (clk_reg) exchanged, so that each chain ends in the other's
# scan output.
proc next_scan_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [next_scan_register [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_register {block chain position} {
  set register [next_scan_register [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set count 1} {$count < $position} {incr count} {
    set register [next_scan_register [[$register findITerm Q] getNet]]
  }
  return $register
}

set block [ord::get_db_block]
set core_scan [[scan_register $block 16 50] findITerm SCD]
set reg_scan [[scan_register $block 19 50] findITerm SCD]
set core_net [$core_scan getNet]
set reg_net [$reg_scan getNet]
$core_scan disconnect
$reg_scan disconnect
$core_scan connect $reg_net
$reg_scan connect $core_net
