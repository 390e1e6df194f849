// -----------------------------------------------------------------------------
// csr_block.sv : register port, command and completion crossings
// -----------------------------------------------------------------------------
module csr_block
  import rndv_pkg::*;
(
  // Register domain
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_cross_rst,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [13:0] csr_word,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic [31:0] default_window,

  // Core domain, ungated clock
  input  logic                 core_clk,
  input  logic                 core_cross_rst,
  output logic                 command_valid,
  input  logic                 command_ready,
  output logic [COMMAND_W-1:0] command_data,
  input  logic                 completion_valid,
  output logic                 completion_ready,
  input  logic [5:0]           completion_slot,
  input  logic                 drop_pulse
);

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [13:0] WORD_ID             = 14'h0;
  localparam logic [13:0] WORD_STATUS         = 14'h1;
  localparam logic [13:0] WORD_DROPPED        = 14'h2;
  localparam logic [13:0] WORD_DEFAULT_WINDOW = 14'h3;
  localparam logic [13:0] WORD_COMMAND_FIRST  = 14'h4;
  localparam logic [13:0] WORD_COMMAND_PUSH   = 14'hB;
  localparam logic [13:0] WORD_COMMAND_SPACE  = 14'hC;
  localparam logic [13:0] WORD_COMPLETION     = 14'hD;

  localparam logic [31:0] ID_VALUE             = 32'h524E_4456;
  localparam logic [31:0] DEFAULT_WINDOW_RESET = 32'h0001_0000;

  logic                 take;
  logic                 write_take;
  logic                 read_take;
  logic                 core_down;
  logic                 needs_core;
  logic                 push_request;
  logic                 push;
  logic                 pop;
  logic                 queue_full;
  logic [2:0]           queue_space;
  logic                 head_valid;
  logic [5:0]           head_slot;
  logic [15:0]          dropped_count;
  logic [31:0]          staging_q [7];
  logic [COMMAND_W-1:0] staged_command;
  logic                 access_lost_q;
  logic                 overflow_q;
  logic [31:0]          read_value;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  assign take          = csr_req && !csr_ack && !reg_rst;
  assign write_take    = take && csr_write;
  assign read_take     = take && !csr_write;
  assign core_down     = reg_cross_rst;

  // Accesses that need the core are dropped while it is in reset
  assign needs_core = (csr_write && csr_word == WORD_COMMAND_PUSH) ||
                      (!csr_write && csr_word == WORD_DROPPED) ||
                      (!csr_write && csr_word == WORD_COMPLETION);

  assign push_request = write_take && csr_word == WORD_COMMAND_PUSH && !core_down;
  assign push         = push_request && !queue_full;
  assign pop          = read_take && csr_word == WORD_COMPLETION && !core_down;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      default_window <= DEFAULT_WINDOW_RESET;
      for (int index = 0; index < 7; index++)
        staging_q[index] <= '0;
    end else if (write_take) begin
      if (csr_word == WORD_DEFAULT_WINDOW)
        default_window <= csr_wdata;
      for (int index = 0; index < 7; index++)
        if (csr_word == WORD_COMMAND_FIRST + 14'(index))
          staging_q[index] <= csr_wdata;
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++)
      staged_command[32*index +: 32] = staging_q[index];
  end

  // Sticky status bits
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      access_lost_q <= 1'b0;
      overflow_q    <= 1'b0;
    end else begin
      if (take && needs_core && core_down)
        access_lost_q <= 1'b1;
      else if (write_take && csr_word == WORD_STATUS && csr_wdata[1])
        access_lost_q <= 1'b0;
      if (push_request && queue_full)
        overflow_q <= 1'b1;
      else if (write_take && csr_word == WORD_STATUS && csr_wdata[4])
        overflow_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    for (int index = 0; index < 7; index++)
      if (csr_word == WORD_COMMAND_FIRST + 14'(index))
        read_value = staging_q[index];
    case (csr_word)
      WORD_ID:             read_value = ID_VALUE;
      WORD_STATUS:         read_value = {27'd0, overflow_q, head_valid, queue_full, access_lost_q, core_down};
      WORD_DROPPED:        read_value = core_down ? 32'd0 : {16'd0, dropped_count};
      WORD_DEFAULT_WINDOW: read_value = default_window;
      WORD_COMMAND_SPACE:  read_value = {29'd0, queue_space};
      // Like DROPPED, reads 0 while the core is in reset as seen here
      WORD_COMPLETION:     read_value = (head_valid && !core_down) ? {1'b1, 25'd0, head_slot} : 32'd0;
      default:             ;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= take;
      if (take)
        csr_rdata <= csr_write ? 32'd0 : read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  command_queue u_command_queue (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_cross_rst),
    .push          (push),
    .push_data     (staged_command),
    .full          (queue_full),
    .space         (queue_space),
    .core_clk      (core_clk),
    .core_rst      (core_cross_rst),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_data  (command_data)
  );

  completion_queue u_completion_queue (
    .core_clk         (core_clk),
    .core_rst         (core_cross_rst),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_slot  (completion_slot),
    .reg_clk          (reg_clk),
    .reg_rst          (reg_cross_rst),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .pop              (pop)
  );

  drop_counter u_drop_counter (
    .core_clk   (core_clk),
    .core_rst   (core_cross_rst),
    .drop_pulse (drop_pulse),
    .reg_clk    (reg_clk),
    .reg_rst    (reg_cross_rst),
    .count      (dropped_count)
  );

endmodule
