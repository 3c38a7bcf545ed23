`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime REG_PERIOD = 40.0;
  localparam int CONTROLS = 16;
  localparam int CHECKED_CYCLES = 300;

  logic       clk_core;
  logic       clk_reg;
  logic       rst_core_n;
  logic       rst_reg_n;
  logic [3:0] rd_ready;
  logic [3:0] cmd_valid;
  logic       dec_llr_valid;
  logic [1:0] dec_llr_chan;
  logic       dec_llr_first;
  logic       dec_llr_last;
  logic       dec_synd_ready;
  logic       reg_ack;
  logic       reg_irq;

  // reg_ack and reg_irq, the top two, are on the clk_reg side
  localparam int CORE_CONTROLS = 14;

  logic [CONTROLS-1:0] controls;
  int                  unknown [CONTROLS];
  int                  samples [CONTROLS];
  realtime             first_unknown [CONTROLS];
  logic                core_checking;
  logic                reg_checking;

  // valid, ready and request inputs are known, the data they qualify is X
  rlt_top u_dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .ch0_rd_valid    (1'b0),
    .ch0_rd_data     ('x),
    .ch0_rd_last     (1'bx),
    .ch0_rd_tag      ('x),
    .ch0_rd_ready    (rd_ready[0]),
    .ch0_cmd_valid   (cmd_valid[0]),
    .ch0_cmd_data    (),
    .ch0_cmd_ready   (1'b1),
    .ch1_rd_valid    (1'b0),
    .ch1_rd_data     ('x),
    .ch1_rd_last     (1'bx),
    .ch1_rd_tag      ('x),
    .ch1_rd_ready    (rd_ready[1]),
    .ch1_cmd_valid   (cmd_valid[1]),
    .ch1_cmd_data    (),
    .ch1_cmd_ready   (1'b1),
    .ch2_rd_valid    (1'b0),
    .ch2_rd_data     ('x),
    .ch2_rd_last     (1'bx),
    .ch2_rd_tag      ('x),
    .ch2_rd_ready    (rd_ready[2]),
    .ch2_cmd_valid   (cmd_valid[2]),
    .ch2_cmd_data    (),
    .ch2_cmd_ready   (1'b1),
    .ch3_rd_valid    (1'b0),
    .ch3_rd_data     ('x),
    .ch3_rd_last     (1'bx),
    .ch3_rd_tag      ('x),
    .ch3_rd_ready    (rd_ready[3]),
    .ch3_cmd_valid   (cmd_valid[3]),
    .ch3_cmd_data    (),
    .ch3_cmd_ready   (1'b1),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_data    (),
    .dec_llr_chan    (dec_llr_chan),
    .dec_llr_first   (dec_llr_first),
    .dec_llr_last    (dec_llr_last),
    .dec_llr_ready   (1'b1),
    .dec_synd_valid  (1'b0),
    .dec_synd_chan   ('x),
    .dec_synd_weight ('x),
    .dec_synd_ready  (dec_synd_ready),
    .bm_wdata_in     ('x),
    .bm_wdata_out    (),
    .reg_req         (1'b0),
    .reg_write       (1'bx),
    .reg_addr        ('x),
    .reg_wdata       ('x),
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .reg_irq         (reg_irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        ()
  );

  assign controls = {reg_irq, reg_ack, dec_synd_ready, dec_llr_chan, dec_llr_last,
                     dec_llr_first, dec_llr_valid, cmd_valid, rd_ready};

  function automatic string control_name(int index);
    if (index < 4) return $sformatf("ch%0d_rd_ready", index);
    if (index < 8) return $sformatf("ch%0d_cmd_valid", index - 4);
    case (index)
      8: return "dec_llr_valid";
      9: return "dec_llr_first";
      10: return "dec_llr_last";
      11: return "dec_llr_chan[0]";
      12: return "dec_llr_chan[1]";
      13: return "dec_synd_ready";
      14: return "reg_ack";
      default: return "reg_irq";
    endcase
  endfunction

  // clocks, asynchronous to each other
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #3.1;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // both resets low for four clk_reg cycles, released off the clock edges
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #163.3 rst_core_n = 1'b1;
    #7.9 rst_reg_n = 1'b1;
  end

  // each side is checked from the edge that releases its reset synchronizer,
  // the second after its pin rises
  initial begin
    core_checking = 1'b0;
    reg_checking = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      samples[i] = 0;
    end
    fork
      begin
        @(posedge rst_core_n);
        repeat (2) @(posedge clk_core);
        core_checking = 1'b1;
        $display("core side checked from %0.1f ns", $realtime);
      end
      begin
        @(posedge rst_reg_n);
        repeat (2) @(posedge clk_reg);
        reg_checking = 1'b1;
        $display("clk_reg side checked from %0.1f ns", $realtime);
      end
    join
    repeat (CHECKED_CYCLES) @(posedge clk_core);
    report_controls();
    $finish;
  end

  always @(negedge clk_core) if (core_checking) check_controls(0, CORE_CONTROLS - 1);
  always @(negedge clk_reg) if (reg_checking) check_controls(CORE_CONTROLS, CONTROLS - 1);

  task automatic check_controls(int first, int last);
    for (int i = first; i <= last; i++) begin
      samples[i]++;
      if ($isunknown(controls[i])) begin
        if (unknown[i] == 0) first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  task automatic report_controls();
    int failed;
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("%-16s X in %0d of %0d samples, first at %0.1f ns", control_name(i),
                 unknown[i], samples[i], first_unknown[i]);
      end else begin
        $display("%-16s known in %0d samples", control_name(i), samples[i]);
      end
    end
    $display("xcheck: %s, %0d of %0d control outputs X", failed != 0 ? "FAIL" : "PASS", failed, CONTROLS);
  endtask

endmodule
