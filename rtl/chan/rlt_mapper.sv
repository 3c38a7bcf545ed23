module rlt_mapper #(
  parameter int MAP_LANES = 64
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         tab_valid,
  input  logic         tab_slot,
  input  logic [31:0]  tab_data,

  input  logic [63:0]  map0,
  input  logic [63:0]  map1,
  input  logic [63:0]  map2,
  input  logic         map_slot,
  input  logic         c3_beat,
  input  logic         c3_first,
  input  logic         c3_last,
  input  logic         c3_error,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_error,
  output logic [255:0] beat_data
);

  localparam int LANES = (MAP_LANES < 64) ? 32 : 64;
  localparam int COPIES = LANES / 8;

  logic        load_valid_q;
  logic        load_slot_q;
  logic [31:0] load_data_q;
  logic [1:0]  load_enable;
  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic        error_q;
  logic [255:0] llr_q;
  logic         load_clk;
  logic         beat_clk;

  logic [31:0]        chosen [COPIES];
  logic [2:0]         lane_bin [LANES];
  logic [4*LANES-1:0] mapped;

  // table load
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= tab_valid;
    end
  end

  rlt_clkgate u_load_gate (
    .clk     (clk),
    .enable  (tab_valid),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (tab_valid) begin
      load_slot_q <= tab_slot;
      load_data_q <= tab_data;
    end
  end

  // the gates also open in reset, which clears the tables synchronously
  assign load_enable[0] = ~srst_n | (load_valid_q & ~load_slot_q);
  assign load_enable[1] = ~srst_n | (load_valid_q & load_slot_q);

  // each group of eight lanes reads its own copy of each slot, and each copy
  // loads through its own clock gate, so a table bit drives at most eight loads
  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    logic        slot0_clk;
    logic        slot1_clk;
    logic [31:0] slot0_q;
    logic [31:0] slot1_q;

    rlt_clkgate u_gate0 (
      .clk     (clk),
      .enable  (load_enable[0]),
      .scan_en (scan_en),
      .gclk    (slot0_clk)
    );

    rlt_clkgate u_gate1 (
      .clk     (clk),
      .enable  (load_enable[1]),
      .scan_en (scan_en),
      .gclk    (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      if (!srst_n) begin
        slot0_q <= 32'd0;
      end else begin
        slot0_q <= load_data_q;
      end
    end

    always_ff @(posedge slot1_clk) begin
      if (!srst_n) begin
        slot1_q <= 32'd0;
      end else begin
        slot1_q <= load_data_q;
      end
    end

    assign chosen[g] = map_slot ? slot1_q : slot0_q;
  end

  // lane lookup
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign mapped[4*i +: 4] = chosen[i/8][4*lane_bin[i] +: 4];
  end

  // mapped beat register, loaded only with a word
  rlt_clkgate u_beat_gate (
    .clk     (clk),
    .enable  (c3_beat),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  if (LANES == 64) begin : g_one_pass
    for (genvar i = 0; i < 64; i++) begin : g_bin
      assign lane_bin[i] = {map2[i], map1[i], map0[i]};
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= c3_beat;
      end
    end

    always_ff @(posedge beat_clk) begin
      if (c3_beat) begin
        llr_q <= mapped;
      end
    end
  end else begin : g_two_pass
    logic half_q;
    logic high_clk;

    // the low lanes are mapped on the first edge, the high lanes on the next
    for (genvar i = 0; i < 32; i++) begin : g_bin
      assign lane_bin[i] = half_q ? {map2[i+32], map1[i+32], map0[i+32]} : {map2[i], map1[i], map0[i]};
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        half_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        half_q <= c3_beat;
        valid_q <= half_q;
      end
    end

    rlt_clkgate u_high_gate (
      .clk     (clk),
      .enable  (half_q),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (c3_beat) begin
        llr_q[127:0] <= mapped;
      end
    end

    always_ff @(posedge high_clk) begin
      if (half_q) begin
        llr_q[255:128] <= mapped;
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (c3_beat) begin
      first_q <= c3_first;
      last_q <= c3_last;
      error_q <= c3_error;
    end
  end

  assign beat_valid = valid_q;
  assign beat_first = first_q;
  assign beat_last = last_q;
  assign beat_error = error_q;
  assign beat_data = llr_q;

endmodule
