// Clock gate with scan enable, for simulation. The Liberty view gives no function
// for it, so read_liberty leaves it out.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  // Transparent while the clock is low, so the enable is steady for the whole high phase
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
