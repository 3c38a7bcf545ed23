# check: xcheck
# file: rtl/chan/rlt_ingress.sv
# expect: ch0_rd_ready +X in
# The flop behind the ready pin loses both its resets, so that chC_rd_ready
# is unknown until the first clk_core edge after the core reset is released.
/^      ready_pin_q <= 1'b0;$/d
