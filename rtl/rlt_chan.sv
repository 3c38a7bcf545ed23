module rlt_chan #(
  parameter int MAP_LANES = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // channel sequencer, west edge
  input  logic         ch_rd_valid,
  input  logic [63:0]  ch_rd_data,
  input  logic         ch_rd_last,
  input  logic [3:0]   ch_rd_tag,
  output logic         ch_rd_ready,
  output logic         ch_cmd_valid,
  output logic [31:0]  ch_cmd_data,
  input  logic         ch_cmd_ready,

  // commands in, frame status and sweep results out
  input  logic         seq_cmd_valid,
  input  logic [31:0]  seq_cmd_data,
  output logic         seq_cmd_ready,
  output logic         seq_frm_valid,
  output logic [3:0]   seq_frm_tag,
  output logic         seq_frm_error,
  output logic         seq_res_valid,
  output logic [2:0]   seq_res_level,
  output logic         seq_res_found,
  output logic [4:0]   seq_res_valley,

  // LLR beats to the arbiter
  output logic         llr_valid,
  output logic [255:0] llr_data,
  output logic         llr_first,
  output logic         llr_last,
  output logic         llr_error,
  input  logic         llr_ready,

  // table load
  input  logic         tab_valid,
  input  logic         tab_slot,
  input  logic [31:0]  tab_data,

  // histogram read
  input  logic         hst_req,
  input  logic [7:0]   hst_addr,
  output logic         hst_ack,
  output logic [15:0]  hst_data,
  output logic         hst_written,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int EGRESS_DEPTH = (MAP_LANES < 64) ? 5 : 4;

  logic         srst_n;
  logic         gates_open;

  logic         search;
  logic [3:0]   search_tag;
  logic [2:0]   search_count;
  logic         found;
  logic [15:0]  found_desc;
  logic         lost_any;
  logic         lost_fail;
  logic         lost_end;
  logic [2:0]   kept;
  logic         final_queued;
  logic         lost_valid;
  logic [15:0]  lost_desc;
  logic         lost_take;
  logic         lost_clear;
  logic         lost_search;
  logic [2:0]   lost_level;
  logic         write_ahead;
  logic         search_started;
  logic         flush;
  logic         marker_again;
  logic         marker_wait;
  logic         sent_four;
  logic         marker_busy;
  logic         marker_sent;

  logic         rd_slot;
  logic         rd_en;
  logic         rd_bins;
  logic [7:0]   rd_addr;
  logic [63:0]  word;
  logic         word_valid;

  logic         c2_wr_sweep;
  logic         c2_wr_bins;
  logic         c2_use_dout;
  logic         c2_xor;
  logic         c2_beat;
  logic [7:0]   c2_idx;
  logic         c2_slot;
  logic         c3_xor;
  logic         c3_beat;
  logic         c3_first;
  logic         c3_last;
  logic         c3_error;
  logic         c4_xor;
  logic         c4_word0;
  logic         c4_clear_row;
  logic         c4_unmark;
  logic         c4_write;
  logic         c4_search;
  logic [2:0]   c4_level;
  logic [4:0]   c4_shift;

  logic [63:0]  dout0;
  logic [63:0]  dout1;
  logic [63:0]  dout2;
  logic [63:0]  writeback0;
  logic [63:0]  writeback1;
  logic [63:0]  writeback2;
  logic [63:0]  map0;
  logic [63:0]  map1;
  logic [63:0]  map2;
  logic         map_slot;
  logic [6:0]   flips;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_error;
  logic [255:0] beat_data;

  // synchronous core reset. only the pin copies of ch_rd_ready and
  // ch_cmd_valid clear at once on rst_core_n.
  rlt_srst_sync u_srst (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .srst_out_n (srst_n)
  );

  // scan shift clocks every flop
  assign gates_open = scan_en | test_mode;

  rlt_fdq u_fdq (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .srst_n        (srst_n),
    .scan_en       (gates_open),
    .seq_cmd_valid (seq_cmd_valid),
    .seq_cmd_data  (seq_cmd_data),
    .seq_cmd_ready (seq_cmd_ready),
    .ch_cmd_valid  (ch_cmd_valid),
    .ch_cmd_data   (ch_cmd_data),
    .ch_cmd_ready  (ch_cmd_ready),
    .search        (search),
    .search_tag    (search_tag),
    .search_count  (search_count),
    .found         (found),
    .found_desc    (found_desc),
    .lost_any      (lost_any),
    .lost_fail     (lost_fail),
    .lost_end      (lost_end),
    .kept          (kept),
    .final_queued  (final_queued),
    .lost_valid    (lost_valid),
    .lost_desc     (lost_desc),
    .lost_take     (lost_take),
    .search_started (search_started),
    .marker_again  (marker_again),
    .marker_wait   (marker_wait),
    .flush         (flush),
    .sent_four     (sent_four),
    .marker_busy   (marker_busy),
    .marker_sent   (marker_sent)
  );

  rlt_ingress #(
    .CREDITS (EGRESS_DEPTH + 1)
  ) u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .srst_n        (srst_n),
    .scan_en       (gates_open),
    .ch_rd_valid   (ch_rd_valid),
    .ch_rd_data    (ch_rd_data),
    .ch_rd_last    (ch_rd_last),
    .ch_rd_tag     (ch_rd_tag),
    .ch_rd_ready   (ch_rd_ready),
    .search        (search),
    .search_tag    (search_tag),
    .search_count  (search_count),
    .found         (found),
    .found_desc    (found_desc),
    .lost_any      (lost_any),
    .lost_fail     (lost_fail),
    .lost_end      (lost_end),
    .kept          (kept),
    .final_queued  (final_queued),
    .lost_valid    (lost_valid),
    .lost_desc     (lost_desc),
    .lost_take     (lost_take),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .rd_slot       (rd_slot),
    .rd_en         (rd_en),
    .rd_bins       (rd_bins),
    .rd_addr       (rd_addr),
    .word          (word),
    .word_valid    (word_valid),
    .c2_wr_sweep   (c2_wr_sweep),
    .c2_wr_bins    (c2_wr_bins),
    .c2_use_dout   (c2_use_dout),
    .c2_xor        (c2_xor),
    .c2_beat       (c2_beat),
    .c2_idx        (c2_idx),
    .c2_slot       (c2_slot),
    .c3_xor        (c3_xor),
    .c3_beat       (c3_beat),
    .c3_first      (c3_first),
    .c3_last       (c3_last),
    .c3_error      (c3_error),
    .c4_xor        (c4_xor),
    .c4_word0      (c4_word0),
    .c4_clear_row  (c4_clear_row),
    .c4_unmark     (c4_unmark),
    .c4_write      (c4_write),
    .c4_search     (c4_search),
    .c4_level      (c4_level),
    .c4_shift      (c4_shift),
    .lost_clear    (lost_clear),
    .lost_search   (lost_search),
    .lost_level    (lost_level),
    .write_ahead   (write_ahead),
    .sent_four     (sent_four),
    .marker_busy   (marker_busy),
    .marker_sent   (marker_sent),
    .marker_again  (marker_again),
    .marker_wait   (marker_wait),
    .flush         (flush),
    .seq_frm_valid (seq_frm_valid),
    .seq_frm_tag   (seq_frm_tag),
    .seq_frm_error (seq_frm_error)
  );

  rlt_planes u_planes (
    .clk       (clk_core),
    .srst_n    (srst_n),
    .test_mode (test_mode),
    .scan_en   (gates_open),
    .rd_slot   (rd_slot),
    .rd_en     (rd_en),
    .rd_bins   (rd_bins),
    .rd_addr   (rd_addr),
    .wr_sweep  (c2_wr_sweep),
    .wr_bins   (c2_wr_bins),
    .wr_addr   (c2_idx),
    .din0      (writeback0),
    .din1      (writeback1),
    .din2      (writeback2),
    .dout0     (dout0),
    .dout1     (dout1),
    .dout2     (dout2)
  );

  rlt_binupd u_binupd (
    .clk         (clk_core),
    .scan_en     (gates_open),
    .word        (word),
    .word_valid  (word_valid),
    .dout0       (dout0),
    .dout1       (dout1),
    .dout2       (dout2),
    .c2_wr_sweep (c2_wr_sweep),
    .c2_wr_bins  (c2_wr_bins),
    .c2_use_dout (c2_use_dout),
    .c2_xor      (c2_xor),
    .c2_beat     (c2_beat),
    .c2_slot     (c2_slot),
    .c3_xor      (c3_xor),
    .writeback0  (writeback0),
    .writeback1  (writeback1),
    .writeback2  (writeback2),
    .map0        (map0),
    .map1        (map1),
    .map2        (map2),
    .map_slot    (map_slot),
    .flips       (flips)
  );

  rlt_mapper #(
    .MAP_LANES (MAP_LANES)
  ) u_mapper (
    .clk        (clk_core),
    .srst_n     (srst_n),
    .scan_en    (gates_open),
    .tab_valid  (tab_valid),
    .tab_slot   (tab_slot),
    .tab_data   (tab_data),
    .map0       (map0),
    .map1       (map1),
    .map2       (map2),
    .map_slot   (map_slot),
    .c3_beat    (c3_beat),
    .c3_first   (c3_first),
    .c3_last    (c3_last),
    .c3_error   (c3_error),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_error (beat_error),
    .beat_data  (beat_data)
  );

  rlt_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk       (clk_core),
    .srst_n    (srst_n),
    .scan_en   (gates_open),
    .in_valid  (beat_valid),
    .in_first  (beat_first),
    .in_last   (beat_last),
    .in_error  (beat_error),
    .in_data   (beat_data),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_error (llr_error),
    .llr_ready (llr_ready)
  );

  rlt_hist u_hist (
    .clk            (clk_core),
    .srst_n         (srst_n),
    .test_mode      (test_mode),
    .scan_en        (gates_open),
    .flips          (flips),
    .c4_xor         (c4_xor),
    .c4_word0       (c4_word0),
    .c4_clear_row   (c4_clear_row),
    .c4_unmark      (c4_unmark),
    .c4_write       (c4_write),
    .c4_search      (c4_search),
    .c4_level       (c4_level),
    .c4_shift       (c4_shift),
    .lost_clear     (lost_clear),
    .lost_search    (lost_search),
    .lost_level     (lost_level),
    .write_ahead    (write_ahead),
    .search_started (search_started),
    .hst_req        (hst_req),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack),
    .hst_data       (hst_data),
    .hst_written    (hst_written),
    .seq_res_valid  (seq_res_valid),
    .seq_res_level  (seq_res_level),
    .seq_res_found  (seq_res_found),
    .seq_res_valley (seq_res_valley)
  );

  // chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
