module rlt_srst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic srst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // no clear: the assertion is synchronized as well as the release
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // scan controls the reset from the pin
  assign srst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
