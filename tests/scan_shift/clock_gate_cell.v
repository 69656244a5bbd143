// Scan clock gate cell model

// The Liberty describes this cell as a clock gate, which the conversion of
// the other cells leaves out. The enable latch is open while CLK is low and
// updates by nonblocking assignment, like the converted flops, so that gated
// and ungated flops sample their inputs in the same time step.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
