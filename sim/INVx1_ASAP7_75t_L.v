// -----------------------------------------------------------------------------
// INVx1_ASAP7_75t_L.v : inverter model for simulation
// -----------------------------------------------------------------------------
module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
