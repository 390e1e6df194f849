// -----------------------------------------------------------------------------
// command_queue.sv : register-to-core command crossing, four entries
// -----------------------------------------------------------------------------
module command_queue
  import rndv_pkg::*;
(
  // Register side
  input  logic                 reg_clk,
  input  logic                 reg_rst,
  input  logic                 push,
  input  logic [COMMAND_W-1:0] push_data,
  output logic                 full,
  output logic [2:0]           space,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst,
  output logic                 command_valid,
  input  logic                 command_ready,
  output logic [COMMAND_W-1:0] command_data
);

  logic [COMMAND_W-1:0] entry_q [4];
  logic [2:0]           write_binary_q;
  logic [2:0]           write_gray_q;
  logic [2:0]           write_binary_next;
  logic [2:0]           write_gray_sync;
  logic [2:0]           read_binary_q;
  logic [2:0]           read_gray_q;
  logic [2:0]           read_binary_next;
  logic [2:0]           read_gray_sync;
  logic [2:0]           read_binary_sync;
  logic [2:0]           used;
  logic                 empty;
  logic                 load;

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------
  assign write_binary_next = write_binary_q + 3'd1;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (push && !full) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Entry storage, read by the core side once the pointer has crossed
  always_ff @(posedge reg_clk) begin
    if (push && !full)
      entry_q[write_binary_q[1:0]] <= push_data;
  end

  sync_cell #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  assign read_binary_sync[2] = read_gray_sync[2];
  assign read_binary_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_binary_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];

  assign used  = write_binary_q - read_binary_sync;
  assign full  = used[2];
  assign space = 3'd4 - used;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sync_cell #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  assign empty            = (read_gray_q == write_gray_sync);
  assign load             = !empty && (!command_valid || command_ready);
  assign read_binary_next = read_binary_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      command_valid <= 1'b0;
    end else begin
      if (load) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (!command_valid || command_ready)
        command_valid <= !empty;
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (load)
      command_data <= entry_q[read_binary_q[1:0]];
  end

endmodule
