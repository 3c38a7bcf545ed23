module rlt_egress #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [255:0] in_data,

  output logic         llr_valid,
  output logic [255:0] llr_data,
  output logic         llr_first,
  output logic         llr_last,
  output logic         llr_error,
  input  logic         llr_ready
);

  localparam int PW = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;
  localparam int CONTROL = 3 * PW + 5;

  logic [258:0]  entry [DEPTH];
  logic [PW-1:0] write_ptr_q;
  logic [PW-1:0] read_ptr_q;
  logic [PW:0]   fill_q;
  logic          out_valid_q;
  logic [255:0]  out_q;
  logic [2:0]    out_flags_q;
  logic [258:0]  in_beat;
  logic          head_valid;
  logic          fifo_empty;
  logic [PW-1:0] write_next;
  logic [PW-1:0] read_next;

  logic          pull_taken;
  logic          pull_held;
  logic          push_taken;
  logic          push_held;
  logic          out_free;
  logic          out_load;
  logic          out_clk;
  logic          valid_held;
  logic [CONTROL-1:0] control_taken;
  logic [CONTROL-1:0] control_held;
  logic [CONTROL-1:0] control_next;
  logic [255:0]  out_next;
  logic [258:0]  head_beat;
  logic [PW-1:0] write_taken;
  logic [PW-1:0] write_held;
  logic [PW-1:0] read_taken;
  logic [PW-1:0] read_held;
  logic [PW:0]   fill_taken;
  logic [PW:0]   fill_held;
  logic [2:0]    flags_taken;
  logic [2:0]    flags_held;

  assign in_beat = {in_error, in_last, in_first, in_data};
  assign fifo_empty = fill_q == '0;

  // the incoming beat is written to the free entry even when it goes
  // straight to the output, which keeps llr_ready off the entry enables
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         load;
    logic         entry_clk;
    logic [258:0] entry_q;

    assign load = in_valid & (write_ptr_q == PW'(k));

    rlt_clkgate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry_q <= in_beat;
      end
    end

    assign entry[k] = entry_q;
  end

  assign write_next = (write_ptr_q == PW'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
  assign read_next = (read_ptr_q == PW'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  // beat that an empty or freed output register takes
  assign head_beat = fifo_empty ? in_beat : entry[read_ptr_q];
  assign head_valid = ~fifo_empty | in_valid;

  // next state with the output beat taken and with it held, both from
  // registers
  assign pull_taken = ~fifo_empty;
  assign push_taken = in_valid & ~fifo_empty;
  assign pull_held = ~out_valid_q & ~fifo_empty;
  assign push_held = in_valid & (out_valid_q | ~fifo_empty);

  assign write_taken = push_taken ? write_next : write_ptr_q;
  assign write_held = push_held ? write_next : write_ptr_q;
  assign read_taken = pull_taken ? read_next : read_ptr_q;
  assign read_held = pull_held ? read_next : read_ptr_q;
  assign fill_taken = fill_q + (PW+1)'(push_taken) - (PW+1)'(pull_taken);
  assign fill_held = fill_q + (PW+1)'(push_held) - (PW+1)'(pull_held);

  assign valid_held = out_valid_q | head_valid;
  assign flags_taken = head_valid ? head_beat[258:256] : out_flags_q;
  assign flags_held = out_valid_q ? out_flags_q : flags_taken;

  // llr_ready only picks one of the two. each pick is a kit mux, because
  // synthesis would otherwise fold llr_ready into the entry muxes, several
  // gates away from the registers.
  assign control_taken = {write_taken, read_taken, fill_taken, head_valid, flags_taken};
  assign control_held = {write_held, read_held, fill_held, valid_held, flags_held};

  for (genvar i = 0; i < CONTROL; i++) begin : g_control
    sg13g2_mux2_1 u_pick (
      .A0 (control_held[i]),
      .A1 (control_taken[i]),
      .S  (llr_ready),
      .X  (control_next[i])
    );
  end

  // the frame flags are reset, so that they are known while no beat is
  // offered
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
      out_valid_q <= 1'b0;
      out_flags_q <= 3'd0;
    end else begin
      {write_ptr_q, read_ptr_q, fill_q, out_valid_q, out_flags_q} <= control_next;
    end
  end

  // output register at the pins. it loads only a valid head, so the data
  // hold while no beat is offered.
  assign out_free = ~out_valid_q | llr_ready;
  assign out_load = out_free & head_valid;

  for (genvar i = 0; i < 256; i++) begin : g_out
    sg13g2_mux2_1 u_pick (
      .A0 (out_q[i]),
      .A1 (head_beat[i]),
      .S  (out_load),
      .X  (out_next[i])
    );
  end

  rlt_clkgate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_next;
  end

  assign llr_valid = out_valid_q;
  assign llr_data = out_q;
  assign llr_first = out_flags_q[0];
  assign llr_last = out_flags_q[1];
  assign llr_error = out_flags_q[2];

endmodule
