// -----------------------------------------------------------------------------
// fakeram_256x128.v : behavioural simulation model of the macro
// -----------------------------------------------------------------------------
module fakeram_256x128 (
  output reg [127:0]   rd_out,
  input      [7:0]     addr_in,
  input                we_in,
  input      [127:0]   wd_in,
  input                clk,
  input                ce_in
);

  reg [127:0] memory [0:255];

  // Read data is defined only after a read edge, so anything else drives X
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {128{1'bx}};
  end

endmodule
