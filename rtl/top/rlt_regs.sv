module rlt_regs (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             srst_core_n,
  input  logic             clk_reg,
  input  logic             rst_reg_n,
  input  logic             gate_bypass,

  // register port, clk_reg
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_irq,

  // retry sequencer
  output logic [3:0]       cmd_write,
  output logic [31:0]      cmd_data,
  output logic [3:0]       sweep_step,
  output logic [1:0]       soft_step,
  input  logic [3:0]       busy,
  input  logic [3:0]       done,
  input  logic [3:0]       overrun,
  input  logic [3:0][31:0] result,

  // partitions and table builder
  input  logic [3:0]       frame_error,
  input  logic [3:0][11:0] synd_weight,

  // offset table
  output logic             offs_req,
  output logic             offs_write,
  output logic [1:0]       offs_chan,
  output logic [7:0]       offs_group,
  output logic             offs_half,
  output logic [31:0]      offs_wdata,
  input  logic             offs_accept,
  input  logic             offs_rvalid,
  input  logic [31:0]      offs_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h524c5401;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_OFFS,
    CORE_OFFS_WAIT,
    CORE_HOLD
  } core_state_t;

  port_state_t port_state;
  logic        held_req_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        reg_irq_q;
  logic        ack_sync;
  logic        irq_sync;
  logic        port_load;
  logic        rdata_load;
  logic        held_clk;
  logic        rdata_clk;

  core_state_t core_state;
  core_state_t core_state_d;
  logic        req_sync;
  logic        core_ack_d;
  logic        core_ack_q;
  logic        ack_copy_q;
  logic        access_write_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] core_rdata_q;
  logic [31:0] read_value;
  logic        offset_access;
  logic        reg_write_now;
  logic        access_load;
  logic        core_rdata_load;
  logic        access_clk;
  logic        core_rdata_clk;

  logic [11:0] irq_en_q;
  logic [11:0] status_q;
  logic [11:0] status_set;
  logic [11:0] status_clear;
  logic        irq_q;
  logic [3:0]  sweep_step_q;
  logic [1:0]  soft_step_q;
  logic [3:0]  cmd_write_q;
  logic [3:0]  frame_error_q;
  logic [3:0][15:0] error_count_q;

  // clk_reg side

  rlt_sync2 u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_copy_q),
    .q     (ack_sync)
  );

  rlt_sync2 u_irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (irq_q),
    .q     (irq_sync)
  );

  // held flops have no reset and load only while idle and out of reset
  assign port_load = rst_reg_n & (port_state == PORT_IDLE) & reg_req & ~ack_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      port_state <= PORT_IDLE;
      held_req_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_irq_q <= 1'b0;
    end else begin
      reg_irq_q <= irq_sync;
      case (port_state)
        PORT_IDLE: begin
          if (port_load) begin
            held_req_q <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            reg_ack_q <= 1'b1;
            port_state <= PORT_ACKED;
          end
        end
        PORT_ACKED: begin
          if (!reg_req) begin
            held_req_q <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack_q <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign rdata_load = (port_state == PORT_WAIT) & ack_sync;

  rlt_clkgate u_rdata_gate (
    .clk     (clk_reg),
    .enable  (rdata_load),
    .scan_en (gate_bypass),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata_q <= 32'd0;
    end else if (rdata_load) begin
      reg_rdata_q <= core_rdata_q;
    end
  end

  rlt_clkgate u_held_gate (
    .clk     (clk_reg),
    .enable  (port_load),
    .scan_en (gate_bypass),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (port_load) begin
      held_write_q <= reg_write;
      held_addr_q <= reg_addr;
      held_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_irq = reg_irq_q;

  // core side

  rlt_sync2 u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (held_req_q),
    .q     (req_sync)
  );

  assign offset_access = access_addr_q[11];
  assign reg_write_now = (core_state == CORE_EXEC) & access_write_q & ~offset_access;

  always_comb begin
    core_state_d = core_state;
    core_ack_d = core_ack_q;
    case (core_state)
      CORE_IDLE: begin
        if (req_sync) begin
          core_state_d = CORE_EXEC;
        end
      end
      CORE_EXEC: begin
        if (offset_access) begin
          core_state_d = CORE_OFFS;
        end else begin
          core_ack_d = 1'b1;
          core_state_d = CORE_HOLD;
        end
      end
      CORE_OFFS: begin
        if (offs_accept && access_write_q) begin
          core_ack_d = 1'b1;
          core_state_d = CORE_HOLD;
        end else if (offs_accept) begin
          core_state_d = CORE_OFFS_WAIT;
        end
      end
      CORE_OFFS_WAIT: begin
        if (offs_rvalid) begin
          core_ack_d = 1'b1;
          core_state_d = CORE_HOLD;
        end
      end
      default: begin
        if (!req_sync) begin
          core_ack_d = 1'b0;
          core_state_d = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!srst_core_n) begin
      core_state <= CORE_IDLE;
      core_ack_q <= 1'b0;
    end else begin
      core_state <= core_state_d;
      core_ack_q <= core_ack_d;
    end
  end

  // copy for u_ack_sync, cleared as soon as the reset pin falls
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_copy_q <= 1'b0;
    end else if (!srst_core_n) begin
      ack_copy_q <= 1'b0;
    end else begin
      ack_copy_q <= core_ack_d;
    end
  end

  // the held request is stable while the synchronized request is high
  assign access_load = (core_state == CORE_IDLE) & req_sync;
  assign core_rdata_load = ((core_state == CORE_EXEC) & ~offset_access & ~access_write_q)
                         | ((core_state == CORE_OFFS_WAIT) & offs_rvalid);

  rlt_clkgate u_access_gate (
    .clk     (clk_core),
    .enable  (access_load),
    .scan_en (gate_bypass),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_load) begin
      access_write_q <= held_write_q;
      access_addr_q <= held_addr_q;
      access_wdata_q <= held_wdata_q;
    end
  end

  rlt_clkgate u_core_rdata_gate (
    .clk     (clk_core),
    .enable  (core_rdata_load),
    .scan_en (gate_bypass),
    .gclk    (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (core_state == CORE_EXEC && !offset_access && !access_write_q) begin
      core_rdata_q <= read_value;
    end
    if (core_state == CORE_OFFS_WAIT && offs_rvalid) begin
      core_rdata_q <= offs_rdata;
    end
  end

  // read decode
  always_comb begin
    read_value = 32'd0;
    case (access_addr_q[11:2])
      10'h000: begin
        case (access_addr_q[1:0])
          2'd0: read_value = ID_VALUE;
          2'd1: read_value = {20'd0, irq_en_q};
          2'd2: read_value = {16'd0, busy, status_q};
          default: read_value = {22'd0, soft_step_q, 4'd0, sweep_step_q};
        endcase
      end
      10'h002: read_value = result[access_addr_q[1:0]];
      10'h003: read_value = {16'd0, error_count_q[access_addr_q[1:0]]};
      10'h004: read_value = {20'd0, synd_weight[access_addr_q[1:0]]};
      default: read_value = 32'd0;
    endcase
  end

  // offset table access
  assign offs_req   = (core_state == CORE_OFFS);
  assign offs_write = access_write_q;
  assign offs_chan  = access_addr_q[10:9];
  assign offs_group = access_addr_q[8:1];
  assign offs_half  = access_addr_q[0];
  assign offs_wdata = access_wdata_q;

  // status events, set wins over a clear in the same cycle
  always_comb begin
    status_clear = 12'd0;
    if (reg_write_now && access_addr_q == 12'h002) begin
      status_clear = access_wdata_q[11:0];
    end
    status_set = {overrun, frame_error_q, done};
  end

  always_ff @(posedge clk_core) begin
    if (!srst_core_n) begin
      irq_en_q <= 12'd0;
      status_q <= 12'd0;
      irq_q <= 1'b0;
      sweep_step_q <= 4'd4;
      soft_step_q <= 2'd1;
      cmd_write_q <= 4'd0;
      frame_error_q <= 4'd0;
    end else begin
      frame_error_q <= frame_error;
      status_q <= (status_q & ~status_clear) | status_set;
      irq_q <= |(status_q & irq_en_q);
      if (reg_write_now && access_addr_q == 12'h001) begin
        irq_en_q <= access_wdata_q[11:0];
      end
      if (reg_write_now && access_addr_q == 12'h003) begin
        sweep_step_q <= access_wdata_q[3:0];
        soft_step_q <= access_wdata_q[9:8];
      end
      for (int c = 0; c < 4; c++) begin
        cmd_write_q[c] <= reg_write_now && access_addr_q == 12'h004 + 12'(c);
      end
    end
  end

  // a write clears the count but keeps a frame of the same cycle
  for (genvar c = 0; c < 4; c++) begin : g_errcnt
    logic clear;
    logic count_load;
    logic count_clk;

    assign clear = reg_write_now && access_addr_q == 12'h00c + 12'(c);

    assign count_load = !srst_core_n || clear || (frame_error_q[c] && error_count_q[c] != 16'hffff);

    rlt_clkgate u_count_gate (
      .clk     (clk_core),
      .enable  (count_load),
      .scan_en (gate_bypass),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!srst_core_n) begin
        error_count_q[c] <= 16'd0;
      end else if (clear) begin
        error_count_q[c] <= {15'd0, frame_error_q[c]};
      end else if (frame_error_q[c] && error_count_q[c] != 16'hffff) begin
        error_count_q[c] <= error_count_q[c] + 16'd1;
      end
    end
  end

  assign cmd_write  = cmd_write_q;
  assign cmd_data   = access_wdata_q;
  assign sweep_step = sweep_step_q;
  assign soft_step  = soft_step_q;

endmodule
