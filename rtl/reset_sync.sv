// -----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // These two flops are the only asynchronous resets in the design and are
  // kept out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst = !stage2_q;

endmodule
