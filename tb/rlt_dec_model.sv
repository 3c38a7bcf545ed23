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
  output logic             dec_llr_ready,
  output logic             dec_synd_valid,
  output logic [1:0]       dec_synd_chan,
  output logic [11:0]      dec_synd_weight,
  input  logic             dec_synd_ready,

  input  logic [3:0]       beat_valid,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0]       beat_first,
  input  logic [3:0]       beat_last,
  input  logic [3:0][63:0] beat_cycle
);

  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [63:0]  cycle;
  } beat_t;

  beat_t        expected [4][$];

  // settings
  int           mode = 0;
  int           parameter_value = 0;

  // state
  longint       cycle = 0;
  int           since_reset = 0;
  bit           enabled = 0;
  int           errors = 0;
  bit           pending = 0;
  logic [259:0] pending_beat = '0;
  bit           open_frame [4];
  int           count [4];
  int           frames [4];
  int           beats [4];
  int           latency_max = 0;
  bit           dropped_before = 0;
  int           next_ticket = 0;
  int           serving = 0;
  logic [31:0]  random_state = 32'h2545F491;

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
      count[c] = 0;
      frames[c] = 0;
      beats[c] = 0;
    end
    dec_llr_ready = 0;
    dec_synd_valid = 0;
    dec_synd_chan = '0;
    dec_synd_weight = '0;
  end

  // bench interface
  task automatic configure(input int new_mode, input int value);
    mode = new_mode;
    parameter_value = value;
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

  // core reset withdraws every beat in flight
  always @(negedge rst_core_n) begin
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      open_frame[c] = 0;
    end
    pending = 0;
  end

  // beat against the expectation
  task automatic check_beat();
    int c;
    beat_t want;
    c = int'(dec_llr_chan);
    beats[c] = beats[c] + 1;
    if (dec_llr_first) begin
      open_frame[c] = 1;
      count[c] = 0;
    end else if (!open_frame[c]) begin
      error($sformatf("ch%0d beat without first after the end of a frame", c));
    end
    count[c] = count[c] + 1;
    if (count[c] > 256)
      error($sformatf("ch%0d frame longer than 256 beats", c));
    if (dec_llr_last) begin
      if (count[c] != 256)
        error($sformatf("ch%0d last on beat %0d", c, count[c]));
      open_frame[c] = 0;
      frames[c] = frames[c] + 1;
    end else if (count[c] >= 256) begin
      open_frame[c] = 0;
    end

    if (expected[c].size() == 0) begin
      error($sformatf("ch%0d unexpected beat (first %0b last %0b)", c, dec_llr_first, dec_llr_last));
      return;
    end
    want = expected[c].pop_front();
    if (dec_llr_first != want.first || dec_llr_last != want.last)
      error($sformatf("ch%0d beat %0d first/last %0b%0b, expected %0b%0b", c, count[c],
                      dec_llr_first, dec_llr_last, want.first, want.last));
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
    quiet = !rst_core_n || (since_reset < 2 && !test_mode);
    if (cycle > 2)
      enabled = 1;

    for (int c = 0; c < 4; c++) begin
      if (beat_valid[c] && !quiet)
        expected[c].push_back({beat_data[c], beat_first[c], beat_last[c], beat_cycle[c]});
    end

    if (enabled) begin
      if (quiet && dec_llr_valid)
        error("dec_llr_valid high while the core is in reset");
      if (quiet && dec_synd_ready)
        error("dec_synd_ready high while the core is in reset");
      if (!quiet && since_reset >= 3 && !dec_synd_ready)
        error("dec_synd_ready low outside reset");
      if (pending && !quiet && (!dec_llr_valid
          || {dec_llr_data, dec_llr_chan, dec_llr_first, dec_llr_last} != pending_beat))
        error("beat withdrawn or changed before its transfer");
      if (!quiet && dec_llr_valid && dec_llr_ready)
        check_beat();
    end
    pending = enabled && !quiet && dec_llr_valid && !dec_llr_ready;
    pending_beat = {dec_llr_data, dec_llr_chan, dec_llr_first, dec_llr_last};
    since_reset = rst_core_n ? (since_reset < 1000 ? since_reset + 1 : since_reset) : 0;
  end

  // drive
  always @(negedge clk_core) begin
    case (mode)
      0: dec_llr_ready = 1;
      1: dec_llr_ready = random8() < parameter_value;
      2: dec_llr_ready = (cycle % longint'(parameter_value)) != 0;
      default: begin
        dec_llr_ready = dropped_before || random8() >= parameter_value;
      end
    endcase
    dropped_before = !dec_llr_ready;
  end

endmodule
