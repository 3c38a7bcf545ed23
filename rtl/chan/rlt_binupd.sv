module rlt_binupd (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic [63:0] dout0,
  input  logic [63:0] dout1,
  input  logic [63:0] dout2,

  input  logic        c2_wr_sweep,
  input  logic        c2_wr_bins,
  input  logic        c2_use_dout,
  input  logic        c2_xor,
  input  logic        c2_beat,
  input  logic        c2_slot,
  input  logic        c3_xor,

  output logic [63:0] writeback0,
  output logic [63:0] writeback1,
  output logic [63:0] writeback2,
  output logic [63:0] map0,
  output logic [63:0] map1,
  output logic [63:0] map2,
  output logic        map_slot,
  output logic [6:0]  flips
);

  logic [63:0] word_q;
  logic [63:0] bin0;
  logic [63:0] bin1;
  logic [63:0] bin2;
  logic [63:0] flipped;
  logic [63:0] writeback0_q;
  logic [63:0] writeback1_q;
  logic [63:0] writeback2_q;
  logic [63:0] map0_q;
  logic [63:0] map1_q;
  logic [63:0] map2_q;
  logic        map_slot_q;
  logic [3:0]  group_count [8];
  logic [3:0]  group_q [8];
  logic [5:0]  half_sum [2];
  logic [6:0]  flips_q;
  logic [6:0]  flip_sum;
  logic        write_any;
  logic        word_clk;
  logic        writeback0_clk;
  logic        writeback_bins_clk;
  logic        map_clk;
  logic        group_clk;

  // the west-edge word is taken the cycle after its acceptance and held
  // until the next one
  rlt_clkgate u_word_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_valid) begin
      word_q <= word;
    end
  end

  // bin update
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [2:0] old_bin;
      old_bin = c2_use_dout ? {dout2[i], dout1[i], dout0[i]} : 3'd0;
      if (old_bin == 3'd7) begin
        {bin2[i], bin1[i], bin0[i]} = 3'd7;
      end else begin
        {bin2[i], bin1[i], bin0[i]} = old_bin + {2'd0, word_q[i]};
      end
    end
  end

  // write-back and mapper selects are kept in separate registers, so that
  // no bin bit drives the macro pins and the table muxes together. planes 1
  // and 2 are written with bins only, so a sweep leaves their registers.
  assign write_any = c2_wr_sweep | c2_wr_bins;

  rlt_clkgate u_writeback0_gate (
    .clk     (clk),
    .enable  (write_any),
    .scan_en (scan_en),
    .gclk    (writeback0_clk)
  );

  rlt_clkgate u_writeback_bins_gate (
    .clk     (clk),
    .enable  (c2_wr_bins),
    .scan_en (scan_en),
    .gclk    (writeback_bins_clk)
  );

  always_ff @(posedge writeback0_clk) begin
    if (write_any) begin
      writeback0_q <= c2_wr_sweep ? word_q : bin0;
    end
  end

  always_ff @(posedge writeback_bins_clk) begin
    if (c2_wr_bins) begin
      writeback1_q <= bin1;
      writeback2_q <= bin2;
    end
  end

  rlt_clkgate u_map_gate (
    .clk     (clk),
    .enable  (c2_beat),
    .scan_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (c2_beat) begin
      map0_q <= bin0;
      map1_q <= bin1;
      map2_q <= bin2;
      map_slot_q <= c2_slot;
    end
  end

  // flipped-bit count, eight lanes per group
  assign flipped = dout0 ^ word_q;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [1:0] pair [4];
      logic [2:0] quad [2];
      for (int k = 0; k < 4; k++) begin
        pair[k] = {1'b0, flipped[8*g+2*k]} + {1'b0, flipped[8*g+2*k+1]};
      end
      quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
      quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
      group_count[g] = {1'b0, quad[0]} + {1'b0, quad[1]};
    end
  end

  rlt_clkgate u_group_gate (
    .clk     (clk),
    .enable  (c2_xor),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (c2_xor) begin
      group_q <= group_count;
    end
  end

  // word sum, an adder tree over the groups
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [4:0] pair [2];
      pair[0] = {1'b0, group_q[4*h]} + {1'b0, group_q[4*h+1]};
      pair[1] = {1'b0, group_q[4*h+2]} + {1'b0, group_q[4*h+3]};
      half_sum[h] = {1'b0, pair[0]} + {1'b0, pair[1]};
    end
  end

  assign flip_sum = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};

  always_ff @(posedge clk) begin
    if (c3_xor) begin
      flips_q <= flip_sum;
    end
  end

  assign writeback0 = writeback0_q;
  assign writeback1 = writeback1_q;
  assign writeback2 = writeback2_q;
  assign map0 = map0_q;
  assign map1 = map1_q;
  assign map2 = map2_q;
  assign map_slot = map_slot_q;
  assign flips = flips_q;

endmodule
