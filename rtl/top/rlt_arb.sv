module rlt_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              srst_n,
  input  logic              gate_bypass,

  // partition beats
  input  logic [3:0]        llr_valid,
  input  logic [3:0][255:0] llr_data,
  input  logic [3:0]        llr_first,
  input  logic [3:0]        llr_last,
  input  logic [3:0]        llr_error,
  output logic [3:0]        llr_ready,

  // decoder port
  output logic              dec_llr_valid,
  output logic [255:0]      dec_llr_data,
  output logic [1:0]        dec_llr_chan,
  output logic              dec_llr_first,
  output logic              dec_llr_last,
  output logic              dec_llr_error,
  input  logic              dec_llr_ready
);

  logic [3:0]   pointer_q;
  logic [3:0]   choice;
  logic [3:0]   grant;
  logic [1:0]   grant_chan;
  logic         buffer_full;
  logic         select_low;
  logic         select_high;
  logic         select_low_q;
  logic         select_high_q;
  logic [258:0] beat_low;
  logic [258:0] beat_high;

  // Round robin from a one-hot pointer. Each choice is a flat and-or of the
  // valid bits, and the buffer's room gates only the grant, so that neither
  // the pointer nor the occupancy sits deep in the select of the 259-bit
  // first-level muxes, which the output buffer at the far edge waits for.
  for (genvar chan = 0; chan < 4; chan++) begin : g_choice
    localparam int PREV1 = (chan + 3) % 4;
    localparam int PREV2 = (chan + 2) % 4;
    localparam int PREV3 = (chan + 1) % 4;

    assign choice[chan] = llr_valid[chan]
                        & (pointer_q[chan]
                           | (pointer_q[PREV1] & ~llr_valid[PREV1])
                           | (pointer_q[PREV2] & ~llr_valid[PREV2] & ~llr_valid[PREV1])
                           | (pointer_q[PREV3] & ~llr_valid[PREV3] & ~llr_valid[PREV2] & ~llr_valid[PREV1]));
  end

  assign grant = buffer_full ? 4'b0000 : choice;
  assign grant_chan = {choice[2] | choice[3], choice[1] | choice[3]};
  assign llr_ready = grant;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pointer_q <= 4'b0001;
    end else if (|grant) begin
      pointer_q <= {grant[2:0], grant[3]};
    end
  end

  // A first-level mux keeps its last channel while neither of its channels
  // is chosen, so that its 259 wires do not swap to the idle partition's
  // data between the beats of a single active one.
  assign select_low  = choice[1] | (select_low_q & ~llr_valid[0]);
  assign select_high = choice[3] | (select_high_q & ~llr_valid[2]);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select_low_q <= 1'b0;
      select_high_q <= 1'b0;
    end else begin
      select_low_q <= select_low;
      select_high_q <= select_high;
    end
  end

  // first level, placed at the LLR pins of u_chan1 and u_chan2
  rlt_arb_mux u_mux01 (
    .select (select_low),
    .beat_a ({llr_data[0], llr_first[0], llr_last[0], llr_error[0]}),
    .beat_b ({llr_data[1], llr_first[1], llr_last[1], llr_error[1]}),
    .beat   (beat_low)
  );

  rlt_arb_mux u_mux23 (
    .select (select_high),
    .beat_a ({llr_data[2], llr_first[2], llr_last[2], llr_error[2]}),
    .beat_b ({llr_data[3], llr_first[3], llr_last[3], llr_error[3]}),
    .beat   (beat_high)
  );

  // output buffer at the decoder pins
  rlt_arb_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst_n        (srst_n),
    .gate_bypass   (gate_bypass),
    .push          (|grant),
    .upper         (choice[2] | choice[3]),
    .chan          (grant_chan),
    .beat_low      (beat_low),
    .beat_high     (beat_high),
    .full          (buffer_full),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_chan  (dec_llr_chan),
    .dec_llr_first (dec_llr_first),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_error (dec_llr_error),
    .dec_llr_ready (dec_llr_ready)
  );

endmodule
