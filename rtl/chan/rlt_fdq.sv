module rlt_fdq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_cmd_valid,
  input  logic [31:0] seq_cmd_data,
  output logic        seq_cmd_ready,
  output logic        ch_cmd_valid,
  output logic [31:0] ch_cmd_data,
  input  logic        ch_cmd_ready,

  input  logic        pop,
  output logic [15:0] head,
  output logic [14:4] second,
  output logic [2:0]  count
);

  logic        ready_q;
  logic        cmd_valid_q;
  logic [31:0] cmd_data_q;
  logic [3:0]  write_sel_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [15:0] entry_q [4];
  logic        push;
  logic        forward_free;
  logic        stays_full;
  logic [1:0]  second_ptr;
  logic [2:0]  count_held;
  logic [2:0]  count_pushed;

  assign push = seq_cmd_valid & ready_q;

  // forwarding register
  assign forward_free = ~cmd_valid_q | ch_cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= push | ~forward_free;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      cmd_data_q <= seq_cmd_data;
    end
  end

  // ready drops for one cycle after every accepted command
  assign stays_full = (count_q == 3'd4) & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~push & forward_free & ~stays_full;
    end
  end

  // descriptor queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push & write_sel_q[i]) begin
        entry_q[i] <= seq_cmd_data[15:0];
      end
    end
  end

  // both outcomes of a push are ready before seq_cmd_valid arrives
  assign count_held = pop ? count_q - 3'd1 : count_q;
  assign count_pushed = pop ? count_q : count_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sel_q <= 4'b0001;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_sel_q <= {write_sel_q[2:0], write_sel_q[3]};
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= push ? count_pushed : count_held;
    end
  end

  assign second_ptr = read_ptr_q + 2'd1;
  assign head = entry_q[read_ptr_q];
  assign second = entry_q[second_ptr][14:4];
  assign count = count_q;

  assign seq_cmd_ready = ready_q;
  assign ch_cmd_valid = cmd_valid_q;
  assign ch_cmd_data = cmd_data_q;

endmodule
