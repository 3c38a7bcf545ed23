# check: floorplan
# expect: FAIL layers
# Partition settings that let signals route on TopMetal1, which the top
# keeps for its own wiring over the partitions.
set route(layers) {Metal2 TopMetal1}
