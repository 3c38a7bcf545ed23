module rlt_hist (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [6:0]  flips,
  input  logic        c4_xor,
  input  logic        c4_word0,
  input  logic        c4_clear_row,
  input  logic        c4_unmark,
  input  logic        c4_write,
  input  logic        c4_search,
  input  logic [2:0]  c4_level,
  input  logic [4:0]  c4_shift,
  input  logic        lost_clear,
  input  logic        lost_search,
  input  logic [2:0]  lost_level,
  input  logic        write_ahead,
  output logic        search_started,

  input  logic        hst_req,
  input  logic [7:0]  hst_addr,
  output logic        hst_ack,
  output logic [15:0] hst_data,
  output logic        hst_written,

  output logic        seq_res_valid,
  output logic [2:0]  seq_res_level,
  output logic        seq_res_found,
  output logic [4:0]  seq_res_valley
);

  logic [7:0]   count_low_q;
  logic         count_carry_q;
  logic [6:0]   count_high_q;
  logic         write_q;
  logic [7:0]   write_addr_q;
  logic [255:0] written_q;
  logic [255:0] written_d;
  logic [7:0]   entry_addr;
  logic [7:0]   row_clear;
  logic         written_load;
  logic         written_clk;

  logic         pending_q;
  logic [7:0]   pending_addr_q;

  logic         men_q;
  logic         wen_q;
  logic         ren_q;
  logic [7:0]   addr_q;
  logic [15:0]  macro_dout;
  logic [15:0]  dout_q;

  logic         issue_search_q;
  logic         issue_port_q;
  logic         read_search_q;
  logic         read_port_q;
  logic         read_written_q;
  logic         back_search_q;
  logic         back_port_q;
  logic         back_written_q;

  logic         search_req;
  logic [7:0]   search_addr;
  logic         search_issue;
  logic         port_issue;
  logic         back_written;
  logic [15:0]  back_count;
  logic         search_busy;
  logic         search_start;
  logic [2:0]   search_level;
  logic [31:0]  search_flags;
  logic [31:0]  c4_flags;
  logic [31:0]  lost_flags;
  logic [2:0]   run_level_q;
  logic [31:0]  run_flags_q;
  logic [2:0]   wait_level_q [4];
  logic [31:0]  wait_flags_q [4];
  logic [1:0]   wait_head_q;
  logic [2:0]   wait_count_q;
  logic [2:0]   wait_count_d;
  logic         from_wait;
  logic         push_lost;
  logic         push_c4;
  logic [1:0]   push_lost_slot;
  logic [1:0]   push_c4_slot;
  logic [31:0]  write_bit;
  logic [31:0]  unmark_bit;
  logic         copy_load;
  logic         copy_clk;

  logic         ack_q;
  logic [15:0]  data_q;
  logic         data_written_q;
  logic         returned;
  logic         return_clk;
  logic         answer_load;
  logic         answer_clk;

  assign entry_addr = {c4_level, c4_shift};

  // frame count. the carry out of the low byte is added one cycle later,
  // in the gap before the next word, so the count and its write both move
  // one cycle behind the word.
  always_ff @(posedge clk) begin
    if (c4_xor & c4_word0) begin
      count_low_q <= {1'b0, flips};
      count_carry_q <= 1'b0;
      count_high_q <= 7'd0;
    end else begin
      if (c4_xor) begin
        {count_carry_q, count_low_q} <= {1'b0, count_low_q} + {2'd0, flips};
      end else begin
        count_carry_q <= 1'b0;
      end
      count_high_q <= count_high_q + {6'd0, count_carry_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= c4_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c4_write) begin
      write_addr_q <= entry_addr;
    end
  end

  // written flags. a frame's word 0 and a lost descriptor can each clear a
  // level
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_clear[r] = (c4_clear_row & (c4_level == 3'(r))) | (lost_clear & (lost_level == 3'(r)));
    end
  end

  // the gate also opens in reset, which clears the flags
  assign written_load = ~srst_n | c4_clear_row | lost_clear | c4_unmark | write_q;

  rlt_clkgate u_written_gate (
    .clk     (clk),
    .enable  (written_load),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_comb begin
    written_d = written_q;
    for (int a = 0; a < 256; a++) begin
      if (row_clear[a >> 5] | (c4_unmark & (entry_addr == 8'(a)))) begin
        written_d[a] = 1'b0;
      end else if (write_q & (write_addr_q == 8'(a))) begin
        written_d[a] = 1'b1;
      end
    end
  end

  always_ff @(posedge written_clk) begin
    if (!srst_n) begin
      written_q <= '0;
    end else begin
      written_q <= written_d;
    end
  end

  // histogram read port request
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= hst_req | (pending_q & ~port_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (hst_req) begin
      pending_addr_q <= hst_addr;
    end
  end

  // one access per cycle: write, then valley search, then the read port. a
  // search also waits while an earlier frame's write is on its way, so that
  // it reads the counts of every frame that ended before it was requested.
  assign search_issue = ~write_q & ~write_ahead & ~c4_write & search_req;
  assign port_issue = ~write_q & ~search_req & pending_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      men_q <= write_q | search_issue | port_issue;
      wen_q <= write_q;
      ren_q <= search_issue | port_issue;
      if (write_q) begin
        addr_q <= write_addr_q;
      end else if (search_req) begin
        addr_q <= search_addr;
      end else begin
        addr_q <= pending_addr_q;
      end
    end
  end

  // the count register drives the macro directly and holds for two cycles
  rlt_sram_256x16 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       ({1'b0, count_high_q, count_low_q}),
    .bm        ({16{1'b1}}),
    .dout      (macro_dout)
  );

  // each read takes its written flag in the cycle the macro reads, so that
  // the count and the flag always come from the same moment
  always_ff @(posedge clk) begin
    if (issue_search_q) begin
      read_written_q <= run_flags_q[addr_q[4:0]];
    end else begin
      read_written_q <= written_q[addr_q];
    end
  end

  // read data and their flag, loaded as the data leave the macro
  assign returned = read_search_q | read_port_q;

  rlt_clkgate u_return_gate (
    .clk     (clk),
    .enable  (returned),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (returned) begin
      dout_q <= macro_dout;
      back_written_q <= read_written_q;
    end
  end

  // read return pipeline
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issue_search_q <= 1'b0;
      issue_port_q <= 1'b0;
      read_search_q <= 1'b0;
      read_port_q <= 1'b0;
      back_search_q <= 1'b0;
      back_port_q <= 1'b0;
    end else begin
      issue_search_q <= search_issue;
      issue_port_q <= port_issue;
      read_search_q <= issue_search_q;
      read_port_q <= issue_port_q;
      back_search_q <= read_search_q;
      back_port_q <= read_port_q;
    end
  end

  // an unwritten entry reads as zero, so neither the search nor the port
  // sees stale or uninitialized macro content
  assign back_written = back_written_q;
  assign back_count = back_written ? dout_q : 16'd0;

  // search requests. each takes a copy of its level's flags, which later
  // writes of that level update and clears never reach, so the next sweep
  // can clear the row under a waiting or running search. searches run one
  // at a time in request order. the descriptor queue takes no fifth sweep
  // final command while four wait for their searches, so four entries do.
  assign write_bit = 32'd1 << write_addr_q[4:0];
  assign unmark_bit = 32'd1 << c4_shift;

  // a row as this cycle's clear, unmark and write leave it
  always_comb begin
    c4_flags = written_q[32*c4_level +: 32];
    if (write_q & (write_addr_q[7:5] == c4_level)) begin
      c4_flags = c4_flags | write_bit;
    end
    if (c4_unmark) begin
      c4_flags = c4_flags & ~unmark_bit;
    end
    if (row_clear[c4_level]) begin
      c4_flags = 32'd0;
    end

    lost_flags = written_q[32*lost_level +: 32];
    if (write_q & (write_addr_q[7:5] == lost_level)) begin
      lost_flags = lost_flags | write_bit;
    end
    if (c4_unmark & (c4_level == lost_level)) begin
      lost_flags = lost_flags & ~unmark_bit;
    end
    if (row_clear[lost_level]) begin
      lost_flags = 32'd0;
    end
  end

  assign from_wait = wait_count_q != 3'd0;
  assign search_start = ~search_busy & (from_wait | lost_search | c4_search);

  // a lost descriptor is older than the frame that ends with it
  always_comb begin
    if (from_wait) begin
      search_level = wait_level_q[wait_head_q];
      search_flags = wait_flags_q[wait_head_q];
    end else if (lost_search) begin
      search_level = lost_level;
      search_flags = lost_flags;
    end else begin
      search_level = c4_level;
      search_flags = c4_flags;
    end
  end

  assign push_lost = lost_search & (from_wait | search_busy);
  assign push_c4 = c4_search & (from_wait | search_busy | lost_search);
  assign push_lost_slot = wait_head_q + wait_count_q[1:0];
  assign push_c4_slot = push_lost_slot + {1'b0, push_lost};
  assign wait_count_d = wait_count_q + {2'd0, push_lost} + {2'd0, push_c4} - {2'd0, search_start & from_wait};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wait_head_q <= 2'd0;
      wait_count_q <= 3'd0;
    end else begin
      wait_count_q <= wait_count_d;
      if (search_start & from_wait) begin
        wait_head_q <= wait_head_q + 2'd1;
      end
    end
  end

  assign copy_load = search_start | push_lost | push_c4 | write_q;

  rlt_clkgate u_copy_gate (
    .clk     (clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push_lost & (push_lost_slot == 2'(e))) begin
        wait_level_q[e] <= lost_level;
        wait_flags_q[e] <= lost_flags;
      end else if (push_c4 & (push_c4_slot == 2'(e))) begin
        wait_level_q[e] <= c4_level;
        wait_flags_q[e] <= c4_flags;
      end else if (write_q & (wait_level_q[e] == write_addr_q[7:5])) begin
        wait_flags_q[e] <= wait_flags_q[e] | write_bit;
      end
    end
    if (search_start) begin
      run_level_q <= search_level;
      run_flags_q <= search_flags | ((write_q & (search_level == write_addr_q[7:5])) ? write_bit : 32'd0);
    end else if (write_q & (run_level_q == write_addr_q[7:5])) begin
      run_flags_q <= run_flags_q | write_bit;
    end
  end

  assign search_started = search_start;

  rlt_valley u_valley (
    .clk         (clk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .start       (search_start),
    .start_level (search_level),
    .busy        (search_busy),
    .req         (search_req),
    .req_addr    (search_addr),
    .issued      (search_issue),
    .entry_valid   (back_search_q),
    .entry_count   (back_count),
    .entry_written (back_written),
    .res_valid   (seq_res_valid),
    .res_level   (seq_res_level),
    .res_found   (seq_res_found),
    .res_valley  (seq_res_valley)
  );

  // histogram port answer at the pins
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= back_port_q;
    end
  end

  assign answer_load = ~srst_n | back_port_q;

  rlt_clkgate u_answer_gate (
    .clk     (clk),
    .enable  (answer_load),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!srst_n) begin
      data_q <= 16'd0;
      data_written_q <= 1'b0;
    end else if (back_port_q) begin
      data_q <= back_count;
      data_written_q <= back_written;
    end
  end

  assign hst_ack = ack_q;
  assign hst_data = data_q;
  assign hst_written = data_written_q;

endmodule
