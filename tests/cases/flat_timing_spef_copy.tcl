# check: flat_timing
# expect: FAIL unannotated drivers
# The partition's parasitics read for three of its four copies.
set spef_copies {u_chan0 u_chan1 u_chan2}
