set place(density) 0.60
set scan(first_stage) {*stage1_q_reg}
# the partitions' chains 0 to 15 are wired in the RTL
set scan(chains) {clk_core {16 17 18} clk_reg {19}}
set route(layers) {Metal2 TopMetal1}
# inputs that the constraints bound by set_max_delay alone
set checks(asynchronous_inputs) {rst_core_n rst_reg_n}
