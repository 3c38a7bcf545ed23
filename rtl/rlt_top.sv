module rlt_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // channel 0
  input  logic         ch0_rd_valid,
  input  logic [63:0]  ch0_rd_data,
  input  logic         ch0_rd_last,
  input  logic [3:0]   ch0_rd_tag,
  output logic         ch0_rd_ready,
  output logic         ch0_cmd_valid,
  output logic [31:0]  ch0_cmd_data,
  input  logic         ch0_cmd_ready,

  // channel 1
  input  logic         ch1_rd_valid,
  input  logic [63:0]  ch1_rd_data,
  input  logic         ch1_rd_last,
  input  logic [3:0]   ch1_rd_tag,
  output logic         ch1_rd_ready,
  output logic         ch1_cmd_valid,
  output logic [31:0]  ch1_cmd_data,
  input  logic         ch1_cmd_ready,

  // channel 2
  input  logic         ch2_rd_valid,
  input  logic [63:0]  ch2_rd_data,
  input  logic         ch2_rd_last,
  input  logic [3:0]   ch2_rd_tag,
  output logic         ch2_rd_ready,
  output logic         ch2_cmd_valid,
  output logic [31:0]  ch2_cmd_data,
  input  logic         ch2_cmd_ready,

  // channel 3
  input  logic         ch3_rd_valid,
  input  logic [63:0]  ch3_rd_data,
  input  logic         ch3_rd_last,
  input  logic [3:0]   ch3_rd_tag,
  output logic         ch3_rd_ready,
  output logic         ch3_cmd_valid,
  output logic [31:0]  ch3_cmd_data,
  input  logic         ch3_cmd_ready,

  // decoder
  output logic         dec_llr_valid,
  output logic [255:0] dec_llr_data,
  output logic [1:0]   dec_llr_chan,
  output logic         dec_llr_first,
  output logic         dec_llr_last,
  output logic         dec_llr_error,
  input  logic         dec_llr_ready,
  input  logic         dec_synd_valid,
  input  logic [1:0]   dec_synd_chan,
  input  logic [11:0]  dec_synd_weight,
  output logic         dec_synd_ready,

  // buffer manager write data
  input  logic [143:0] bm_wdata_in,
  output logic [143:0] bm_wdata_out,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic rst_core_sync_n;
  logic srst_core_n;
  logic rst_reg_sync_n;
  logic gate_bypass;

  // partition ports
  logic [3:0]        seq_cmd_valid;
  logic [3:0][31:0]  seq_cmd_data;
  logic [3:0]        seq_cmd_ready;
  logic [3:0]        seq_frm_valid;
  logic [3:0][3:0]   seq_frm_tag;
  logic [3:0]        seq_frm_error;
  logic [3:0]        seq_res_valid;
  logic [3:0][2:0]   seq_res_level;
  logic [3:0]        seq_res_found;
  logic [3:0][4:0]   seq_res_valley;
  logic [3:0]        llr_valid;
  logic [3:0][255:0] llr_data;
  logic [3:0]        llr_first;
  logic [3:0]        llr_last;
  logic [3:0]        llr_error;
  logic [3:0]        llr_ready;
  logic [3:0]        tab_valid;
  logic              tab_slot;
  logic [31:0]       tab_data;
  logic [3:0]        hst_req;
  logic [7:0]        hst_addr;
  logic [3:0]        hst_ack;
  logic [3:0][15:0]  hst_data;
  logic [3:0]        hst_written;

  // between top units
  logic [3:0]        cmd_write;
  logic [31:0]       cmd_data;
  logic [3:0]        sweep_step;
  logic [1:0]        soft_step;
  logic [3:0]        busy;
  logic [3:0]        done;
  logic [3:0]        overrun;
  logic [3:0][31:0]  result;
  logic [3:0][11:0]  synd_weight;
  logic [3:0]        table_req;
  logic [3:0][2:0]   table_level;
  logic [3:0][4:0]   table_valley;
  logic [3:0][1:0]   table_soft_step;
  logic [3:0][2:0]   table_passes;
  logic [3:0]        table_slot;
  logic [3:0]        table_done;
  logic              retry_offs_req;
  logic              retry_offs_write;
  logic [1:0]        retry_offs_chan;
  logic [7:0]        retry_offs_group;
  logic [2:0]        retry_offs_level;
  logic [7:0]        retry_offs_mask;
  logic [7:0]        retry_offs_wdata;
  logic              retry_offs_rvalid;
  logic [1:0]        retry_offs_rchan;
  logic [7:0]        retry_offs_rdata;
  logic              regs_offs_req;
  logic              regs_offs_write;
  logic [1:0]        regs_offs_chan;
  logic [7:0]        regs_offs_group;
  logic              regs_offs_half;
  logic [31:0]       regs_offs_wdata;
  logic              regs_offs_accept;
  logic              regs_offs_rvalid;
  logic [31:0]       regs_offs_rdata;

  // resets

  rlt_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // synchronous reset of the top's core units
  rlt_srst_sync u_srst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_sync_n),
    .test_mode  (test_mode),
    .srst_out_n (srst_core_n)
  );

  rlt_rst_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // partitions, u_chan0 at the north

  rlt_chan u_chan0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ch_rd_valid    (ch0_rd_valid),
    .ch_rd_data     (ch0_rd_data),
    .ch_rd_last     (ch0_rd_last),
    .ch_rd_tag      (ch0_rd_tag),
    .ch_rd_ready    (ch0_rd_ready),
    .ch_cmd_valid   (ch0_cmd_valid),
    .ch_cmd_data    (ch0_cmd_data),
    .ch_cmd_ready   (ch0_cmd_ready),
    .seq_cmd_valid  (seq_cmd_valid[0]),
    .seq_cmd_data   (seq_cmd_data[0]),
    .seq_cmd_ready  (seq_cmd_ready[0]),
    .seq_frm_valid  (seq_frm_valid[0]),
    .seq_frm_tag    (seq_frm_tag[0]),
    .seq_frm_error  (seq_frm_error[0]),
    .seq_res_valid  (seq_res_valid[0]),
    .seq_res_level  (seq_res_level[0]),
    .seq_res_found  (seq_res_found[0]),
    .seq_res_valley (seq_res_valley[0]),
    .llr_valid      (llr_valid[0]),
    .llr_data       (llr_data[0]),
    .llr_first      (llr_first[0]),
    .llr_last       (llr_last[0]),
    .llr_error      (llr_error[0]),
    .llr_ready      (llr_ready[0]),
    .tab_valid      (tab_valid[0]),
    .tab_slot       (tab_slot),
    .tab_data       (tab_data),
    .hst_req        (hst_req[0]),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack[0]),
    .hst_data       (hst_data[0]),
    .hst_written    (hst_written[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rlt_chan u_chan1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ch_rd_valid    (ch1_rd_valid),
    .ch_rd_data     (ch1_rd_data),
    .ch_rd_last     (ch1_rd_last),
    .ch_rd_tag      (ch1_rd_tag),
    .ch_rd_ready    (ch1_rd_ready),
    .ch_cmd_valid   (ch1_cmd_valid),
    .ch_cmd_data    (ch1_cmd_data),
    .ch_cmd_ready   (ch1_cmd_ready),
    .seq_cmd_valid  (seq_cmd_valid[1]),
    .seq_cmd_data   (seq_cmd_data[1]),
    .seq_cmd_ready  (seq_cmd_ready[1]),
    .seq_frm_valid  (seq_frm_valid[1]),
    .seq_frm_tag    (seq_frm_tag[1]),
    .seq_frm_error  (seq_frm_error[1]),
    .seq_res_valid  (seq_res_valid[1]),
    .seq_res_level  (seq_res_level[1]),
    .seq_res_found  (seq_res_found[1]),
    .seq_res_valley (seq_res_valley[1]),
    .llr_valid      (llr_valid[1]),
    .llr_data       (llr_data[1]),
    .llr_first      (llr_first[1]),
    .llr_last       (llr_last[1]),
    .llr_error      (llr_error[1]),
    .llr_ready      (llr_ready[1]),
    .tab_valid      (tab_valid[1]),
    .tab_slot       (tab_slot),
    .tab_data       (tab_data),
    .hst_req        (hst_req[1]),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack[1]),
    .hst_data       (hst_data[1]),
    .hst_written    (hst_written[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rlt_chan u_chan2 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ch_rd_valid    (ch2_rd_valid),
    .ch_rd_data     (ch2_rd_data),
    .ch_rd_last     (ch2_rd_last),
    .ch_rd_tag      (ch2_rd_tag),
    .ch_rd_ready    (ch2_rd_ready),
    .ch_cmd_valid   (ch2_cmd_valid),
    .ch_cmd_data    (ch2_cmd_data),
    .ch_cmd_ready   (ch2_cmd_ready),
    .seq_cmd_valid  (seq_cmd_valid[2]),
    .seq_cmd_data   (seq_cmd_data[2]),
    .seq_cmd_ready  (seq_cmd_ready[2]),
    .seq_frm_valid  (seq_frm_valid[2]),
    .seq_frm_tag    (seq_frm_tag[2]),
    .seq_frm_error  (seq_frm_error[2]),
    .seq_res_valid  (seq_res_valid[2]),
    .seq_res_level  (seq_res_level[2]),
    .seq_res_found  (seq_res_found[2]),
    .seq_res_valley (seq_res_valley[2]),
    .llr_valid      (llr_valid[2]),
    .llr_data       (llr_data[2]),
    .llr_first      (llr_first[2]),
    .llr_last       (llr_last[2]),
    .llr_error      (llr_error[2]),
    .llr_ready      (llr_ready[2]),
    .tab_valid      (tab_valid[2]),
    .tab_slot       (tab_slot),
    .tab_data       (tab_data),
    .hst_req        (hst_req[2]),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack[2]),
    .hst_data       (hst_data[2]),
    .hst_written    (hst_written[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rlt_chan u_chan3 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ch_rd_valid    (ch3_rd_valid),
    .ch_rd_data     (ch3_rd_data),
    .ch_rd_last     (ch3_rd_last),
    .ch_rd_tag      (ch3_rd_tag),
    .ch_rd_ready    (ch3_rd_ready),
    .ch_cmd_valid   (ch3_cmd_valid),
    .ch_cmd_data    (ch3_cmd_data),
    .ch_cmd_ready   (ch3_cmd_ready),
    .seq_cmd_valid  (seq_cmd_valid[3]),
    .seq_cmd_data   (seq_cmd_data[3]),
    .seq_cmd_ready  (seq_cmd_ready[3]),
    .seq_frm_valid  (seq_frm_valid[3]),
    .seq_frm_tag    (seq_frm_tag[3]),
    .seq_frm_error  (seq_frm_error[3]),
    .seq_res_valid  (seq_res_valid[3]),
    .seq_res_level  (seq_res_level[3]),
    .seq_res_found  (seq_res_found[3]),
    .seq_res_valley (seq_res_valley[3]),
    .llr_valid      (llr_valid[3]),
    .llr_data       (llr_data[3]),
    .llr_first      (llr_first[3]),
    .llr_last       (llr_last[3]),
    .llr_error      (llr_error[3]),
    .llr_ready      (llr_ready[3]),
    .tab_valid      (tab_valid[3]),
    .tab_slot       (tab_slot),
    .tab_data       (tab_data),
    .hst_req        (hst_req[3]),
    .hst_addr       (hst_addr),
    .hst_ack        (hst_ack[3]),
    .hst_data       (hst_data[3]),
    .hst_written    (hst_written[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // the flow stitches the top's own chains 16 to 19
  assign scan_out[19:16] = 4'd0;

  // shared units

  // the top's clock gates open for scan shift and in test mode
  assign gate_bypass = scan_en | test_mode;

  rlt_retry u_retry (
    .clk             (clk_core),
    .srst_n          (srst_core_n),
    .gate_bypass     (gate_bypass),
    .cmd_write       (cmd_write),
    .cmd_data        (cmd_data),
    .sweep_step      (sweep_step),
    .soft_step       (soft_step),
    .busy            (busy),
    .done            (done),
    .overrun         (overrun),
    .result          (result),
    .offs_req        (retry_offs_req),
    .offs_write      (retry_offs_write),
    .offs_chan       (retry_offs_chan),
    .offs_group      (retry_offs_group),
    .offs_level      (retry_offs_level),
    .offs_mask       (retry_offs_mask),
    .offs_wdata      (retry_offs_wdata),
    .offs_rvalid     (retry_offs_rvalid),
    .offs_rchan      (retry_offs_rchan),
    .offs_rdata      (retry_offs_rdata),
    .table_req       (table_req),
    .table_level     (table_level),
    .table_valley    (table_valley),
    .table_soft_step (table_soft_step),
    .table_passes    (table_passes),
    .table_slot      (table_slot),
    .table_done      (table_done),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_cmd_data    (seq_cmd_data),
    .seq_cmd_ready   (seq_cmd_ready),
    .seq_frm_valid   (seq_frm_valid),
    .seq_frm_error   (seq_frm_error),
    .seq_res_valid   (seq_res_valid),
    .seq_res_level   (seq_res_level),
    .seq_res_found   (seq_res_found),
    .seq_res_valley  (seq_res_valley)
  );

  rlt_llrtab u_llrtab (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .srst_n          (srst_core_n),
    .gate_bypass     (gate_bypass),
    .table_req       (table_req),
    .table_level     (table_level),
    .table_valley    (table_valley),
    .table_soft_step (table_soft_step),
    .table_passes    (table_passes),
    .table_slot      (table_slot),
    .table_done      (table_done),
    .hst_req         (hst_req),
    .hst_addr        (hst_addr),
    .hst_ack         (hst_ack),
    .hst_data        (hst_data),
    .hst_written     (hst_written),
    .tab_valid       (tab_valid),
    .tab_slot        (tab_slot),
    .tab_data        (tab_data),
    .dec_synd_valid  (dec_synd_valid),
    .dec_synd_chan   (dec_synd_chan),
    .dec_synd_weight (dec_synd_weight),
    .dec_synd_ready  (dec_synd_ready),
    .synd_weight     (synd_weight)
  );

  rlt_arb u_arb (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .srst_n        (srst_core_n),
    .gate_bypass   (gate_bypass),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_error     (llr_error),
    .llr_ready     (llr_ready),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_chan  (dec_llr_chan),
    .dec_llr_first (dec_llr_first),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_error (dec_llr_error),
    .dec_llr_ready (dec_llr_ready)
  );

  rlt_regs u_regs (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .srst_core_n (srst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_sync_n),
    .gate_bypass (gate_bypass),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .cmd_write   (cmd_write),
    .cmd_data    (cmd_data),
    .sweep_step  (sweep_step),
    .soft_step   (soft_step),
    .busy        (busy),
    .done        (done),
    .overrun     (overrun),
    .result      (result),
    .frame_error (seq_frm_error),
    .synd_weight (synd_weight),
    .offs_req    (regs_offs_req),
    .offs_write  (regs_offs_write),
    .offs_chan   (regs_offs_chan),
    .offs_group  (regs_offs_group),
    .offs_half   (regs_offs_half),
    .offs_wdata  (regs_offs_wdata),
    .offs_accept (regs_offs_accept),
    .offs_rvalid (regs_offs_rvalid),
    .offs_rdata  (regs_offs_rdata)
  );

  rlt_offs u_offs (
    .clk          (clk_core),
    .srst_n       (srst_core_n),
    .test_mode    (test_mode),
    .gate_bypass  (gate_bypass),
    .retry_req    (retry_offs_req),
    .retry_write  (retry_offs_write),
    .retry_chan   (retry_offs_chan),
    .retry_group  (retry_offs_group),
    .retry_level  (retry_offs_level),
    .retry_mask   (retry_offs_mask),
    .retry_wdata  (retry_offs_wdata),
    .retry_rvalid (retry_offs_rvalid),
    .retry_rchan  (retry_offs_rchan),
    .retry_rdata  (retry_offs_rdata),
    .regs_req     (regs_offs_req),
    .regs_write   (regs_offs_write),
    .regs_chan    (regs_offs_chan),
    .regs_group   (regs_offs_group),
    .regs_half    (regs_offs_half),
    .regs_wdata   (regs_offs_wdata),
    .regs_accept  (regs_offs_accept),
    .regs_rvalid  (regs_offs_rvalid),
    .regs_rdata   (regs_offs_rdata)
  );

  rlt_bmpipe u_bmpipe (
    .clk          (clk_core),
    .bm_wdata_in  (bm_wdata_in),
    .bm_wdata_out (bm_wdata_out)
  );

endmodule
