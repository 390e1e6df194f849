// -----------------------------------------------------------------------------
// fakeram_256x64.v : behavioural simulation model of the macro
// -----------------------------------------------------------------------------
module fakeram_256x64 (
  output reg [63:0]    rd_out,
  input      [7:0]     addr_in,
  input                we_in,
  input      [63:0]    wd_in,
  input                clk,
  input                ce_in
);

  reg [63:0] memory [0:255];

  // Read data is defined only after a read edge, so anything else drives X
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
