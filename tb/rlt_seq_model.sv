`timescale 1ns/1ps

module rlt_seq_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,

  output logic         rd_valid,
  output logic [63:0]  rd_data,
  output logic         rd_last,
  output logic [3:0]   rd_tag,
  input  logic         rd_ready,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [63:0]  beat_cycle
);

  localparam int FAULT_SHORT = 1;
  localparam int FAULT_TAG = 2;
  localparam int FAULT_LONG = 3;

  typedef struct packed {
    logic [31:0] cmd;
    logic [31:0] table_word;
    logic [63:0] accepted;
    logic [3:0]  fault;
    logic [11:0] argument;
    logic        orphan;
  } read_t;

  logic [767:0] cells [0:255];
  logic [767:0] dense_cells [0:255];
  logic [63:0]  plane [0:2][0:255];

  logic [31:0]  expected_cmds [$];
  logic [31:0]  expected_masks [$];
  logic [31:0]  expected_tables [$];
  logic [31:0]  alt_tables [0:32];
  bit           alt_armed = 0;
  read_t        held [$];

  // settings
  int           ready_mode = 0;
  int           ready_chance = 256;
  int           latency = 8;
  int           hold = 4;
  int           lookahead = 1;
  int           gap_chance = 0;
  int           reset_mode = 0;
  bit           dense = 0;
  logic [31:0]  armed [$];

  // state
  longint       cycle = 0;
  int           since_reset = 0;
  bit           enabled = 0;
  int           errors = 0;
  int           commands = 0;
  int           op_commands = 0;
  int           aborted_frames = 0;
  int           max_held = 0;
  longint       last_cmd_cycle = 0;
  bit           cmd_pending = 0;
  logic [31:0]  pending_cmd = 0;
  bit           ready_before = 0;
  bit           waiting_ready = 0;

  bit           frame_active = 0;
  bit           offering = 0;
  bit           gap_pending = 0;
  int           paced_index = -1;
  longint       paced_cycle = 0;
  int           word_index = 0;
  int           frame_length = 256;
  logic [3:0]   frame_tag = 0;
  bit           frame_discard = 0;
  read_t        current;
  logic [31:0]  soft_table = 0;

  longint       frame_start = 0;
  bit           frame_start_valid = 0;
  int           frame_cycles = 0;
  int           frames_done = 0;
  int           llr_frames = 0;

  logic [31:0]  random_state = 32'h1234567 + CHANNEL * 32'h9E3779B9;

  function automatic int unsigned random8();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return {24'h0, random_state[15:8]};
  endfunction

  function automatic void error(input string text);
    $display("%0.1f ns ch%0d error: %s", $realtime, CHANNEL, text);
    errors = errors + 1;
  endfunction

  initial begin
    for (int w = 0; w < 256; w++) begin
      cells[w] = '0;
      dense_cells[w] = '0;
      for (int p = 0; p < 3; p++)
        plane[p][w] = '0;
    end
    for (int n = 0; n <= 32; n++)
      alt_tables[n] = '0;
    $readmemh($sformatf("tests/cases/cells_ch%0d.hex", CHANNEL), cells);
    $readmemh("tests/cases/cells_dense.hex", dense_cells);
    current = '0;
    rd_valid = 0;
    rd_data = '0;
    rd_last = 0;
    rd_tag = '0;
    cmd_ready = 0;
    beat_valid = 0;
    beat_data = '0;
    beat_first = 0;
    beat_last = 0;
    beat_cycle = '0;
  end

  // bench interface
  task automatic expect_cmd(input logic [31:0] value, input logic [31:0] mask);
    expected_cmds.push_back(value);
    expected_masks.push_back(mask);
  endtask

  task automatic expect_table(input logic [31:0] value);
    expected_tables.push_back(value);
  endtask

  task automatic alt_table(input int frames, input logic [31:0] value);
    alt_tables[frames] = value;
    alt_armed = 1;
  endtask

  task automatic configure(input int setting, input logic [31:0] value);
    case (setting)
      0: begin
        ready_mode = int'(value[9:8]);
        ready_chance = int'(value[7:0]);
      end
      1: latency = int'(value);
      2: hold = int'(value);
      3: lookahead = int'(value);
      4: gap_chance = int'(value);
      5: armed.push_back(value);
      6: reset_mode = int'(value);
      7: dense = value[0];
      default: error($sformatf("unknown setting %0d", setting));
    endcase
  endtask

  task automatic flush(input int limit);
    aborted_frames = op_commands;
    if (limit != 0 && (op_commands < 1 || op_commands >= limit))
      error($sformatf("aborted operation issued %0d frames", op_commands));
    expected_cmds.delete();
    expected_masks.delete();
    expected_tables.delete();
  endtask

  function automatic bit idle();
    return held.size() == 0 && !frame_active;
  endfunction

  // read word of the flash cells
  function automatic logic [63:0] read_word(input int word, input logic [31:0] cmd);
    logic [63:0] bits;
    int threshold;
    threshold = 192 * int'(cmd[7:5]) + 288 + int'($signed(cmd[23:16]));
    for (int lane = 0; lane < 64; lane++) begin
      if (dense)
        bits[lane] = int'(dense_cells[word % 256][12 * lane +: 12]) < threshold;
      else
        bits[lane] = int'(cells[word % 256][12 * lane +: 12]) < threshold;
    end
    return bits;
  endfunction

  // command from the partition
  task automatic take_command(input logic [31:0] cmd);
    read_t entry;
    logic [31:0] expected;
    logic [31:0] mask;
    if (expected_cmds.size() == 0) begin
      error($sformatf("unexpected command %08h", cmd));
    end else begin
      expected = expected_cmds.pop_front();
      mask = expected_masks.pop_front();
      if ((cmd[31:4] & mask[31:4]) != (expected[31:4] & mask[31:4]))
        error($sformatf("command %08h, expected %08h (mask %08h)", cmd, expected, mask));
    end
    if (cmd[3:0] != commands[3:0])
      error($sformatf("command %08h has tag %0d, expected %0d", cmd, cmd[3:0], commands % 16));
    commands = commands + 1;
    if (cmd[13])
      op_commands = 0;
    op_commands = op_commands + 1;

    entry = '0;
    entry.cmd = cmd;
    entry.accepted = cycle;
    if (cmd[4]) begin
      if (cmd[13]) begin
        if (alt_armed) begin
          if (aborted_frames < 1 || aborted_frames > 32)
            error($sformatf("no table for %0d aborted frames", aborted_frames));
          else
            soft_table = alt_tables[aborted_frames];
          alt_armed = 0;
        end else if (expected_tables.size() == 0) begin
          error("soft read without a table");
        end else begin
          soft_table = expected_tables.pop_front();
        end
      end
      entry.table_word = soft_table;
    end
    for (int n = 0; n < armed.size(); n++) begin
      if (armed[n][8:0] == cmd[12:4]) begin
        entry.fault = armed[n][31:28];
        entry.argument = armed[n][27:16];
        armed.delete(n);
        break;
      end
    end
    held.push_back(entry);
    if (held.size() > max_held)
      max_held = held.size();
    last_cmd_cycle = cycle;
  endtask

  // frame start
  task automatic try_start();
    if (frame_active || held.size() == 0)
      return;
    if (cycle - held[0].accepted < longint'(latency))
      return;
    if (held.size() < lookahead && cycle - last_cmd_cycle < 64)
      return;
    current = held[0];
    frame_active = 1;
    word_index = 0;
    gap_pending = 0;
    frame_length = 256;
    frame_tag = current.cmd[3:0];
    frame_discard = 0;
    case (int'(current.fault))
      FAULT_SHORT: frame_length = int'(current.argument) + 1;
      FAULT_LONG: frame_length = 256 + int'(current.argument);
      FAULT_TAG: begin
        frame_tag = frame_tag ^ 4'h9;
        frame_discard = 1;
      end
      default: ;
    endcase
  endtask

  // word accepted by the partition
  task automatic take_word(input logic [63:0] bits);
    logic [31:0] cmd;
    logic [255:0] llr;
    logic [2:0] bin;
    int w;
    w = word_index;
    cmd = current.cmd;
    if (current.orphan || frame_discard) begin
      frame_start_valid = 0;
      return;
    end

    // frame period within one operation
    if (w == 0) begin
      if (current.fault != 0) begin
        frame_start_valid = 0;
      end else begin
        if (!cmd[13] && frame_start_valid && cycle - frame_start > longint'(frame_cycles))
          frame_cycles = int'(cycle - frame_start);
        frame_start = cycle;
        frame_start_valid = 1;
      end
    end
    if (w > 255)
      return;

    // the planes are disabled in test mode and keep their rows
    if (!cmd[4]) begin
      if (!test_mode)
        plane[0][w] = bits;
      return;
    end

    llr = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (cmd[13])
        bin = {2'b00, bits[lane]};
      else if ({plane[2][w][lane], plane[1][w][lane], plane[0][w][lane]} == 3'd7)
        bin = 3'd7;
      else
        bin = {plane[2][w][lane], plane[1][w][lane], plane[0][w][lane]} + {2'b00, bits[lane]};
      if (cmd[14])
        llr[4 * lane +: 4] = current.table_word[4 * bin +: 4];
      else if (!test_mode)
        {plane[2][w][lane], plane[1][w][lane], plane[0][w][lane]} = bin;
    end
    if (cmd[14]) begin
      beat_valid <= 1;
      beat_data <= llr;
      beat_first <= (w == 0);
      beat_last <= (w == 255) && (current.fault == 0);
      beat_cycle <= cycle;
      if (w == 255 && current.fault == 0)
        llr_frames = llr_frames + 1;
    end
  endtask

  // core reset
  always @(negedge rst_core_n) begin
    paced_index = -1;
    commands = 0;
    op_commands = 0;
    cmd_pending = 0;
    frame_start_valid = 0;
    waiting_ready = 0;
    if (reset_mode == 1 && frame_active) begin
      current.orphan = 1;
      held.delete();
      held.push_back(current);
      waiting_ready = offering;
    end else begin
      held.delete();
      frame_active = 0;
      offering = 0;
    end
  end

  // sample
  always @(posedge clk_core) begin
    bit quiet;
    cycle = cycle + 1;
    beat_valid <= 0;
    // test mode bypasses the reset synchronizer
    quiet = !rst_core_n || (since_reset < 2 && !test_mode);
    if (cycle > 2)
      enabled = 1;

    if (enabled) begin
      if (quiet && rd_ready)
        error("rd_ready high while the core is in reset");
      if (quiet && cmd_valid)
        error("cmd_valid high while the core is in reset");
      if (rd_ready && ready_before)
        error("rd_ready high in two consecutive cycles");
      if (cmd_pending && !quiet && (!cmd_valid || cmd_data != pending_cmd))
        error($sformatf("command %08h withdrawn or changed before its transfer", pending_cmd));
      if (waiting_ready && rst_core_n && since_reset >= 8)
        error("rd_ready not raised within eight cycles of the reset");
    end
    ready_before = rd_ready;
    if (rd_ready || !offering)
      waiting_ready = 0;

    if (enabled && !quiet && cmd_valid && cmd_ready)
      take_command(cmd_data);
    cmd_pending = enabled && !quiet && cmd_valid && !cmd_ready;
    pending_cmd = cmd_data;

    if (enabled && !quiet && rd_valid && rd_ready) begin
      // a frame without LLR beats takes no egress place and keeps the full word rate
      if (word_index > 0 && word_index == paced_index && !(current.cmd[4] && current.cmd[14])
          && cycle - paced_cycle != 2)
        error($sformatf("word %0d of a frame without beats accepted %0d cycles after the last",
                        word_index, cycle - paced_cycle));
      take_word(rd_data);
      offering = 0;
      word_index = word_index + 1;
      if (rd_last) begin
        void'(held.pop_front());
        frame_active = 0;
        frames_done = frames_done + 1;
      end else begin
        gap_pending = random8() < gap_chance;
      end
      paced_index = gap_pending ? -1 : word_index;
      paced_cycle = cycle;
    end
    if (rst_core_n)
      try_start();
    since_reset = rst_core_n ? (since_reset < 1000 ? since_reset + 1 : since_reset) : 0;
  end

  // drive
  always @(negedge clk_core) begin
    if (frame_active && !offering) begin
      if (gap_pending) begin
        gap_pending = 0;
      end else begin
        offering = 1;
        rd_data = read_word(word_index, current.cmd);
        rd_last = (word_index == frame_length - 1);
        rd_tag = frame_tag;
      end
    end
    rd_valid = offering;
    case (ready_mode)
      0: cmd_ready = held.size() < hold;
      1: cmd_ready = held.size() < hold && random8() < ready_chance;
      default: cmd_ready = 0;
    endcase
  end

endmodule
