# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
# Long nets from the first-level muxes to the output buffer came out of
# detailed routing with 1.5 ns of slew behind one-drive cells, so slew and
# load are repaired again on the extracted wires.
set eco(repair_design) 1
