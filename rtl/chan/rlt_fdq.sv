module rlt_fdq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,

  input  logic        seq_cmd_valid,
  input  logic [31:0] seq_cmd_data,
  output logic        seq_cmd_ready,
  output logic        ch_cmd_valid,
  output logic [31:0] ch_cmd_data,
  input  logic        ch_cmd_ready,

  input  logic        search,
  input  logic [3:0]  search_tag,
  input  logic [2:0]  search_count,
  output logic        found,
  output logic [15:0] found_desc,
  output logic        lost_any,
  output logic        lost_fail,
  output logic        lost_end,
  output logic [2:0]  kept,
  output logic        final_queued,

  output logic        lost_valid,
  output logic [15:0] lost_desc,
  input  logic        lost_take
);

  localparam logic [31:0] MARKER = 32'h0000601F;

  logic        marker_q;
  logic        ready_q;
  logic        cmd_valid_q;
  logic        cmd_valid_pin_q;
  logic [31:0] cmd_data_q;
  logic [15:0] entry_q [4];
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [3:0]  lost_q;

  logic        push;
  logic        forward_free;
  logic        cmd_valid_d;
  logic [1:0]  write_ptr;
  logic [1:0]  slot [4];
  logic [3:0]  tag_equal;
  logic [3:0]  hit;
  logic [1:0]  match;
  logic [3:0]  lost_new;
  logic [3:0]  lost_all;
  logic [3:0]  lost_d;
  logic [1:0]  oldest;
  logic        ready_state;
  logic [3:0]  write_select;
  logic [2:0]  count_left;
  logic [2:0]  count_pushed;

  assign push = seq_cmd_valid & ready_q;

  // forwarding register, which holds the marker from reset until the
  // channel takes it
  assign forward_free = ~cmd_valid_q | ch_cmd_ready;
  assign cmd_valid_d = push | ~forward_free | (marker_q & ~cmd_valid_q);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      marker_q <= 1'b1;
      cmd_valid_q <= 1'b0;
    end else begin
      marker_q <= marker_q & ~(cmd_valid_q & ch_cmd_ready);
      cmd_valid_q <= cmd_valid_d;
    end
  end

  // pin copy, cleared as soon as the reset pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_pin_q <= 1'b0;
    end else if (!srst_n) begin
      cmd_valid_pin_q <= 1'b0;
    end else begin
      cmd_valid_pin_q <= cmd_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cmd_data_q <= MARKER;
    end else if (push) begin
      cmd_data_q <= seq_cmd_data;
    end
  end

  // ready drops for one cycle after every accepted command, and stays low
  // while a lost entry waits to be reported, since a push could overwrite it
  assign ready_state = ~marker_q & (count_left != 3'd4) & (lost_d == 4'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_state & ~push & forward_free;
    end
  end

  // descriptor queue, oldest entry at the read pointer
  assign write_ptr = read_ptr_q + count_q[1:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_select[i] = ready_q & (write_ptr == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (seq_cmd_valid & write_select[i]) begin
        entry_q[i] <= seq_cmd_data[15:0];
      end
    end
  end

  // tag search over the entries that ingress counted for the word, oldest
  // match first
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_equal[i] = entry_q[i][3:0] == search_tag;
    end
    for (int r = 0; r < 4; r++) begin
      slot[r] = read_ptr_q + 2'(r);
      hit[r] = (3'(r) < search_count) & tag_equal[slot[r]];
    end
  end

  always_comb begin
    match = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (hit[r]) begin
        match = 2'(r);
      end
    end
  end

  assign found = search & (hit != 4'd0);
  assign found_desc = entry_q[read_ptr_q + match];
  assign lost_any = found & (match != 2'd0);
  assign count_left = found ? count_q - {1'b0, match} - 3'd1 : count_q;
  assign count_pushed = count_left + 3'd1;
  assign kept = count_left;

  // effect of the lost entries on a soft read, the newest soft or final
  // one deciding: a final entry ends the read, a soft one leaves it failed
  always_comb begin
    lost_fail = 1'b0;
    lost_end = 1'b0;
    lost_new = 4'd0;
    for (int r = 0; r < 3; r++) begin
      if (found & (2'(r) < match)) begin
        lost_new[slot[r]] = 1'b1;
        if (entry_q[slot[r]][14]) begin
          lost_fail = 1'b0;
          lost_end = 1'b1;
        end else if (entry_q[slot[r]][4]) begin
          lost_fail = 1'b1;
          lost_end = 1'b0;
        end
      end
    end
  end

  // a final pass anywhere in the queue may answer the next frame
  always_comb begin
    final_queued = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if ((3'(r) < count_q) & entry_q[slot[r]][4] & entry_q[slot[r]][14]) begin
        final_queued = 1'b1;
      end
    end
  end

  // lost entries stay in place until reported, the oldest first. counting
  // from the write pointer meets older entries ahead of newer ones.
  assign lost_all = lost_q | lost_new;

  always_comb begin
    oldest = write_ptr;
    for (int r = 3; r >= 0; r--) begin
      if (lost_all[write_ptr + 2'(r)]) begin
        oldest = write_ptr + 2'(r);
      end
    end
  end

  assign lost_valid = lost_all != 4'd0;
  assign lost_desc = entry_q[oldest];

  always_comb begin
    lost_d = lost_all;
    if (lost_take) begin
      lost_d[oldest] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
      lost_q <= 4'd0;
    end else begin
      if (found) begin
        read_ptr_q <= read_ptr_q + match + 2'd1;
      end
      count_q <= push ? count_pushed : count_left;
      lost_q <= lost_d;
    end
  end

  assign seq_cmd_ready = ready_q;
  assign ch_cmd_valid = cmd_valid_pin_q;
  assign ch_cmd_data = cmd_data_q;

endmodule
