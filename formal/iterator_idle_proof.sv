// -----------------------------------------------------------------------------
// iterator_idle_proof.sv : idle iterator holds every flop at closed edges
// -----------------------------------------------------------------------------
module iterator_idle_proof
  import rndv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      grant_valid,
  input  logic [SECTION_ID_W-1:0]   grant_section_id,
  input  logic [PEER_W-1:0]         grant_peer,
  input  logic [COPY_W-1:0]         grant_copy,
  input  logic [STORE_W-1:0]        grant_type,
  input  logic [ADDR_W-1:0]         grant_local,
  input  logic [ADDR_W-1:0]         grant_remote,
  input  logic [CHECKPOINT_W-1:0]   grant_checkpoint,
  input  logic                      run_ready,
  input  logic                      flush,
  input  logic                      store_read_grant,
  input  logic [127:0]              store_read_data,
  input  logic                      store_read_valid
);

  // Encoding of the unit's idle state
  localparam logic [2:0] STATE_IDLE = 3'd0;

  logic                      iterator_idle;
  logic                      run_valid;
  logic [ADDR_W-1:0]         run_local;
  logic [ADDR_W-1:0]         run_remote;
  logic [RUN_W-1:0]          run_bytes;
  logic                      run_last;
  logic [CHECKPOINT_W-1:0]   run_checkpoint;
  logic [SECTION_ID_W-1:0]   run_section_id;
  logic [PEER_W-1:0]         run_peer;
  logic [COPY_W-1:0]         run_copy;
  logic                      store_read_req;
  logic [STORE_W-1:0]        store_read_addr;
  logic                      busy;

  // Functional mode, since a shift opens every gate
  layout_iterator u_iterator (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .grant_valid      (grant_valid),
    .grant_section_id (grant_section_id),
    .grant_peer       (grant_peer),
    .grant_copy       (grant_copy),
    .grant_type       (grant_type),
    .grant_local      (grant_local),
    .grant_remote     (grant_remote),
    .grant_checkpoint (grant_checkpoint),
    .iterator_idle    (iterator_idle),
    .run_valid        (run_valid),
    .run_ready        (run_ready),
    .run_local        (run_local),
    .run_remote       (run_remote),
    .run_bytes        (run_bytes),
    .run_last         (run_last),
    .run_checkpoint   (run_checkpoint),
    .run_section_id   (run_section_id),
    .run_peer         (run_peer),
    .run_copy         (run_copy),
    .flush            (flush),
    .store_read_req   (store_read_req),
    .store_read_addr  (store_read_addr),
    .store_read_grant (store_read_grant),
    .store_read_data  (store_read_data),
    .store_read_valid (store_read_valid),
    .busy             (busy)
  );

  // ===========================================================================
  // Cycle marker
  // ===========================================================================
  // The unit's flops start free. Only this flop has an initial value, and it
  // is low from the second cycle on, so it holds at every checked edge too.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Enable of the flop hold assertions that the job adds, one for each flop
  (* keep *) logic hold_check;

  assign hold_check = !first;

  // One step is one rising edge, and the job moves every gated bank onto clk
  // with its gate's enable. The clock level then reaches only the enable
  // latches, and it is held low so that they pass the enable of the cycle,
  // as they do through the low phase before a real edge.
  always_comb
    assume (!clk);

  // ===========================================================================
  // First cycle: gate enable low
  // ===========================================================================
  // The gate's enable flop samples busy, grant_soon, store_read_req and the
  // core reset at this cycle's edge, so the edge after it is the first that
  // the gate takes away. grant_soon low leaves no grant in this cycle or the
  // next. The other inputs are free, because this cycle's edge still reaches
  // the unit.
  always_comb begin
    if (first) begin
      assume (busy == 1'b0);
      assume (store_read_req == 1'b0);
      assume (grant_valid == 1'b0);
    end
  end

  // State condition. The idle flag is a copy of the idle state, but a free
  // start state could pair a raised flag with a section in progress. The
  // invariant task proves it from reset, and the unit testbenches assert it.
  always_comb begin
    if (first)
      assume (!u_iterator.iterator_idle || u_iterator.state == STATE_IDLE);
  end

  // ===========================================================================
  // Gated edges: inputs that must meet an open gate are low
  // ===========================================================================
  always_comb begin
    if (!first) begin
      assume (!rst);
      assume (!grant_valid);
      assume (!flush);
      assume (!run_ready);
      assume (!store_read_grant);
      assume (!store_read_valid);
    end
  end

  // The enable stays low, so the gate stays closed
  always_comb begin
    if (!first) begin
      assert (busy == 1'b0);
      assert (store_read_req == 1'b0);
    end
  end

endmodule
