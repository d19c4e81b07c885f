module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latched;

  // latch open while CLK is low, so the gate only changes between pulses
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
