# check: scan
# expect: FAIL chain 2
# Chain 2 of the partition cut at its 400th register, whose scan input is
# left unconnected.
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

set block [ord::get_db_block]
set register [next_scan_register [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set position 1} {$position < 400} {incr position} {
  set register [next_scan_register [[$register findITerm Q] getNet]]
}
[$register findITerm SCD] disconnect
