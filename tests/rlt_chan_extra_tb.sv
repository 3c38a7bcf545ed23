`timescale 1ns/1ps

module rlt_chan_extra_tb;

  localparam logic [31:0] MARKER = 32'h0000601F;
  localparam logic [3:0]  MARKER_TAG = 4'd15;

  // LLR of bin b is b in table slot 0
  localparam logic [31:0] BIN_TABLE = 32'h76543210;

  typedef struct packed {
    logic [3:0] tag;
    logic       error;
  } report_t;

  real          period_ns = 8.695;
  string        test = "report_tag";
  int           errors = 0;

  logic         clk_core = 0;
  logic         rst_core_n = 0;

  logic         ch_rd_valid = 0;
  logic [63:0]  ch_rd_data = '0;
  logic         ch_rd_last = 0;
  logic [3:0]   ch_rd_tag = '0;
  logic         ch_rd_ready;
  logic         ch_cmd_valid;
  logic [31:0]  ch_cmd_data;
  logic         ch_cmd_ready = 0;

  logic         seq_cmd_valid = 0;
  logic [31:0]  seq_cmd_data = '0;
  logic         seq_cmd_ready;
  logic         seq_frm_valid;
  logic [3:0]   seq_frm_tag;
  logic         seq_frm_error;
  logic         seq_res_valid;
  logic [2:0]   seq_res_level;
  logic         seq_res_found;
  logic [4:0]   seq_res_valley;

  logic         llr_valid;
  logic [255:0] llr_data;
  logic         llr_first;
  logic         llr_last;
  logic         llr_error;
  logic         llr_ready = 1;

  logic         tab_valid = 0;
  logic         tab_slot = 0;
  logic [31:0]  tab_data = '0;

  logic         hst_req = 0;
  logic [7:0]   hst_addr = '0;
  logic         hst_ack;
  logic [15:0]  hst_data;
  logic         hst_written;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic [31:0]  sent [$];
  logic [31:0]  issued [$];
  report_t      reports [$];
  logic [255:0] beats [$];
  bit           beat_first [$];
  bit           beat_last [$];

  rlt_chan dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_data     (ch_rd_data),
    .ch_rd_last     (ch_rd_last),
    .ch_rd_tag      (ch_rd_tag),
    .ch_rd_ready    (ch_rd_ready),
    .ch_cmd_valid   (ch_cmd_valid),
    .ch_cmd_data    (ch_cmd_data),
    .ch_cmd_ready   (ch_cmd_ready),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd_data   (seq_cmd_data),
    .seq_cmd_ready  (seq_cmd_ready),
    .seq_frm_valid  (seq_frm_valid),
    .seq_frm_tag    (seq_frm_tag),
    .seq_frm_error  (seq_frm_error),
    .seq_res_valid  (seq_res_valid),
    .seq_res_level  (seq_res_level),
    .seq_res_found  (seq_res_found),
    .seq_res_valley (seq_res_valley),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_first      (llr_first),
    .llr_last       (llr_last),
    .llr_error      (llr_error),
    .llr_ready      (llr_ready),
    .tab_valid      (tab_valid),
    .tab_slot       (tab_slot),
    .tab_data       (tab_data),
    .hst_req        (hst_req),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack),
    .hst_data       (hst_data),
    .hst_written    (hst_written),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic void error(input string text);
    $display("%0.1f ns error: %s", $realtime, text);
    errors = errors + 1;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // descriptor fields as u_retry sends them
  function automatic logic [31:0] descriptor(input logic [3:0] tag, input bit soft_read,
                                             input int level, input int index, input bit first,
                                             input bit final_pass);
    return {16'h0000, 1'b0, final_pass, first, 5'(index), 3'(level), soft_read, tag};
  endfunction

  // port monitors
  always @(posedge clk_core) begin
    if (rst_core_n && ch_cmd_valid && ch_cmd_ready)
      issued.push_back(ch_cmd_data);
    if (rst_core_n && seq_frm_valid)
      reports.push_back('{seq_frm_tag, seq_frm_error});
    if (rst_core_n && llr_valid && llr_ready) begin
      beats.push_back(llr_data);
      beat_first.push_back(llr_first);
      beat_last.push_back(llr_last);
    end
  end

  // ready pins change on rising edges only, so a ready seen on a falling
  // edge takes the transfer on the next rising one
  task automatic command(input logic [31:0] value);
    @(negedge clk_core);
    seq_cmd_valid = 1;
    seq_cmd_data = value;
    while (!seq_cmd_ready)
      @(negedge clk_core);
    @(negedge clk_core);
    seq_cmd_valid = 0;
    sent.push_back(value);
  endtask

  // the descriptor enters the queue after the command leaves on ch_cmd
  task automatic await_issued();
    int waited;
    waited = 0;
    while (issued.size() < sent.size() && waited < 100) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    repeat (4) @(negedge clk_core);
  endtask

  task automatic frame(input logic [3:0] tag, input int words, input logic [63:0] value);
    for (int w = 0; w < words; w++) begin
      @(negedge clk_core);
      ch_rd_valid = 1;
      ch_rd_data = value;
      ch_rd_last = (w == words - 1);
      ch_rd_tag = tag;
      while (!ch_rd_ready)
        @(negedge clk_core);
    end
    @(negedge clk_core);
    ch_rd_valid = 0;
    ch_rd_last = 0;
    repeat (12) @(negedge clk_core);
  endtask

  task automatic load_table(input bit slot, input logic [31:0] value);
    @(negedge clk_core);
    tab_valid = 1;
    tab_slot = slot;
    tab_data = value;
    @(negedge clk_core);
    tab_valid = 0;
    repeat (4) @(negedge clk_core);
  endtask

  task automatic expect_report(input logic [3:0] tag, input bit failed);
    report_t got;
    if (reports.size() == 0) begin
      error($sformatf("no report of tag %0d", tag));
      return;
    end
    got = reports.pop_front();
    if (got.tag != tag || got.error != failed)
      error($sformatf("report of tag %0d error %0b, expected tag %0d error %0b", got.tag, got.error,
                      tag, failed));
  endtask

  // a final pass of 256 beats, every lane at one LLR
  task automatic expect_frame(input logic [3:0] llr);
    bit wrong;
    if (beats.size() < 256) begin
      error($sformatf("%0d beats, expected 256", beats.size()));
      beats.delete();
      beat_first.delete();
      beat_last.delete();
      return;
    end
    wrong = 0;
    for (int n = 0; n < 256; n++) begin
      if (!wrong && (beats[0] != {64{llr}} || beat_first[0] != (n == 0)
                     || beat_last[0] != (n == 255))) begin
        error($sformatf("beat %0d first %0b last %0b data %064h, expected LLR %0d", n,
                        beat_first[0], beat_last[0], beats[0], llr));
        wrong = 1;
      end
      void'(beats.pop_front());
      void'(beat_first.pop_front());
      void'(beat_last.pop_front());
    end
  endtask

  // reset, then the marker's frame ends the drop
  task automatic start();
    rst_core_n = 0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1;
    ch_cmd_ready = 1;
    repeat (8) @(negedge clk_core);
    if (issued.size() != 1 || issued[0] != MARKER)
      error("no marker command after the reset");
    issued.delete();
    frame(MARKER_TAG, 1, '0);
  endtask

  // every command is forwarded unchanged
  task automatic check_issued();
    if (issued.size() != sent.size())
      error($sformatf("%0d commands forwarded, %0d sent", issued.size(), sent.size()));
    else
      foreach (sent[n])
        if (issued[n] != sent[n])
          error($sformatf("command %08h forwarded, %08h sent", issued[n], sent[n]));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    start();
    case (test)
      // the report of a frame end carries the frame's tag
      "report_tag": begin
        command(descriptor(5, 0, 2, 3, 1, 0));
        await_issued();
        frame(5, 256, 64'h0F0F_0F0F_0F0F_0F0F);
        expect_report(5, 0);
      end

      // a final pass leaves the planes as the pass before it wrote them, so
      // a later pass after it adds to those bins
      "final_pass": begin
        load_table(0, BIN_TABLE);
        command(descriptor(1, 1, 4, 0, 1, 0));
        command(descriptor(2, 1, 4, 1, 0, 1));
        await_issued();
        frame(1, 256, '1);
        frame(2, 256, '1);
        command(descriptor(3, 1, 4, 1, 0, 0));
        command(descriptor(4, 1, 4, 2, 0, 1));
        await_issued();
        frame(3, 256, '1);
        frame(4, 256, '0);
        repeat (20) @(negedge clk_core);
        for (int tag = 1; tag <= 4; tag++)
          expect_report(4'(tag), 0);
        expect_frame(4'd2);
        expect_frame(4'd2);
      end

      // a failed soft read ends with its final pass, even when that pass and
      // a sweep frame behind it are lost, so the next read's pass is kept
      "lost_final": begin
        command(descriptor(6, 1, 1, 0, 1, 0));
        command(descriptor(7, 1, 1, 1, 0, 0));
        command(descriptor(8, 1, 1, 2, 0, 1));
        await_issued();
        frame(6, 256, '1);
        frame(7, 10, '1);
        command(descriptor(9, 0, 3, 4, 0, 0));
        command(descriptor(10, 1, 1, 1, 0, 0));
        await_issued();
        frame(10, 256, '0);
        repeat (20) @(negedge clk_core);
        expect_report(6, 0);
        expect_report(7, 1);
        expect_report(8, 1);
        expect_report(9, 1);
        expect_report(10, 0);
      end

      default: error($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(negedge clk_core);
    check_issued();
    if (reports.size() != 0)
      error($sformatf("%0d reports left over", reports.size()));
    if (beats.size() != 0)
      error($sformatf("%0d beats left over", beats.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog in %s", test);
    $finish;
  end

endmodule
