// -----------------------------------------------------------------------------
// completion_queue.sv : core-to-register completion crossing, eight entries
// -----------------------------------------------------------------------------
module completion_queue (
  // Core side
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       completion_valid,
  output logic       completion_ready,
  input  logic [5:0] completion_slot,

  // Register side
  input  logic       reg_clk,
  input  logic       reg_rst,
  output logic       head_valid,
  output logic [5:0] head_slot,
  input  logic       pop
);

  logic [5:0] entry_q [8];
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_sync;
  logic [3:0] read_binary_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       push;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sync_cell #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  assign full              = (write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign completion_ready  = !core_rst && !full;
  assign push              = completion_valid && completion_ready;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push)
      entry_q[write_binary_q[2:0]] <= completion_slot;
  end

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------
  sync_cell #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  assign head_valid       = (read_gray_q != write_gray_sync);
  assign head_slot        = entry_q[read_binary_q[2:0]];
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (pop && head_valid) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
