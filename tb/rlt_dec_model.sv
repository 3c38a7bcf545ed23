`timescale 1ns/1ps

module rlt_dec_model (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             test_mode,

  input  logic             dec_llr_valid,
  input  logic [255:0]     dec_llr_data,
  input  logic [1:0]       dec_llr_chan,
  input  logic             dec_llr_first,
  input  logic             dec_llr_last,
  input  logic             dec_llr_error,
  output logic             dec_llr_ready,
  output logic             dec_synd_valid,
  output logic [1:0]       dec_synd_chan,
  output logic [11:0]      dec_synd_weight,
  input  logic             dec_synd_ready,

  input  logic [3:0]       beat_valid,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0]       beat_first,
  input  logic [3:0]       beat_last,
  input  logic [3:0]       beat_error,
  input  logic [3:0][63:0] beat_cycle
);

  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic         error;
    logic [63:0]  cycle;
  } beat_t;

  localparam int SETTLED = 10;
  localparam int HOLD = 4;
  localparam int QUIET_EDGES = 4;

  beat_t        expected [4][$];

  // settings
  int           mode = 0;
  int           parameter_value = 0;
  longint       hold_end = 0;
  int           hold_chan = 0;
  int           backlog = 0;

  // state
  longint       cycle = 0;
  int           since_reset = 0;
  bit           offered = 0;
  bit           enabled = 0;
  int           errors = 0;
  bit           pending = 0;
  logic [260:0] pending_beat = '0;
  bit           open_frame [4];
  bit           cut [4];
  int           count [4];
  int           frames [4];
  int           error_frames [4];
  int           dropped [4];
  int           beats [4];
  int           latency_max = 0;
  bit           dropped_before = 0;
  int           next_ticket = 0;
  int           serving = 0;
  logic [31:0]  random_state = 32'h2545F491;

  // grant order, most recent transfer first
  int           order_seen = 0;
  int           order_chan [2];
  int           order_settled [2][4];
  int           order_checks = 0;

  function automatic int unsigned random8();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return {24'h0, random_state[15:8]};
  endfunction

  function automatic void error(input string text);
    $display("%0.1f ns decoder error: %s", $realtime, text);
    errors = errors + 1;
  endfunction

  initial begin
    for (int c = 0; c < 4; c++) begin
      open_frame[c] = 0;
      cut[c] = 0;
      count[c] = 0;
      frames[c] = 0;
      error_frames[c] = 0;
      dropped[c] = 0;
      beats[c] = 0;
    end
    dec_llr_ready = 0;
    dec_synd_valid = 0;
    dec_synd_chan = '0;
    dec_synd_weight = '0;
  end

  // bench interface
  task automatic configure(input int new_mode, input int value);
    if (mode == HOLD && hold_end == 0)
      error("the decoder never held the end of a frame");
    mode = new_mode;
    parameter_value = value;
    hold_end = 0;
  endtask

  // settings of a new test
  task automatic restore();
    configure(0, 0);
    latency_max = 0;
    backlog = 0;
  endtask

  task automatic send_weight(input int channel, input logic [11:0] weight);
    int ticket;
    ticket = next_ticket;
    next_ticket = next_ticket + 1;
    while (serving != ticket)
      @(negedge clk_core);
    @(negedge clk_core);
    dec_synd_valid = 1;
    dec_synd_chan = channel[1:0];
    dec_synd_weight = weight;
    forever begin
      @(posedge clk_core);
      if (dec_synd_ready && rst_core_n)
        break;
    end
    @(negedge clk_core);
    dec_synd_valid = 0;
    serving = serving + 1;
  endtask

  function automatic int outstanding(input int channel);
    return expected[channel].size();
  endfunction

  function automatic bit holding(input int channel);
    return hold_end != 0 && cycle < hold_end && hold_chan == channel
           && expected[channel].size() == backlog;
  endfunction

  // core reset withdraws every beat in flight and can cut a frame, which the
  // next first beat of its channel then drops
  always @(negedge rst_core_n) begin
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      cut[c] = open_frame[c];
    end
    pending = 0;
    order_seen = 0;
  end

  // round robin from the channel after the last grant. a channel had llr_valid
  // set at this grant if, at the transfer two back, more of its beats were past
  // the pipeline than it can have lost since, and clear if none is outstanding now
  task automatic check_order(input int c);
    int settled [4];
    int k;
    bit decided;
    for (int j = 0; j < 4; j++) begin
      settled[j] = 0;
      for (int n = 0; n < expected[j].size(); n++) begin
        if (cycle - longint'(expected[j][n].cycle) >= SETTLED)
          settled[j] = settled[j] + 1;
      end
    end
    if (order_seen >= 2) begin
      decided = 0;
      for (int step = 1; step <= 4 && !decided; step++) begin
        k = (order_chan[0] + step) % 4;
        if (order_settled[1][k] >= 1 + int'(order_chan[1] == k) + int'(order_chan[0] == k)) begin
          decided = 1;
          order_checks = order_checks + 1;
          if (c != k)
            error($sformatf("ch%0d granted after ch%0d, expected ch%0d", c, order_chan[0], k));
        end else if (k == c || expected[k].size() != 0) begin
          break;
        end
      end
    end
    order_chan[1] = order_chan[0];
    order_settled[1] = order_settled[0];
    order_chan[0] = c;
    order_settled[0] = settled;
    if (order_seen < 2)
      order_seen = order_seen + 1;
  endtask

  // beat against the expectation
  task automatic check_beat();
    int c;
    beat_t want;
    c = int'(dec_llr_chan);
    check_order(c);
    beats[c] = beats[c] + 1;

    // frame structure: 256 beats ending with last, or fewer or 256 ending with last and error
    if (dec_llr_first) begin
      if (open_frame[c]) begin
        if (!cut[c])
          error($sformatf("ch%0d frame open after %0d beats without a reset", c, count[c]));
        dropped[c] = dropped[c] + 1;
      end
      open_frame[c] = 1;
      cut[c] = 0;
      count[c] = 0;
    end else if (!open_frame[c]) begin
      error($sformatf("ch%0d beat without first after the end of a frame", c));
    end
    count[c] = count[c] + 1;
    if (count[c] > 256)
      error($sformatf("ch%0d frame longer than 256 beats", c));
    if (dec_llr_last && dec_llr_error) begin
      open_frame[c] = 0;
      error_frames[c] = error_frames[c] + 1;
    end else if (dec_llr_last) begin
      if (count[c] != 256)
        error($sformatf("ch%0d last without error on beat %0d", c, count[c]));
      open_frame[c] = 0;
      frames[c] = frames[c] + 1;
    end else if (count[c] == 256) begin
      error($sformatf("ch%0d beat 256 without last", c));
      open_frame[c] = 0;
    end

    if (expected[c].size() == 0) begin
      error($sformatf("ch%0d unexpected beat (first %0b last %0b)", c, dec_llr_first, dec_llr_last));
      return;
    end
    want = expected[c].pop_front();
    if (dec_llr_first != want.first || dec_llr_last != want.last
        || (dec_llr_last && dec_llr_error != want.error))
      error($sformatf("ch%0d beat %0d first/last/error %0b%0b%0b, expected %0b%0b%0b", c, count[c],
                      dec_llr_first, dec_llr_last, dec_llr_error, want.first, want.last,
                      want.error));
    if (dec_llr_data != want.data) begin
      for (int lane = 0; lane < 64; lane++) begin
        if (dec_llr_data[4 * lane +: 4] != want.data[4 * lane +: 4]) begin
          error($sformatf("ch%0d beat %0d lane %0d LLR %0d, expected %0d", c, count[c], lane,
                          $signed(dec_llr_data[4 * lane +: 4]), $signed(want.data[4 * lane +: 4])));
          break;
        end
      end
    end
    if (cycle - longint'(want.cycle) > longint'(latency_max))
      latency_max = int'(cycle - longint'(want.cycle));
  endtask

  // sample
  always @(posedge clk_core) begin
    bit quiet;
    cycle = cycle + 1;
    quiet = !rst_core_n || (since_reset < QUIET_EDGES && !test_mode);
    if (cycle > 2)
      enabled = 1;

    for (int c = 0; c < 4; c++) begin
      if (beat_valid[c] && !quiet)
        expected[c].push_back({beat_data[c], beat_first[c], beat_last[c], beat_error[c],
                               beat_cycle[c]});
      if (expected[c].size() > backlog)
        backlog = expected[c].size();
    end

    if (enabled) begin
      if (quiet && dec_llr_valid)
        error("dec_llr_valid high while the core is in reset");
      if (quiet && dec_synd_ready)
        error("dec_synd_ready high while the core is in reset");
      if (!quiet && since_reset > QUIET_EDGES && !dec_synd_ready)
        error("dec_synd_ready low outside reset");
      if (pending && !quiet && (!dec_llr_valid
          || {dec_llr_data, dec_llr_chan, dec_llr_first, dec_llr_last, dec_llr_error}
             != pending_beat))
        error("beat withdrawn or changed before its transfer");
      if (!quiet && dec_llr_valid && dec_llr_ready)
        check_beat();
      if (!quiet && !offered && !dec_llr_valid && (dec_llr_first || dec_llr_last || dec_llr_error))
        error("dec_llr_first, dec_llr_last or dec_llr_error set before the first beat after reset");
    end
    offered = rst_core_n && (offered || dec_llr_valid);
    pending = enabled && !quiet && dec_llr_valid && !dec_llr_ready;
    pending_beat = {dec_llr_data, dec_llr_chan, dec_llr_first, dec_llr_last, dec_llr_error};
    since_reset = rst_core_n ? (since_reset < 1000 ? since_reset + 1 : since_reset) : 0;
  end

  // drive
  always @(negedge clk_core) begin
    case (mode)
      0: dec_llr_ready = 1;
      1: dec_llr_ready = random8() < parameter_value;
      2: dec_llr_ready = (cycle % longint'(parameter_value)) != 0;
      // slow until the last beats of a frame just fill the arbiter buffer and
      // the partition, then stopped for parameter_value cycles
      HOLD: begin
        if (hold_end == 0 && dec_llr_valid && open_frame[dec_llr_chan] && backlog > 2
            && count[dec_llr_chan] >= 256 - backlog) begin
          hold_end = cycle + longint'(parameter_value);
          hold_chan = int'(dec_llr_chan);
        end
        if (hold_end == 0)
          dec_llr_ready = random8() < 64;
        else
          dec_llr_ready = cycle >= hold_end;
      end
      default: begin
        dec_llr_ready = dropped_before || random8() >= parameter_value;
      end
    endcase
    dropped_before = !dec_llr_ready;
  end

endmodule
