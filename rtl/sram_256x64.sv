// -----------------------------------------------------------------------------
// sram_256x64.sv : single-port SRAM wrapper around the fakeram_256x64 macro
// -----------------------------------------------------------------------------
module sram_256x64 (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [63:0]     wdata,
  output logic [63:0]     rdata
);

  logic clk_macro;

  // Macro clock, access cycles only
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .clk_gated   (clk_macro)
  );

  fakeram_256x64 u_macro (
    .clk     (clk_macro),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
