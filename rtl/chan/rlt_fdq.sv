module rlt_fdq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,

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
  input  logic        lost_take,
  input  logic        search_started,
  input  logic        marker_again,
  input  logic        marker_wait,
  input  logic        flush,
  output logic        sent_four,
  output logic        marker_busy,
  output logic        marker_sent
);

  localparam logic [31:0] MARKER = 32'h0000601F;

  logic        marker_q;
  logic        ready_q;
  logic        push_q;
  logic        cmd_valid_q;
  logic        cmd_valid_pin_q;
  logic [31:0] cmd_data_q;
  logic [15:0] entry [4];
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [3:0]  lost_q;
  logic [2:0]  finals_q;
  logic [2:0]  finals_d;
  logic        final_push;
  logic [2:0]  sent_q;

  logic        push;
  logic        forward_free;
  logic        cmd_valid_d;
  logic [1:0]  write_ptr;
  logic [1:0]  slot [4];
  logic [15:0] ordered [4];
  logic [3:0]  hit;
  logic [3:0]  pick;
  logic [4:0]  ahead_end;
  logic [4:0]  ahead_fail;
  logic [1:0]  read_ptr_d;
  logic [3:0]  lost_new;
  logic [3:0]  lost_d;
  logic [1:0]  oldest;
  logic        ready_state;
  logic [2:0]  count_left;
  logic        cmd_data_load;
  logic        cmd_data_clk;
  logic        again_q;
  logic        load_marker;

  assign push = seq_cmd_valid & ready_q;

  // forwarding register, which holds the marker from reset until the
  // channel takes it. a later marker, once a marker's frame is taken as
  // lost, is loaded when the register is free.
  assign forward_free = ~cmd_valid_q | ch_cmd_ready;
  assign load_marker = again_q & forward_free & ~push;
  assign cmd_valid_d = push | ~forward_free | (marker_q & ~cmd_valid_q) | load_marker;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      marker_q <= 1'b1;
      again_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      marker_q <= load_marker | (marker_q & ~(cmd_valid_q & ch_cmd_ready));
      again_q <= marker_again | (again_q & ~load_marker);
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

  // the gate also opens in reset, which loads the marker
  assign cmd_data_load = ~srst_n | push | load_marker;

  rlt_clkgate u_cmd_data_gate (
    .clk     (clk),
    .enable  (cmd_data_load),
    .scan_en (scan_en),
    .gclk    (cmd_data_clk)
  );

  always_ff @(posedge cmd_data_clk) begin
    if (!srst_n || load_marker) begin
      cmd_data_q <= MARKER;
    end else if (push) begin
      cmd_data_q <= seq_cmd_data;
    end
  end

  // commands the channel has taken since the marker, up to four
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sent_q <= 3'd0;
    end else if (~marker_q & cmd_valid_q & ch_cmd_ready & (sent_q != 3'd4)) begin
      sent_q <= sent_q + 3'd1;
    end
  end

  assign sent_four = sent_q == 3'd4;
  assign marker_busy = marker_q | again_q;
  assign marker_sent = marker_q & cmd_valid_q & ch_cmd_ready;

  // sweeps' final commands accepted whose valley search has not started.
  // four at most, which bounds the searches waiting in the histogram. a
  // command counts from the cycle after its push, off the port's path.
  assign final_push = push_q & ~cmd_data_q[4] & cmd_data_q[14];
  assign finals_d = finals_q + {2'd0, final_push} - {2'd0, search_started};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      finals_q <= 3'd0;
    end else begin
      finals_q <= finals_d;
    end
  end

  // ready drops for one cycle after every accepted command, and stays low
  // while a lost entry waits to be reported, since a push could overwrite
  // it, and from a later marker's request until its frame has ended, which
  // loses every entry queued ahead of it
  assign ready_state = ~marker_q & (kept != 3'd4) & (lost_d == 4'd0)
                     & ((finals_q + {2'd0, final_push}) != 3'd4) & ~again_q & ~marker_wait;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      ready_q <= ready_state & ~push & forward_free;
      push_q <= push;
    end
  end

  // descriptor queue, oldest entry at the read pointer. a descriptor is
  // written from the forwarding register a cycle after its push, which
  // keeps seq_cmd_valid off the queue; its frame cannot come before the
  // command has left on ch_cmd.
  assign write_ptr = read_ptr_q + count_q[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [15:0] entry_q;

    assign load = push_q & (write_ptr == 2'(i));

    rlt_clkgate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry_q <= cmd_data_q[15:0];
      end
    end

    assign entry[i] = entry_q;
  end

  // entries in queue order, oldest first
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot[r] = read_ptr_q + 2'(r);
      ordered[r] = entry[slot[r]];
    end
  end

  // tag search over the entries that ingress counted for the word, the
  // oldest match winning
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      hit[r] = search & (3'(r) < search_count) & (ordered[r][3:0] == search_tag);
    end
    pick[0] = hit[0];
    pick[1] = hit[1] & ~hit[0];
    pick[2] = hit[2] & ~hit[1] & ~hit[0];
    pick[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];
  end

  // effect on a soft read of the entries ahead of each position, the newest
  // soft or final one deciding: a final entry ends the read, a soft one
  // leaves it failed
  always_comb begin
    ahead_end[0] = 1'b0;
    ahead_fail[0] = 1'b0;
    for (int r = 0; r < 4; r++) begin
      ahead_end[r+1] = ordered[r][14] | (~ordered[r][4] & ahead_end[r]);
      ahead_fail[r+1] = ~ordered[r][14] & (ordered[r][4] | ahead_fail[r]);
    end
  end

  // the match pops itself and every older entry. a flush, at the end of a
  // later marker's frame, loses every entry, with the same effect on a soft
  // read as a match behind them.
  always_comb begin
    found_desc = 16'd0;
    lost_end = flush & ahead_end[count_q];
    lost_fail = flush & ahead_fail[count_q];
    count_left = ((hit == 4'd0) & ~flush) ? count_q : 3'd0;
    read_ptr_d = flush ? write_ptr : read_ptr_q;
    for (int r = 0; r < 4; r++) begin
      found_desc = found_desc | ({16{pick[r]}} & ordered[r]);
      lost_end = lost_end | (pick[r] & ahead_end[r]);
      lost_fail = lost_fail | (pick[r] & ahead_fail[r]);
      count_left = count_left | ({3{pick[r]}} & (count_q - 3'(r) - 3'd1));
      if (pick[r]) begin
        read_ptr_d = slot[r] + 2'd1;
      end
    end
  end

  always_comb begin
    lost_new = 4'd0;
    for (int r = 0; r < 4; r++) begin
      if (((pick >> (r + 1)) != 4'd0) | (flush & (3'(r) < count_q))) begin
        lost_new[slot[r]] = 1'b1;
      end
    end
  end

  assign found = hit != 4'd0;
  assign lost_any = pick[3:1] != 3'd0;
  assign kept = count_left + {2'd0, push_q};

  // a final pass anywhere in the queue may answer the next frame
  always_comb begin
    final_queued = push_q & cmd_data_q[4] & cmd_data_q[14];
    for (int r = 0; r < 4; r++) begin
      if ((3'(r) < count_q) & ordered[r][4] & ordered[r][14]) begin
        final_queued = 1'b1;
      end
    end
  end

  // lost entries stay in place until reported, the oldest first. counting
  // from the write pointer meets older entries ahead of newer ones. entries
  // lost by this search are newer than any waiting one, and the oldest of
  // them is the head.
  always_comb begin
    oldest = write_ptr;
    for (int r = 3; r >= 0; r--) begin
      if (lost_q[write_ptr + 2'(r)]) begin
        oldest = write_ptr + 2'(r);
      end
    end
    if (lost_q == 4'd0) begin
      oldest = read_ptr_q;
    end
  end

  assign lost_valid = (lost_q != 4'd0) | lost_any;
  assign lost_desc = entry[oldest];

  always_comb begin
    lost_d = lost_q | lost_new;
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
      read_ptr_q <= read_ptr_d;
      count_q <= kept;
      lost_q <= lost_d;
    end
  end

  assign seq_cmd_ready = ready_q;
  assign ch_cmd_valid = cmd_valid_pin_q;
  assign ch_cmd_data = cmd_data_q;

endmodule
