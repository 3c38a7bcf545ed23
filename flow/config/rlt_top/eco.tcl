# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
