# check: xcheck
# file: rtl/chan/rlt_ingress.sv
# expect: ch0_rd_ready +X in
# The ingress ready flop loses its reset, so that chC_rd_ready is unknown
# until the first clk_core edge after the core reset is released.
/^      ready_q <= 1'b0;$/d
