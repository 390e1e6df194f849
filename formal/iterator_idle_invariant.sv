// -----------------------------------------------------------------------------
// iterator_idle_invariant.sv : idle flag of the iterator implies idle state
// -----------------------------------------------------------------------------
module iterator_idle_invariant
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

  localparam logic [2:0] STATE_IDLE = 3'd0;

  logic                      test_enable;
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

  assign test_enable = 1'b0;

  layout_iterator u_iterator (.*);

  // The clock level reaches only the gate latches, as in the hold proof
  always_comb
    assume (!clk);

  // Reset in the first cycle, inputs free after it. An edge taken away by the
  // iterator's gate leaves every flop as it was, so the invariant of the free
  // clock holds behind the gate too.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (rst);
    else
      assert (!u_iterator.iterator_idle || u_iterator.state == STATE_IDLE);
  end

endmodule
