module rlt_arb_mux (
  input  logic         select,
  input  logic [258:0] beat_a,
  input  logic [258:0] beat_b,
  output logic [258:0] beat
);

  assign beat = select ? beat_b : beat_a;

endmodule
