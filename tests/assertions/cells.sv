// Behavioural model of the kit's scan clock gate for the assertion runs
// A latch opens while the clock is low and takes GATE or SCE; the clock passes
// while the latch holds 1.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

// Behavioural models of the kit's 2:1 and 4:1 select cells
module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux4_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire A2,
  input  wire A3,
  input  wire S0,
  input  wire S1
);
  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule
