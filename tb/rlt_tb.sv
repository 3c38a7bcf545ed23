`timescale 1ns/1ps

module rlt_tb;

  // program operations, as written by model/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_WR = 2;
  localparam int OP_RD = 3;
  localparam int OP_MASK = 4;
  localparam int OP_POLL = 5;
  localparam int OP_EXPCMD = 6;
  localparam int OP_EXPTAB = 7;
  localparam int OP_ALTTAB = 8;
  localparam int OP_SYND = 9;
  localparam int OP_CHCFG = 10;
  localparam int OP_DECCFG = 11;
  localparam int OP_SIGNAL = 12;
  localparam int OP_WAITSIG = 13;
  localparam int OP_WAITCMD = 14;
  localparam int OP_RSTCORE = 15;
  localparam int OP_REGSEQ = 16;
  localparam int OP_FLUSH = 17;
  localparam int OP_DRAIN = 18;
  localparam int OP_IRQ = 19;
  localparam int OP_FIGURE = 20;
  localparam int OP_RDANY = 21;
  localparam int OP_HELD = 22;
  localparam int OP_NOP = 23;
  localparam int OP_ORDERED = 24;
  localparam int OP_HOLDING = 25;
  localparam int OP_PHASE = 26;
  localparam int OP_RSTWR = 27;
  localparam int OP_BOTH = 28;
  localparam int OP_RESTART = 29;

  localparam int CORE_MID = 1;
  localparam int CORE_THEN = 2;
  localparam int CORE_DURING = 3;
  localparam int REG_MID = 4;
  localparam int REG_ACKED = 5;
  localparam int REG_ALONE = 6;
  localparam int RELEASE_REG = 7;
  localparam int TEST_SHIFT = 8;
  localparam int TEST_ENTER = 9;
  localparam int TEST_LEAVE = 10;
  localparam int CORE_ACKED = 11;

  localparam int PROGRAM_SIZE = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_EDGES = 4;

  // triggers of a core reset
  localparam int ANY_FRAME = 0;
  localparam int FINAL_PASS = 1;
  localparam int FINAL_SWEEP = 2;

  real          period_ns = 8.695;
  realtime      half_core;
  string        test = "workload";
  string        tests [$];
  int           watchdog_us = 5000;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 0;
  logic         rst_reg_n = 0;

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

  // crossing bus
  logic [143:0] bm_wdata_in = '0;
  logic [143:0] bm_wdata_out;
  logic [143:0] bm_history [0:1];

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

  logic [63:0]  program_lines [0:PROGRAM_SIZE-1];
  bit           signals [0:255];
  int           errors = 0;
  int           figures = 0;
  int           frame_limit = 0;
  int           latency_limit = 0;
  int           run_figures = 0;
  int           frame_figure = 0;
  int           latency_figure = 0;
  int           core_edges = 0;
  logic         core_quiet;
  int           bm_skip = 0;
  int           seq_mode = 0;
  int           seq_value = 0;
  int           phase_delay = 0;
  real          phase_ns = 0.0;
  int           either_first = 0;
  int           either_second = 0;
  longint       core_cycle = 0;
  logic [31:0]  random_state = 32'h6A09E667;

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
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk_core period %0.3f ns", period_ns);
    half_core = period_ns / 2.0;
    forever #(half_core) clk_core = ~clk_core;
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

  assign core_quiet = !rst_core_n || (core_edges < QUIET_EDGES && !test_mode);

  // crossing bus, two cycles through every reset
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    // scan shift moves the bus stages in a netlist, so the check rests until they refill
    if (scan_en)
      bm_skip = 3;
    else if (bm_skip > 0)
      bm_skip = bm_skip - 1;
    if (core_cycle > 2 && bm_skip == 0 && bm_wdata_out !== bm_history[1])
      error($sformatf("bm_wdata_out %036h, expected %036h", bm_wdata_out, bm_history[1]));
    bm_history[1] = bm_history[0];
    bm_history[0] = bm_wdata_in;
    if (total_errors() > ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", total_errors(), test);
      $finish;
    end
  end

  always @(negedge clk_core)
    bm_wdata_in = {random32()[15:0], random32(), random32(), random32(), random32()};

  // channel access by index
  task automatic chan_expect_cmd(input int c, input logic [31:0] value, input logic [31:0] mask,
                                 input bit repeat_read);
    case (c)
      0: g_chan[0].u_seq.expect_cmd(value, mask, repeat_read);
      1: g_chan[1].u_seq.expect_cmd(value, mask, repeat_read);
      2: g_chan[2].u_seq.expect_cmd(value, mask, repeat_read);
      default: g_chan[3].u_seq.expect_cmd(value, mask, repeat_read);
    endcase
  endtask

  task automatic chan_expect_table(input int c, input logic [31:0] value);
    case (c)
      0: g_chan[0].u_seq.expect_table(value);
      1: g_chan[1].u_seq.expect_table(value);
      2: g_chan[2].u_seq.expect_table(value);
      default: g_chan[3].u_seq.expect_table(value);
    endcase
  endtask

  task automatic chan_alt_table(input int c, input int frames, input logic [31:0] value);
    case (c)
      0: g_chan[0].u_seq.alt_table(frames, value);
      1: g_chan[1].u_seq.alt_table(frames, value);
      2: g_chan[2].u_seq.alt_table(frames, value);
      default: g_chan[3].u_seq.alt_table(frames, value);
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

  task automatic chan_restore(input int c);
    case (c)
      0: g_chan[0].u_seq.restore();
      1: g_chan[1].u_seq.restore();
      2: g_chan[2].u_seq.restore();
      default: g_chan[3].u_seq.restore();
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

  task automatic chan_restarts(input int c, input bit check, input int count);
    case (c)
      0: if (check) g_chan[0].u_seq.check_restarts(count); else g_chan[0].u_seq.watch_restarts();
      1: if (check) g_chan[1].u_seq.check_restarts(count); else g_chan[1].u_seq.watch_restarts();
      2: if (check) g_chan[2].u_seq.check_restarts(count); else g_chan[2].u_seq.watch_restarts();
      default:
        if (check) g_chan[3].u_seq.check_restarts(count); else g_chan[3].u_seq.watch_restarts();
    endcase
  endtask

  task automatic chan_flush(input int c, input int limit);
    case (c)
      0: g_chan[0].u_seq.flush(limit);
      1: g_chan[1].u_seq.flush(limit);
      2: g_chan[2].u_seq.flush(limit);
      default: g_chan[3].u_seq.flush(limit);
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

  function automatic bit chan_idle(input int c);
    case (c)
      0: return g_chan[0].u_seq.idle();
      1: return g_chan[1].u_seq.idle();
      2: return g_chan[2].u_seq.idle();
      default: return g_chan[3].u_seq.idle();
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

  function automatic int chan_waiting(input int c);
    case (c)
      0: return g_chan[0].u_seq.expected_cmds.size() + g_chan[0].u_seq.expected_tables.size();
      1: return g_chan[1].u_seq.expected_cmds.size() + g_chan[1].u_seq.expected_tables.size();
      2: return g_chan[2].u_seq.expected_cmds.size() + g_chan[2].u_seq.expected_tables.size();
      default: return g_chan[3].u_seq.expected_cmds.size() + g_chan[3].u_seq.expected_tables.size();
    endcase
  endfunction

  function automatic int chan_max_held(input int c);
    case (c)
      0: return g_chan[0].u_seq.max_held;
      1: return g_chan[1].u_seq.max_held;
      2: return g_chan[2].u_seq.max_held;
      default: return g_chan[3].u_seq.max_held;
    endcase
  endfunction

  function automatic int chan_frame_cycles(input int c);
    case (c)
      0: return g_chan[0].u_seq.frame_cycles;
      1: return g_chan[1].u_seq.frame_cycles;
      2: return g_chan[2].u_seq.frame_cycles;
      default: return g_chan[3].u_seq.frame_cycles;
    endcase
  endfunction

  function automatic int chan_llr_frames(input int c);
    case (c)
      0: return g_chan[0].u_seq.llr_frames;
      1: return g_chan[1].u_seq.llr_frames;
      2: return g_chan[2].u_seq.llr_frames;
      default: return g_chan[3].u_seq.llr_frames;
    endcase
  endfunction

  function automatic int chan_error_frames(input int c);
    case (c)
      0: return g_chan[0].u_seq.error_frames;
      1: return g_chan[1].u_seq.error_frames;
      2: return g_chan[2].u_seq.error_frames;
      default: return g_chan[3].u_seq.error_frames;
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

  function automatic bit chan_reached(input int c, input int word, input int kind);
    case (c)
      0: return g_chan[0].u_seq.reached(word, kind);
      1: return g_chan[1].u_seq.reached(word, kind);
      2: return g_chan[2].u_seq.reached(word, kind);
      default: return g_chan[3].u_seq.reached(word, kind);
    endcase
  endfunction

  // a reset while a channel still holds the marker read of the reset before would
  // end the drop at the older marker's frame, so every reset waits for them all
  task automatic await_markers();
    int waited;
    waited = 0;
    while (!(chan_marked(0) && chan_marked(1) && chan_marked(2) && chan_marked(3))
           && waited < 100000) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (waited >= 100000)
      error($sformatf("marker frames not returned before a reset: %0b%0b%0b%0b", chan_marked(3),
                      chan_marked(2), chan_marked(1), chan_marked(0)));
  endtask

  // register access, with the reset sequences that a REGSEQ line arms
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit complete);
    int mode;
    mode = seq_mode;
    seq_mode = 0;
    complete = 1;
    read_data = '0;
    case (mode)
      CORE_MID: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_reg);
        u_host.raise(write, address, data);
        u_host.no_ack_in_reset = 1;
        #(seq_value);
        rst_core_n = 0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1;
        u_host.wait_ack(read_data);
        u_host.no_ack_in_reset = 0;
        u_host.lower();
        u_host.release_lock();
      end
      CORE_THEN: begin
        u_host.acquire();
        @(negedge clk_reg);
        rst_core_n = 1;
        u_host.raise(write, address, data);
        u_host.no_ack_in_reset = 1;
        u_host.wait_ack(read_data);
        u_host.no_ack_in_reset = 0;
        u_host.lower();
        u_host.release_lock();
      end
      CORE_DURING: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_reg);
        rst_core_n = 0;
        u_host.no_ack_in_reset = 1;
        repeat (2) @(negedge clk_reg);
        u_host.raise(write, address, data);
        repeat (4) @(negedge clk_reg);
        rst_core_n = 1;
        u_host.wait_ack(read_data);
        u_host.no_ack_in_reset = 0;
        u_host.lower();
        u_host.release_lock();
      end
      // the request is held through the core reset, so the core carries it out again
      CORE_ACKED: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_reg);
        u_host.raise(write, address, data);
        u_host.wait_ack(read_data);
        @(negedge clk_core);
        #1.7;
        rst_core_n = 0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1;
        repeat (10) @(negedge clk_reg);
        if (!reg_ack)
          error("reg_ack lost while the request is held through a core reset");
        u_host.lower();
        u_host.release_lock();
      end
      REG_MID: begin
        u_host.acquire();
        @(negedge clk_reg);
        u_host.raise(write, address, data);
        #(seq_value);
        rst_reg_n = 0;
        u_host.drop();
        complete = 0;
        u_host.release_lock();
        seq_mode = RELEASE_REG;
      end
      REG_ACKED: begin
        u_host.acquire();
        @(negedge clk_reg);
        u_host.raise(write, address, data);
        u_host.wait_ack(read_data);
        @(negedge clk_reg);
        rst_reg_n = 0;
        u_host.drop();
        u_host.release_lock();
        seq_mode = RELEASE_REG;
      end
      RELEASE_REG: begin
        u_host.acquire();
        repeat (3) @(negedge clk_reg);
        rst_reg_n = 1;
        u_host.raise(write, address, data);
        u_host.wait_ack(read_data);
        u_host.lower();
        u_host.release_lock();
      end
      default: u_host.access(write, address, data, read_data);
    endcase
  endtask

  task automatic reg_sequence(input int mode, input int value);
    seq_value = value;
    case (mode)
      CORE_THEN: begin
        await_markers();
        @(negedge clk_core);
        #1.1;
        rst_core_n = 0;
        repeat (8) @(negedge clk_core);
        seq_mode = mode;
      end
      REG_ALONE: begin
        u_host.acquire();
        @(negedge clk_reg);
        rst_reg_n = 0;
        repeat (3) @(negedge clk_reg);
        rst_reg_n = 1;
        repeat (3) @(negedge clk_reg);
        u_host.release_lock();
      end
      TEST_SHIFT: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_core);
        rst_core_n = 0;
        rst_reg_n = 0;
        repeat (4) @(negedge clk_core);
        test_mode = 1;
        repeat (2) @(negedge clk_core);
        scan_en = 1;
        half_core = 20.0;
        repeat (value) begin
          @(negedge clk_core);
          scan_in = random32()[19:0];
        end
        scan_en = 0;
        repeat (2) @(negedge clk_core);
        test_mode = 0;
        half_core = period_ns / 2.0;
        repeat (4) @(negedge clk_core);
        rst_reg_n = 1;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1;
        repeat (4) @(negedge clk_core);
        u_host.release_lock();
      end
      TEST_ENTER: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_core);
        rst_core_n = 0;
        rst_reg_n = 0;
        repeat (4) @(negedge clk_core);
        test_mode = 1;
        half_core = 20.0;
        repeat (4) @(negedge clk_core);
        rst_reg_n = 1;
        rst_core_n = 1;
        repeat (4) @(negedge clk_core);
        u_host.release_lock();
      end
      TEST_LEAVE: begin
        await_markers();
        u_host.acquire();
        @(negedge clk_core);
        rst_core_n = 0;
        rst_reg_n = 0;
        repeat (4) @(negedge clk_core);
        test_mode = 0;
        half_core = period_ns / 2.0;
        repeat (4) @(negedge clk_core);
        rst_reg_n = 1;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1;
        repeat (4) @(negedge clk_core);
        u_host.release_lock();
      end
      default: seq_mode = mode;
    endcase
  endtask

  task automatic core_reset(input int c, input int word, input logic [31:0] value);
    int waited;
    await_markers();
    waited = 0;
    if (word != 32'hFFF) begin
      while (!chan_reached(c, word, value[31] ? FINAL_PASS : ANY_FRAME) && waited < 200000) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 200000)
        error($sformatf("ch%0d never reached word %0d for the core reset", c, word));
    end
    #1.3;
    rst_core_n = 0;
    repeat (int'(value[15:0])) @(negedge clk_core);
    rst_core_n = 1;
    repeat (4) @(negedge clk_core);
  endtask

  // core reset at a set point of the clock period, some cycles after a sweep's final
  // frame reaches a word, while a register write raised a cycle earlier is in flight
  task automatic phase_reset(input int c, input int word, input int cycles,
                             input logic [11:0] address, input logic [31:0] data);
    int waited;
    logic [31:0] read_data;
    await_markers();
    waited = 0;
    while (!chan_reached(c, word, FINAL_SWEEP) && waited < 200000) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (waited >= 200000)
      error($sformatf("ch%0d never reached word %0d of a final sweep frame", c, word));
    repeat (phase_delay) @(negedge clk_core);
    u_host.acquire();
    @(posedge clk_core);
    u_host.raise(1, address, data);
    #(2.0 * half_core - phase_ns);
    rst_core_n = 0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1;
    u_host.wait_ack(read_data);
    u_host.lower();
    u_host.release_lock();
  endtask

  task automatic drain(input int c);
    int waited;
    waited = 0;
    while (!(chan_idle(c) && u_dec.outstanding(c) == 0) && waited < 20000) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (waited >= 20000)
      error($sformatf("ch%0d not drained: idle %0b, %0d beats outstanding", c, chan_idle(c),
                      u_dec.outstanding(c)));
    if (chan_waiting(c) != 0)
      error($sformatf("ch%0d has %0d expected commands or tables left", c, chan_waiting(c)));
  endtask

  // program interpreter, one thread per column of the program
  task automatic run_thread(input int thread);
    logic [63:0] line;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic [31:0] data;
    int op;
    int a;
    int b;
    int polls;
    bit complete;
    mask = '1;
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      line = program_lines[i];
      if (int'(line[63:60]) != thread)
        continue;
      op = int'(line[59:52]);
      a = int'(line[51:44]);
      b = int'(line[43:32]);
      data = line[31:0];
      case (op)
        OP_END: return;
        OP_WAIT: repeat (data) @(negedge clk_core);
        OP_WR: reg_access(1, b[11:0], data, read_data, complete);
        OP_RD: begin
          reg_access(0, b[11:0], '0, read_data, complete);
          if (complete && (read_data & mask) != data)
            error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", b, read_data,
                            data, mask));
          mask = '1;
        end
        OP_MASK: mask = data;
        OP_POLL: begin
          polls = 0;
          do begin
            reg_access(0, b[11:0], '0, read_data, complete);
            polls = polls + 1;
          end while ((read_data & mask) != data && polls < 5000);
          if (polls >= 5000)
            error($sformatf("register %03h never reached %08h (mask %08h), last %08h", b, data,
                            mask, read_data));
          mask = '1;
        end
        OP_EXPCMD: begin
          chan_expect_cmd(a, data, mask, b[1]);
          mask = '1;
        end
        OP_EXPTAB: chan_expect_table(a, data);
        OP_ALTTAB: chan_alt_table(a, b, data);
        OP_SYND: u_dec.send_weight(a, data[11:0]);
        OP_CHCFG: chan_configure(a, b, data);
        OP_DECCFG: u_dec.configure(b, int'(data));
        OP_SIGNAL: signals[a] = 1;
        OP_WAITSIG: wait (signals[a]);
        OP_WAITCMD: begin
          polls = 0;
          while (chan_commands(a) < int'(data) && polls < 200000) begin
            @(negedge clk_core);
            polls = polls + 1;
          end
          if (polls >= 200000)
            error($sformatf("ch%0d never received %0d commands", a, data));
        end
        OP_RSTCORE: core_reset(a, b, data);
        OP_REGSEQ: reg_sequence(b, int'(data));
        OP_FLUSH: chan_flush(a, int'(data));
        OP_DRAIN: drain(a);
        OP_IRQ: begin
          repeat (8) @(posedge clk_reg);
          if (reg_irq != a[0])
            error($sformatf("reg_irq %0b, expected %0b", reg_irq, a[0]));
        end
        OP_FIGURE: begin
          figures = figures | a;
          if (a[0])
            frame_limit = int'(data);
          if (a[1])
            latency_limit = int'(data);
        end
        OP_RDANY: begin
          i = i + 1;
          reg_access(0, b[11:0], '0, read_data, complete);
          if (complete && read_data == data)
            either_first = either_first + 1;
          else if (complete && read_data == program_lines[i][31:0])
            either_second = either_second + 1;
          else if (complete)
            error($sformatf("register %03h reads %08h, expected %08h or %08h", b, read_data,
                            data, program_lines[i][31:0]));
        end
        OP_HELD: begin
          if (chan_max_held(a) < int'(data))
            error($sformatf("ch%0d held at most %0d reads, expected %0d", a, chan_max_held(a),
                            data));
        end
        OP_NOP: ;
        OP_HOLDING: begin
          if (!u_dec.holding(a))
            error($sformatf("ch%0d: the decoder no longer holds a full egress buffer", a));
        end
        OP_ORDERED: begin
          if (u_dec.order_checks < int'(data))
            error($sformatf("grant order checked on %0d beats, expected at least %0d",
                            u_dec.order_checks, data));
        end
        OP_PHASE: begin
          phase_delay = a;
          phase_ns = real'($signed(data)) / 1000.0;
        end
        OP_RSTWR: begin
          i = i + 1;
          phase_reset(a, b, int'(data), program_lines[i][43:32], program_lines[i][31:0]);
        end
        OP_BOTH: begin
          if (either_first == 0 || either_second == 0)
            error($sformatf("reads with two outcomes gave the first %0d times, the second %0d",
                            either_first, either_second));
          either_first = 0;
          either_second = 0;
        end
        OP_RESTART: chan_restarts(a, b[0], int'(data));
        default: error($sformatf("unknown operation %0d on line %0d", op, i));
      endcase
    end
    error($sformatf("thread %0d has no end", thread));
  endtask

  // one test: its program's threads, then the checks of its end
  task automatic run_test(input string name);
    int frame_cycles;
    int good_frames;
    int failed_frames;
    test = name;
    for (int i = 0; i < PROGRAM_SIZE; i++)
      program_lines[i] = '0;
    for (int i = 0; i < 256; i++)
      signals[i] = 0;
    $readmemh({"tests/cases/prog_", name, ".hex"}, program_lines);
    if (program_lines[0] == '0) begin
      $display("BENCH FAIL: no program for test %s", name);
      $finish;
    end
    figures = 0;
    either_first = 0;
    either_second = 0;
    for (int c = 0; c < 4; c++)
      chan_restore(c);
    u_dec.restore();

    fork
      run_thread(0);
      run_thread(1);
      run_thread(2);
      run_thread(3);
      run_thread(4);
    join
    for (int c = 0; c < 4; c++)
      drain(c);
    repeat (20) @(negedge clk_core);

    // faults left armed mean a scenario did not run as written
    for (int c = 0; c < 4; c++)
      chan_check_armed(c);

    frame_cycles = 0;
    for (int c = 0; c < 4; c++) begin
      good_frames = chan_llr_frames(c);
      failed_frames = chan_error_frames(c);
      if (u_dec.frames[c] != good_frames)
        error($sformatf("ch%0d decoder took %0d complete frames, expected %0d", c, u_dec.frames[c],
                        good_frames));
      if (u_dec.error_frames[c] != failed_frames)
        error($sformatf("ch%0d decoder took %0d frames with an error, expected %0d", c,
                        u_dec.error_frames[c], failed_frames));
      if (chan_frame_cycles(c) > frame_cycles)
        frame_cycles = chan_frame_cycles(c);
    end
    $display("%s: %0d core cycles, frames %0d %0d %0d %0d, decoder frames %0d %0d %0d %0d", name,
             core_cycle, chan_frames_done(0), chan_frames_done(1), chan_frames_done(2),
             chan_frames_done(3), u_dec.frames[0], u_dec.frames[1], u_dec.frames[2],
             u_dec.frames[3]);
    $display("%s: decoder frames failed %0d %0d %0d %0d, cut %0d %0d %0d %0d", name,
             u_dec.error_frames[0], u_dec.error_frames[1], u_dec.error_frames[2],
             u_dec.error_frames[3], u_dec.dropped[0], u_dec.dropped[1], u_dec.dropped[2],
             u_dec.dropped[3]);
    $display("%s: grant order checked on %0d beats", name, u_dec.order_checks);

    if (figures[0]) begin
      if (frame_cycles > frame_limit)
        error($sformatf("frames of one operation %0d cycles apart, limit %0d", frame_cycles,
                        frame_limit));
      if (frame_cycles > frame_figure)
        frame_figure = frame_cycles;
    end
    if (figures[1]) begin
      if (u_dec.latency_max > latency_limit)
        error($sformatf("LLR latency %0d cycles, limit %0d", u_dec.latency_max, latency_limit));
      if (u_dec.latency_max > latency_figure)
        latency_figure = u_dec.latency_max;
    end
    run_figures = run_figures | figures;
  endtask

  // tests of one run, named in a comma-separated list, each from a reset of both sides
  initial begin
    string list;
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    bm_history[0] = '0;
    bm_history[1] = '0;

    #100.3;
    rst_reg_n = 1;
    #50.9;
    rst_core_n = 1;
    repeat (10) @(negedge clk_core);

    foreach (tests[n]) begin
      if (n > 0) begin
        await_markers();
        @(negedge clk_core);
        rst_core_n = 0;
        rst_reg_n = 0;
        repeat (6) @(negedge clk_core);
        rst_reg_n = 1;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1;
        repeat (10) @(negedge clk_core);
      end
      run_test(tests[n]);
    end

    if (run_figures[0])
      $display("FIGURE frame_cycles %0d", frame_figure);
    if (run_figures[1])
      $display("FIGURE llr_latency_cycles %0d", latency_figure);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", total_errors(), list);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in %s", watchdog_us, test);
    $finish;
  end

endmodule
