`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // both clocks run at 25 MHz in shift
  localparam realtime PERIOD = 40.0;

  logic [30:0] prbs [CHAINS];
  int cycles;
  int log_file;
  string log_name;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2048;
    if (!$value$plusargs("log=%s", log_name)) log_name = "scan_shift.log";
    log_file = $fopen(log_name, "w");

    // shift mode with both resets low, then released from their pins
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      prbs[c] = 31'h2545f491 ^ (31'(c + 1) * 31'h1f3a5b77);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // one PRBS31 stream a chain, input and output logged each cycle
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = prbs[c][30];
        prbs[c] = {prbs[c][29:0], prbs[c][30] ^ prbs[c][27]};
      end
      @(negedge clk);
      $fwrite(log_file, "%b %b\n", scan_in, scan_out);
    end

    $fclose(log_file);
    $finish;
  end

endmodule
