// -----------------------------------------------------------------------------
// clock_mux.sv : functional or scan clock select at a domain root
// -----------------------------------------------------------------------------
module clock_mux (
  input  logic clk_main,
  input  logic clk_alt,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_main),
    .A2 (select_n),
    .B1 (clk_alt),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
