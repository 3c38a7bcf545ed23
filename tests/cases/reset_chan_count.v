// check: reset
// design: rlt_chan
// expect: u_fdq\.count_q_reg RESET_B on clk_core
// A partition cut down to its reset synchronizer and the two port copies,
// whose command counter still clears asynchronously.
module rlt_chan (clk_core, rst_core_n, ch_rd_valid, ch_rd_ready, ch_cmd_ready, ch_cmd_valid);
  input clk_core;
  input rst_core_n;
  input ch_rd_valid;
  output ch_rd_ready;
  input ch_cmd_ready;
  output ch_cmd_valid;
  wire tie_hi;
  wire srst_stage1;
  wire srst_n;
  wire ready_d;
  wire ready_q;
  wire ready_pin_q;
  wire valid_d;
  wire valid_q;
  wire valid_pin_q;
  wire count_d;
  wire count_q;

  sg13g2_tiehi tie (.L_HI(tie_hi));

  sg13g2_dfrbpq_1 \u_srst.stage1_q_reg  (.CLK(clk_core), .D(rst_core_n), .Q(srst_stage1), .RESET_B(tie_hi));
  sg13g2_dfrbpq_1 \u_srst.stage2_q_reg  (.CLK(clk_core), .D(srst_stage1), .Q(srst_n), .RESET_B(tie_hi));

  sg13g2_and2_1 ready_gate (.A(srst_n), .B(ch_rd_valid), .X(ready_d));
  sg13g2_dfrbpq_1 \u_ingress.ready_q_reg  (.CLK(clk_core), .D(ready_d), .Q(ready_q), .RESET_B(tie_hi));
  sg13g2_dfrbpq_1 \u_ingress.ready_pin_q_reg  (.CLK(clk_core), .D(ready_d), .Q(ready_pin_q), .RESET_B(rst_core_n));
  sg13g2_buf_2 ready_buffer (.A(ready_pin_q), .X(ch_rd_ready));

  sg13g2_and3_1 valid_gate (.A(srst_n), .B(ch_cmd_ready), .C(ready_q), .X(valid_d));
  sg13g2_dfrbpq_1 \u_fdq.cmd_valid_q_reg  (.CLK(clk_core), .D(valid_d), .Q(valid_q), .RESET_B(tie_hi));
  sg13g2_dfrbpq_1 \u_fdq.cmd_valid_pin_q_reg  (.CLK(clk_core), .D(valid_d), .Q(valid_pin_q), .RESET_B(rst_core_n));
  sg13g2_buf_2 valid_buffer (.A(valid_pin_q), .X(ch_cmd_valid));

  sg13g2_xor2_1 count_gate (.A(count_q), .B(valid_q), .X(count_d));
  sg13g2_dfrbpq_1 \u_fdq.count_q_reg  (.CLK(clk_core), .D(count_d), .Q(count_q), .RESET_B(rst_core_n));
endmodule
