`timescale 1ns/1ps

module scan_chan_tb;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) u_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs are held at 0, since no chain reads them in shift
  rlt_chan u_dut (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .ch_rd_valid    (1'b0),
    .ch_rd_data     (64'd0),
    .ch_rd_last     (1'b0),
    .ch_rd_tag      (4'd0),
    .ch_rd_ready    (),
    .ch_cmd_valid   (),
    .ch_cmd_data    (),
    .ch_cmd_ready   (1'b0),
    .seq_cmd_valid  (1'b0),
    .seq_cmd_data   (32'd0),
    .seq_cmd_ready  (),
    .seq_frm_valid  (),
    .seq_frm_tag    (),
    .seq_frm_error  (),
    .seq_res_valid  (),
    .seq_res_level  (),
    .seq_res_found  (),
    .seq_res_valley (),
    .llr_valid      (),
    .llr_data       (),
    .llr_first      (),
    .llr_last       (),
    .llr_ready      (1'b0),
    .tab_valid      (1'b0),
    .tab_slot       (1'b0),
    .tab_data       (32'd0),
    .hst_req        (1'b0),
    .hst_addr       (8'd0),
    .hst_ack        (),
    .hst_data       (),
    .hst_written    (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
