module rlt_arb (
  input  logic              clk,
  input  logic              rst_n,

  // partition beats
  input  logic [3:0]        llr_valid,
  input  logic [3:0][255:0] llr_data,
  input  logic [3:0]        llr_first,
  input  logic [3:0]        llr_last,
  output logic [3:0]        llr_ready,

  // decoder port
  output logic              dec_llr_valid,
  output logic [255:0]      dec_llr_data,
  output logic [1:0]        dec_llr_chan,
  output logic              dec_llr_first,
  output logic              dec_llr_last,
  input  logic              dec_llr_ready
);

  logic [1:0]   pointer_q;
  logic [3:0]   grant;
  logic [1:0]   grant_chan;
  logic         buffer_full;
  logic [257:0] beat_low;
  logic [257:0] beat_high;

  // round robin from the pointer, only while the buffer has room
  always_comb begin
    grant = 4'b0000;
    grant_chan = pointer_q;
    for (int step = 3; step >= 0; step--) begin
      if (llr_valid[pointer_q + 2'(step)]) begin
        grant = 4'b0000;
        grant[pointer_q + 2'(step)] = 1'b1;
        grant_chan = pointer_q + 2'(step);
      end
    end
    if (buffer_full) begin
      grant = 4'b0000;
    end
  end

  assign llr_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= 2'd0;
    end else if (|grant) begin
      pointer_q <= grant_chan + 2'd1;
    end
  end

  // first level, placed at the LLR pins of u_chan1 and u_chan2
  rlt_arb_mux u_mux01 (
    .select (grant[1]),
    .beat_a ({llr_data[0], llr_first[0], llr_last[0]}),
    .beat_b ({llr_data[1], llr_first[1], llr_last[1]}),
    .beat   (beat_low)
  );

  rlt_arb_mux u_mux23 (
    .select (grant[3]),
    .beat_a ({llr_data[2], llr_first[2], llr_last[2]}),
    .beat_b ({llr_data[3], llr_first[3], llr_last[3]}),
    .beat   (beat_high)
  );

  // output buffer at the decoder pins
  rlt_arb_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (|grant),
    .upper         (grant[2] | grant[3]),
    .chan          (grant_chan),
    .beat_low      (beat_low),
    .beat_high     (beat_high),
    .full          (buffer_full),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_chan  (dec_llr_chan),
    .dec_llr_first (dec_llr_first),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_ready (dec_llr_ready)
  );

endmodule
