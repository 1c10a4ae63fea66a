// Clock gate model for the grow probe build
// A behavioural stand-in for the kit's ICGx1_ASAP7_75t_R, whose own model is
// not read by Verilator: the latch is open while the clock is low.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg latch;
  always @(CLK or ENA or SE) if (!CLK) latch <= ENA | SE;
  assign GCLK = CLK & latch;
endmodule
