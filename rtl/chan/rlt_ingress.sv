module rlt_ingress #(
  parameter int CREDITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch_rd_valid,
  input  logic [63:0] ch_rd_data,
  input  logic        ch_rd_last,
  input  logic [3:0]  ch_rd_tag,
  output logic        ch_rd_ready,

  input  logic [15:0] head,
  input  logic [14:4] second,
  input  logic [2:0]  count,
  output logic        pop,

  input  logic        beat_taken,

  output logic        rd_slot,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  output logic [63:0] word,

  output logic        c2_wr_sweep,
  output logic        c2_wr_bins,
  output logic        c2_use_dout,
  output logic        c2_xor,
  output logic        c2_beat,
  output logic [7:0]  c2_idx,
  output logic        c2_slot,

  output logic        c3_xor,
  output logic        c3_beat,
  output logic        c3_first,
  output logic        c3_last,

  output logic        c4_xor,
  output logic        c4_word0,
  output logic        c4_clear_row,
  output logic        c4_unmark,
  output logic        c4_write,
  output logic        c4_search,
  output logic [2:0]  c4_level,
  output logic [4:0]  c4_shift,

  output logic        seq_frm_valid,
  output logic [3:0]  seq_frm_tag,
  output logic        seq_frm_error
);

  localparam int CW = 4;

  logic          slot_q;
  logic          ready_q;
  logic          read_ready_q;
  logic          queued_q;
  logic [7:0]    next_idx_q;
  logic [CW-1:0] credit_q;

  logic          e0_valid_q;
  logic [63:0]   e0_data_q;
  logic          e0_last_q;
  logic [3:0]    e0_tag_q;
  logic          e0_queued_q;

  logic          word0_q;
  logic          drop_q;
  logic [7:0]    idx_q;

  logic          frm_popped_q;
  logic          frm_ok_q;
  logic [3:0]    frm_tag_q;
  logic          frm_sweep_q;
  logic          frm_final_q;
  logic [2:0]    frm_level_q;
  logic [4:0]    frm_shift_q;
  logic          frm_slot_q;
  logic          frm_wr_sweep_q;
  logic          frm_wr_bins_q;
  logic          frm_use_dout_q;
  logic          frm_xor_q;
  logic          frm_beat_q;

  logic          prev_good_q;
  logic [2:0]    prev_level_q;
  logic [4:0]    prev_shift_q;

  logic          accept;
  logic          first_word;
  logic          later_word;
  logic          frame_end;
  logic          good;
  logic          word_kept;
  logic          reserve;
  logic [7:0]    idx_cur;

  logic [3:0]    head_tag;
  logic          head_soft;
  logic [2:0]    head_level;
  logic [4:0]    head_index;
  logic          head_first;
  logic          head_final;
  logic          head_follow;
  logic          first_ok;

  logic          frm_popped_d;
  logic          frm_ok_d;
  logic [3:0]    frm_tag_d;
  logic          frm_sweep_d;
  logic          frm_final_d;
  logic [2:0]    frm_level_d;
  logic [4:0]    frm_shift_d;
  logic          frm_slot_d;
  logic          frm_wr_sweep_d;
  logic          frm_wr_bins_d;
  logic          frm_use_dout_d;
  logic          frm_xor_d;
  logic          frm_beat_d;
  logic          word0_d;
  logic          drop_d;
  logic [7:0]    idx_d;
  logic          prev_good_d;
  logic [2:0]    prev_level_d;
  logic [4:0]    prev_shift_d;

  logic [2:0]    view_count;
  logic [14:4]   view_head;
  logic          view_queued;
  logic          view_follow;
  logic          next_read;
  logic          next_beat;
  logic [CW-1:0] credit_left;
  logic          credit_ok;
  logic          ready_d;

  // west edge word register
  assign accept = ch_rd_valid & ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      e0_data_q <= ch_rd_data;
      e0_last_q <= ch_rd_last;
      e0_tag_q <= ch_rd_tag;
      e0_queued_q <= queued_q;
    end
  end

  assign word = e0_data_q;

  // head descriptor
  assign head_tag = head[3:0];
  assign head_soft = head[4];
  assign head_level = head[7:5];
  assign head_index = head[12:8];
  assign head_first = head[13];
  assign head_final = head[14];

  assign head_follow = ~head_soft & ~head_first & prev_good_q & (prev_level_q == head_level)
                     & ({1'b0, prev_shift_q} + 6'd1 == {1'b0, head_index});
  assign first_ok = e0_queued_q & (e0_tag_q == head_tag);

  // word and frame decode
  assign first_word = e0_valid_q & word0_q;
  assign later_word = e0_valid_q & ~word0_q & ~drop_q;
  assign frame_end = e0_valid_q & e0_last_q;
  assign good = later_word & e0_last_q & frm_ok_q & (idx_q == 8'd255);
  assign idx_cur = first_word ? 8'd0 : idx_q;

  always_comb begin
    if (first_word) begin
      frm_popped_d = e0_queued_q;
      frm_ok_d = first_ok;
      frm_tag_d = head_tag;
      frm_sweep_d = ~head_soft;
      frm_final_d = head_final;
      frm_level_d = head_level;
      frm_shift_d = head_index;
      frm_slot_d = head[15];
      frm_wr_sweep_d = ~head_soft;
      frm_wr_bins_d = head_soft & ~head_final;
      frm_use_dout_d = head_soft & ~head_first;
      frm_xor_d = head_follow;
      frm_beat_d = head_soft & head_final;
    end else begin
      frm_popped_d = frm_popped_q;
      frm_ok_d = frm_ok_q;
      frm_tag_d = frm_tag_q;
      frm_sweep_d = frm_sweep_q;
      frm_final_d = frm_final_q;
      frm_level_d = frm_level_q;
      frm_shift_d = frm_shift_q;
      frm_slot_d = frm_slot_q;
      frm_wr_sweep_d = frm_wr_sweep_q;
      frm_wr_bins_d = frm_wr_bins_q;
      frm_use_dout_d = frm_use_dout_q;
      frm_xor_d = frm_xor_q;
      frm_beat_d = frm_beat_q;
    end
  end

  assign word_kept = (first_word | later_word) & frm_ok_d;
  assign reserve = word_kept & frm_beat_d;
  assign pop = first_word & e0_queued_q;

  // position in the frame
  always_comb begin
    word0_d = word0_q;
    drop_d = drop_q;
    idx_d = idx_q;
    if (e0_valid_q) begin
      word0_d = e0_last_q;
      drop_d = ~e0_last_q & (drop_q | (later_word & (idx_q == 8'd255)));
      idx_d = e0_last_q ? 8'd0 : idx_cur + 8'd1;
    end
  end

  // last frame that popped a descriptor
  always_comb begin
    prev_good_d = prev_good_q;
    prev_level_d = prev_level_q;
    prev_shift_d = prev_shift_q;
    if (frame_end & frm_popped_d) begin
      prev_good_d = good & frm_sweep_q;
      prev_level_d = frm_level_d;
      prev_shift_d = frm_shift_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_q <= 1'b1;
      drop_q <= 1'b0;
      idx_q <= 8'd0;
      frm_popped_q <= 1'b0;
      frm_ok_q <= 1'b0;
      prev_good_q <= 1'b0;
    end else begin
      word0_q <= word0_d;
      drop_q <= drop_d;
      idx_q <= idx_d;
      frm_popped_q <= frm_popped_d;
      frm_ok_q <= frm_ok_d;
      prev_good_q <= prev_good_d;
    end
  end

  always_ff @(posedge clk) begin
    frm_tag_q <= frm_tag_d;
    frm_sweep_q <= frm_sweep_d;
    frm_final_q <= frm_final_d;
    frm_level_q <= frm_level_d;
    frm_shift_q <= frm_shift_d;
    frm_slot_q <= frm_slot_d;
    frm_wr_sweep_q <= frm_wr_sweep_d;
    frm_wr_bins_q <= frm_wr_bins_d;
    frm_use_dout_q <= frm_use_dout_d;
    frm_xor_q <= frm_xor_d;
    frm_beat_q <= frm_beat_d;
    prev_level_q <= prev_level_d;
    prev_shift_q <= prev_shift_d;
  end

  // ready, the read enable and the queue snapshot are registered a cycle
  // ahead of the acceptance, so the next word is judged on the state after
  // this edge. a push in this cycle is left out because its frame cannot
  // arrive before the following slot. word 0 is read before its tag is
  // checked, and the data of a discarded frame are never used.
  assign view_count = count - {2'd0, pop};
  assign view_head = pop ? second : head[14:4];
  assign view_queued = view_count != 3'd0;
  assign view_follow = ~view_head[4] & ~view_head[13] & prev_good_d & (prev_level_d == view_head[7:5])
                     & ({1'b0, prev_shift_d} + 6'd1 == {1'b0, view_head[12:8]});

  always_comb begin
    if (word0_d) begin
      next_read = view_queued & ((view_head[4] & ~view_head[13]) | view_follow);
      next_beat = view_queued & view_head[4] & view_head[14];
    end else begin
      next_read = ~drop_d & frm_ok_d & (frm_use_dout_d | frm_xor_d);
      next_beat = ~drop_d & frm_ok_d & frm_beat_d;
    end
  end

  // egress credits
  assign credit_left = credit_q - {{(CW-1){1'b0}}, reserve};
  assign credit_ok = (credit_left != '0) | beat_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CW'(CREDITS);
    end else begin
      credit_q <= credit_left + {{(CW-1){1'b0}}, beat_taken};
    end
  end

  // acceptance slots
  assign ready_d = ~slot_q & (~next_beat | credit_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      queued_q <= 1'b0;
      next_idx_q <= 8'd0;
    end else begin
      slot_q <= ~slot_q;
      ready_q <= ready_d;
      read_ready_q <= ready_d & next_read;
      queued_q <= view_queued;
      next_idx_q <= idx_d;
    end
  end

  assign ch_rd_ready = ready_q;
  assign rd_slot = slot_q;
  assign rd_en = ch_rd_valid & read_ready_q;
  assign rd_addr = next_idx_q;

  // word and frame pipeline
  logic       c1_wr_sweep_q;
  logic       c1_wr_bins_q;
  logic       c1_use_dout_q;
  logic       c1_xor_q;
  logic       c1_beat_q;
  logic [7:0] c1_idx_q;
  logic       c1_slot_q;
  logic       c1_word0_q;
  logic       c1_last_q;
  logic       c1_clear_row_q;
  logic       c1_unmark_q;
  logic       c1_write_q;
  logic       c1_search_q;
  logic       c1_end_q;
  logic [2:0] c1_level_q;
  logic [4:0] c1_shift_q;
  logic       c1_popped_q;
  logic       c1_error_q;
  logic [3:0] c1_tag_q;

  logic       c2_wr_sweep_q;
  logic       c2_wr_bins_q;
  logic       c2_use_dout_q;
  logic       c2_xor_q;
  logic       c2_beat_q;
  logic [7:0] c2_idx_q;
  logic       c2_slot_q;
  logic       c2_word0_q;
  logic       c2_last_q;
  logic       c2_clear_row_q;
  logic       c2_unmark_q;
  logic       c2_write_q;
  logic       c2_search_q;
  logic       c2_end_q;
  logic [2:0] c2_level_q;
  logic [4:0] c2_shift_q;
  logic       c2_popped_q;
  logic       c2_error_q;
  logic [3:0] c2_tag_q;

  logic       c3_xor_q;
  logic       c3_beat_q;
  logic       c3_word0_q;
  logic       c3_last_q;
  logic       c3_clear_row_q;
  logic       c3_unmark_q;
  logic       c3_write_q;
  logic       c3_search_q;
  logic       c3_end_q;
  logic [2:0] c3_level_q;
  logic [4:0] c3_shift_q;
  logic       c3_popped_q;
  logic       c3_error_q;
  logic [3:0] c3_tag_q;

  logic       c4_xor_q;
  logic       c4_word0_q;
  logic       c4_clear_row_q;
  logic       c4_unmark_q;
  logic       c4_write_q;
  logic       c4_search_q;
  logic       c4_end_q;
  logic [2:0] c4_level_q;
  logic [4:0] c4_shift_q;
  logic       c4_popped_q;
  logic       c4_error_q;
  logic [3:0] c4_tag_q;

  logic       frm_valid_q;
  logic       frm_error_q;
  logic [3:0] frm_report_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_wr_sweep_q <= 1'b0;
      c1_wr_bins_q <= 1'b0;
      c1_xor_q <= 1'b0;
      c1_beat_q <= 1'b0;
      c1_clear_row_q <= 1'b0;
      c1_unmark_q <= 1'b0;
      c1_write_q <= 1'b0;
      c1_search_q <= 1'b0;
      c1_end_q <= 1'b0;
      c2_wr_sweep_q <= 1'b0;
      c2_wr_bins_q <= 1'b0;
      c2_xor_q <= 1'b0;
      c2_beat_q <= 1'b0;
      c2_clear_row_q <= 1'b0;
      c2_unmark_q <= 1'b0;
      c2_write_q <= 1'b0;
      c2_search_q <= 1'b0;
      c2_end_q <= 1'b0;
      c3_xor_q <= 1'b0;
      c3_beat_q <= 1'b0;
      c3_clear_row_q <= 1'b0;
      c3_unmark_q <= 1'b0;
      c3_write_q <= 1'b0;
      c3_search_q <= 1'b0;
      c3_end_q <= 1'b0;
      c4_xor_q <= 1'b0;
      c4_clear_row_q <= 1'b0;
      c4_unmark_q <= 1'b0;
      c4_write_q <= 1'b0;
      c4_search_q <= 1'b0;
      c4_end_q <= 1'b0;
      frm_valid_q <= 1'b0;
      frm_error_q <= 1'b0;
    end else begin
      c1_wr_sweep_q <= word_kept & frm_wr_sweep_d;
      c1_wr_bins_q <= word_kept & frm_wr_bins_d;
      c1_xor_q <= word_kept & frm_xor_d;
      c1_beat_q <= reserve;
      c1_clear_row_q <= first_word & first_ok & ~head_soft & head_first;
      c1_unmark_q <= first_word & first_ok & ~head_soft & ~head_first & ~head_follow;
      c1_write_q <= good & frm_xor_q;
      c1_search_q <= frame_end & frm_popped_d & frm_sweep_d & frm_final_d;
      c1_end_q <= frame_end;
      c2_wr_sweep_q <= c1_wr_sweep_q;
      c2_wr_bins_q <= c1_wr_bins_q;
      c2_xor_q <= c1_xor_q;
      c2_beat_q <= c1_beat_q;
      c2_clear_row_q <= c1_clear_row_q;
      c2_unmark_q <= c1_unmark_q;
      c2_write_q <= c1_write_q;
      c2_search_q <= c1_search_q;
      c2_end_q <= c1_end_q;
      c3_xor_q <= c2_xor_q;
      c3_beat_q <= c2_beat_q;
      c3_clear_row_q <= c2_clear_row_q;
      c3_unmark_q <= c2_unmark_q;
      c3_write_q <= c2_write_q;
      c3_search_q <= c2_search_q;
      c3_end_q <= c2_end_q;
      c4_xor_q <= c3_xor_q;
      c4_clear_row_q <= c3_clear_row_q;
      c4_unmark_q <= c3_unmark_q;
      c4_write_q <= c3_write_q;
      c4_search_q <= c3_search_q;
      c4_end_q <= c3_end_q;
      frm_valid_q <= c4_end_q & c4_popped_q;
      frm_error_q <= c4_end_q & c4_error_q;
    end
  end

  always_ff @(posedge clk) begin
    c1_use_dout_q <= frm_use_dout_d;
    c1_idx_q <= idx_cur;
    c1_slot_q <= frm_slot_d;
    c1_word0_q <= first_word;
    c1_last_q <= good;
    c1_level_q <= frm_level_d;
    c1_shift_q <= frm_shift_d;
    c1_popped_q <= frm_popped_d;
    c1_error_q <= ~good;
    c1_tag_q <= frm_tag_d;
    c2_use_dout_q <= c1_use_dout_q;
    c2_idx_q <= c1_idx_q;
    c2_slot_q <= c1_slot_q;
    c2_word0_q <= c1_word0_q;
    c2_last_q <= c1_last_q;
    c2_level_q <= c1_level_q;
    c2_shift_q <= c1_shift_q;
    c2_popped_q <= c1_popped_q;
    c2_error_q <= c1_error_q;
    c2_tag_q <= c1_tag_q;
    c3_word0_q <= c2_word0_q;
    c3_last_q <= c2_last_q;
    c3_level_q <= c2_level_q;
    c3_shift_q <= c2_shift_q;
    c3_popped_q <= c2_popped_q;
    c3_error_q <= c2_error_q;
    c3_tag_q <= c2_tag_q;
    c4_word0_q <= c3_word0_q;
    c4_level_q <= c3_level_q;
    c4_shift_q <= c3_shift_q;
    c4_popped_q <= c3_popped_q;
    c4_error_q <= c3_error_q;
    c4_tag_q <= c3_tag_q;
  end

  // frame status at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_report_tag_q <= 4'd0;
    end else if (c4_end_q & c4_popped_q) begin
      frm_report_tag_q <= c4_tag_q;
    end
  end

  assign c2_wr_sweep = c2_wr_sweep_q;
  assign c2_wr_bins = c2_wr_bins_q;
  assign c2_use_dout = c2_use_dout_q;
  assign c2_xor = c2_xor_q;
  assign c2_beat = c2_beat_q;
  assign c2_idx = c2_idx_q;
  assign c2_slot = c2_slot_q;

  assign c3_xor = c3_xor_q;
  assign c3_beat = c3_beat_q;
  assign c3_first = c3_word0_q;
  assign c3_last = c3_last_q;

  assign c4_xor = c4_xor_q;
  assign c4_word0 = c4_word0_q;
  assign c4_clear_row = c4_clear_row_q;
  assign c4_unmark = c4_unmark_q;
  assign c4_write = c4_write_q;
  assign c4_search = c4_search_q;
  assign c4_level = c4_level_q;
  assign c4_shift = c4_shift_q;

  assign seq_frm_valid = frm_valid_q;
  assign seq_frm_tag = frm_report_tag_q;
  assign seq_frm_error = frm_error_q;

endmodule
