# check: level_figures
# design: rlt_chan
# expect: follows no repair_timing count
# A log whose ECO round counts hold buffers with no repair_timing count
# before it, which the check can't pair.
set channel [file tempfile fake]
puts $channel "eco round: inserted 5 hold buffers, counted by name"
close $channel
lappend logs $fake
