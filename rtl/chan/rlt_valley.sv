module rlt_valley (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  start_level,
  output logic        busy,

  output logic        req,
  output logic [7:0]  req_addr,
  input  logic        issued,

  input  logic        entry_valid,
  input  logic [15:0] entry_count,
  input  logic        entry_written,

  output logic        res_valid,
  output logic [2:0]  res_level,
  output logic        res_found,
  output logic [4:0]  res_valley
);

  logic        active_q;
  logic        issue_done_q;
  logic [4:0]  issue_shift_q;
  logic [2:0]  level_q;

  logic        in_valid_q;
  logic [15:0] in_count_q;
  logic        in_written_q;
  logic [4:0]  in_shift_q;

  logic [15:0] near_count_q;
  logic [15:0] far_count_q;
  logic        near_written_q;
  logic        far_written_q;

  logic [3:0]  stage_valid_q;
  logic [3:0]  stage_candidate_q;
  logic [3:0]  stage_last_q;
  logic [3:0][4:0] stage_shift_q;
  logic [2:0][15:0] middle_q;
  logic [7:0]  far_high_q;
  logic [7:0]  entry_high_q;
  logic [8:0]  outer_low_q;
  logic [1:0][16:0] outer_q;
  logic [9:0]  smooth_low_q;
  logic [17:0] smooth_q;

  logic        done_q;
  logic        have_q;
  logic [17:0] best_q;
  logic [4:0]  best_shift_q;
  logic [4:0]  lowest_q;
  logic [4:0]  highest_q;
  logic        below_best;

  logic        res_valid_q;
  logic [2:0]  res_level_q;
  logic        res_found_q;
  logic [4:0]  res_valley_q;
  logic        found;
  logic        entry_clk;
  logic [3:0]  stage_load;
  logic [3:0]  stage_clk;
  logic        best_load;
  logic        best_clk;

  // row read requests, one entry per grant
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      active_q <= 1'b0;
      issue_done_q <= 1'b0;
      issue_shift_q <= 5'd0;
      level_q <= 3'd0;
    end else if (start) begin
      active_q <= 1'b1;
      issue_done_q <= 1'b0;
      issue_shift_q <= 5'd0;
      level_q <= start_level;
    end else begin
      if (done_q) begin
        active_q <= 1'b0;
      end
      if (issued) begin
        issue_shift_q <= issue_shift_q + 5'd1;
        if (issue_shift_q == 5'd31) begin
          issue_done_q <= 1'b1;
        end
      end
    end
  end

  assign busy = active_q;
  assign req = active_q & ~issue_done_q;
  assign req_addr = {level_q, issue_shift_q};

  // returned entry, registered before any arithmetic
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid_q <= 1'b0;
      in_shift_q <= 5'd0;
    end else begin
      in_valid_q <= entry_valid & ~start;
      if (start) begin
        in_shift_q <= 5'd0;
      end else if (in_valid_q) begin
        in_shift_q <= in_shift_q + 5'd1;
      end
    end
  end

  rlt_clkgate u_entry_gate (
    .clk     (clk),
    .enable  (entry_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_valid) begin
      in_count_q <= entry_count;
      in_written_q <= entry_written;
    end
  end

  // entries come back in order, and entry s completes the window of
  // candidate s-1. each add is split at bit 8 over two stages to keep the
  // carry chains short. a stage loads only when the one before it holds an
  // entry.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      near_written_q <= 1'b0;
      far_written_q <= 1'b0;
      stage_valid_q <= 4'd0;
    end else begin
      if (start) begin
        near_written_q <= 1'b0;
        far_written_q <= 1'b0;
      end else if (in_valid_q) begin
        near_written_q <= in_written_q;
        far_written_q <= near_written_q;
      end
      stage_valid_q <= {stage_valid_q[2:0], in_valid_q & ~start};
    end
  end

  assign stage_load = {stage_valid_q[2:0], in_valid_q};

  for (genvar k = 0; k < 4; k++) begin : g_stage
    rlt_clkgate u_gate (
      .clk     (clk),
      .enable  (stage_load[k]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    if (in_valid_q) begin
      near_count_q <= in_count_q;
      far_count_q <= near_count_q;

      // outer entries, low half
      outer_low_q <= {1'b0, far_count_q[7:0]} + {1'b0, in_count_q[7:0]};
      far_high_q <= far_count_q[15:8];
      entry_high_q <= in_count_q[15:8];
      middle_q[0] <= near_count_q;
      stage_candidate_q[0] <= (in_shift_q >= 5'd2) & far_written_q & near_written_q & in_written_q;
      stage_last_q[0] <= in_shift_q == 5'd31;
      stage_shift_q[0] <= in_shift_q - 5'd1;
    end
  end

  // outer entries, high half
  always_ff @(posedge stage_clk[1]) begin
    if (stage_valid_q[0]) begin
      outer_q[0] <= {{1'b0, far_high_q} + {1'b0, entry_high_q} + {8'd0, outer_low_q[8]}, outer_low_q[7:0]};
      middle_q[1] <= middle_q[0];
      stage_candidate_q[1] <= stage_candidate_q[0];
      stage_last_q[1] <= stage_last_q[0];
      stage_shift_q[1] <= stage_shift_q[0];
    end
  end

  // twice the middle entry, low half
  always_ff @(posedge stage_clk[2]) begin
    if (stage_valid_q[1]) begin
      smooth_low_q <= {1'b0, outer_q[0][8:0]} + {1'b0, middle_q[1][7:0], 1'b0};
      outer_q[1] <= outer_q[0];
      middle_q[2] <= middle_q[1];
      stage_candidate_q[2] <= stage_candidate_q[1];
      stage_last_q[2] <= stage_last_q[1];
      stage_shift_q[2] <= stage_shift_q[1];
    end
  end

  // twice the middle entry, high half
  always_ff @(posedge stage_clk[3]) begin
    if (stage_valid_q[2]) begin
      smooth_q <= {{1'b0, outer_q[1][16:9]} + {1'b0, middle_q[2][15:8]} + {8'd0, smooth_low_q[9]}, smooth_low_q[8:0]};
      stage_candidate_q[3] <= stage_candidate_q[2];
      stage_last_q[3] <= stage_last_q[2];
      stage_shift_q[3] <= stage_shift_q[2];
    end
  end

  // lowest smoothed count, the first candidate wins a tie. the compare is
  // split at bit 9 for the same reason.
  assign below_best = (smooth_q[17:9] < best_q[17:9])
                    | ((smooth_q[17:9] == best_q[17:9]) & (smooth_q[8:0] < best_q[8:0]));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= stage_valid_q[3] & stage_last_q[3];
    end
  end

  // the gate also opens in reset
  assign best_load = ~srst_n | start | (stage_valid_q[3] & stage_candidate_q[3]);

  rlt_clkgate u_best_gate (
    .clk     (clk),
    .enable  (best_load),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!srst_n) begin
      have_q <= 1'b0;
      best_q <= 18'd0;
      best_shift_q <= 5'd0;
      lowest_q <= 5'd0;
      highest_q <= 5'd0;
    end else begin
      if (start) begin
        have_q <= 1'b0;
      end else if (stage_valid_q[3] & stage_candidate_q[3]) begin
        have_q <= 1'b1;
        highest_q <= stage_shift_q[3];
        if (!have_q) begin
          lowest_q <= stage_shift_q[3];
        end
        if (!have_q || below_best) begin
          best_q <= smooth_q;
          best_shift_q <= stage_shift_q[3];
        end
      end
    end
  end

  // result at the pins
  assign found = have_q & (best_shift_q != lowest_q) & (best_shift_q != highest_q);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      res_valid_q <= 1'b0;
      res_level_q <= 3'd0;
      res_found_q <= 1'b0;
      res_valley_q <= 5'd0;
    end else begin
      res_valid_q <= done_q;
      if (done_q) begin
        res_level_q <= level_q;
        res_found_q <= found;
        res_valley_q <= found ? best_shift_q : 5'd0;
      end
    end
  end

  assign res_valid = res_valid_q;
  assign res_level = res_level_q;
  assign res_found = res_found_q;
  assign res_valley = res_valley_q;

endmodule
