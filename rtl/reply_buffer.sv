// -----------------------------------------------------------------------------
// reply_buffer.sv : reply beats held while host credits are short
// -----------------------------------------------------------------------------
module reply_buffer
  import rndv_pkg::*;
(
  input  logic             clk,
  input  logic             access_soon,

  input  logic             write,
  input  logic             read,
  input  logic [5:0]       address,
  input  logic [511:0]     write_data,
  input  logic [TAG_W-1:0] write_tag,
  input  logic [11:0]      write_offset,
  input  logic [6:0]       write_bytes,
  input  logic             write_last,
  output logic [511:0]     read_data,

  input  logic [5:0]       head_address,
  output logic [TAG_W-1:0] head_tag,
  output logic [11:0]      head_offset,
  output logic [6:0]       head_bytes,
  output logic             head_last,

  output logic             busy
);

  localparam int DEPTH  = 64;
  localparam int META_W = TAG_W + 20;

  // ---------------------------------------------------------------------------
  // Beat data in two macros side by side
  // ---------------------------------------------------------------------------
  logic enable;

  assign enable = write | read;

  sram_64x256 u_rbuf_lo (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_data[255:0]),
    .rdata (read_data[255:0])
  );

  sram_64x256 u_rbuf_hi (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_data[511:256]),
    .rdata (read_data[511:256])
  );

  // ---------------------------------------------------------------------------
  // Tag, offset, byte count and last flag in flops
  // ---------------------------------------------------------------------------
  logic [META_W-1:0] meta [DEPTH];

  always_ff @(posedge clk) begin
    if (write) begin
      meta[address] <= {write_last, write_bytes, write_offset, write_tag};
    end
  end

  assign {head_last, head_bytes, head_offset, head_tag} = meta[head_address];

  assign busy = access_soon;

endmodule
