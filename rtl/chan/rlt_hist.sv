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
  logic [7:0]   read_addr_q;
  logic         back_search_q;
  logic         back_port_q;
  logic [7:0]   back_addr_q;

  logic         search_req;
  logic [7:0]   search_addr;
  logic         search_issue;
  logic         port_issue;
  logic         back_written;
  logic [15:0]  back_count;
  logic         search_start;
  logic [2:0]   search_level;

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

  always_ff @(posedge written_clk) begin
    if (!srst_n) begin
      written_q <= '0;
    end else begin
      for (int a = 0; a < 256; a++) begin
        if (row_clear[a >> 5] | (c4_unmark & (entry_addr == 8'(a)))) begin
          written_q[a] <= 1'b0;
        end else if (write_q & (write_addr_q == 8'(a))) begin
          written_q[a] <= 1'b1;
        end
      end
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

  // one access per cycle: write, then valley search, then the read port
  assign search_issue = ~write_q & search_req;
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

  // read data and their address, loaded as the data leave the macro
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
      back_addr_q <= read_addr_q;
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

  always_ff @(posedge clk) begin
    read_addr_q <= addr_q;
  end

  // an unwritten entry reads as zero, so neither the search nor the port
  // sees stale or uninitialized macro content
  assign back_written = written_q[back_addr_q];
  assign back_count = back_written ? dout_q : 16'd0;

  // the final frame of a sweep and its lost descriptor never meet, since
  // a sweep has one final descriptor
  assign search_start = c4_search | lost_search;
  assign search_level = c4_search ? c4_level : lost_level;

  rlt_valley u_valley (
    .clk         (clk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .start       (search_start),
    .start_level (search_level),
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
