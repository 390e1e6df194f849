// -----------------------------------------------------------------------------
// drop_counter.sv : dropped beat count, Gray coded into register domain
// -----------------------------------------------------------------------------
module drop_counter (
  input  logic core_clk,
  input  logic core_rst,
  input  logic drop_pulse,

  input  logic        reg_clk,
  input  logic        reg_rst,
  output logic [15:0] count
);

  logic [15:0] binary_q;
  logic [15:0] binary_next;
  logic [15:0] gray_q;
  logic [15:0] gray_sync;

  // Core side count
  assign binary_next = binary_q + 16'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      binary_q <= '0;
      gray_q   <= '0;
    end else if (drop_pulse) begin
      binary_q <= binary_next;
      gray_q   <= binary_next ^ (binary_next >> 1);
    end
  end

  // Register side view
  sync_cell #(
    .WIDTH (16)
  ) u_count_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (gray_q),
    .data_out (gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      count[bit_index] = ^(gray_sync >> bit_index);
  end

endmodule
