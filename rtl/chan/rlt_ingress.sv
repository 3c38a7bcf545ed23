module rlt_ingress #(
  parameter int CREDITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        ch_rd_valid,
  input  logic [63:0] ch_rd_data,
  input  logic        ch_rd_last,
  input  logic [3:0]  ch_rd_tag,
  output logic        ch_rd_ready,

  output logic        search,
  output logic [3:0]  search_tag,
  output logic [2:0]  search_count,
  input  logic        found,
  input  logic [15:0] found_desc,
  input  logic        lost_any,
  input  logic        lost_fail,
  input  logic        lost_end,
  input  logic [2:0]  kept,
  input  logic        final_queued,
  input  logic        lost_valid,
  input  logic [15:0] lost_desc,
  output logic        lost_take,

  input  logic        llr_valid,
  input  logic        llr_ready,

  output logic        rd_slot,
  output logic        rd_en,
  output logic        rd_bins,
  output logic [7:0]  rd_addr,
  output logic [63:0] word,
  output logic        word_valid,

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
  output logic        c3_error,

  output logic        c4_xor,
  output logic        c4_word0,
  output logic        c4_clear_row,
  output logic        c4_unmark,
  output logic        c4_write,
  output logic        c4_search,
  output logic [2:0]  c4_level,
  output logic [4:0]  c4_shift,

  output logic        lost_clear,
  output logic        lost_search,
  output logic [2:0]  lost_level,
  output logic        write_ahead,
  input  logic        sent_four,
  input  logic        marker_busy,
  input  logic        marker_sent,
  output logic        marker_again,
  output logic        marker_wait,
  output logic        flush,

  output logic        seq_frm_valid,
  output logic [3:0]  seq_frm_tag,
  output logic        seq_frm_error
);

  localparam int CW = 4;
  localparam int SILENCE_BITS = 15;

  logic          slot_q;
  logic          ready_q;
  logic          ready_pin_q;
  logic          read_ready_q;
  logic          read_bins_q;
  logic [2:0]    queued_q;
  logic [7:0]    next_idx_q;
  logic [CW-1:0] credit_q;

  logic          e0_valid_q;
  logic [63:0]   e0_data_q;
  logic          e0_last_q;
  logic [3:0]    e0_tag_q;
  logic [2:0]    e0_queued_q;

  logic          resync_q;
  logic [1:0]    resync_ends_q;
  logic          resync_count_end;
  logic          wait_q;
  logic          later_out_q;
  logic          offered_q;
  logic [SILENCE_BITS-1:0] silence_q;
  logic          silence_end;
  logic          count_again;
  logic          marker_end;
  logic          skip;
  logic          word0_q;
  logic          drop_q;
  logic [7:0]    idx_q;
  logic          failed_q;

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
  logic          single;
  logic          good;
  logic          word_kept;
  logic          reserve;
  logic [7:0]    idx_cur;
  logic          idx_end;

  logic [3:0]    desc_tag;
  logic          desc_soft;
  logic [2:0]    desc_level;
  logic [4:0]    desc_index;
  logic          desc_first;
  logic          desc_final;
  logic          desc_follow;
  logic          desc_ok;
  logic          failed_lost;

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
  logic          resync_d;
  logic          word0_d;
  logic          drop_d;
  logic [7:0]    idx_d;
  logic          failed_d;
  logic          prev_good_d;
  logic [2:0]    prev_level_d;
  logic [4:0]    prev_shift_d;

  logic          next_read;
  logic          next_bins;
  logic          next_beat;
  logic          ready_d;
  logic          read_ready_d;
  logic          read_bins_d;
  logic [CW-1:0] credit_left;
  logic [CW-1:0] credit_taken;
  logic          ready_held;
  logic          ready_taken;
  logic          read_held;
  logic          read_taken;
  logic          bins_held;
  logic          bins_taken;
  logic          e0_clk;
  logic          frm_clk;
  logic [CW-1:0] credit_d;
  logic          credit_spare;

  // west edge word register
  assign accept = ch_rd_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= accept;
    end
  end

  rlt_clkgate u_e0_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    if (accept) begin
      e0_data_q <= ch_rd_data;
      e0_last_q <= ch_rd_last;
      e0_tag_q <= ch_rd_tag;
      e0_queued_q <= queued_q;
    end
  end

  assign word = e0_data_q;
  assign word_valid = e0_valid_q;

  // word and frame decode. after a reset every word is dropped up to the
  // last word of a frame with tag 15, the marker's. the channel sequencer
  // holds four reads, so once it has taken four commands after the marker,
  // the marker's frame has been lost and every older read has returned. the
  // drop then ends at the fourth or a later frame end, and a later marker is
  // sent.
  assign resync_count_end = (resync_ends_q == 2'd3) & sent_four;
  assign count_again = e0_valid_q & e0_last_q & resync_q & (e0_tag_q != 4'd15) & resync_count_end
                     & ~wait_q;

  // a drop or a wait that sees no word offered for 2^15 cycles sends a later
  // marker, so a lost marker frame never stops the channel. only a frame
  // with tag 15 that ends after a later marker has left is taken as its
  // frame: it is dropped, and every descriptor still queued, all of them
  // ahead of that marker, is lost. ready stays low from the request.
  assign silence_end = &silence_q;
  assign marker_again = count_again | silence_end;
  assign marker_end = e0_valid_q & e0_last_q & (e0_tag_q == 4'd15);
  assign skip = resync_q | (later_out_q & (e0_tag_q == 4'd15));
  assign flush = marker_end & later_out_q;
  assign marker_wait = wait_q;
  assign first_word = e0_valid_q & word0_q & ~skip;
  assign later_word = e0_valid_q & ~word0_q & ~drop_q & ~skip;
  assign frame_end = e0_valid_q & e0_last_q & ~skip;
  assign single = first_word & e0_last_q;
  assign good = later_word & e0_last_q & frm_ok_q & (idx_q == 8'd255);
  assign idx_cur = first_word ? 8'd0 : idx_q;
  assign idx_end = idx_cur == 8'd255;

  // descriptor of word 0's tag
  assign search = first_word;
  assign search_tag = e0_tag_q;
  assign search_count = e0_queued_q;

  assign desc_tag = found_desc[3:0];
  assign desc_soft = found_desc[4];
  assign desc_level = found_desc[7:5];
  assign desc_index = found_desc[12:8];
  assign desc_first = found_desc[13];
  assign desc_final = found_desc[14];

  // a failed soft read discards its later passes, and a lost descriptor
  // breaks a sweep's chain of frames
  assign failed_lost = ~lost_end & (failed_q | lost_fail);
  assign desc_ok = found & ~(desc_soft & ~desc_first & failed_lost);
  assign desc_follow = ~desc_soft & ~desc_first & ~lost_any & prev_good_q & (prev_level_q == desc_level)
                     & ({1'b0, prev_shift_q} + 6'd1 == {1'b0, desc_index});

  always_comb begin
    if (first_word) begin
      frm_popped_d = found;
      frm_ok_d = desc_ok;
      frm_tag_d = desc_tag;
      frm_sweep_d = ~desc_soft;
      frm_final_d = desc_final;
      frm_level_d = desc_level;
      frm_shift_d = desc_index;
      frm_slot_d = found_desc[15];
      frm_wr_sweep_d = ~desc_soft;
      frm_wr_bins_d = desc_soft & ~desc_final;
      frm_use_dout_d = desc_soft & ~desc_first;
      frm_xor_d = desc_follow;
      frm_beat_d = desc_soft & desc_final;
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

  // soft read failure: cleared when a first pass pops or a final one leaves,
  // set by a pass that is not final and fails
  always_comb begin
    failed_d = failed_q;
    if (first_word & found) begin
      failed_d = failed_lost & ~desc_first & ~desc_final;
    end
    if (frame_end & frm_popped_d & ~good & ~frm_sweep_d & ~frm_final_d) begin
      failed_d = 1'b1;
    end
    if (flush) begin
      failed_d = failed_lost;
    end
  end

  // position in the frame
  always_comb begin
    resync_d = resync_q;
    word0_d = word0_q;
    drop_d = drop_q;
    idx_d = idx_q;
    if (e0_valid_q) begin
      resync_d = resync_q & ~(e0_last_q & ((e0_tag_q == 4'd15) | resync_count_end));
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
    if (flush) begin
      prev_good_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      resync_q <= 1'b1;
      resync_ends_q <= 2'd0;
      wait_q <= 1'b0;
      later_out_q <= 1'b0;
      offered_q <= 1'b0;
      silence_q <= '0;
      word0_q <= 1'b1;
      drop_q <= 1'b0;
      idx_q <= 8'd0;
      failed_q <= 1'b0;
      frm_popped_q <= 1'b0;
      frm_ok_q <= 1'b0;
      prev_good_q <= 1'b0;
    end else begin
      resync_q <= resync_d;
      if (e0_valid_q & e0_last_q & resync_q & (resync_ends_q != 2'd3)) begin
        resync_ends_q <= resync_ends_q + 2'd1;
      end
      wait_q <= marker_again | (wait_q & ~flush);
      later_out_q <= (wait_q & marker_sent) | (later_out_q & ~flush);
      offered_q <= ch_rd_valid;
      if (~(resync_q | wait_q) | marker_busy | offered_q | silence_end) begin
        silence_q <= '0;
      end else begin
        silence_q <= silence_q + 1'b1;
      end
      word0_q <= word0_d;
      drop_q <= drop_d;
      idx_q <= idx_d;
      failed_q <= failed_d;
      frm_popped_q <= frm_popped_d;
      frm_ok_q <= frm_ok_d;
      prev_good_q <= prev_good_d;
    end
  end

  // frame descriptor, loaded by word 0
  rlt_clkgate u_frm_gate (
    .clk     (clk),
    .enable  (first_word),
    .scan_en (scan_en),
    .gclk    (frm_clk)
  );

  always_ff @(posedge frm_clk) begin
    if (first_word) begin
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
    end
  end

  always_ff @(posedge clk) begin
    prev_level_q <= prev_level_d;
    prev_shift_q <= prev_shift_d;
  end

  // ready, the read enables and the queue count are registered a cycle
  // ahead of the acceptance, so the next word is judged on the state after
  // this edge. a push in this cycle is left out because its frame cannot
  // arrive before the following slot. word 0 is read before its tag is
  // searched, and the data of a discarded frame are never used. planes 1
  // and 2 are read only for a soft pass that adds to the bins, since a
  // sweep uses plane 0 alone.
  always_comb begin
    if (word0_d) begin
      next_read = ~resync_d & (kept != 3'd0);
      next_bins = next_read;
      next_beat = ~resync_d & final_queued;
    end else if (first_word) begin
      // word 1 is judged on the descriptor alone, ahead of its checks
      next_read = found;
      next_bins = found & desc_soft & ~desc_first;
      next_beat = found & desc_soft & desc_final;
    end else begin
      next_read = ~drop_d & frm_ok_q & (frm_use_dout_q | frm_xor_q);
      next_bins = ~drop_d & frm_ok_q & frm_use_dout_q;
      next_beat = ~drop_d & frm_ok_q & frm_beat_q;
    end
  end

  // egress credits, one returned by each beat taken
  assign credit_left = credit_q - {{(CW-1){1'b0}}, reserve};
  assign credit_taken = llr_valid ? credit_left + {{(CW-1){1'b0}}, 1'b1} : credit_left;

  // acceptance slots. the slot after a one-word frame is skipped, so that
  // the reports of two frame ends and of three lost descriptors never need
  // the same four cycles.
  assign credit_spare = (credit_q > CW'(1)) | ((credit_q == CW'(1)) & ~reserve);
  assign ready_held = ~slot_q & ~single & (~next_beat | credit_spare);
  assign ready_taken = ~slot_q & ~single & (~next_beat | credit_spare | llr_valid);
  assign read_held = ready_held & next_read;
  assign read_taken = ready_taken & next_read;
  assign bins_held = ready_held & next_bins;
  assign bins_taken = ready_taken & next_bins;

  // llr_ready picks each outcome through a kit mux, as in the egress
  sg13g2_mux2_1 u_pick_ready (
    .A0 (ready_held),
    .A1 (ready_taken),
    .S  (llr_ready),
    .X  (ready_d)
  );

  sg13g2_mux2_1 u_pick_read (
    .A0 (read_held),
    .A1 (read_taken),
    .S  (llr_ready),
    .X  (read_ready_d)
  );

  sg13g2_mux2_1 u_pick_bins (
    .A0 (bins_held),
    .A1 (bins_taken),
    .S  (llr_ready),
    .X  (read_bins_d)
  );

  for (genvar i = 0; i < CW; i++) begin : g_credit
    sg13g2_mux2_1 u_pick (
      .A0 (credit_left[i]),
      .A1 (credit_taken[i]),
      .S  (llr_ready),
      .X  (credit_d[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_q <= 1'b0;
      ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      read_bins_q <= 1'b0;
      queued_q <= 3'd0;
      next_idx_q <= 8'd0;
      credit_q <= CW'(CREDITS);
    end else begin
      slot_q <= ~slot_q;
      ready_q <= ready_d;
      read_ready_q <= read_ready_d;
      read_bins_q <= read_bins_d;
      queued_q <= kept;
      next_idx_q <= idx_d;
      credit_q <= credit_d;
    end
  end

  // pin copy, cleared as soon as the reset pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin_q <= 1'b0;
    end else if (!srst_n) begin
      ready_pin_q <= 1'b0;
    end else begin
      ready_pin_q <= ready_d;
    end
  end

  assign ch_rd_ready = ready_pin_q;
  assign rd_slot = slot_q;
  assign rd_en = ch_rd_valid & read_ready_q;
  assign rd_bins = ch_rd_valid & read_bins_q;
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
  logic       c1_beat_error_q;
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
  logic       c2_beat_error_q;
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
  logic       c3_beat_error_q;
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
  logic       lost_clear_q;
  logic       lost_search_q;
  logic [2:0] lost_level_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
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
    end else begin
      c1_wr_sweep_q <= word_kept & frm_wr_sweep_d;
      c1_wr_bins_q <= word_kept & frm_wr_bins_d;
      c1_xor_q <= word_kept & frm_xor_d;
      c1_beat_q <= reserve;
      c1_clear_row_q <= first_word & found & ~desc_soft & desc_first;
      c1_unmark_q <= first_word & found & ~desc_soft & ~desc_first & ~desc_follow;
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
    end
  end

  always_ff @(posedge clk) begin
    c1_use_dout_q <= frm_use_dout_d;
    c1_idx_q <= idx_cur;
    c1_slot_q <= frm_slot_d;
    c1_word0_q <= first_word;
    c1_last_q <= e0_last_q | idx_end;
    c1_beat_error_q <= e0_last_q ^ idx_end;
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
    c2_beat_error_q <= c1_beat_error_q;
    c2_level_q <= c1_level_q;
    c2_shift_q <= c1_shift_q;
    c2_popped_q <= c1_popped_q;
    c2_error_q <= c1_error_q;
    c2_tag_q <= c1_tag_q;
    c3_word0_q <= c2_word0_q;
    c3_last_q <= c2_last_q;
    c3_beat_error_q <= c2_beat_error_q;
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

  // frame status at the pins. a frame end has the cycle, and lost
  // descriptors are reported in the cycles between, with their histogram
  // actions.
  assign lost_take = lost_valid & ~c4_end_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      frm_valid_q <= 1'b0;
      frm_error_q <= 1'b0;
      frm_report_tag_q <= 4'd0;
      lost_clear_q <= 1'b0;
      lost_search_q <= 1'b0;
    end else begin
      frm_valid_q <= (c4_end_q & c4_popped_q) | lost_take;
      frm_error_q <= (c4_end_q & c4_error_q) | lost_take;
      if (lost_take) begin
        frm_report_tag_q <= lost_desc[3:0];
      end else if (c4_end_q & c4_popped_q) begin
        frm_report_tag_q <= c4_tag_q;
      end
      lost_clear_q <= lost_take & ~lost_desc[4] & lost_desc[13];
      lost_search_q <= lost_take & ~lost_desc[4] & lost_desc[14];
    end
  end

  always_ff @(posedge clk) begin
    if (lost_take) begin
      lost_level_q <= lost_desc[7:5];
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
  assign c3_error = c3_beat_error_q;

  assign c4_xor = c4_xor_q;
  assign c4_word0 = c4_word0_q;
  assign c4_clear_row = c4_clear_row_q;
  assign c4_unmark = c4_unmark_q;
  assign c4_write = c4_write_q;
  assign c4_search = c4_search_q;
  assign c4_level = c4_level_q;
  assign c4_shift = c4_shift_q;

  assign write_ahead = c1_write_q | c2_write_q | c3_write_q;

  assign lost_clear = lost_clear_q;
  assign lost_search = lost_search_q;
  assign lost_level = lost_level_q;

  assign seq_frm_valid = frm_valid_q;
  assign seq_frm_tag = frm_report_tag_q;
  assign seq_frm_error = frm_error_q;

endmodule
