// check: reset
// design: rlt_top
// expect: u_regs\.reg_ack_q_reg RESET_B on clk_reg from rst_reg_n through flops on clk_core
// The top's cut-down register port with the synchronizer of rst_reg_n on
// clk_core, so the clk_reg side leaves its reset on the wrong clock.
module rlt_top (clk_core, clk_reg, rst_core_n, rst_reg_n, test_mode, reg_req, reg_ack, dec_llr_valid,
  dec_synd_ready);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input test_mode;
  input reg_req;
  output reg_ack;
  output dec_llr_valid;
  output dec_synd_ready;
  wire tie_hi;
  wire core_stage1;
  wire rst_core_sync_n;
  wire reg_stage1;
  wire reg_stage2;
  wire rst_reg_sync_n;
  wire held_req_q;
  wire req_stage1;
  wire req_sync;
  wire ack_copy_q;
  wire ack_stage1;
  wire ack_sync;
  wire reg_ack_q;
  wire valid_pin_q;
  wire synd_ready_pin_q;

  sg13g2_tiehi tie (.L_HI(tie_hi));

  sg13g2_dfrbpq_1 \u_rst_core.stage1_q_reg  (.CLK(clk_core), .D(tie_hi), .Q(core_stage1), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_rst_core.stage2_q_reg  (.CLK(clk_core), .D(core_stage1), .Q(rst_core_sync_n), .RESET_B(rst_core_n));

  sg13g2_dfrbpq_1 \u_rst_reg.stage1_q_reg  (.CLK(clk_core), .D(tie_hi), .Q(reg_stage1), .RESET_B(rst_reg_n));
  sg13g2_dfrbpq_1 \u_rst_reg.stage2_q_reg  (.CLK(clk_core), .D(reg_stage1), .Q(reg_stage2), .RESET_B(rst_reg_n));
  sg13g2_mux2_1 reg_bypass (.A0(reg_stage2), .A1(rst_reg_n), .S(test_mode), .X(rst_reg_sync_n));

  sg13g2_dfrbpq_1 \u_regs.held_req_q_reg  (.CLK(clk_reg), .D(reg_req), .Q(held_req_q), .RESET_B(rst_reg_sync_n));
  sg13g2_dfrbpq_1 \u_regs.u_req_sync.stage1_q_reg  (.CLK(clk_core), .D(held_req_q), .Q(req_stage1), .RESET_B(rst_core_sync_n));
  sg13g2_dfrbpq_1 \u_regs.u_req_sync.stage2_q_reg  (.CLK(clk_core), .D(req_stage1), .Q(req_sync), .RESET_B(rst_core_sync_n));
  sg13g2_dfrbpq_1 \u_regs.ack_copy_q_reg  (.CLK(clk_core), .D(req_sync), .Q(ack_copy_q), .RESET_B(rst_core_sync_n));

  sg13g2_dfrbpq_1 \u_regs.u_ack_sync.stage1_q_reg  (.CLK(clk_reg), .D(ack_copy_q), .Q(ack_stage1), .RESET_B(rst_reg_sync_n));
  sg13g2_dfrbpq_1 \u_regs.u_ack_sync.stage2_q_reg  (.CLK(clk_reg), .D(ack_stage1), .Q(ack_sync), .RESET_B(rst_reg_sync_n));
  sg13g2_dfrbpq_1 \u_regs.reg_ack_q_reg  (.CLK(clk_reg), .D(ack_sync), .Q(reg_ack_q), .RESET_B(rst_reg_sync_n));
  sg13g2_buf_2 ack_buffer (.A(reg_ack_q), .X(reg_ack));

  sg13g2_dfrbpq_1 \u_arb.u_outbuf.valid_pin_q_reg  (.CLK(clk_core), .D(req_sync), .Q(valid_pin_q), .RESET_B(rst_core_sync_n));
  sg13g2_buf_2 valid_buffer (.A(valid_pin_q), .X(dec_llr_valid));
  sg13g2_dfrbpq_1 \u_llrtab.synd_ready_pin_q_reg  (.CLK(clk_core), .D(tie_hi), .Q(synd_ready_pin_q), .RESET_B(rst_core_sync_n));
  sg13g2_buf_2 ready_buffer (.A(synd_ready_pin_q), .X(dec_synd_ready));
endmodule
