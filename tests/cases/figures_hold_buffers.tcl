# check: level_figures
# design: rlt_chan
# expect: FAIL rlt_chan hold-buffer share
# A hold repair gone wrong: a large buffer in front of the data input of
# every flop, named as repair_timing -hold names its buffers.
set master [[ord::get_db] findMaster sg13g2_buf_8]
set index 900000
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} continue
  incr index
  set buffer [odb::dbInst_create $block $master hold$index]
  set output [odb::dbNet_create $block hold${index}_net]
  $data disconnect
  $data connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}
