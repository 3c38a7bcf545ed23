// check: reset
// design: rlt_chan
// expect: u_ingress\.ready_pin_q_reg RESET_B on clk_core from rst_core_n, u_srst\.stage2_q_reg with no asynchronous clear
// A partition cut down to its reset synchronizer and the two port copies,
// whose ready copy is cleared by the synchronous reset. That reset comes out
// of a flop with no clear, so the source of the copy's clear is unknown.
module rlt_chan (clk_core, rst_core_n, test_mode, ch_rd_valid, ch_rd_ready, ch_cmd_ready, ch_cmd_valid);
  input clk_core;
  input rst_core_n;
  input test_mode;
  input ch_rd_valid;
  output ch_rd_ready;
  input ch_cmd_ready;
  output ch_cmd_valid;
  wire tie_hi;
  wire srst_stage1;
  wire srst_stage2;
  wire srst_n;
  wire ready_d;
  wire ready_q;
  wire ready_pin_q;
  wire valid_d;
  wire valid_pin_q;

  sg13g2_tiehi tie (.L_HI(tie_hi));

  sg13g2_dfrbpq_1 \u_srst.stage1_q_reg  (.CLK(clk_core), .D(rst_core_n), .Q(srst_stage1), .RESET_B(tie_hi));
  sg13g2_dfrbpq_1 \u_srst.stage2_q_reg  (.CLK(clk_core), .D(srst_stage1), .Q(srst_stage2), .RESET_B(tie_hi));
  sg13g2_mux2_1 srst_bypass (.A0(srst_stage2), .A1(rst_core_n), .S(test_mode), .X(srst_n));

  sg13g2_and2_1 ready_gate (.A(srst_n), .B(ch_rd_valid), .X(ready_d));
  sg13g2_dfrbpq_1 \u_ingress.ready_q_reg  (.CLK(clk_core), .D(ready_d), .Q(ready_q), .RESET_B(tie_hi));
  sg13g2_dfrbpq_1 \u_ingress.ready_pin_q_reg  (.CLK(clk_core), .D(ready_d), .Q(ready_pin_q), .RESET_B(srst_n));
  sg13g2_buf_2 ready_buffer (.A(ready_pin_q), .X(ch_rd_ready));

  sg13g2_and3_1 valid_gate (.A(srst_n), .B(ch_cmd_ready), .C(ready_q), .X(valid_d));
  sg13g2_dfrbpq_1 \u_fdq.cmd_valid_pin_q_reg  (.CLK(clk_core), .D(valid_d), .Q(valid_pin_q), .RESET_B(rst_core_n));
  sg13g2_buf_2 valid_buffer (.A(valid_pin_q), .X(ch_cmd_valid));
endmodule
