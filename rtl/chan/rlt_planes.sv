module rlt_planes (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        rd_slot,
  input  logic        rd_en,
  input  logic        rd_bins,
  input  logic [7:0]  rd_addr,

  input  logic        wr_sweep,
  input  logic        wr_bins,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] din0,
  input  logic [63:0] din1,
  input  logic [63:0] din2,

  output logic [63:0] dout0,
  output logic [63:0] dout1,
  output logic [63:0] dout2
);

  logic [2:0]  read;
  logic [2:0]  write;
  logic [63:0] din [3];
  logic [63:0] dout [3];

  // a sweep reads and writes plane 0 alone
  assign read[0] = rd_en;
  assign read[1] = rd_bins;
  assign read[2] = rd_bins;

  assign write[0] = wr_sweep | wr_bins;
  assign write[1] = wr_bins;
  assign write[2] = wr_bins;

  assign din[0] = din0;
  assign din[1] = din1;
  assign din[2] = din2;

  for (genvar p = 0; p < 3; p++) begin : g_plane
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic        fetched_q;
    logic [7:0]  addr_q;
    logic [63:0] macro_dout;
    logic [63:0] dout_q;
    logic        dout_clk;

    // reads go out on the acceptance edges and writes on the others, so one
    // address register serves both. the reset is synchronous to keep the
    // macro pins out of their timing window when it is asserted.
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
        addr_q <= 8'd0;
      end else begin
        men_q <= read[p] | (~rd_slot & write[p]);
        wen_q <= ~rd_slot & write[p];
        ren_q <= read[p];
        addr_q <= rd_slot ? rd_addr : wr_addr;
      end
    end

    rlt_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (men_q),
      .wen       (wen_q),
      .ren       (ren_q),
      .addr      (addr_q),
      .din       (din[p]),
      .bm        ({64{1'b1}}),
      .dout      (macro_dout)
    );

    // nothing but the flop and its hold mux after the macro output. it
    // loads only in the cycle after a read.
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        fetched_q <= 1'b0;
      end else begin
        fetched_q <= ren_q;
      end
    end

    rlt_clkgate u_dout_gate (
      .clk     (clk),
      .enable  (fetched_q),
      .scan_en (scan_en),
      .gclk    (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      if (fetched_q) begin
        dout_q <= macro_dout;
      end
    end

    assign dout[p] = dout_q;
  end

  assign dout0 = dout[0];
  assign dout1 = dout[1];
  assign dout2 = dout[2];

endmodule
