module rlt_arb_outbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         gate_bypass,

  // granted beat from the first-level muxes
  input  logic         push,
  input  logic         upper,
  input  logic [1:0]   chan,
  input  logic [258:0] beat_low,
  input  logic [258:0] beat_high,
  output logic         full,

  // decoder port
  output logic         dec_llr_valid,
  output logic [255:0] dec_llr_data,
  output logic [1:0]   dec_llr_chan,
  output logic         dec_llr_first,
  output logic         dec_llr_last,
  output logic         dec_llr_error,
  input  logic         dec_llr_ready
);

  logic [260:0] incoming;
  logic [260:0] head_next;
  logic [255:0] head_data_q;
  logic [4:0]   head_info_q;
  logic [260:0] tail_q;
  logic         head_load;
  logic         head_fill;
  logic         head_clk;
  logic         tail_clk;
  logic         head_valid_next;
  logic         head_valid_q;
  logic         tail_valid_q;
  logic         valid_pin_q;
  logic         pop;

  assign incoming = upper ? {chan, beat_high} : {chan, beat_low};
  assign pop = head_valid_q & dec_llr_ready;
  assign full = head_valid_q & tail_valid_q;
  assign head_load = ~head_valid_q | pop;
  assign head_fill = head_load & (tail_valid_q | push);
  assign head_next = tail_valid_q ? tail_q : incoming;
  assign head_valid_next = tail_valid_q | push | (head_valid_q & ~pop);

  // occupancy
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= (tail_valid_q | (push & head_valid_q)) & ~pop;
    end
  end

  // The head loads only with a beat, so the decoder pins hold the last beat
  // while dec_llr_valid is low. Its gate also opens in reset, which clears
  // the tags.
  rlt_clkgate u_head_gate (
    .clk     (clk),
    .enable  (~srst_n | head_fill),
    .scan_en (gate_bypass),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!srst_n) begin
      head_info_q <= 5'd0;
    end else if (head_fill) begin
      head_info_q <= {head_next[260:259], head_next[2:0]};
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_fill) begin
      head_data_q <= head_next[258:3];
    end
  end

  // pin copy of head_valid_q, cleared as soon as the reset pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin_q <= 1'b0;
    end else if (!srst_n) begin
      valid_pin_q <= 1'b0;
    end else begin
      valid_pin_q <= head_valid_next;
    end
  end

  // the tail loads on every push, so that dec_llr_ready only reaches the head
  rlt_clkgate u_tail_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (gate_bypass),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (push) begin
      tail_q <= incoming;
    end
  end

  assign dec_llr_valid = valid_pin_q;
  assign dec_llr_chan  = head_info_q[4:3];
  assign dec_llr_data  = head_data_q;
  assign dec_llr_first = head_info_q[2];
  assign dec_llr_last  = head_info_q[1];
  assign dec_llr_error = head_info_q[0];

endmodule
