// -----------------------------------------------------------------------------
// rndv_engine.sv : top whose host write valid is never reset
// -----------------------------------------------------------------------------
module rndv_engine (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [8:0]   reply_tag,
  input  logic [11:0]  reply_offset,
  input  logic [6:0]   reply_bytes,
  input  logic         reply_last,
  input  logic [511:0] reply_data,
  output logic         readreq_valid,
  input  logic         readreq_ready,
  output logic [127:0] readreq_data,
  output logic         hostwr_valid,
  output logic [63:0]  hostwr_addr,
  output logic [63:0]  hostwr_be,
  output logic [511:0] hostwr_data,
  input  logic         hostwr_credit,
  output logic         descreq_valid,
  input  logic         descreq_ready,
  output logic [63:0]  descreq_addr,
  input  logic         descrsp_valid,
  input  logic [255:0] descrsp_data,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  logic core_rst_q;
  logic reg_rst_q;
  logic pending_q;

  always_ff @(posedge core_clk)
    core_rst_q <= !core_rst_n;

  always_ff @(posedge reg_clk)
    reg_rst_q <= !reg_rst_n;

  // Fault: the pending flag has no reset, so hostwr_valid stays unknown
  always_ff @(posedge core_clk)
    pending_q <= pending_q & !hostwr_credit;

  always_ff @(posedge core_clk)
    if (core_rst_q) begin
      reply_ready   <= 1'b0;
      readreq_valid <= 1'b0;
      descreq_valid <= 1'b0;
    end else begin
      reply_ready   <= 1'b1;
      readreq_valid <= 1'b0;
      descreq_valid <= 1'b0;
    end

  assign hostwr_valid = pending_q;

  always_ff @(posedge reg_clk)
    if (reg_rst_q) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_req & !csr_ack;
    end

  assign csr_rdata     = csr_addr == 16'h0000 ? 32'h524E4456 : 32'h0;
  assign scan_out      = '0;
  assign readreq_data  = '0;
  assign hostwr_addr   = '0;
  assign hostwr_be     = '0;
  assign hostwr_data   = reply_data;
  assign descreq_addr  = '0;

endmodule
