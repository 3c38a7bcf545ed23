module rlt_bmpipe (
  input  logic         clk,
  input  logic [143:0] bm_wdata_in,
  output logic [143:0] bm_wdata_out
);

  // no reset, to keep the two-cycle latency through a core reset
  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= bm_wdata_in;
    stage2_q <= stage1_q;
  end

  assign bm_wdata_out = stage2_q;

endmodule
