// -----------------------------------------------------------------------------
// port_checker.sv : handshake and reset rules at the engine ports
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module port_checker
  import rndv_tb_pkg::*;
(
  input logic         core_clk,
  input logic         reg_clk,
  input logic         core_rst_n,
  input logic         reg_rst_n,
  input logic         reply_valid,
  input logic         reply_ready,
  input logic         readreq_valid,
  input logic         readreq_ready,
  input logic [127:0] readreq_data,
  input logic         hostwr_valid,
  input logic [63:0]  hostwr_addr,
  input logic [63:0]  hostwr_be,
  input logic         descreq_valid,
  input logic         descreq_ready,
  input logic [63:0]  descreq_addr,
  input logic         csr_req,
  input logic         csr_ack
);

  // Reg-domain cycles after reg_rst_n rises before every access must be taken
  localparam int REG_SETTLE = 6;

  // Core cycles after core_rst_n rises within which the walk must end
  localparam int WALK_LIMIT = 1000;


  realtime core_fall;
  realtime reg_fall;
  longint core_high_edges;
  longint walk_edges;
  longint walk_low;
  longint walk_high;
  bit     walk_done;
  bit     held_readreq;
  bit     held_descreq;
  logic [127:0] last_readreq;
  logic [63:0]  last_descreq;
  longint reg_high_edges;
  bit     last_take;
  bit     last_request;
  bit     last_ack;
  longint walk_cycles;

  initial begin
    core_fall = 0.0;
    reg_fall = 0.0;
    core_high_edges = 0;
    walk_edges = 0;
    walk_low = 0;
    walk_high = 0;
    walk_done = 1'b0;
    held_readreq = 1'b0;
    held_descreq = 1'b0;
    last_readreq = '0;
    last_descreq = '0;
    reg_high_edges = 0;
    last_take = 1'b0;
    last_request = 1'b0;
    last_ack = 1'b0;
    walk_cycles = 0;
  end

  // -----------------------------------------------------------------------------
  // Core ports
  // -----------------------------------------------------------------------------
  // The reset pins are asserted asynchronously, so the outputs are checked at
  // every edge by the time since the pin fell, not by edges.
  always @(negedge core_rst_n) core_fall = $realtime;
  always @(negedge reg_rst_n) reg_fall = $realtime;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_high_edges = 0;
      walk_edges = 0;
      walk_done = 1'b0;
      held_readreq = 1'b0;
      held_descreq = 1'b0;
      if ($realtime - core_fall > RESET_CLOSE_NS) begin
        if (reply_ready !== 1'b0) error("ports: reply_ready is not low during a core reset");
        if (readreq_valid !== 1'b0) error("ports: readreq_valid is not low during a core reset");
        if (descreq_valid !== 1'b0) error("ports: descreq_valid is not low during a core reset");
        if (hostwr_valid !== 1'b0) error("ports: hostwr_valid is not low during a core reset");
      end
    end else begin
      core_high_edges++;

      // Nothing opens before the window walk can have ended. A register reset
      // during the walk restarts it, so the walk is counted from its release.
      if (!walk_done) begin
        if (!reg_rst_n) walk_edges = 0;
        else walk_edges++;
        if (walk_edges <= WALK_CYCLES) begin
          if (reply_ready !== 1'b0) error("ports: reply_ready rose before the window walk could end");
          if (readreq_valid !== 1'b0) error("ports: readreq_valid rose before the window walk could end");
          if (descreq_valid !== 1'b0) error("ports: descreq_valid rose before the window walk could end");
        end
        if (reply_ready === 1'b1) begin
          walk_done = 1'b1;
          walk_cycles = core_high_edges;
          if (walk_low == 0 || walk_cycles < walk_low) walk_low = walk_cycles;
          if (walk_cycles > walk_high) walk_high = walk_cycles;
        end
        if (walk_edges == WALK_LIMIT) error("ports: reply_ready never rose after the core reset");
      end

      // Known levels on the handshakes
      if ($isunknown({reply_ready, readreq_valid, hostwr_valid, descreq_valid})) begin
        error("ports: a core handshake output is unknown out of reset");
      end

      // Valid held with stable data until taken
      if (held_readreq) begin
        if (readreq_valid !== 1'b1) error("ports: readreq_valid fell before the transfer");
        else if (readreq_data !== last_readreq) error("ports: readreq_data changed before the transfer");
      end
      held_readreq = readreq_valid && !readreq_ready;
      last_readreq = readreq_data;
      if (held_descreq) begin
        if (descreq_valid !== 1'b1) error("ports: descreq_valid fell before the transfer");
        else if (descreq_addr !== last_descreq) error("ports: descreq_addr changed before the transfer");
      end
      held_descreq = descreq_valid && !descreq_ready;
      last_descreq = descreq_addr;

      // Formats
      if (readreq_valid && readreq_data[127:100] != 28'd0) error("ports: readreq_data bits 127:100 are not zero");
      if (readreq_valid && (readreq_data[76:64] == 13'd0 || readreq_data[76:64] > 13'd4096)) begin
        error($sformatf("ports: read length %0d is outside 1..4096", readreq_data[76:64]));
      end
      if (descreq_valid && descreq_addr[4:0] != 5'd0) error("ports: descreq_addr is not 32-byte aligned");
      if (hostwr_valid && hostwr_addr[5:0] != 6'd0) error("ports: hostwr_addr is not 64-byte aligned");
      if (hostwr_valid && hostwr_be == 64'd0) error("ports: host write with no byte enabled");
    end
  end

  // -----------------------------------------------------------------------------
  // Register port
  // -----------------------------------------------------------------------------
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_high_edges = 0;
      if ($realtime - reg_fall > RESET_CLOSE_NS && csr_ack !== 1'b0) error("ports: csr_ack during a reg reset");
      last_take = 1'b0;
      last_request = 1'b0;
      last_ack = csr_ack;
    end else begin
      reg_high_edges++;
      if ($isunknown(csr_ack)) error("ports: csr_ack is unknown out of reset");
      if (csr_ack === 1'b1 && !last_request) error("ports: csr_ack without an access taken in the cycle before");
      if (last_take && csr_ack !== 1'b1) error("ports: csr_ack did not come one cycle after the access was taken");
      last_request = csr_req && !csr_ack;
      last_take = last_request && reg_high_edges >= REG_SETTLE;
      last_ack = csr_ack;
    end
  end

endmodule
