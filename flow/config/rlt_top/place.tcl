# The top's cells are a sixth of its free area but gather at the
# partitions' east edges, where the pins are, so they are spread thinner
# and inflated where the router's estimate runs full.
set place(density) 0.45
set place(options) {-routability_driven}
set scan(first_stage) {*stage1_q_reg}
# the partitions' chains 0 to 15 are wired in the RTL
set scan(chains) {clk_core {16 17 18} clk_reg {19}}
set route(layers) {Metal2 TopMetal1}
# inputs that the constraints bound by set_max_delay alone
set checks(asynchronous_inputs) {rst_core_n rst_reg_n}
set place(pin_registers) {A_DOUT*}
# the channel ports cross the 20 um west margin
set place(front_buffers) {ch*}
