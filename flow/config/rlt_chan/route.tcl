set route(clock_layers) {Metal3 Metal5}

# Global-route capacity held back on each layer. Metal2 takes most, since
# crowding it slows detailed routing most.
set route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(congestion_iterations) 50
set route(slew_margin) 40
set route(cap_margin) 50

set route(antenna_cell) sg13g2_antennanp
set route(antenna_iterations) 5
set route(antenna_rounds) 3
set route(block_antennas) 0

# plain fill only, since the kit's decap cells break M1.b
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(end_iteration) 64

# global cells over capacity let through after repair (flow/global_route.tcl)
set route(repair_overflow) 0
