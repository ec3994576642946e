// ----------------------------------------------------------------------
// asap7_icg.v: behavioural clock gate cell for simulation
// ----------------------------------------------------------------------

// Used only by the project's own simulations; sign-off takes the cell
// from the kit's Liberty.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
