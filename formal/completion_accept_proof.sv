// -----------------------------------------------------------------------------
// completion_accept_proof.sv : slot_active clears at every completion accept
// -----------------------------------------------------------------------------
module completion_accept_proof
  import rndv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      post_valid,
  input  logic [SLOT_W-1:0]         post_slot,
  input  logic [PEER_W-1:0]         post_peer,
  input  logic [STORE_W-1:0]        post_type,
  input  logic [COUNT_W-1:0]        post_count,
  input  logic [31:0]               post_element_bytes,
  input  logic [ADDR_W-1:0]         post_local,
  input  logic [ADDR_W-1:0]         post_remote,
  input  logic [1:0]                iterator_idle,
  input  logic                      issue_count_valid,
  input  logic [SLOT_W-1:0]         issue_count_slot,
  input  logic                      park_valid,
  input  logic [SECTION_ID_W-1:0]   park_section_id,
  input  logic [CHECKPOINT_W-1:0]   park_checkpoint,
  input  logic [1:0]                park_kind,
  input  logic [COPY_W-1:0]         park_copy,
  input  logic [PEER_W-1:0]         park_peer,
  input  logic                      release_valid,
  input  logic                      release_ready,
  input  logic [SLOT_W-1:0]         release_slot,
  input  logic                      acquire_done,
  input  logic [COPY_W-1:0]         acquire_copy,
  input  logic                      wake_valid,
  input  logic [PEER_W-1:0]         wake_peer,
  input  logic [2*WINDOW_W-1:0]     copy_window,
  input  logic                      completion_ready
);

  // Encodings of the unit's post states
  localparam logic [3:0] POST_IDLE  = 4'd0;
  localparam logic [3:0] POST_CHECK = 4'd1;
  localparam logic [3:0] POST_WRITE = 4'd8;

  localparam int SLOTS = 1 << SLOT_W;

  logic                      post_ready;
  logic [1:0]                grant_valid;
  logic [1:0]                grant_soon;
  logic [SECTION_ID_W-1:0]   grant_section_id;
  logic [PEER_W-1:0]         grant_peer;
  logic [COPY_W-1:0]         grant_copy;
  logic [STORE_W-1:0]        grant_type;
  logic [ADDR_W-1:0]         grant_local;
  logic [ADDR_W-1:0]         grant_remote;
  logic [CHECKPOINT_W-1:0]   grant_checkpoint;
  logic                      park_ready;
  logic                      sections_waiting;
  logic                      acquire_valid;
  logic [PEER_W-1:0]         acquire_peer;
  logic                      drop_valid;
  logic [COPY_W-1:0]         drop_copy;
  logic                      completion_valid;
  logic [SLOT_W-1:0]         completion_slot;
  logic                      busy;

  // Functional mode, since a shift opens every gate
  message_control #(
    .NUM_ITERATORS (2)
  ) u_control (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_slot          (post_slot),
    .post_peer          (post_peer),
    .post_type          (post_type),
    .post_count         (post_count),
    .post_element_bytes (post_element_bytes),
    .post_local         (post_local),
    .post_remote        (post_remote),
    .iterator_idle      (iterator_idle),
    .grant_valid        (grant_valid),
    .grant_soon         (grant_soon),
    .grant_section_id   (grant_section_id),
    .grant_peer         (grant_peer),
    .grant_copy         (grant_copy),
    .grant_type         (grant_type),
    .grant_local        (grant_local),
    .grant_remote       (grant_remote),
    .grant_checkpoint   (grant_checkpoint),
    .issue_count_valid  (issue_count_valid),
    .issue_count_slot   (issue_count_slot),
    .park_valid         (park_valid),
    .park_section_id    (park_section_id),
    .park_checkpoint    (park_checkpoint),
    .park_kind          (park_kind),
    .park_copy          (park_copy),
    .park_peer          (park_peer),
    .park_ready         (park_ready),
    .sections_waiting   (sections_waiting),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_slot       (release_slot),
    .acquire_valid      (acquire_valid),
    .acquire_peer       (acquire_peer),
    .acquire_done       (acquire_done),
    .acquire_copy       (acquire_copy),
    .drop_valid         (drop_valid),
    .drop_copy          (drop_copy),
    .wake_valid         (wake_valid),
    .wake_peer          (wake_peer),
    .copy_window        (copy_window),
    .completion_valid   (completion_valid),
    .completion_ready   (completion_ready),
    .completion_slot    (completion_slot),
    .busy               (busy)
  );

  // ===========================================================================
  // Cycle marker and clock
  // ===========================================================================
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // One step is one rising edge, and the job moves every gated bank onto clk
  // with its gate's enable. The clock is held low so that the enable latches
  // pass the enable of the cycle.
  always_comb
    assume (!clk);

  // ===========================================================================
  // Environment
  // ===========================================================================
  // An issue count belongs to a read of a section that runs, so at least one
  // section of the slot is neither done, nor parked done in the input
  // register, nor still ahead of the post that writes its start checkpoint.
  logic [1:0]  section_open;
  logic [10:0] release_balance;

  always_comb begin
    for (int k = 0; k < 2; k++)
      section_open[k] = !u_control.section_done[{issue_count_slot, 1'(k)}]
                     && !(u_control.parked_valid && u_control.parked_kind == PARK_DONE
                          && u_control.parked_section_id == {issue_count_slot, 2'(k)})
                     && !(u_control.post_state > POST_CHECK && u_control.post_slot_q == issue_count_slot
                          && u_control.post_section <= 2'(k));
  end

  // Reads of the slot still to be released, with the counts in flight
  always_comb begin
    release_balance = {1'b0, u_control.outstanding[release_slot]}
                    + 11'(u_control.count_up[release_slot])
                    - 11'(u_control.count_down[release_slot])
                    + 11'(issue_count_valid && issue_count_slot == release_slot);
  end

  always_comb begin
    if (first)
      assume (rst);

    if (issue_count_valid)
      assume (u_control.slot_active[issue_count_slot] && (|section_open));

    // A park names one of the two sections, which has had its start
    // checkpoint written, is not done and is not in the input register
    if (park_valid) begin
      assume (park_section_id[1] == 1'b0);
      assume (!u_control.section_done[{park_section_id[SECTION_ID_W-1:2], park_section_id[0]}]);
      assume (!(u_control.parked_valid && u_control.parked_section_id == park_section_id));
      assume (!(u_control.post_slot_q == park_section_id[SECTION_ID_W-1:2]
                && (u_control.post_begin
                    || (u_control.post_state > POST_CHECK && u_control.post_section <= park_section_id[1:0]))));
    end

    if (release_valid && release_ready)
      assume (release_balance != '0 && !release_balance[10]);
  end

`ifdef SHORT_MESSAGES
  // Messages of outer count 0 alone and no section traffic, so that a search
  // from reset reaches an accept in about fifty steps
  always_comb begin
    assume (!post_valid || post_count == '0);
    assume (!issue_count_valid && !park_valid && !release_valid && !wake_valid);
  end
`endif

  // ===========================================================================
  // Goal
  // ===========================================================================
  logic [SLOT_W-1:0] offered_slot;
  logic              offered;
  logic              accept;
  logic              accept_q;
  logic [SLOT_W-1:0] accepted_slot;

  assign offered_slot = u_control.completion_slot_q;
  assign offered      = u_control.completion_valid_q;
  assign accept       = offered && completion_ready;

  always_ff @(posedge clk) begin
    accept_q      <= accept;
    accepted_slot <= offered_slot;
  end

  // At an accept the active gate is open and the offered slot still active,
  // and at the edge after it the slot is inactive
  always_comb begin
    if (!first) begin
      accept_gate:   assert (!accept || u_control.active_change);
      accept_active: assert (!accept || u_control.slot_active[offered_slot]);
      accept_clear:  assert (!accept_q || !u_control.slot_active[accepted_slot]);
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================
  // Offered slot
  always_comb begin
    if (!first) begin
      held_active:   assert (!offered || u_control.slot_active[offered_slot]);
      held_finished: assert (!offered || u_control.finished_q[offered_slot]);
      held_done:     assert (!offered || (u_control.section_done[{offered_slot, 1'b0}]
                                          && u_control.section_done[{offered_slot, 1'b1}]));
      held_count:    assert (!offered || (u_control.outstanding[offered_slot] == '0
                                          && !u_control.count_up[offered_slot]
                                          && !u_control.count_down[offered_slot]));
    end
  end

  // Post and park
  always_comb begin
    if (!first) begin
      post_sample:  assert (!(u_control.post_state == POST_CHECK && u_control.slot_active[u_control.post_slot_q])
                            || u_control.post_active);
      post_range:   assert (u_control.post_state <= POST_WRITE
                            && (u_control.post_state == POST_IDLE || u_control.post_section <= 2'd1));
      post_pending: assert (u_control.post_state <= POST_CHECK
                            || !u_control.section_done[{u_control.post_slot_q, 1'b1}]);
      park_pending: assert (!u_control.parked_valid
                            || !u_control.section_done[{u_control.parked_section_id[SECTION_ID_W-1:2],
                                                        u_control.parked_section_id[0]}]);
    end
  end

  // Every slot: a finished flag still valid, and counts in flight
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    localparam logic [SLOT_W-1:0] SLOT = SLOT_W'(s);
    logic all_done;

    assign all_done = u_control.section_done[{SLOT, 1'b0}] && u_control.section_done[{SLOT, 1'b1}];

    always_comb begin
      if (!first) begin
        finished:   assert (!(u_control.finished_q[s] && u_control.slot_active[s])
                            || (all_done && u_control.outstanding[s] == '0
                                && !u_control.count_up[s] && !u_control.count_down[s]));
        count_up:   assert (!u_control.count_up[s] || !all_done);
        count_down: assert (!u_control.count_down[s]
                            || ({1'b0, u_control.outstanding[s]} + 11'(u_control.count_up[s]) != '0));
      end
    end
  end

`ifdef REACH
  // ===========================================================================
  // Reach
  // ===========================================================================
  // An accept of an offer that the queue held back for a cycle or more. It is
  // sought as the counterexample of an assertion, because a bounded cover
  // search on Z3 is far too slow at the fifty steps that such a run needs.
  logic held_back;

  always_ff @(posedge clk)
    held_back <= !rst && offered && !completion_ready;

  always_comb begin
    if (!first)
      accept_after_wait: assert (!(accept && held_back));
  end
`endif

endmodule
