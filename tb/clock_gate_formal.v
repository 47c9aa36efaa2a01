// The kit's clock gate for the solver. The latch is open while CLK is low, so at a rising edge it
// holds the enable of the last low step. It is kept on the solver's global clock, which steps at
// every change of CLK, so that the gated clock depends on no enable of its own step.
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  (* gclk *) wire global_clock;
  reg enable_latched = 1'b0;
  always @(posedge global_clock)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
