module rlt_retry_chan (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        gate_bypass,

  // register commands
  input  logic        cmd_write,
  input  logic [31:0] cmd_data,
  input  logic [3:0]  sweep_step,
  input  logic [1:0]  soft_step,
  output logic        busy,
  output logic        done,
  output logic        overrun,
  output logic [31:0] result,

  // offset table
  output logic        offs_req,
  output logic        offs_write,
  output logic [7:0]  offs_group,
  output logic [2:0]  offs_level,
  output logic [7:0]  offs_wdata,
  input  logic        offs_grant,
  input  logic        offs_rvalid,
  input  logic [7:0]  offs_rdata,

  // table builder
  output logic        table_req,
  output logic [2:0]  table_level,
  output logic [4:0]  table_valley,
  output logic [1:0]  table_soft_step,
  output logic [2:0]  table_passes,
  output logic        table_slot,
  input  logic        table_done,

  // partition
  output logic        seq_cmd_valid,
  output logic [31:0] seq_cmd_data,
  input  logic        seq_cmd_ready,
  input  logic        seq_frm_valid,
  input  logic        seq_frm_error,
  input  logic        seq_res_valid,
  input  logic [2:0]  seq_res_level,
  input  logic        seq_res_found,
  input  logic [4:0]  seq_res_valley
);

  typedef enum logic [3:0] {
    IDLE,
    BASE_REQ,
    BASE_WAIT,
    TABLE,
    TERM,
    PRODUCT,
    SUM,
    ISSUE,
    DRAIN,
    RESULT,
    WRITE,
    CHECK_REQ,
    CHECK_WAIT,
    DONE
  } state_t;

  state_t state;

  // operation
  logic       soft_q;
  logic [2:0] level_q;
  logic [2:0] passes_q;
  logic [7:0] group_q;
  logic [4:0] first_shift_q;
  logic [5:0] frames_q;
  logic [5:0] index_q;
  logic [3:0] step_q;
  logic [1:0] soft_step_q;
  logic       slot_q;
  logic       next_slot_q;
  logic       abort_q;
  logic       update_q;
  logic       failed_q;
  logic [1:0] repeats_q;
  logic [3:0] tag_q;
  logic [5:0] outstanding_q;
  logic [3:0] owed_q;
  logic       result_seen_q;
  logic       result_found_q;
  logic [4:0] result_valley_q;
  logic [7:0][4:0] valley_q;
  logic [31:0] result_q;
  logic        cmd_valid_q;
  logic [31:0] cmd_data_q;

  // offset arithmetic
  logic signed [7:0]  base_q;
  logic signed [6:0]  term_q;
  logic signed [11:0] product_q;
  logic [7:0]         new_offset_q;

  logic        start;
  logic        abort;
  logic [2:0]  cmd_passes;
  logic [4:0]  cmd_first;
  logic [4:0]  cmd_last;
  logic [5:0]  cmd_frames;
  logic        issue;
  logic        report;
  logic        failure;
  logic        halt;
  logic        last_frame;
  logic        final_issue;
  logic        result_take;
  logic [6:0]  sweep_sum;
  logic signed [6:0] sweep_term;
  logic signed [3:0] pass_offset;
  logic signed [2:0] soft_factor;
  logic signed [6:0] soft_term;
  logic [6:0]  valley_sum;
  logic signed [6:0] valley_term;
  logic signed [4:0] step_factor;
  logic signed [11:0] addend;
  logic signed [11:0] sum;
  logic [7:0]  offset;
  logic [4:0]  cmd_index;

  // gated clocks
  logic        op_load;
  logic        valley_load;
  logic        result_load;
  logic        arith_load;
  logic        cmd_load;
  logic        op_clk;
  logic        valley_clk;
  logic        result_clk;
  logic        arith_clk;
  logic        cmd_clk;

  // command register fields
  assign cmd_passes = (cmd_data[6:4] == 3'd0) ? 3'd1 : cmd_data[6:4];
  assign cmd_first  = cmd_data[20:16];
  assign cmd_last   = cmd_data[25:21];

  always_comb begin
    if (cmd_data[0]) begin
      cmd_frames = {3'd0, cmd_passes};
    end else if (cmd_last < cmd_first) begin
      cmd_frames = 6'd1;
    end else begin
      cmd_frames = {1'b0, cmd_last - cmd_first} + 6'd1;
    end
  end

  assign busy    = (state != IDLE);
  assign start   = cmd_write & ~busy & ~cmd_data[31];
  assign overrun = cmd_write & busy & ~cmd_data[31];
  assign abort   = cmd_write & busy & cmd_data[31];

  // frame accounting
  assign issue      = cmd_valid_q & seq_cmd_ready;
  assign report     = seq_frm_valid & (outstanding_q != 6'd0);
  assign last_frame = (index_q == frames_q - 6'd1);

  // a failed pass stops the soft read until every issued frame is back
  assign failure = report & seq_frm_error & soft_q;
  assign halt    = failed_q | failure;

  // search results still owed
  assign final_issue = issue & ~soft_q & last_frame;

  // a result in the cycle of the last report is kept for RESULT. A sweep
  // aborted after its final command still gets a result later, and results
  // come in request order, so only the last one owed is taken.
  assign result_take = seq_res_valid & ~soft_q & (owed_q == 4'd1)
                     & (seq_res_level == level_q)
                     & ((state == RESULT) | ((state == DRAIN) & (outstanding_q == 6'd1) & seq_frm_valid));

  // read offset terms: (s - 16), (k - floor(P/2)) * d and (2v - 33)
  assign sweep_sum   = {2'd0, first_shift_q} + {1'b0, index_q} - 7'd16;
  assign sweep_term  = sweep_sum;
  assign pass_offset = {1'b0, index_q[2:0]} - {2'd0, passes_q[2:1]};
  assign soft_factor = {1'b0, soft_step_q};
  assign soft_term   = pass_offset * soft_factor;
  assign valley_sum  = {1'b0, result_valley_q, 1'b0} - 7'd33;
  assign valley_term = valley_sum;
  assign step_factor = {1'b0, step_q};

  assign addend = update_q ? (product_q >>> 1) : product_q;
  assign sum    = {{4{base_q[7]}}, base_q} + addend;

  // sat8
  always_comb begin
    if (sum[11:7] == 5'b00000 || sum[11:7] == 5'b11111) begin
      offset = sum[7:0];
    end else if (sum[11]) begin
      offset = 8'h80;
    end else begin
      offset = 8'h7f;
    end
  end

  assign cmd_index = soft_q ? index_q[4:0] : first_shift_q + index_q[4:0];

  // sequencer
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      index_q <= 6'd0;
      slot_q <= 1'b0;
      next_slot_q <= 1'b0;
      abort_q <= 1'b0;
      update_q <= 1'b0;
      failed_q <= 1'b0;
      repeats_q <= 2'd0;
      tag_q <= 4'd0;
      outstanding_q <= 6'd0;
      owed_q <= 4'd0;
      result_seen_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + {5'd0, issue} - {5'd0, report};
      owed_q <= owed_q + {3'd0, final_issue} - {3'd0, seq_res_valid};

      if (abort) begin
        abort_q <= 1'b1;
      end

      if (result_take) begin
        result_seen_q <= 1'b1;
      end

      if (failure) begin
        failed_q <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            index_q <= 6'd0;
            abort_q <= 1'b0;
            update_q <= 1'b0;
            failed_q <= 1'b0;
            repeats_q <= 2'd0;
            result_seen_q <= 1'b0;
            state <= BASE_REQ;
            if (cmd_data[0]) begin
              slot_q <= next_slot_q;
              next_slot_q <= ~next_slot_q;
            end
          end
        end

        BASE_REQ: begin
          if (offs_grant) begin
            state <= BASE_WAIT;
          end
        end

        BASE_WAIT: begin
          if (offs_rvalid) begin
            state <= soft_q ? TABLE : TERM;
          end
        end

        TABLE: begin
          if (table_done) begin
            state <= TERM;
          end
        end

        TERM: begin
          if ((abort_q || halt) && !update_q) begin
            state <= DRAIN;
          end else begin
            state <= PRODUCT;
          end
        end

        PRODUCT: begin
          state <= SUM;
        end

        SUM: begin
          if (update_q) begin
            state <= WRITE;
          end else if (halt) begin
            state <= DRAIN;
          end else begin
            cmd_valid_q <= 1'b1;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (issue) begin
            cmd_valid_q <= 1'b0;
            // tag 15 is left to the partition's marker command
            tag_q <= (tag_q == 4'd14) ? 4'd0 : tag_q + 4'd1;
            index_q <= index_q + 6'd1;
            state <= last_frame ? DRAIN : TERM;
          end else if (halt) begin
            cmd_valid_q <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (outstanding_q == 6'd0) begin
            if (soft_q && failed_q && !abort_q && repeats_q != 2'd3) begin
              repeats_q <= repeats_q + 2'd1;
              failed_q <= 1'b0;
              index_q <= 6'd0;
              state <= TERM;
            end else if (soft_q) begin
              state <= DONE;
            end else if (abort_q) begin
              state <= CHECK_REQ;
            end else begin
              state <= RESULT;
            end
          end
        end

        RESULT: begin
          if (abort_q) begin
            state <= CHECK_REQ;
          end else if (result_seen_q && result_found_q) begin
            update_q <= 1'b1;
            state <= TERM;
          end else if (result_seen_q) begin
            state <= CHECK_REQ;
          end
        end

        WRITE: begin
          if (offs_grant) begin
            state <= CHECK_REQ;
          end
        end

        CHECK_REQ: begin
          if (offs_grant) begin
            state <= CHECK_WAIT;
          end
        end

        CHECK_WAIT: begin
          if (offs_rvalid) begin
            state <= DONE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operation fields, the kept valleys and the result each load through a
  // clock gate that also opens in reset, which loads their reset values.
  assign op_load     = !srst_n || (state == IDLE && start);
  assign valley_load = !srst_n || (state == WRITE && offs_grant);
  assign result_load = !srst_n || (state == CHECK_WAIT && offs_rvalid);

  rlt_clkgate u_op_gate (
    .clk     (clk),
    .enable  (op_load),
    .scan_en (gate_bypass),
    .gclk    (op_clk)
  );

  rlt_clkgate u_valley_gate (
    .clk     (clk),
    .enable  (valley_load),
    .scan_en (gate_bypass),
    .gclk    (valley_clk)
  );

  rlt_clkgate u_result_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (gate_bypass),
    .gclk    (result_clk)
  );

  always_ff @(posedge op_clk) begin
    if (!srst_n) begin
      soft_q <= 1'b0;
      level_q <= 3'd0;
      passes_q <= 3'd1;
      group_q <= 8'd0;
      first_shift_q <= 5'd0;
      frames_q <= 6'd1;
      step_q <= 4'd0;
      soft_step_q <= 2'd1;
    end else if (state == IDLE && start) begin
      soft_q <= cmd_data[0];
      level_q <= cmd_data[3:1];
      passes_q <= cmd_passes;
      group_q <= cmd_data[15:8];
      first_shift_q <= cmd_first;
      frames_q <= cmd_frames;
      step_q <= sweep_step;
      soft_step_q <= (soft_step == 2'd0) ? 2'd1 : soft_step;
    end
  end

  always_ff @(posedge valley_clk) begin
    if (!srst_n) begin
      valley_q <= {8{5'd16}};
    end else if (state == WRITE && offs_grant) begin
      valley_q[level_q] <= result_valley_q;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!srst_n) begin
      result_q <= 32'd0;
    end else if (state == CHECK_WAIT && offs_rvalid) begin
      result_q <= {1'b1, 7'd0, offs_rdata, 7'd0, update_q ? result_valley_q : 5'd0, update_q, level_q};
    end
  end

  // datapath
  assign arith_load = (state == BASE_WAIT && offs_rvalid) || result_take || (state == TERM)
                   || (state == PRODUCT);
  assign cmd_load   = (state == SUM);

  rlt_clkgate u_arith_gate (
    .clk     (clk),
    .enable  (arith_load),
    .scan_en (gate_bypass),
    .gclk    (arith_clk)
  );

  rlt_clkgate u_cmd_gate (
    .clk     (clk),
    .enable  (cmd_load),
    .scan_en (gate_bypass),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge arith_clk) begin
    if (state == BASE_WAIT && offs_rvalid) begin
      base_q <= offs_rdata;
    end
    if (result_take) begin
      result_found_q <= seq_res_found;
      result_valley_q <= seq_res_valley;
    end
    if (state == TERM) begin
      if (update_q) begin
        term_q <= valley_term;
      end else if (soft_q) begin
        term_q <= soft_term;
      end else begin
        term_q <= sweep_term;
      end
    end
    if (state == PRODUCT) begin
      product_q <= term_q * step_factor;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (state == SUM && update_q) begin
      new_offset_q <= offset;
    end
    if (state == SUM && !update_q) begin
      cmd_data_q <= {group_q, offset, soft_q & slot_q, last_frame, index_q == 6'd0, cmd_index, level_q, soft_q, tag_q};
    end
  end

  assign done    = (state == DONE);
  assign result  = result_q;

  assign offs_req   = (state == BASE_REQ) | (state == WRITE) | (state == CHECK_REQ);
  assign offs_write = (state == WRITE);
  assign offs_group = group_q;
  assign offs_level = level_q;
  assign offs_wdata = new_offset_q;

  assign table_req       = (state == TABLE);
  assign table_level     = level_q;
  assign table_valley    = valley_q[level_q];
  assign table_soft_step = soft_step_q;
  assign table_passes    = passes_q;
  assign table_slot      = slot_q;

  assign seq_cmd_valid = cmd_valid_q;
  assign seq_cmd_data  = cmd_data_q;

endmodule
