// -----------------------------------------------------------------------------
// fakeram_256x64_free.sv : checkpoint macro with free read data
// -----------------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The read data is left undriven, and the proof job makes it a free input
  // in every step, so it covers any content the macro could hold.

endmodule
