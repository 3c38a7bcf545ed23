`timescale 1ns/1ps

module rlt_top_abort_tb;

  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_STEP = 12'h003;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_RESULT = 12'h008;
  localparam logic [11:0] REG_ERRCNT = 12'h00C;
  localparam logic [11:0] REG_OFFSET = 12'h800;
  localparam logic [31:0] ABORT = 32'h8000_0000;

  // channel model settings and the fault kind of a short frame
  localparam int SETTING_LATENCY = 1;
  localparam int SETTING_FAULT = 5;
  localparam int FAULT_SHORT = 1;

  localparam int QUIET_EDGES = 4;
  localparam int POLL_LIMIT = 2000;
  localparam int WAIT_CYCLES = 50000;

  // a STATUS poll takes about 50 core cycles on the register port, longer
  // than the late search, so the next CMD write is raised a set number of
  // cycles after the final frame's last word instead of after a poll. it
  // lands just after the channel goes idle, and the overrun bit shows that
  // it did.
  localparam int LEAD = 8;

  // the abort request follows the final frame's report, five cycles after
  // its last word, and lands before the search result
  localparam int AFTER_REPORT = 6;

  // a search reads the 32 entries of its row, so a frame that ends this
  // close behind the final one meets that search still running
  localparam int SEARCH_CYCLES = 32;

  real          period_ns = 8.695;
  string        test = "abort_final";
  int           errors = 0;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 0;
  logic         rst_reg_n = 0;
  logic         core_quiet;
  int           core_edges = 0;
  longint       core_cycle = 0;
  longint       last_word_cycle [4];

  // channels
  logic [3:0]        rd_valid;
  logic [3:0][63:0]  rd_data;
  logic [3:0]        rd_last;
  logic [3:0][3:0]   rd_tag;
  logic [3:0]        rd_ready;
  logic [3:0]        cmd_valid;
  logic [3:0][31:0]  cmd_data;
  logic [3:0]        cmd_ready;
  logic [3:0]        beat_valid;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_first;
  logic [3:0]        beat_last;
  logic [3:0]        beat_error;
  logic [3:0][63:0]  beat_cycle;

  // decoder
  logic         dec_llr_valid;
  logic [255:0] dec_llr_data;
  logic [1:0]   dec_llr_chan;
  logic         dec_llr_first;
  logic         dec_llr_last;
  logic         dec_llr_error;
  logic         dec_llr_ready;
  logic         dec_synd_valid;
  logic [1:0]   dec_synd_chan;
  logic [11:0]  dec_synd_weight;
  logic         dec_synd_ready;

  logic [143:0] bm_wdata_in = '0;
  logic [143:0] bm_wdata_out;

  // register port
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic [767:0] cells [0:255];

  rlt_top dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .ch0_rd_valid    (rd_valid[0]),
    .ch0_rd_data     (rd_data[0]),
    .ch0_rd_last     (rd_last[0]),
    .ch0_rd_tag      (rd_tag[0]),
    .ch0_rd_ready    (rd_ready[0]),
    .ch0_cmd_valid   (cmd_valid[0]),
    .ch0_cmd_data    (cmd_data[0]),
    .ch0_cmd_ready   (cmd_ready[0]),
    .ch1_rd_valid    (rd_valid[1]),
    .ch1_rd_data     (rd_data[1]),
    .ch1_rd_last     (rd_last[1]),
    .ch1_rd_tag      (rd_tag[1]),
    .ch1_rd_ready    (rd_ready[1]),
    .ch1_cmd_valid   (cmd_valid[1]),
    .ch1_cmd_data    (cmd_data[1]),
    .ch1_cmd_ready   (cmd_ready[1]),
    .ch2_rd_valid    (rd_valid[2]),
    .ch2_rd_data     (rd_data[2]),
    .ch2_rd_last     (rd_last[2]),
    .ch2_rd_tag      (rd_tag[2]),
    .ch2_rd_ready    (rd_ready[2]),
    .ch2_cmd_valid   (cmd_valid[2]),
    .ch2_cmd_data    (cmd_data[2]),
    .ch2_cmd_ready   (cmd_ready[2]),
    .ch3_rd_valid    (rd_valid[3]),
    .ch3_rd_data     (rd_data[3]),
    .ch3_rd_last     (rd_last[3]),
    .ch3_rd_tag      (rd_tag[3]),
    .ch3_rd_ready    (rd_ready[3]),
    .ch3_cmd_valid   (cmd_valid[3]),
    .ch3_cmd_data    (cmd_data[3]),
    .ch3_cmd_ready   (cmd_ready[3]),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_data    (dec_llr_data),
    .dec_llr_chan    (dec_llr_chan),
    .dec_llr_first   (dec_llr_first),
    .dec_llr_last    (dec_llr_last),
    .dec_llr_error   (dec_llr_error),
    .dec_llr_ready   (dec_llr_ready),
    .dec_synd_valid  (dec_synd_valid),
    .dec_synd_chan   (dec_synd_chan),
    .dec_synd_weight (dec_synd_weight),
    .dec_synd_ready  (dec_synd_ready),
    .bm_wdata_in     (bm_wdata_in),
    .bm_wdata_out    (bm_wdata_out),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  for (genvar c = 0; c < 4; c++) begin : g_chan
    rlt_seq_model #(.CHANNEL(c)) u_seq (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .test_mode  (test_mode),
      .rd_valid   (rd_valid[c]),
      .rd_data    (rd_data[c]),
      .rd_last    (rd_last[c]),
      .rd_tag     (rd_tag[c]),
      .rd_ready   (rd_ready[c]),
      .cmd_valid  (cmd_valid[c]),
      .cmd_data   (cmd_data[c]),
      .cmd_ready  (cmd_ready[c]),
      .beat_valid (beat_valid[c]),
      .beat_data  (beat_data[c]),
      .beat_first (beat_first[c]),
      .beat_last  (beat_last[c]),
      .beat_error (beat_error[c]),
      .beat_cycle (beat_cycle[c])
    );
  end

  rlt_dec_model u_dec (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_data    (dec_llr_data),
    .dec_llr_chan    (dec_llr_chan),
    .dec_llr_first   (dec_llr_first),
    .dec_llr_last    (dec_llr_last),
    .dec_llr_error   (dec_llr_error),
    .dec_llr_ready   (dec_llr_ready),
    .dec_synd_valid  (dec_synd_valid),
    .dec_synd_chan   (dec_synd_chan),
    .dec_synd_weight (dec_synd_weight),
    .dec_synd_ready  (dec_synd_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_cycle      (beat_cycle)
  );

  rlt_reg_host u_host (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .core_quiet (core_quiet),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  function automatic void error(input string text);
    $display("%0.1f ns error: %s", $realtime, text);
    errors = errors + 1;
  endfunction

  function automatic int total_errors();
    return errors + u_dec.errors + u_host.errors + g_chan[0].u_seq.errors
           + g_chan[1].u_seq.errors + g_chan[2].u_seq.errors + g_chan[3].u_seq.errors;
  endfunction

  // clocks, clk_reg on an odd phase against clk_core
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #7.3;
    forever #20 clk_reg = ~clk_reg;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_edges <= 0;
    else if (core_edges < QUIET_EDGES)
      core_edges <= core_edges + 1;
  end

  assign core_quiet = !rst_core_n || core_edges < QUIET_EDGES;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    for (int c = 0; c < 4; c++)
      if (rst_core_n && rd_valid[c] && rd_ready[c] && rd_last[c])
        last_word_cycle[c] = core_cycle;
  end

  // channel models by index
  task automatic chan_expect_cmd(input int c, input logic [31:0] value);
    case (c)
      0: g_chan[0].u_seq.expect_cmd(value, 32'hFFFF_FFF0, 0);
      1: g_chan[1].u_seq.expect_cmd(value, 32'hFFFF_FFF0, 0);
      2: g_chan[2].u_seq.expect_cmd(value, 32'hFFFF_FFF0, 0);
      default: g_chan[3].u_seq.expect_cmd(value, 32'hFFFF_FFF0, 0);
    endcase
  endtask

  task automatic chan_configure(input int c, input int setting, input logic [31:0] value);
    case (c)
      0: g_chan[0].u_seq.configure(setting, value);
      1: g_chan[1].u_seq.configure(setting, value);
      2: g_chan[2].u_seq.configure(setting, value);
      default: g_chan[3].u_seq.configure(setting, value);
    endcase
  endtask

  task automatic chan_check_armed(input int c);
    case (c)
      0: g_chan[0].u_seq.check_armed();
      1: g_chan[1].u_seq.check_armed();
      2: g_chan[2].u_seq.check_armed();
      default: g_chan[3].u_seq.check_armed();
    endcase
  endtask

  function automatic int chan_commands(input int c);
    case (c)
      0: return g_chan[0].u_seq.commands;
      1: return g_chan[1].u_seq.commands;
      2: return g_chan[2].u_seq.commands;
      default: return g_chan[3].u_seq.commands;
    endcase
  endfunction

  function automatic int chan_frames_done(input int c);
    case (c)
      0: return g_chan[0].u_seq.frames_done;
      1: return g_chan[1].u_seq.frames_done;
      2: return g_chan[2].u_seq.frames_done;
      default: return g_chan[3].u_seq.frames_done;
    endcase
  endfunction

  function automatic int chan_waiting(input int c);
    case (c)
      0: return g_chan[0].u_seq.expected_cmds.size();
      1: return g_chan[1].u_seq.expected_cmds.size();
      2: return g_chan[2].u_seq.expected_cmds.size();
      default: return g_chan[3].u_seq.expected_cmds.size();
    endcase
  endfunction

  function automatic bit chan_marked(input int c);
    case (c)
      0: return g_chan[0].u_seq.marker_done;
      1: return g_chan[1].u_seq.marker_done;
      2: return g_chan[2].u_seq.marker_done;
      default: return g_chan[3].u_seq.marker_done;
    endcase
  endfunction

  function automatic bit chan_idle(input int c);
    case (c)
      0: return g_chan[0].u_seq.idle();
      1: return g_chan[1].u_seq.idle();
      2: return g_chan[2].u_seq.idle();
      default: return g_chan[3].u_seq.idle();
    endcase
  endfunction

  // register access
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    u_host.access(1, address, data, unused);
  endtask

  task automatic check_reg(input string what, input logic [11:0] address,
                           input logic [31:0] expected);
    logic [31:0] data;
    u_host.access(0, address, '0, data);
    if (data !== expected)
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data,
                      expected));
  endtask

  task automatic await_idle(input int c, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      u_host.access(0, REG_STATUS, '0, data);
      polls = polls + 1;
    end while (data[12 + c] && polls < POLL_LIMIT);
    if (data[12 + c])
      error($sformatf("%s: ch%0d still busy after %0d STATUS reads (STATUS %08h)", what, c,
                      polls, data));
  endtask

  task automatic await_count(input string what, input int c, input int target, input bit frames);
    int waited;
    waited = 0;
    while ((frames ? chan_frames_done(c) : chan_commands(c)) < target && waited < WAIT_CYCLES) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (waited >= WAIT_CYCLES)
      error($sformatf("%s: ch%0d reached %0d %s, expected %0d", what, c,
                      frames ? chan_frames_done(c) : chan_commands(c),
                      frames ? "frames" : "commands", target));
  endtask

  // register and command words
  function automatic logic [31:0] sweep_register(input int level, input int group, input int first,
                                                 input int last);
    return {6'd0, 5'(last), 5'(first), 8'(group), 4'd0, 3'(level), 1'b0};
  endfunction

  function automatic logic [31:0] sweep_command(input int level, input int group, input int shift,
                                                input bit first, input bit final_frame,
                                                input int offset);
    return {8'(group), 8'(offset), 1'b0, final_frame, first, 5'(shift), 3'(level), 1'b0, 4'd0};
  endfunction

  function automatic logic [11:0] offset_address(input int c, input int group, input int level);
    return REG_OFFSET | 12'(c << 9) | 12'(group << 1) | 12'(level / 4);
  endfunction

  function automatic logic [31:0] result_word(input int level, input bit found, input int valley,
                                              input int offset);
    return {1'b1, 7'd0, 8'(offset), 7'd0, 5'(valley), found, 3'(level)};
  endfunction

  // expected sweep outcome, from the cells the channel model reads
  function automatic int sat8(input int value);
    if (value < -128)
      return -128;
    if (value > 127)
      return 127;
    return value;
  endfunction

  function automatic int read_offset(input int base, input int step, input int shift);
    return sat8(base + (shift - 16) * step);
  endfunction

  function automatic int ones(input int level, input int offset);
    int threshold;
    int total;
    threshold = 192 * level + 288 + offset;
    total = 0;
    for (int word = 0; word < 256; word++)
      for (int lane = 0; lane < 64; lane++)
        if (int'(cells[word][12 * lane +: 12]) < threshold)
          total = total + 1;
    return total;
  endfunction

  // a sweep whose frames all end correctly writes entries first+1 to last
  task automatic expect_valley(input int level, input int step, input int base, input int first,
                               input int last, output bit found, output int valley);
    int counts [32];
    bit written [32];
    int previous;
    int now;
    int smoothed;
    int best;
    int lowest;
    int highest;
    counts = '{default: 0};
    written = '{default: 0};
    previous = ones(level, read_offset(base, step, first));
    for (int s = first + 1; s <= last; s++) begin
      now = ones(level, read_offset(base, step, s));
      counts[s] = (now > previous) ? now - previous : previous - now;
      written[s] = 1;
      previous = now;
    end

    valley = 0;
    best = 0;
    lowest = -1;
    highest = -1;
    for (int s = 1; s <= 30; s++) begin
      if (!(written[s - 1] && written[s] && written[s + 1]))
        continue;
      smoothed = counts[s - 1] + 2 * counts[s] + counts[s + 1];
      if (lowest < 0 || smoothed < best) begin
        best = smoothed;
        valley = s;
      end
      if (lowest < 0)
        lowest = s;
      highest = s;
    end
    found = lowest >= 0 && valley != lowest && valley != highest;
    if (!found)
      valley = 0;
  endtask

  task automatic expect_sweep(input int c, input int level, input int group, input int step,
                              input int base, input int first, input int last);
    for (int s = first; s <= last; s++)
      chan_expect_cmd(c, sweep_command(level, group, s, s == first, s == last,
                                       read_offset(base, step, s)));
  endtask

  // a sweep that finds a valley is aborted after its final command has gone
  // out, or after its final report, and a one-shift sweep of the level
  // answered by a one-word frame follows at once. a full sweep of the level
  // closes the case.
  task automatic abort_case(input int c, input int level, input int group, input int step,
                            input logic [31:0] offset_word, input int first, input int last,
                            input int single, input bit after_report);
    logic [11:0] address;
    logic [31:0] updated_word;
    logic [31:0] status;
    longint aborted_end;
    int base;
    int gap;
    int waited;
    int commands;
    int frames;
    bit found;
    int valley;
    int updated;

    address = offset_address(c, group, level);
    base = int'($signed(offset_word[8 * (level % 4) +: 8]));
    $readmemh($sformatf("tests/cases/cells_ch%0d.hex", c), cells);
    expect_valley(level, step, base, first, last, found, valley);
    if (!found)
      error($sformatf("ch%0d level %0d: shifts %0d to %0d find no valley, so no late result shows",
                      c, level, first, last));
    updated = sat8(base + (((2 * valley - 33) * step) >>> 1));
    updated_word = offset_word;
    updated_word[8 * (level % 4) +: 8] = 8'(updated);
    $display("%s: ch%0d level %0d group %0d step %0d, offset %0d, valley %0d, new offset %0d",
             test, c, level, group, step, base, valley, updated);

    write_reg(REG_STEP, 32'h100 | 32'(step));
    write_reg(address, offset_word);
    check_reg("offset before the sweeps", address, offset_word);

    // frames are counted from the end of the marker's
    waited = 0;
    while (!chan_marked(c) && waited < WAIT_CYCLES) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (!chan_marked(c))
      error($sformatf("ch%0d: no marker frame after the reset", c));

    // aborted sweep
    commands = chan_commands(c) + last - first + 1;
    frames = chan_frames_done(c) + last - first + 1;
    expect_sweep(c, level, group, step, base, first, last);
    write_reg(REG_CMD + 12'(c), sweep_register(level, group, first, last));
    if (after_report) begin
      await_count("aborted sweep", c, frames, 1);
      repeat (AFTER_REPORT) @(negedge clk_core);
      write_reg(REG_CMD + 12'(c), ABORT);
    end else begin
      await_count("aborted sweep", c, commands, 0);
      write_reg(REG_CMD + 12'(c), ABORT);
      await_count("aborted sweep", c, frames, 1);
      repeat (LEAD) @(negedge clk_core);
    end
    aborted_end = last_word_cycle[c];

    // one-shift sweep
    chan_configure(c, SETTING_LATENCY, 1);
    chan_configure(c, SETTING_FAULT, {4'(FAULT_SHORT), 12'd0, 4'd0, 3'd0, 5'(single), 3'(level),
                                      1'b0});
    expect_sweep(c, level, group, step, base, single, single);
    write_reg(REG_CMD + 12'(c), sweep_register(level, group, single, single));
    await_idle(c, "one-shift sweep");
    chan_configure(c, SETTING_LATENCY, 8);
    gap = int'(last_word_cycle[c] - aborted_end);
    $display("%s: one-shift sweep's frame ended %0d cycles after the aborted sweep's", test, gap);
    if (!after_report && gap > SEARCH_CYCLES)
      error($sformatf("one-shift sweep's frame ended %0d cycles after the aborted sweep's, %s",
                      gap, "too late to meet its search"));
    u_host.access(0, REG_STATUS, '0, status);
    if (status[8 + c])
      error($sformatf("one-shift sweep: CMD write came while ch%0d was busy (STATUS %08h)", c,
                      status));
    check_reg("one-shift sweep after the abort", REG_RESULT + 12'(c),
              result_word(level, 0, 0, base));
    check_reg("offset after the one-shift sweep", address, offset_word);
    check_reg("frame errors after the one-shift sweep", REG_ERRCNT + 12'(c), 32'd1);

    // a wrong offset here moves every later command, so the case ends
    if (total_errors() != 0)
      return;

    // full sweep
    expect_sweep(c, level, group, step, base, first, last);
    write_reg(REG_CMD + 12'(c), sweep_register(level, group, first, last));
    await_idle(c, "full sweep");
    check_reg("full sweep", REG_RESULT + 12'(c), result_word(level, 1, valley, updated));
    check_reg("offset after the full sweep", address, updated_word);
    check_reg("frame errors after the full sweep", REG_ERRCNT + 12'(c), 32'd1);

    repeat (100) @(negedge clk_core);
    if (!chan_idle(c))
      error($sformatf("ch%0d still holds reads at the end", c));
    if (chan_waiting(c) != 0)
      error($sformatf("ch%0d: %0d expected commands never issued", c, chan_waiting(c)));
    chan_check_armed(c);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    #100.3;
    rst_reg_n = 1;
    #50.9;
    rst_core_n = 1;
    repeat (10) @(negedge clk_core);

    case (test)
      "abort_final": abort_case(2, 4, 99, 3, 32'h2c04_2a00, 8, 24, 7, 0);
      "abort_result": abort_case(1, 2, 17, 4, 32'h5a0a_f19c, 8, 24, 12, 1);
      "abort_step2": abort_case(3, 7, 200, 2, 32'hec31_07d2, 8, 24, 20, 0);
      default: error($sformatf("unknown test %s", test));
    endcase

    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", total_errors(), test);
    $finish;
  end

  initial begin
    #500us;
    $display("BENCH FAIL: watchdog in %s", test);
    $finish;
  end

endmodule
