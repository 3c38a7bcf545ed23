module rlt_retry (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             gate_bypass,

  // register port
  input  logic [3:0]       cmd_write,
  input  logic [31:0]      cmd_data,
  input  logic [3:0]       sweep_step,
  input  logic [1:0]       soft_step,
  output logic [3:0]       busy,
  output logic [3:0]       done,
  output logic [3:0]       overrun,
  output logic [3:0][31:0] result,

  // offset table
  output logic             offs_req,
  output logic             offs_write,
  output logic [1:0]       offs_chan,
  output logic [7:0]       offs_group,
  output logic [2:0]       offs_level,
  output logic [7:0]       offs_mask,
  output logic [7:0]       offs_wdata,
  input  logic             offs_rvalid,
  input  logic [1:0]       offs_rchan,
  input  logic [7:0]       offs_rdata,

  // table builder
  output logic [3:0]       table_req,
  output logic [3:0][2:0]  table_level,
  output logic [3:0][4:0]  table_valley,
  output logic [3:0][1:0]  table_soft_step,
  output logic [3:0][2:0]  table_passes,
  output logic [3:0]       table_slot,
  input  logic [3:0]       table_done,

  // partitions
  output logic [3:0]       seq_cmd_valid,
  output logic [3:0][31:0] seq_cmd_data,
  input  logic [3:0]       seq_cmd_ready,
  input  logic [3:0]       seq_frm_valid,
  input  logic [3:0]       seq_frm_error,
  input  logic [3:0]       seq_res_valid,
  input  logic [3:0][2:0]  seq_res_level,
  input  logic [3:0]       seq_res_found,
  input  logic [3:0][4:0]  seq_res_valley
);

  logic [3:0]      chan_req;
  logic [3:0]      chan_write;
  logic [3:0][7:0] chan_group;
  logic [3:0][2:0] chan_level;
  logic [3:0][7:0] chan_wdata;
  logic [3:0]      grant;
  logic [1:0]      grant_chan;
  logic [1:0]      pointer_q;
  logic            offs_req_q;
  logic            offs_write_q;
  logic [1:0]      offs_chan_q;
  logic [7:0]      offs_group_q;
  logic [2:0]      offs_level_q;
  logic [7:0]      offs_mask_q;
  logic [7:0]      offs_wdata_q;
  logic            request_clk;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    rlt_retry_chan u_seq (
      .clk             (clk),
      .srst_n          (srst_n),
      .gate_bypass     (gate_bypass),
      .cmd_write       (cmd_write[c]),
      .cmd_data        (cmd_data),
      .sweep_step      (sweep_step),
      .soft_step       (soft_step),
      .busy            (busy[c]),
      .done            (done[c]),
      .overrun         (overrun[c]),
      .result          (result[c]),
      .offs_req        (chan_req[c]),
      .offs_write      (chan_write[c]),
      .offs_group      (chan_group[c]),
      .offs_level      (chan_level[c]),
      .offs_wdata      (chan_wdata[c]),
      .offs_grant      (grant[c]),
      .offs_rvalid     (offs_rvalid && offs_rchan == 2'(c)),
      .offs_rdata      (offs_rdata),
      .table_req       (table_req[c]),
      .table_level     (table_level[c]),
      .table_valley    (table_valley[c]),
      .table_soft_step (table_soft_step[c]),
      .table_passes    (table_passes[c]),
      .table_slot      (table_slot[c]),
      .table_done      (table_done[c]),
      .seq_cmd_valid   (seq_cmd_valid[c]),
      .seq_cmd_data    (seq_cmd_data[c]),
      .seq_cmd_ready   (seq_cmd_ready[c]),
      .seq_frm_valid   (seq_frm_valid[c]),
      .seq_frm_error   (seq_frm_error[c]),
      .seq_res_valid   (seq_res_valid[c]),
      .seq_res_level   (seq_res_level[c]),
      .seq_res_found   (seq_res_found[c]),
      .seq_res_valley  (seq_res_valley[c])
    );
  end

  // round robin onto the offset table
  always_comb begin
    grant = 4'b0000;
    grant_chan = pointer_q;
    for (int step = 3; step >= 0; step--) begin
      if (chan_req[pointer_q + 2'(step)]) begin
        grant = 4'b0000;
        grant[pointer_q + 2'(step)] = 1'b1;
        grant_chan = pointer_q + 2'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pointer_q <= 2'd0;
      offs_req_q <= 1'b0;
    end else begin
      offs_req_q <= |chan_req;
      if (|chan_req) begin
        pointer_q <= grant_chan + 2'd1;
      end
    end
  end

  // The granted request is registered with its byte mask decoded, which keeps
  // the arbitration off the paths into the SRAM input registers. u_offs takes
  // this request in every cycle, so a grant still means the request is taken.
  rlt_clkgate u_request_gate (
    .clk     (clk),
    .enable  (|chan_req),
    .scan_en (gate_bypass),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (|chan_req) begin
      offs_write_q <= chan_write[grant_chan];
      offs_chan_q <= grant_chan;
      offs_group_q <= chan_group[grant_chan];
      offs_level_q <= chan_level[grant_chan];
      offs_mask_q <= 8'd1 << chan_level[grant_chan];
      offs_wdata_q <= chan_wdata[grant_chan];
    end
  end

  assign offs_req   = offs_req_q;
  assign offs_write = offs_write_q;
  assign offs_chan  = offs_chan_q;
  assign offs_group = offs_group_q;
  assign offs_level = offs_level_q;
  assign offs_mask  = offs_mask_q;
  assign offs_wdata = offs_wdata_q;

endmodule
