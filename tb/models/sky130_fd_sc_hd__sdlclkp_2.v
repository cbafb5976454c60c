// Behavioural view of the kit's clock gate with scan enable, for simulation.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
