module rlt_offs (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        gate_bypass,

  // retry sequencer, registered, accepted in every cycle
  input  logic        retry_req,
  input  logic        retry_write,
  input  logic [1:0]  retry_chan,
  input  logic [7:0]  retry_group,
  input  logic [2:0]  retry_level,
  input  logic [7:0]  retry_mask,
  input  logic [7:0]  retry_wdata,
  output logic        retry_rvalid,
  output logic [1:0]  retry_rchan,
  output logic [7:0]  retry_rdata,

  // register port, waits for the sequencer
  input  logic        regs_req,
  input  logic        regs_write,
  input  logic [1:0]  regs_chan,
  input  logic [7:0]  regs_group,
  input  logic        regs_half,
  input  logic [31:0] regs_wdata,
  output logic        regs_accept,
  output logic        regs_rvalid,
  output logic [31:0] regs_rdata
);

  logic        access;
  logic        access_write;
  logic [1:0]  access_chan;
  logic [7:0]  access_group;
  logic [2:0]  access_lane;
  logic [63:0] access_wdata;
  logic [63:0] access_mask;

  logic [1:0]       enable_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [1:0][8:0]  addr_q;
  logic [1:0][63:0] wdata_q;
  logic [1:0][63:0] mask_q;
  logic [1:0][63:0] rdata;
  logic [1:0][63:0] rdata_q;

  logic [2:0] read_valid_q;
  logic [2:0] from_retry_q;
  logic [2:0] macro_q;
  logic [2:0][1:0] chan_q;
  logic [2:0][2:0] lane_q;
  logic [63:0] word;

  // request select
  assign regs_accept  = regs_req & ~retry_req;
  assign access       = retry_req | regs_req;
  assign access_write = retry_req ? retry_write : regs_write;
  assign access_chan  = retry_req ? retry_chan : regs_chan;
  assign access_group = retry_req ? retry_group : regs_group;
  assign access_lane  = retry_req ? retry_level : {regs_half, 2'b00};

  always_comb begin
    if (retry_req) begin
      access_wdata = {8{retry_wdata}};
      for (int lane = 0; lane < 8; lane++) begin
        access_mask[lane * 8 +: 8] = {8{retry_mask[lane]}};
      end
    end else begin
      access_wdata = {2{regs_wdata}};
      access_mask = regs_half ? 64'hffffffff_00000000 : 64'h00000000_ffffffff;
    end
  end

  // macro input registers
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic selected;
    logic write_load;
    logic read_load;
    logic write_clk;
    logic read_clk;

    assign selected = access & (access_chan[1] == 1'(m));
    assign write_load = selected & access_write;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        enable_q[m] <= 1'b0;
        write_q[m] <= 1'b0;
        read_q[m] <= 1'b0;
        addr_q[m] <= 9'd0;
      end else begin
        enable_q[m] <= selected;
        write_q[m] <= selected & access_write;
        read_q[m] <= selected & ~access_write;
        if (selected) begin
          addr_q[m] <= {access_chan[0], access_group};
        end
      end
    end

    rlt_clkgate u_write_gate (
      .clk     (clk),
      .enable  (write_load),
      .scan_en (gate_bypass),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (write_load) begin
        wdata_q[m] <= access_wdata;
        mask_q[m] <= access_mask;
      end
    end

    // Nothing but a flop behind the 6.5 ns read. It loads on the edge after
    // the macro's read, the only data that a response uses.
    assign read_load = read_valid_q[1] & (macro_q[1] == 1'(m));

    rlt_clkgate u_read_gate (
      .clk     (clk),
      .enable  (read_load),
      .scan_en (gate_bypass),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (read_load) begin
        rdata_q[m] <= rdata[m];
      end
    end
  end

  rlt_sram_512x64 u_offset0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .men          (enable_q[0]),
    .wen          (write_q[0]),
    .ren          (read_q[0]),
    .addr         (addr_q[0]),
    .din          (wdata_q[0]),
    .bm           (mask_q[0]),
    .dout         (rdata[0])
  );

  rlt_sram_512x64 u_offset1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .men          (enable_q[1]),
    .wen          (write_q[1]),
    .ren          (read_q[1]),
    .addr         (addr_q[1]),
    .din          (wdata_q[1]),
    .bm           (mask_q[1]),
    .dout         (rdata[1])
  );

  // read tags follow the access through three stages
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid_q <= 3'b000;
    end else begin
      read_valid_q <= {read_valid_q[1:0], access & ~access_write};
    end
  end

  always_ff @(posedge clk) begin
    from_retry_q <= {from_retry_q[1:0], retry_req};
    macro_q <= {macro_q[1:0], access_chan[1]};
    chan_q <= {chan_q[1:0], access_chan};
    lane_q <= {lane_q[1:0], access_lane};
  end

  // responses
  assign word = macro_q[2] ? rdata_q[1] : rdata_q[0];

  assign retry_rvalid = read_valid_q[2] & from_retry_q[2];
  assign retry_rchan  = chan_q[2];
  assign retry_rdata  = word[{lane_q[2], 3'b000} +: 8];

  assign regs_rvalid = read_valid_q[2] & ~from_retry_q[2];
  assign regs_rdata  = lane_q[2][2] ? word[63:32] : word[31:0];

endmodule
