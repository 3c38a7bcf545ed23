set route(clock_layers) {Metal3 TopMetal1}

# Global-route capacity held back on each layer. Metal2 takes most, since
# crowding it slows detailed routing most.
# Metal3 keeps more than in the partition, since the partitions' pins and
# the strip under the offset SRAMs run out of horizontal tracks first.
set route(adjustments) {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route(congestion_iterations) 50
set route(slew_margin) 40
set route(cap_margin) 50

# The partitions' abstracts carry no antenna values, so their inputs and
# the gates that they drive get a diode each before global routing.
set route(antenna_cell) sg13g2_antennanp
set route(antenna_iterations) 5
set route(antenna_rounds) 3
set route(block_antennas) 1

set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(end_iteration) 64

# Global cells over capacity let through after repair (flow/global_route.tcl).
# With the output fence's fan-in taken in, 15 were left at the decoder pins,
# the partitions' east-edge pins and the south ports, which the detailed
# router cleared in 9 iterations (runs/release-1.2.rst, Third attempt).
# On the partition of commit d43dc68 24 were left, each 1 or 2 tracks over:
# at the register port's south pins (x 1,829 to 1,951 um), in the arbiter's
# mux column (x 2,563 to 2,600 um) and in u_retry; on that of 3f958ec, 1
# (runs/release-1.4.rst).
set route(repair_overflow) 30
