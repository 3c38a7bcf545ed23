`timescale 1ns/1ps

module scan_top_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shift #(.CHAINS(20)) u_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks in phase and both resets together, functional inputs at 0
  rlt_top u_dut (
    .clk_core        (clk),
    .clk_reg         (clk),
    .rst_core_n      (rst_n),
    .rst_reg_n       (rst_n),
    .ch0_rd_valid    (1'b0),
    .ch0_rd_data     (64'd0),
    .ch0_rd_last     (1'b0),
    .ch0_rd_tag      (4'd0),
    .ch0_rd_ready    (),
    .ch0_cmd_valid   (),
    .ch0_cmd_data    (),
    .ch0_cmd_ready   (1'b0),
    .ch1_rd_valid    (1'b0),
    .ch1_rd_data     (64'd0),
    .ch1_rd_last     (1'b0),
    .ch1_rd_tag      (4'd0),
    .ch1_rd_ready    (),
    .ch1_cmd_valid   (),
    .ch1_cmd_data    (),
    .ch1_cmd_ready   (1'b0),
    .ch2_rd_valid    (1'b0),
    .ch2_rd_data     (64'd0),
    .ch2_rd_last     (1'b0),
    .ch2_rd_tag      (4'd0),
    .ch2_rd_ready    (),
    .ch2_cmd_valid   (),
    .ch2_cmd_data    (),
    .ch2_cmd_ready   (1'b0),
    .ch3_rd_valid    (1'b0),
    .ch3_rd_data     (64'd0),
    .ch3_rd_last     (1'b0),
    .ch3_rd_tag      (4'd0),
    .ch3_rd_ready    (),
    .ch3_cmd_valid   (),
    .ch3_cmd_data    (),
    .ch3_cmd_ready   (1'b0),
    .dec_llr_valid   (),
    .dec_llr_data    (),
    .dec_llr_chan    (),
    .dec_llr_first   (),
    .dec_llr_last    (),
    .dec_llr_ready   (1'b0),
    .dec_synd_valid  (1'b0),
    .dec_synd_chan   (2'd0),
    .dec_synd_weight (12'd0),
    .dec_synd_ready  (),
    .bm_wdata_in     (144'd0),
    .bm_wdata_out    (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .reg_irq         (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
