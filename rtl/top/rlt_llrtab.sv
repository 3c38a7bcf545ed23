module rlt_llrtab (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst_n,
  input  logic             gate_bypass,

  // requests from the retry sequencer
  input  logic [3:0]       table_req,
  input  logic [3:0][2:0]  table_level,
  input  logic [3:0][4:0]  table_valley,
  input  logic [3:0][1:0]  table_soft_step,
  input  logic [3:0][2:0]  table_passes,
  input  logic [3:0]       table_slot,
  output logic [3:0]       table_done,

  // histogram ports
  output logic [3:0]       hst_req,
  output logic [7:0]       hst_addr,
  input  logic [3:0]       hst_ack,
  input  logic [3:0][15:0] hst_data,
  input  logic [3:0]       hst_written,

  // table load
  output logic [3:0]       tab_valid,
  output logic             tab_slot,
  output logic [31:0]      tab_data,

  // syndrome weights
  input  logic             dec_synd_valid,
  input  logic [1:0]       dec_synd_chan,
  input  logic [11:0]      dec_synd_weight,
  output logic             dec_synd_ready,
  output logic [3:0][11:0] synd_weight
);

  // bit j holds the positions whose index has bit j set
  localparam logic [4:0][21:0] POSITION_BIT = {22'h3f0000, 22'h00ff00, 22'h30f0f0, 22'h0ccccc, 22'h2aaaaa};

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    REQUEST,
    WAIT,
    BIN,
    COUNT,
    ACC,
    FLUSH,
    SETTLE,
    DIFF,
    SCALE,
    STORE,
    LOAD,
    DONE
  } state_t;

  state_t state;

  // request
  logic [1:0]  pointer_q;
  logic [1:0]  chan_q;
  logic [2:0]  level_q;
  logic [4:0]  valley_q;
  logic [1:0]  soft_step_q;
  logic [2:0]  passes_q;
  logic        slot_q;
  logic [2:0]  factor_q;
  logic [1:0]  pick;
  logic [2:0]  factor;

  // histogram pass
  logic [6:0][7:0]  bound_q;
  logic [6:0][7:0]  bound;
  logic [4:0]  shift_q;
  logic [15:0] count_q;
  logic [6:0]  hits;
  logic [6:0]  hits_q;
  logic        side_q;
  logic [1:0]  count_low;
  logic [1:0]  count_high;
  logic [3:0]  key_q;
  logic [3:0]  cur_key_q;
  logic        first_entry_q;
  logic [20:0] acc_q;
  logic        fin_valid_q;
  logic [3:0]  fin_key_q;
  logic [21:0] fin_plus_one_q;
  logic [21:0] leading;
  logic [4:0]  fin_lg;
  logic [15:0][4:0] lg_q;

  // table
  logic [2:0]  bin_q;
  logic [5:0]  diff;
  logic        negative_q;
  logic [4:0]  magnitude_q;
  logic [6:0]  scaled;
  logic [2:0]  clipped_q;
  logic [3:0]  entry;
  logic [31:0] table_q;
  logic [3:0]  tab_valid_q;
  logic        tab_slot_q;
  logic [3:0]  hst_req_q;
  logic [7:0]  hst_addr_q;

  // gated clocks
  logic        request_load;
  logic        setup_load;
  logic        entry_load;
  logic        lg_load;
  logic        table_load;
  logic        synd_load;
  logic        weight_load;
  logic        request_clk;
  logic        setup_clk;
  logic        entry_clk;
  logic        lg_clk;
  logic        table_clk;
  logic        synd_clk;
  logic        weight_clk;

  // syndrome weights
  logic        synd_ready_q;
  logic        synd_ready_pin_q;
  logic        synd_valid_q;
  logic [1:0]  synd_chan_q;
  logic [11:0] synd_weight_q;
  logic [3:0][11:0] weight_q;

  // round robin over channels
  always_comb begin
    pick = pointer_q;
    for (int step = 3; step >= 0; step--) begin
      if (table_req[pointer_q + 2'(step)]) begin
        pick = pointer_q + 2'(step);
      end
    end
  end

  // syndrome factor
  always_comb begin
    if (weight_q[chan_q] < 12'd64) begin
      factor = 3'd4;
    end else if (weight_q[chan_q] < 12'd256) begin
      factor = 3'd3;
    end else if (weight_q[chan_q] < 12'd1024) begin
      factor = 3'd2;
    end else begin
      factor = 3'd1;
    end
  end

  // thresholds B_k = v - 1 + (k - floor(P/2)) * d, two's complement in 8 bits
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      logic [7:0] pass_step;
      pass_step = 8'(k) - {6'd0, passes_q[2:1]};
      bound[k] = {3'd0, valley_q} - 8'd1 + pass_step * {6'd0, soft_step_q};
    end
  end

  // passes that read interval s as 1
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      hits[k] = (3'(k) < passes_q) && !bound_q[k][7] && ({3'd0, shift_q} <= bound_q[k]);
    end
  end

  assign count_low  = {1'b0, hits_q[0]} + {1'b0, hits_q[1]} + {1'b0, hits_q[2]};
  assign count_high = {1'b0, hits_q[3]} + {1'b0, hits_q[4]} + {1'b0, hits_q[5]};

  // lg(x) = floor(log2(x + 1)), the sum is incremented as it is handed over
  always_comb begin
    for (int i = 0; i < 22; i++) begin
      leading[i] = fin_plus_one_q[i] && ((fin_plus_one_q >> (i + 1)) == 22'd0);
    end
    for (int j = 0; j < 5; j++) begin
      fin_lg[j] = |(leading & POSITION_BIT[j]);
    end
  end

  // LLR = sign(diff) * min((|diff| * f) >> 2, 7), over three cycles per bin
  assign diff = {1'b0, lg_q[{1'b1, bin_q}]} - {1'b0, lg_q[{1'b0, bin_q}]};

  always_comb begin
    case (factor_q)
      3'd4: scaled = {magnitude_q, 2'b00};
      3'd3: scaled = {1'b0, magnitude_q, 1'b0} + {2'b00, magnitude_q};
      3'd2: scaled = {1'b0, magnitude_q, 1'b0};
      default: scaled = {2'b00, magnitude_q};
    endcase
  end

  assign entry = negative_q ? -{1'b0, clipped_q} : {1'b0, clipped_q};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      pointer_q <= 2'd0;
      chan_q <= 2'd0;
      first_entry_q <= 1'b0;
      fin_valid_q <= 1'b0;
      tab_valid_q <= 4'd0;
      hst_req_q <= 4'd0;
    end else begin
      fin_valid_q <= 1'b0;
      tab_valid_q <= 4'd0;
      hst_req_q <= 4'd0;

      case (state)
        IDLE: begin
          if (|table_req) begin
            chan_q <= pick;
            pointer_q <= pick + 2'd1;
            state <= SETUP;
          end
        end

        SETUP: begin
          first_entry_q <= 1'b1;
          state <= REQUEST;
        end

        REQUEST: begin
          hst_req_q[chan_q] <= 1'b1;
          state <= WAIT;
        end

        WAIT: begin
          if (hst_ack[chan_q]) begin
            state <= BIN;
          end
        end

        BIN: begin
          state <= COUNT;
        end

        COUNT: begin
          state <= ACC;
        end

        ACC: begin
          first_entry_q <= 1'b0;
          if (!first_entry_q && key_q != cur_key_q) begin
            fin_valid_q <= 1'b1;
          end
          state <= (shift_q == 5'd31) ? FLUSH : REQUEST;
        end

        FLUSH: begin
          fin_valid_q <= 1'b1;
          state <= SETTLE;
        end

        SETTLE: begin
          state <= DIFF;
        end

        DIFF: begin
          state <= SCALE;
        end

        SCALE: begin
          state <= STORE;
        end

        STORE: begin
          state <= (bin_q == 3'd7) ? LOAD : DIFF;
        end

        LOAD: begin
          tab_valid_q[chan_q] <= 1'b1;
          state <= DONE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath, sequential over the 32 entries and then the 8 bins. Each
  // group of registers runs on its own gated clock, and the unit's clocks
  // stop while it waits for a request.
  assign request_load = (state == IDLE) && (|table_req);
  assign setup_load   = (state == SETUP);
  assign entry_load   = (state == SETUP) || (state == REQUEST) || (state == WAIT) || (state == BIN)
                     || (state == COUNT) || (state == ACC) || (state == FLUSH);
  assign lg_load      = (state == SETUP) || fin_valid_q;
  assign table_load   = (state == SETUP) || (state == DIFF) || (state == SCALE) || (state == STORE)
                     || (state == LOAD);

  rlt_clkgate u_request_gate (
    .clk     (clk),
    .enable  (request_load),
    .scan_en (gate_bypass),
    .gclk    (request_clk)
  );

  rlt_clkgate u_setup_gate (
    .clk     (clk),
    .enable  (setup_load),
    .scan_en (gate_bypass),
    .gclk    (setup_clk)
  );

  rlt_clkgate u_entry_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (gate_bypass),
    .gclk    (entry_clk)
  );

  rlt_clkgate u_lg_gate (
    .clk     (clk),
    .enable  (lg_load),
    .scan_en (gate_bypass),
    .gclk    (lg_clk)
  );

  rlt_clkgate u_table_gate (
    .clk     (clk),
    .enable  (table_load),
    .scan_en (gate_bypass),
    .gclk    (table_clk)
  );

  // request, taken in the cycle that leaves IDLE
  always_ff @(posedge request_clk) begin
    if (request_load) begin
      level_q <= table_level[pick];
      valley_q <= table_valley[pick];
      soft_step_q <= table_soft_step[pick];
      passes_q <= table_passes[pick];
      slot_q <= table_slot[pick];
    end
  end

  always_ff @(posedge setup_clk) begin
    if (setup_load) begin
      factor_q <= factor;
      bound_q <= bound;
    end
  end

  // histogram pass
  always_ff @(posedge entry_clk) begin
    if (state == SETUP) begin
      shift_q <= 5'd0;
    end

    if (state == REQUEST) begin
      hst_addr_q <= {level_q, shift_q};
    end

    if (state == WAIT) begin
      count_q <= hst_written[chan_q] ? hst_data[chan_q] : 16'd0;
    end

    if (state == BIN) begin
      hits_q <= hits;
      side_q <= (shift_q >= valley_q);
    end

    if (state == COUNT) begin
      key_q <= {side_q, {1'b0, count_low} + {1'b0, count_high} + {2'b00, hits_q[6]}};
    end

    if (state == ACC) begin
      cur_key_q <= key_q;
      shift_q <= shift_q + 5'd1;
      if (first_entry_q || key_q != cur_key_q) begin
        acc_q <= {5'd0, count_q};
      end else begin
        acc_q <= acc_q + {5'd0, count_q};
      end
      fin_key_q <= cur_key_q;
      fin_plus_one_q <= {1'b0, acc_q} + 22'd1;
    end

    if (state == FLUSH) begin
      fin_key_q <= cur_key_q;
      fin_plus_one_q <= {1'b0, acc_q} + 22'd1;
    end
  end

  always_ff @(posedge lg_clk) begin
    if (state == SETUP) begin
      lg_q <= '0;
    end

    if (fin_valid_q) begin
      lg_q[fin_key_q] <= fin_lg;
    end
  end

  // table
  always_ff @(posedge table_clk) begin
    if (state == SETUP) begin
      bin_q <= 3'd0;
    end

    if (state == DIFF) begin
      negative_q <= diff[5];
      magnitude_q <= diff[5] ? 5'(-diff) : diff[4:0];
    end

    if (state == SCALE) begin
      clipped_q <= (scaled[6:2] > 5'd7) ? 3'd7 : scaled[4:2];
    end

    // one constant slice per bin, because a variable part-select is written
    // back by Yosys as a select below bit 0 that Verilator reads as zero
    if (state == STORE) begin
      for (int b = 0; b < 8; b++) begin
        if (bin_q == 3'(b)) begin
          table_q[b * 4 +: 4] <= (bin_q <= passes_q) ? entry : 4'd0;
        end
      end
      bin_q <= bin_q + 3'd1;
    end

    if (state == LOAD) begin
      tab_slot_q <= slot_q;
    end
  end

  // syndrome weights, taken in every cycle out of reset
  assign synd_load = dec_synd_valid && synd_ready_q;
  assign weight_load = !srst_n || synd_valid_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      synd_ready_q <= 1'b0;
      synd_valid_q <= 1'b0;
    end else begin
      synd_ready_q <= 1'b1;
      synd_valid_q <= dec_synd_valid & synd_ready_q;
    end
  end

  rlt_clkgate u_synd_gate (
    .clk     (clk),
    .enable  (synd_load),
    .scan_en (gate_bypass),
    .gclk    (synd_clk)
  );

  always_ff @(posedge synd_clk) begin
    if (synd_load) begin
      synd_chan_q <= dec_synd_chan;
      synd_weight_q <= dec_synd_weight;
    end
  end

  // the gate also opens in reset, which clears the weights
  rlt_clkgate u_weight_gate (
    .clk     (clk),
    .enable  (weight_load),
    .scan_en (gate_bypass),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!srst_n) begin
      weight_q <= '0;
    end else if (synd_valid_q) begin
      weight_q[synd_chan_q] <= synd_weight_q;
    end
  end

  // pin copy of synd_ready_q, cleared as soon as the reset pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synd_ready_pin_q <= 1'b0;
    end else if (!srst_n) begin
      synd_ready_pin_q <= 1'b0;
    end else begin
      synd_ready_pin_q <= 1'b1;
    end
  end

  assign dec_synd_ready = synd_ready_pin_q;
  assign synd_weight = weight_q;

  for (genvar c = 0; c < 4; c++) begin : g_done
    assign table_done[c] = (state == DONE) && (chan_q == 2'(c));
  end

  assign hst_req  = hst_req_q;
  assign hst_addr = hst_addr_q;
  assign tab_valid = tab_valid_q;
  assign tab_slot = tab_slot_q;
  assign tab_data = table_q;

endmodule
