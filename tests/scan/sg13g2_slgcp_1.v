// Read_liberty leaves the kit's clock gates out, so this one is written by
// hand from the Liberty function: a latch open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_q;

  always @*
    if (!CLK) enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;
endmodule
