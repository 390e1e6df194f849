// -----------------------------------------------------------------------------
// descriptor_model.sv : host descriptor memory answering in request order
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module descriptor_model
  import rndv_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         descreq_valid,
  output logic         descreq_ready,
  input  logic [63:0]  descreq_addr,
  output logic         descrsp_valid,
  output logic [255:0] descrsp_data
);

  // -----------------------------------------------------------------------------
  // Settings, written by the test
  // -----------------------------------------------------------------------------
  int ready_percent = 100;
  int delay_min     = 2;
  int delay_max     = 12;
  int offer_edges   = 0;

  // -----------------------------------------------------------------------------
  // State
  // -----------------------------------------------------------------------------
  int           seed;
  logic [63:0]  random_state;
  longint       cycle;
  logic [255:0] image [MAX_ENTRIES];
  int           entries;
  logic [63:0]  pending_address [$];
  longint       pending_due [$];
  longint       requests;
  longint       responses;
  longint       first_request_cycle;
  longint       last_request_cycle;
  longint       last_response_cycle;
  int           back_to_back;
  int           reset_edges;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_seed("descriptor", seed);
    cycle = 0;
    entries = 0;
    requests = 0;
    responses = 0;
    first_request_cycle = -1;
    last_request_cycle = -1;
    last_response_cycle = -2;
    back_to_back = 0;
    reset_edges = 0;
    pending_address.delete();
    pending_due.delete();
    descreq_ready = 1'b0;
    descrsp_valid = 1'b0;
    descrsp_data = '0;
  end

  function automatic int between(input int low, input int high);
    random_state = random_step(random_state);
    return (high <= low) ? low : low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  task automatic load_image(input string path, input int count);
    for (int index = 0; index < MAX_ENTRIES; index++) image[index] = '0;
    if (count > 0) $readmemh(path, image, 0, count - 1);
    entries = count;
  endtask

  function automatic void take_request(input logic [63:0] address);
    longint due;
    logic [63:0] offset;
    offset = address - DESCRIPTOR_BASE;
    if (address[4:0] != 5'd0) begin
      error($sformatf("descriptor: request address %h is not 32-byte aligned", address));
    end
    if (address < DESCRIPTOR_BASE || offset >= 64'(entries) * 64'd32) begin
      error($sformatf("descriptor: request address %h is outside every LOAD", address));
    end
    due = cycle + longint'(between(delay_min, delay_max));
    if (pending_due.size() != 0 && pending_due[$] > due) due = pending_due[$];
    pending_address.push_back(address);
    pending_due.push_back(due);
    requests++;
    if (first_request_cycle < 0) first_request_cycle = cycle;
    last_request_cycle = cycle;
  endfunction

  // In the first edges of a reset a request may be taken and a stray
  // response is offered. The test calls offer_transfers as the pin falls,
  // which covers the first edge.
  task automatic offer_transfers();
    descreq_ready <= 1'b1;
    descrsp_valid <= 1'b1;
    for (int word = 0; word < 8; word++) descrsp_data[32*word +: 32] <= 32'(between(0, 32'h7FFFFFFE));
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // Responses to requests made before a core reset are dropped
      reset_edges++;
      pending_address.delete();
      pending_due.delete();
      if (reset_edges < offer_edges) begin
        offer_transfers();
      end else begin
        descreq_ready <= 1'b0;
        descrsp_valid <= 1'b0;
      end
    end else begin
      reset_edges = 0;
      if (descreq_valid && descreq_ready) take_request(descreq_addr);
      if (pending_due.size() != 0 && pending_due[0] <= cycle) begin
        logic [63:0] offset;
        offset = (pending_address.pop_front() - DESCRIPTOR_BASE) >> 5;
        void'(pending_due.pop_front());
        descrsp_valid <= 1'b1;
        descrsp_data <= (offset < 64'(MAX_ENTRIES)) ? image[offset[9:0]] : '0;
        if (last_response_cycle == cycle - 1) back_to_back++;
        last_response_cycle = cycle;
        responses++;
      end else begin
        descrsp_valid <= 1'b0;
      end
      descreq_ready <= between(0, 99) < ready_percent;
    end
  end

endmodule
