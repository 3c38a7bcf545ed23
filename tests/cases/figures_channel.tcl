# check: level_figures
# design: rlt_top
# expect: FAIL rlt_top channel u_chan2 to u_chan3 37\.38 um
# u_chan3 two rows further south, which widens the channel above it from
# 29.82 um past the 30 um limit.
set partition [$block findInst u_chan3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y - round(2 * $platform(row_height) * $micron)}]
