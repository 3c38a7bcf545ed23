module rlt_egress #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,

  output logic         llr_valid,
  output logic [255:0] llr_data,
  output logic         llr_first,
  output logic         llr_last,
  input  logic         llr_ready,

  output logic         taken
);

  localparam int PW = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;

  logic [257:0]  entry_q [DEPTH];
  logic [PW-1:0] write_ptr_q;
  logic [PW-1:0] read_ptr_q;
  logic [PW:0]   fill_q;
  logic          out_valid_q;
  logic [255:0]  out_q;
  logic          out_first_q;
  logic          out_last_q;
  logic [257:0]  out_beat;
  logic          fifo_empty;
  logic          out_free;
  logic          push;
  logic          pull;
  logic          load_out;
  logic [257:0]  in_beat;
  logic [PW-1:0] write_next;
  logic [PW-1:0] read_next;

  assign in_beat = {in_last, in_first, in_data};
  assign fifo_empty = fill_q == '0;

  // llr_ready reaches only the pop side: pointers, fill and the output load
  assign taken = out_valid_q & llr_ready;
  assign out_free = ~out_valid_q | llr_ready;
  assign push = in_valid & (~fifo_empty | ~out_free);
  assign pull = out_free & ~fifo_empty;
  assign load_out = out_free & (~fifo_empty | in_valid);

  // the incoming beat is written to the free entry even when it goes
  // straight to the output, which keeps llr_ready off the entry enables
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (in_valid & (write_ptr_q == PW'(k))) begin
        entry_q[k] <= in_beat;
      end
    end
  end

  assign write_next = (write_ptr_q == PW'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
  assign read_next = (read_ptr_q == PW'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_next;
      end
      if (pull) begin
        read_ptr_q <= read_next;
      end
      fill_q <= fill_q + (PW+1)'(push) - (PW+1)'(pull);
      out_valid_q <= load_out | (out_valid_q & ~llr_ready);
      if (load_out) begin
        out_first_q <= out_beat[256];
        out_last_q <= out_beat[257];
      end
    end
  end

  // output register at the pins; the frame flags are reset, so that they are
  // known while no beat is offered
  assign out_beat = fifo_empty ? in_beat : entry_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_q <= out_beat[255:0];
    end
  end

  assign llr_valid = out_valid_q;
  assign llr_data = out_q;
  assign llr_first = out_first_q;
  assign llr_last = out_last_q;

endmodule
