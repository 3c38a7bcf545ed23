`timescale 1ns/1ps

module rlt_chan_repair_tb;

  localparam logic [31:0] MARKER = 32'h0000601F;
  localparam logic [3:0]  MARKER_TAG = 4'd15;

  // LLR of bin b is b in table slot 0
  localparam logic [31:0] BIN_TABLE = 32'h76543210;

  localparam int HIST_LEVEL = 5;
  localparam int HIST_SHIFT = 9;
  localparam int CLEAR_LEVEL = 2;
  localparam int OVERLAP_LEVEL = 1;
  localparam int LOST_LEVEL = 3;
  localparam int SINGLE_LEVEL = 6;
  localparam int RESET_LEVEL = 4;
  localparam int UNMARK_LEVEL = 7;
  localparam int UNMARK_SHIFT = 12;

  // rows whose final descriptors are lost together, each with its valley in
  // its own eight shifts
  localparam int BURST_ROWS = 4;
  localparam int BURST_LEVEL [BURST_ROWS] = '{0, 2, 5, 7};

  // cycles to wait for a histogram answer, a search result and the end of a
  // sweep after a core reset
  localparam int ANSWER_CYCLES = 200;
  localparam int RESULT_CYCLES = 300;
  localparam int RESYNC_CYCLES = 12000;

  // cycles for a drop or a wait that ends only after the channel has offered
  // no word for 2^15 cycles
  localparam int MARKER_CYCLES = 50000;

  typedef struct packed {
    logic [3:0] tag;
    logic       error;
  } report_t;

  typedef struct packed {
    logic [2:0] level;
    logic       found;
    logic [4:0] valley;
  } result_t;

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
  result_t      results [$];
  int           discards = 0;

  // accepted words, by cycle
  int           cycle = 0;
  int           word_index = 0;
  int           starts [$];
  int           ends [$];
  int           request_cycle = 0;
  bit           reset_done = 0;
  int           returned = 0;
  int           ends_before = 0;
  int           reset_cycle = 0;
  int           holding = 0;

  // the histogram rows as the bench expects them
  int           row_counts [8][32];
  bit           row_marks [8][32];

  // frames that the channel returns, one per command
  logic [31:0]  plan_command [$];
  logic [63:0]  plan_value [$];
  int           plan_words [$];
  int           plan_idle [$];
  bit           plan_lost [$];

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
    if (rst_core_n && seq_frm_error && !seq_frm_valid)
      discards = discards + 1;
    if (rst_core_n && seq_res_valid)
      results.push_back('{seq_res_level, seq_res_found, seq_res_valley});
    if (rst_core_n && llr_valid && llr_ready) begin
      beats.push_back(llr_data);
      beat_first.push_back(llr_first);
      beat_last.push_back(llr_last);
    end
    if (ch_rd_valid && ch_rd_ready) begin
      if (word_index == 0)
        starts.push_back(cycle);
      if (ch_rd_last) begin
        ends.push_back(cycle);
        word_index = 0;
      end else begin
        word_index = word_index + 1;
      end
    end
    if (hst_req)
      request_cycle = cycle;
    cycle = cycle + 1;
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

  task automatic frame(input logic [3:0] tag, input int words, input logic [63:0] value,
                       input int idle = 12);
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
    repeat (idle) @(negedge clk_core);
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

  // the pin falls between edges, so a word offered on a falling edge never
  // sees ready fall under it
  task automatic core_reset();
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // reset, then the marker's frame ends the drop
  task automatic start();
    core_reset();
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

  // nothing left unchecked, then a clean slate for the next case
  task automatic close_case();
    check_issued();
    if (reports.size() != 0)
      error($sformatf("%0d reports left over", reports.size()));
    if (beats.size() != 0)
      error($sformatf("%0d beats left over", beats.size()));
    if (results.size() != 0)
      error($sformatf("%0d results left over, the first of level %0d", results.size(),
                      results[0].level));
    if (discards != 0)
      error($sformatf("%0d frames discarded", discards));
    sent.delete();
    issued.delete();
    reports.delete();
    beats.delete();
    beat_first.delete();
    beat_last.delete();
    results.delete();
    discards = 0;
    starts.delete();
    ends.delete();
    word_index = 0;
  endtask

  // valley search as the specification states it, on a row of counts
  function automatic result_t expected_result(input int level, input int counts [32],
                                              input bit marks [32]);
    int smooth;
    int best;
    int valley;
    int lowest;
    int highest;
    bit any;
    any = 0;
    for (int s = 1; s <= 30; s++) begin
      if (marks[s - 1] && marks[s] && marks[s + 1]) begin
        smooth = counts[s - 1] + 2 * counts[s] + counts[s + 1];
        if (!any || smooth < best) begin
          best = smooth;
          valley = s;
        end
        if (!any)
          lowest = s;
        highest = s;
        any = 1;
      end
    end
    if (any && valley != lowest && valley != highest)
      return '{3'(level), 1'b1, 5'(valley)};
    return '{3'(level), 1'b0, 5'd0};
  endfunction

  task automatic wait_results(input int count, input int cycles);
    int waited;
    waited = 0;
    while (results.size() < count && waited < cycles) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
  endtask

  // a lost descriptor's report can come ahead of the frame end of an older one
  task automatic take_report(input logic [3:0] tag, output bit found, output bit failed);
    found = 0;
    failed = 0;
    foreach (reports[n]) begin
      if (!found && reports[n].tag == tag) begin
        found = 1;
        failed = reports[n].error;
        reports.delete(n);
        break;
      end
    end
    if (!found)
      error($sformatf("no report of tag %0d", tag));
  endtask

  task automatic expect_result(input result_t want);
    result_t got;
    if (results.size() == 0) begin
      error($sformatf("no result of level %0d", want.level));
      return;
    end
    got = results.pop_front();
    if (got != want)
      error({$sformatf("result of level %0d found %0b valley %0d", got.level, got.found,
                       got.valley),
             $sformatf(", expected level %0d found %0b valley %0d", want.level, want.found,
                       want.valley)});
  endtask

  function automatic logic [63:0] flip(input logic [63:0] value, input int lanes);
    return value ^ ((lanes >= 64) ? '1 : ((64'd1 << lanes) - 64'd1));
  endfunction

  function automatic int new_commands();
    logic [31:0] commands [$];
    commands = issued.find(command) with (command != MARKER);
    return commands.size();
  endfunction

  task automatic clear_plan();
    plan_command.delete();
    plan_value.delete();
    plan_words.delete();
    plan_idle.delete();
    plan_lost.delete();
  endtask

  task automatic plan_frame(input logic [31:0] command, input logic [63:0] value,
                            input int words = 256, input bit lost = 0, input int idle = 0);
    plan_command.push_back(command);
    plan_value.push_back(value);
    plan_words.push_back(words);
    plan_idle.push_back(idle);
    plan_lost.push_back(lost);
  endtask

  // a sweep whose every word flips bumps[s] more lanes at shift s than at
  // shift s-1, so the count of entry s is 256 * bumps[s]. without first, the
  // first frame must not follow the frame before it, so that it is processed
  // as a first frame that clears only its own entry's flag.
  task automatic plan_sweep(input int level, input int first_shift, input int last_shift,
                            input int bumps [32], inout int tag, output int counts [32],
                            output bit marks [32], input bit first = 1,
                            input bit final_pass = 1);
    logic [63:0] value;
    value = '0;
    for (int s = 0; s < 32; s++) begin
      counts[s] = 0;
      marks[s] = 0;
    end
    for (int s = first_shift; s <= last_shift; s++) begin
      if (s != first_shift) begin
        value = flip(value, bumps[s]);
        counts[s] = 256 * bumps[s];
        marks[s] = 1;
      end
      plan_frame(descriptor(4'(tag), 0, level, s, first && s == first_shift,
                            final_pass && s == last_shift), value);
      tag = (tag + 1) % 15;
    end
  endtask

  // u_retry and the channel side by side; a frame follows its command
  task automatic run_plan();
    fork
      foreach (plan_command[n])
        command(plan_command[n]);
      for (int n = 0; n < plan_command.size(); n++) begin
        while (issued.size() <= n)
          @(negedge clk_core);
        if (!plan_lost[n])
          frame(plan_command[n][3:0], plan_words[n], plan_value[n], plan_idle[n]);
      end
    join
    repeat (12) @(negedge clk_core);
  endtask

  task automatic histogram_read(input logic [7:0] address, output logic [15:0] data,
                                output bit written);
    int waited;
    hst_req = 1;
    hst_addr = address;
    @(negedge clk_core);
    hst_req = 0;
    waited = 0;
    while (!hst_ack && waited < ANSWER_CYCLES) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    data = hst_data;
    written = hst_written;
    if (!hst_ack)
      error($sformatf("no answer to the histogram request of entry %02h", address));
    else if (cycle - 1 - request_cycle < 3)
      error($sformatf("histogram answer %0d cycles after the request", cycle - 1 - request_cycle));
    @(negedge clk_core);
  endtask

  // entries as the bench's model of the row has them
  task automatic check_entries(input int level, input int first_shift, input int last_shift);
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] count;
    bit written;
    for (int s = first_shift; s <= last_shift; s++) begin
      address = {3'(level), 5'(s)};
      count = row_marks[level][s] ? 16'(row_counts[level][s]) : 16'd0;
      histogram_read(address, data, written);
      if (written != row_marks[level][s] || data != count)
        error($sformatf("entry %02h count %0d written %0b, expected %0d written %0b", address,
                        data, written, count, row_marks[level][s]));
    end
  endtask

  // the last word is offered to a ready port, so it is taken on the next
  // rising edge, which is offset 0
  task automatic read_after_last(input int offset, input logic [7:0] address,
                                 output logic [15:0] data, output bit written);
    do begin
      @(negedge clk_core);
      #(period_ns / 4.0);
    end while (!(ch_rd_valid && ch_rd_last && ch_rd_ready));
    repeat (offset) @(negedge clk_core);
    histogram_read(address, data, written);
  endtask

  // a sweep with a valley, one or two sweeps of one lost frame and a sweep
  // of one frame, whose word 0 comes idle cycles after the first sweep's
  // last word and loses the frames in between
  task automatic overlap_case(input int idle, input int lost);
    int bumps [32];
    int counts [32];
    bit marks [32];
    int tag;
    result_t want [int];
    int gap;
    bit found;
    bit failed;
    start();
    clear_plan();
    tag = 0;
    bumps = '{11: 20, 12: 12, 13: 6, 14: 3, 15: 5, 16: 14, default: 0};
    plan_sweep(OVERLAP_LEVEL, 10, 16, bumps, tag, counts, marks);
    plan_idle[plan_idle.size() - 1] = idle;
    want[plan_command[$][3:0]] = expected_result(OVERLAP_LEVEL, counts, marks);
    for (int n = 0; n < lost; n++) begin
      plan_sweep(LOST_LEVEL + n, 20, 20, bumps, tag, counts, marks);
      plan_lost[plan_lost.size() - 1] = 1;
      want[plan_command[$][3:0]] = expected_result(LOST_LEVEL + n, counts, marks);
    end
    plan_sweep(SINGLE_LEVEL, 5, 5, bumps, tag, counts, marks);
    plan_idle[plan_idle.size() - 1] = 12;
    want[plan_command[$][3:0]] = expected_result(SINGLE_LEVEL, counts, marks);
    run_plan();
    wait_results(want.size(), RESULT_CYCLES);
    gap = (ends.size() >= 2) ? starts[starts.size() - 1] - ends[ends.size() - 2] : -1;
    $display("idle %0d, %0d lost: word 0 taken %0d cycles after the last word of the range",
             idle, lost, gap);

    // results in the order in which the final descriptors were reported
    foreach (reports[n])
      if (want.exists(reports[n].tag))
        expect_result(want[reports[n].tag]);
    foreach (plan_command[n]) begin
      take_report(plan_command[n][3:0], found, failed);
      if (found && failed != plan_lost[n])
        error($sformatf("report of tag %0d error %0b, expected error %0b", plan_command[n][3:0],
                        failed, plan_lost[n]));
    end
    close_case();
  endtask

  // sweeps without a final descriptor write the burst rows, entries 8r+2 to
  // 8r+6 of row r with the valley at 8r+4
  task automatic burst_rows();
    int bumps [32];
    int counts [32];
    bit marks [32];
    int tag;
    int level;
    start();
    clear_plan();
    tag = 0;
    for (int r = 0; r < BURST_ROWS; r++) begin
      level = BURST_LEVEL[r];
      bumps = '{default: 0};
      bumps[8 * r + 2] = 9;
      bumps[8 * r + 3] = 5;
      bumps[8 * r + 4] = 2;
      bumps[8 * r + 5] = 6;
      bumps[8 * r + 6] = 10;
      plan_sweep(level, 8 * r + 1, 8 * r + 6, bumps, tag, counts, marks, 1, 0);
      row_counts[level] = counts;
      row_marks[level] = marks;
    end
    run_plan();
    foreach (plan_command[n])
      expect_report(plan_command[n][3:0], 0);
    close_case();
  endtask

  // a two-frame sweep whose search runs while the next word 0 loses the
  // final descriptors of the first three burst rows, so that their searches
  // wait in three slots. that word 0 starts the frame of the last row's final
  // descriptor, which with short_end is a failed one-word frame whose search
  // waits in the fourth slot.
  task automatic burst_case(input bit short_end);
    int bumps [32];
    int counts [32];
    bit marks [32];
    int tag;
    int level;
    result_t want [$];
    bit found;
    bit failed;
    bit expected;
    clear_plan();
    tag = 0;
    bumps = '{1: 4, default: 0};
    plan_sweep(OVERLAP_LEVEL, 0, 1, bumps, tag, counts, marks);
    want.push_back(expected_result(OVERLAP_LEVEL, counts, marks));
    for (int r = 0; r < BURST_ROWS; r++) begin
      level = BURST_LEVEL[r];
      if (r < BURST_ROWS - 1)
        plan_frame(descriptor(4'(tag), 0, level, 8 * r + 7, 0, 1), '0, 256, 1);
      else
        plan_frame(descriptor(4'(tag), 0, level, 8 * r + 7, 0, 1), '1, short_end ? 1 : 256, 0,
                   12);
      want.push_back(expected_result(level, row_counts[level], row_marks[level]));
      tag = tag + 1;
    end
    run_plan();
    wait_results(want.size(), 2 * RESULT_CYCLES);
    foreach (want[n])
      expect_result(want[n]);
    foreach (plan_command[n]) begin
      expected = plan_lost[n] || (short_end && n == plan_command.size() - 1);
      take_report(plan_command[n][3:0], found, failed);
      if (found && failed != expected)
        error($sformatf("report of tag %0d error %0b, expected error %0b", plan_command[n][3:0],
                        failed, expected));
    end
    close_case();
  endtask

  // the channel still holds old_frames reads at a core reset, the first of
  // them cut by the reset if cut is set, and then loses the marker's frame.
  // a slow channel takes no fourth new command before the fourth frame end
  // since the reset.
  task automatic marker_case(input int old_frames, input bit cut, input bit slow = 0);
    logic [63:0] value;
    int waited;
    int failed;
    int reset_cycle;
    int next;
    int markers;
    int taken;
    int drop_end;
    int lost_count;
    string name;
    bit found;
    bit lost;
    name = $sformatf("%0d old frames", old_frames);
    if (cut)
      name = {name, ", the first cut"};
    if (slow)
      name = {name, ", slow channel"};
    reset_done = 0;
    start();
    for (int n = 0; n < old_frames; n++)
      command(descriptor(4'(n), 0, RESET_LEVEL, 20 + n, n == 0, 0));
    await_issued();
    close_case();
    returned = 0;
    taken = -1;
    fork
      // the sequencer returns its reads in order and takes the marker's turn
      // without a frame
      begin
        while (!cut && !reset_done)
          @(negedge clk_core);
        for (int n = 0; n < old_frames; n++) begin
          frame(4'(n), 256, {16{4'(n)}});
          returned = returned + 1;
        end
        while (issued.size() == 0)
          @(negedge clk_core);
        returned = returned + 1;

        // every later command gets its frame, a second marker's included
        value = '0;
        next = 1;
        for (int n = 0; n < 6; n++) begin
          while (issued.size() <= next)
            @(negedge clk_core);
          while (issued[next] == MARKER) begin
            frame(MARKER_TAG, 256, '0);
            returned = returned + 1;
            next = next + 1;
            while (issued.size() <= next)
              @(negedge clk_core);
          end
          value = flip(value, 7 + 3 * n);
          frame(issued[next][3:0], 256, value);
          returned = returned + 1;
          next = next + 1;
        end
      end

      // it holds four reads at most
      forever begin
        ch_cmd_ready = old_frames + issued.size() - returned < 4
                       && !(slow && reset_done && new_commands() >= 3
                            && ends.size() - ends_before < 4);
        @(negedge clk_core);
      end

      // new commands taken up to the edge that takes the fourth frame's
      // last word, which the partition counts at that word
      begin
        while (!reset_done || ends.size() - ends_before < 4)
          @(negedge clk_core);
        taken = new_commands();
      end

      begin
        while (!reset_done)
          @(negedge clk_core);
        for (int n = 0; n < 6; n++)
          command(descriptor(4'(n), 0, RESET_LEVEL, 10 + n, n == 0, n == 5));
      end
    join_none

    if (cut)
      while (word_index < 100)
        @(negedge clk_core);
    core_reset();
    reset_done = 1;
    reset_cycle = cycle;
    ends_before = ends.size();
    waited = 0;
    while ((results.size() == 0 || reports.size() < 6) && waited < RESYNC_CYCLES) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    repeat (20) @(negedge clk_core);
    disable fork;
    ch_rd_valid = 0;
    ch_rd_last = 0;
    seq_cmd_valid = 0;
    ch_cmd_ready = 1;

    // the drop ends at the fourth frame end once four new commands are
    // taken, else at the fifth, and every new descriptor whose frame ended
    // in it is lost
    drop_end = (taken >= 4) ? 4 : 5;
    lost_count = drop_end - old_frames;
    failed = 0;
    foreach (reports[n])
      failed = failed + reports[n].error;
    $display("%s: %0d of 6 commands taken, %0d frames ended, the last %0d cycles after the reset",
             name, sent.size(), ends.size() - ends_before,
             (ends.size() > ends_before) ? ends[ends.size() - 1] - reset_cycle : 0);
    $display("%s: %0d new commands taken at the fourth frame end, the drop ends at frame end %0d",
             name, taken, drop_end);
    $display("%s: %0d reports, %0d failed, %0d results, %0d discarded", name, reports.size(),
             failed, results.size(), discards);
    if (taken < 0)
      error($sformatf("%s: fewer than four frame ends after the reset", name));
    else if (slow && taken != 3)
      error($sformatf("%s: %0d new commands taken at the fourth frame end, intended 3", name,
                      taken));
    if (results.size() == 0)
      error($sformatf("%s: no sweep result within %0d cycles of the reset", name, RESYNC_CYCLES));
    else if (results.size() > 1 || results[0].level != RESET_LEVEL)
      error($sformatf("%s: %0d results, the first of level %0d", name, results.size(),
                      results[0].level));
    if (discards != 0)
      error($sformatf("%s: %0d frames matched no descriptor", name, discards));
    if (failed != lost_count)
      error($sformatf("%s: %0d failed frames after the reset, expected %0d", name, failed,
                      lost_count));

    // the oldest new descriptors are the lost ones
    for (int n = 0; n < 6; n++) begin
      take_report(4'(n), found, lost);
      if (found && lost != (n < lost_count))
        error($sformatf("%s: report of tag %0d error %0b, expected %0b", name, n, lost,
                        n < lost_count));
    end

    // one marker after the reset, and a second once the first one's frame
    // is known to be lost
    markers = 0;
    foreach (issued[n])
      if (issued[n] == MARKER)
        markers = markers + 1;
    if (issued.size() == 0 || issued[0] != MARKER)
      error("no marker command after the reset");
    else if (markers != 2)
      error($sformatf("%s: %0d marker commands after the reset, expected 2", name, markers));
    issued = issued.find(command) with (command != MARKER);
    reports.delete();
    results.delete();
    discards = 0;
    close_case();
  endtask

  // the channel side after a core reset. it returns a frame for every
  // command in order, loses the marker frames that lose_markers counts, and
  // holds four reads at most, counting the held ones. extra frames come
  // first, then the held reads' frames.
  task automatic answer_after_reset(input int held, input int extras, input int lose_markers,
                                    input logic [63:0] value);
    int next;
    int lose;
    lose = lose_markers;
    holding = held;
    fork
      forever begin
        ch_cmd_ready = holding + issued.size() - returned < 4;
        @(negedge clk_core);
      end
      begin
        while (!reset_done)
          @(negedge clk_core);
        for (int n = 0; n < extras; n++)
          frame(4'(14 - n), 256, value);
        for (int n = 0; n < held; n++) begin
          frame(4'(n), 256, {16{4'(n)}});
          holding = holding - 1;
        end
        next = 0;
        forever begin
          while (issued.size() <= next)
            @(negedge clk_core);
          if (issued[next] == MARKER && lose > 0)
            lose = lose - 1;
          else
            frame(issued[next][3:0], 256, value);
          returned = returned + 1;
          next = next + 1;
        end
      end
    join_none
  endtask

  task automatic wait_reports(input int count, input bit result, input int cycles);
    int waited;
    waited = 0;
    while ((reports.size() < count || (result && results.size() == 0)) && waited < cycles) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
  endtask

  function automatic int markers_issued();
    logic [31:0] markers [$];
    markers = issued.find(command) with (command == MARKER);
    return markers.size();
  endfunction

  // a case's commands after the reset, each reported with the given error
  // in order, and one valley result of the level for a sweep
  task automatic check_reports(input string name, input int count, input int lost,
                               input bit failed_after, input int level, input bit sweep);
    $display("%s: %0d reports, %0d results, %0d beats, %0d discarded, %0d markers, last report %0d cycles after the reset",
             name, reports.size(), results.size(), beats.size(), discards, markers_issued(),
             cycle - reset_cycle);
    for (int n = 0; n < count; n++) begin
      if (reports.size() == 0) begin
        error($sformatf("%s: no report of tag %0d", name, n));
        break;
      end
      if (reports[0].tag != 4'(n) || reports[0].error != (n < lost || failed_after))
        error($sformatf("%s: report of tag %0d error %0b, expected tag %0d error %0b", name,
                        reports[0].tag, reports[0].error, n, n < lost || failed_after));
      void'(reports.pop_front());
    end
    if (sweep) begin
      if (results.size() != 1 || results[0].level != 3'(level))
        error($sformatf("%s: %0d results, expected one of level %0d", name, results.size(), level));
      results.delete();
    end
    if (discards != 0)
      error($sformatf("%s: %0d frames matched no descriptor", name, discards));
    if (beats.size() != 0)
      error($sformatf("%s: %0d LLR beats", name, beats.size()));
  endtask

  // the reset leaves the channel holding nothing, and the channel loses the
  // marker's frame and the next lose_more marker frames. the operation's
  // frames all come back.
  task automatic lost_marker_start(input int lose_more);
    reset_done = 0;
    returned = 0;
    answer_after_reset(0, 0, 1 + lose_more, '1);
    core_reset();
    reset_done = 1;
    reset_cycle = cycle;
  endtask

  // a later command runs normally once the case has ended
  task automatic check_later(input string name, input logic [3:0] tag);
    disable fork;
    ch_rd_valid = 0;
    ch_rd_last = 0;
    ch_cmd_ready = 1;
    issued = issued.find(command) with (command != MARKER);
    close_case();
    command(descriptor(tag, 0, SINGLE_LEVEL, 4, 1, 1));
    await_issued();
    frame(tag, 256, '0);
    wait_results(1, RESULT_CYCLES);
    expect_report(tag, 0);
    expect_result('{3'(SINGLE_LEVEL), 1'b0, 5'd0});
    close_case();
  endtask

  // case 1: an operation of fewer than four frames after the lost marker
  // frame. no fifth frame ends and no fourth command is taken, so only a
  // later marker, sent once the channel has fallen silent, ends the drop.
  task automatic few_after_marker(input bit soft_read, input int frames);
    string name;
    name = $sformatf("%s of %0d", soft_read ? "soft read" : "sweep", frames);
    lost_marker_start(0);
    for (int n = 0; n < frames; n++)
      command(descriptor(4'(n), soft_read, LOST_LEVEL, n, n == 0, n == frames - 1));
    wait_reports(frames, !soft_read, MARKER_CYCLES);
    if (markers_issued() != 2)
      error($sformatf("%s: %0d marker commands, expected 2", name, markers_issued()));
    check_reports(name, frames, frames, 0, LOST_LEVEL, !soft_read);
    check_later(name, 4'(frames));
  endtask

  // case 2: a sweep of eight frames. the drop ends at the fourth frame end
  // with four new commands taken, and the channel loses the later marker's
  // frame too. a third marker ends the wait, the four descriptors are lost,
  // and the sweep's other frames are processed.
  task automatic lost_later_marker();
    string name;
    name = "sweep of 8, two marker frames lost";
    lost_marker_start(1);
    for (int n = 0; n < 8; n++)
      command(descriptor(4'(n), 0, LOST_LEVEL, 8 + n, n == 0, n == 7));
    wait_reports(8, 1, MARKER_CYCLES);
    if (markers_issued() != 3)
      error($sformatf("%s: %0d marker commands, expected 3", name, markers_issued()));
    check_reports(name, 8, 4, 0, LOST_LEVEL, 1);
    check_later(name, 4'd8);
  endtask

  // case 3: a soft read of five to seven passes. the later marker's frame
  // loses passes 0 to 3, so every later pass fails and no LLR beat leaves
  task automatic flush_soft(input int passes);
    string name;
    name = $sformatf("soft read of %0d", passes);
    lost_marker_start(0);
    for (int n = 0; n < passes; n++)
      command(descriptor(4'(n), 1, LOST_LEVEL, n, n == 0, n == passes - 1));
    wait_reports(passes, 0, MARKER_CYCLES);
    repeat (600) @(negedge clk_core);
    if (markers_issued() != 2)
      error($sformatf("%s: %0d marker commands, expected 2", name, markers_issued()));
    check_reports(name, passes, 4, 1, LOST_LEVEL, 0);
    check_later(name, 4'(passes));
  endtask

  // case 4: extra frames ahead of four reads held at the reset. they are
  // dropped with the held reads, the marker's frame ends the drop, and the
  // new sweep's frames are processed
  task automatic extra_in_drop(input int extras);
    string name;
    name = $sformatf("%0d extra frames", extras);
    reset_done = 0;
    for (int n = 0; n < 4; n++)
      command(descriptor(4'(n), 0, RESET_LEVEL, 20 + n, n == 0, 0));
    await_issued();
    close_case();
    returned = 0;
    answer_after_reset(4, extras, 0, '0);
    core_reset();
    reset_done = 1;
    reset_cycle = cycle;
    for (int n = 0; n < 4; n++)
      command(descriptor(4'(n), 0, LOST_LEVEL, 10 + n, n == 0, n == 3));
    wait_reports(4, 1, RESYNC_CYCLES);
    repeat (600) @(negedge clk_core);
    if (markers_issued() != 1)
      error($sformatf("%s: %0d marker commands, expected 1", name, markers_issued()));
    check_reports(name, 4, 0, 0, LOST_LEVEL, 1);
    check_later(name, 4'd4);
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

      // a read in each cycle around a sweep's write of the entry answers the
      // new count with its flag or 0 without it, and a later read never an
      // earlier state
      "hist_meet": begin
        int counts [32];
        bit marks [32];
        int count;
        int first_new;
        logic [7:0] address;
        logic [15:0] data;
        bit written;
        first_new = -1;
        address = {3'(HIST_LEVEL), 5'(HIST_SHIFT)};
        for (int offset = 0; offset <= 8; offset++) begin
          start();
          count = 256 * (3 * offset + 5);
          counts = '{default: 0};
          marks = '{default: 0};
          counts[HIST_SHIFT] = count;
          marks[HIST_SHIFT] = 1;
          command(descriptor(0, 0, HIST_LEVEL, HIST_SHIFT - 1, 1, 0));
          command(descriptor(1, 0, HIST_LEVEL, HIST_SHIFT, 0, 1));
          await_issued();
          frame(0, 256, '0);
          fork
            frame(1, 256, flip('0, 3 * offset + 5));
            read_after_last(offset, address, data, written);
          join
          if (request_cycle - ends[$] != offset)
            error($sformatf("request %0d cycles after the last word, intended %0d",
                            request_cycle - ends[$], offset));
          $display("offset %0d: written %0b count %0d", offset, written, data);
          if (written && data == 16'(count)) begin
            if (first_new < 0)
              first_new = offset;
          end else if (written || data != 0) begin
            error($sformatf("offset %0d answered count %0d written %0b, new count %0d",
                            offset, data, written, count));
          end else if (first_new >= 0) begin
            error($sformatf("offset %0d answered 0 written 0, offset %0d the new count",
                            offset, first_new));
          end
          repeat (60) @(negedge clk_core);
          histogram_read(address, data, written);
          if (!written || data != 16'(count))
            error($sformatf("count %0d written %0b after the sweep, expected %0d written 1",
                            data, written, count));
          wait_results(1, RESULT_CYCLES);
          expect_result(expected_result(HIST_LEVEL, counts, marks));
          expect_report(0, 0);
          expect_report(1, 0);
          close_case();
        end
        if (first_new < 0)
          error("the new count was not answered at any offset");
        else
          $display("new count answered from offset %0d", first_new);
      end

      // the next sweep of the level follows a sweep with a valley at full
      // rate, so its first word 0 arrives while the search runs
      "clear_search": begin
        int bumps [32];
        int counts [32];
        bit marks [32];
        int tag;
        result_t want [$];
        tag = 0;
        clear_plan();
        bumps = '{default: 0};
        for (int s = 7; s <= 26; s++)
          bumps[s] = 3 + (s - 15) * (s - 15) / 4;
        plan_sweep(CLEAR_LEVEL, 6, 26, bumps, tag, counts, marks);
        want.push_back(expected_result(CLEAR_LEVEL, counts, marks));
        bumps[1] = 20;
        bumps[2] = 9;
        bumps[3] = 30;
        plan_sweep(CLEAR_LEVEL, 0, 3, bumps, tag, counts, marks);
        plan_idle[plan_idle.size() - 1] = 12;
        want.push_back(expected_result(CLEAR_LEVEL, counts, marks));
        run_plan();
        wait_results(2, RESULT_CYCLES);
        if (ends.size() >= 5)
          $display("word 0 of the second sweep taken %0d cycles after the first sweep's last word",
                   starts[starts.size() - 4] - ends[ends.size() - 5]);
        foreach (want[n])
          expect_result(want[n]);
        foreach (plan_command[n])
          expect_report(plan_command[n][3:0], 0);
      end

      // final descriptors leave the queue at every distance over the search
      // of the one before
      "search_overlap": begin
        int idles [5] = '{0, 10, 20, 30, 43};
        for (int idle = 0; idle <= 43; idle++)
          overlap_case(idle, 1);
        foreach (idles[n])
          overlap_case(idles[n], 2);

        // a burst without the fourth search moves the head of the wait queue
        // by three, so the bursts start from every slot
        burst_rows();
        for (int n = 0; n < 8; n++)
          burst_case(n % 2);
      end

      // a sweep frame without the first flag that does not follow the frame
      // before it clears its entry's flag, at the port and for later searches
      "unmark": begin
        int bumps [32];
        int counts [32];
        bit marks [32];
        int tag;
        clear_plan();
        tag = 0;
        bumps = '{9: 20, 10: 12, 11: 4, 12: 9, 13: 16, 14: 22, default: 0};
        plan_sweep(UNMARK_LEVEL, 8, 14, bumps, tag, counts, marks);
        row_counts[UNMARK_LEVEL] = counts;
        row_marks[UNMARK_LEVEL] = marks;
        run_plan();
        wait_results(1, RESULT_CYCLES);
        expect_result(expected_result(UNMARK_LEVEL, counts, marks));
        foreach (plan_command[n])
          expect_report(plan_command[n][3:0], 0);
        check_entries(UNMARK_LEVEL, UNMARK_SHIFT, UNMARK_SHIFT);
        close_case();

        // another level's frame, then the level's frames from the entry on
        // without the first flag
        clear_plan();
        bumps[13] = 18;
        bumps[14] = 21;
        plan_sweep(HIST_LEVEL, 3, 3, bumps, tag, counts, marks, 1, 0);
        plan_sweep(UNMARK_LEVEL, UNMARK_SHIFT, 14, bumps, tag, counts, marks, 0, 1);
        for (int s = UNMARK_SHIFT; s <= 14; s++) begin
          row_counts[UNMARK_LEVEL][s] = counts[s];
          row_marks[UNMARK_LEVEL][s] = marks[s];
        end
        run_plan();
        wait_results(1, RESULT_CYCLES);
        expect_result(expected_result(UNMARK_LEVEL, row_counts[UNMARK_LEVEL],
                                      row_marks[UNMARK_LEVEL]));
        foreach (plan_command[n])
          expect_report(plan_command[n][3:0], 0);
        check_entries(UNMARK_LEVEL, UNMARK_SHIFT - 1, UNMARK_SHIFT + 1);
        close_case();

        // every entry of every row, written by a sweep and then cleared by
        // one-word frames in falling shift order, so that none follows the
        // frame before it. each of them fails.
        for (int level = 0; level < 8; level++) begin
          clear_plan();
          for (int s = 0; s < 32; s++)
            bumps[s] = 1 + (s + level) % 7;
          plan_sweep(level, 0, 31, bumps, tag, counts, marks, 1, 0);
          row_counts[level] = counts;
          row_marks[level] = marks;
          run_plan();
          foreach (plan_command[n])
            expect_report(plan_command[n][3:0], 0);
          check_entries(level, 0, 31);
          close_case();

          clear_plan();
          for (int s = 31; s >= 1; s--) begin
            plan_frame(descriptor(4'(tag), 0, level, s, 0, 0), '0, 1);
            tag = (tag + 1) % 15;
            row_marks[level][s] = 0;
          end
          run_plan();
          foreach (plan_command[n])
            expect_report(plan_command[n][3:0], 1);
          check_entries(level, 0, 31);
          close_case();
        end
      end

      // the marker's frame is lost behind the frames of up to four reads
      // sent before the reset, and a slow channel moves the end of the drop
      // to the fifth frame end
      "lost_marker": begin
        for (int old_frames = 0; old_frames <= 4; old_frames++)
          marker_case(old_frames, 0);
        marker_case(3, 1);
        for (int old_frames = 1; old_frames <= 3; old_frames++)
          marker_case(old_frames, 0, 1);
      end

      // a lost marker frame with fewer than four frames after it
      "few_after_marker": begin
        for (int frames = 1; frames <= 3; frames += 2) begin
          few_after_marker(0, frames);
          few_after_marker(1, frames);
        end
      end

      "lost_later_marker": lost_later_marker();

      "flush_soft": begin
        load_table(0, BIN_TABLE);
        for (int passes = 5; passes <= 7; passes++)
          flush_soft(passes);
      end

      "extra_in_drop": begin
        extra_in_drop(1);
        extra_in_drop(2);
      end

      default: error($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(negedge clk_core);
    close_case();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test);
    $finish;
  end

  initial begin
    string name;
    realtime limit;
    name = "report_tag";
    void'($value$plusargs("test=%s", name));
    case (name)
      "hist_meet", "clear_search": limit = 500us;
      "search_overlap": limit = 4ms;
      "lost_marker", "unmark", "flush_soft", "extra_in_drop": limit = 2ms;
      "few_after_marker": limit = 3ms;
      "lost_later_marker": limit = 1ms;
      default: limit = 200us;
    endcase
    #limit;
    $display("BENCH FAIL: watchdog in %s", name);
    $finish;
  end

endmodule
