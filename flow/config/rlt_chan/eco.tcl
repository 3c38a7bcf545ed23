# repair on the extracted wires of the routed database
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
# the partition's routed wires kept every slew and load within its limits
set eco(repair_design) 0
