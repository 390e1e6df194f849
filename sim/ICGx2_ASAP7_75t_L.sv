// -----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv : integrated clock gate model for simulation
// -----------------------------------------------------------------------------
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  // Enable latch, transparent while the clock is low
  always_latch
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
