`timescale 1ns/1ps

module rlt_reg_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_quiet,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  int   cycle = 0;
  bit   enabled = 0;
  int   errors = 0;
  int   next_ticket = 0;
  int   serving = 0;
  bit   ack_before = 0;
  bit   no_ack_in_reset = 0;
  int   accesses = 0;

  function automatic void error(input string text);
    $display("%0.1f ns register error: %s", $realtime, text);
    errors = errors + 1;
  endfunction

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // first come, first served, so that a polling thread cannot starve the others
  task automatic acquire();
    int ticket;
    ticket = next_ticket;
    next_ticket = next_ticket + 1;
    while (serving != ticket)
      @(negedge clk_reg);
  endtask

  task automatic release_lock();
    serving = serving + 1;
  endtask

  // request phases, called at a falling clk_reg edge
  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (reg_ack)
      error($sformatf("request for address %03h raised while reg_ack is high", address));
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1;
    accesses = accesses + 1;
  endtask

  task automatic wait_ack(output logic [31:0] data);
    int polls;
    polls = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack)
        break;
      polls = polls + 1;
      if (polls == 200) begin
        error($sformatf("no acknowledge for address %03h", reg_addr));
        break;
      end
    end
    data = reg_rdata;
  endtask

  task automatic lower();
    int polls;
    @(negedge clk_reg);
    reg_req = 0;
    polls = 0;
    forever begin
      @(posedge clk_reg);
      if (!reg_ack)
        break;
      polls = polls + 1;
      if (polls == 200) begin
        error("acknowledge stuck high");
        break;
      end
    end
    @(negedge clk_reg);
  endtask

  task automatic drop();
    reg_req = 0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    acquire();
    @(negedge clk_reg);
    raise(write, address, data);
    wait_ack(read_data);
    lower();
    release_lock();
  endtask

  // protocol checks
  always @(posedge clk_reg) begin
    cycle = cycle + 1;
    if (cycle > 2)
      enabled = 1;
    if (enabled) begin
      if (!rst_reg_n && reg_ack)
        error("reg_ack high in register reset");
      if (!rst_reg_n && reg_irq)
        error("reg_irq high in register reset");
      if (reg_ack && !ack_before && !reg_req)
        error("reg_ack rose without a request");
      if (!reg_ack && ack_before && reg_req && rst_reg_n)
        error("reg_ack fell while reg_req is high");
      if (no_ack_in_reset && core_quiet && reg_ack)
        error("reg_ack high while the core is in reset");
    end
    ack_before = reg_ack;
  end

endmodule
