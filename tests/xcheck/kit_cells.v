// behavioural models of the kit cells sg13g2_slgcp_1 and sg13g2_and2_1, with
// the function of the IHP SG13G2 cell library and no timing

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;

endmodule

module sg13g2_and2_1 (
  output wire X,
  input  wire A,
  input  wire B
);

  assign X = A & B;

endmodule
