set place(density) 0.60
set place(options) {}
set scan(first_stage) {*stage1_q_reg}
set scan(chains) {clk_core {0 1 2 3}}
set route(layers) {Metal2 Metal5}
set checks(asynchronous_inputs) {}
set place(pin_registers) {A_DOUT*}
set place(front_buffers) {}
