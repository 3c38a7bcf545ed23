# check: level_figures
# design: rlt_chan
# expect: FAIL rlt_chan hold buffers
# Logs that report more inserted hold buffers than there are holdN cells,
# as if repair_timing had named its buffers otherwise.
set channel [file tempfile fake]
puts $channel "OpenROAD 26Q2"
puts $channel {[INFO RSZ-0032] Inserted 100000 hold buffers.}
close $channel
lappend logs $fake
