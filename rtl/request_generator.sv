// -----------------------------------------------------------------------------
// request_generator.sv : runs cut into windowed reads of up to 4 KiB
// -----------------------------------------------------------------------------
module request_generator
  import rndv_pkg::*;
#(
  parameter int NUM_ITERATORS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  input  logic [NUM_ITERATORS-1:0]              run_valid,
  output logic [NUM_ITERATORS-1:0]              run_ready,
  input  logic [NUM_ITERATORS*ADDR_W-1:0]       run_local,
  input  logic [NUM_ITERATORS*ADDR_W-1:0]       run_remote,
  input  logic [NUM_ITERATORS*RUN_W-1:0]        run_bytes,
  input  logic [NUM_ITERATORS-1:0]              run_last,
  input  logic [NUM_ITERATORS*CHECKPOINT_W-1:0] run_checkpoint,
  input  logic [NUM_ITERATORS*SECTION_ID_W-1:0] run_section_id,
  input  logic [NUM_ITERATORS*PEER_W-1:0]       run_peer,
  input  logic [NUM_ITERATORS*COPY_W-1:0]       run_copy,
  output logic [NUM_ITERATORS-1:0]              flush,

  input  logic                                  alloc_valid,
  input  logic [TAG_W-1:0]                      alloc_tag,
  output logic                                  issue_valid,
  output logic [ENTRY_W-1:0]                    issue_entry,
  output logic [REQUEST_W-1:0]                  issue_request,
  input  logic                                  issue_ready,

  input  logic [NUM_ITERATORS*WINDOW_W-1:0]     copy_window,
  output logic                                  take_valid,
  output logic [COPY_W-1:0]                     take_copy,
  output logic [LEN_W-1:0]                      take_bytes,

  output logic                                  issue_count_valid,
  output logic [SLOT_W-1:0]                     issue_count_slot,
  output logic                                  park_valid,
  output logic [SECTION_ID_W-1:0]               park_section_id,
  output logic [CHECKPOINT_W-1:0]               park_checkpoint,
  output logic [1:0]                            park_kind,
  output logic [COPY_W-1:0]                     park_copy,
  output logic [PEER_W-1:0]                     park_peer,
  input  logic                                  park_ready,
  input  logic                                  sections_waiting,

  output logic                                  busy
);

  localparam int N       = NUM_ITERATORS;
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1;
  localparam int RUNS_W  = $clog2(QUANTUM_RUNS + 1);

  // Address bits 63:12 in four chunks for the 4 KiB step
  localparam int CHUNKS  = 4;
  localparam int CHUNK_W = 13;

  localparam logic [LEN_W-1:0]       READ_MAX  = LEN_W'(MAX_READ);
  localparam logic [RUN_W-1:0]       RUN_STEP  = RUN_W'(MAX_READ);
  localparam logic [CKPT_DONE_W-1:0] DONE_STEP = CKPT_DONE_W'(MAX_READ);

  // ===========================================================================
  // Take stage registers
  // ===========================================================================
  logic                      take_valid_q;
  logic                      take_step;
  logic [INDEX_W-1:0]        take_iterator;
  logic                      take_kill;
  logic                      take_yield;
  logic [ADDR_W-1:0]         take_local;
  logic [ADDR_W-1:0]         take_remote;
  logic [RUN_W-1:0]          take_left;
  logic [LEN_W-1:0]          take_cap;
  logic                      take_fits;
  logic [CKPT_DONE_W-1:0]    take_done;
  logic [CHECKPOINT_W-1:0]   take_checkpoint;
  logic                      take_last;
  logic [SECTION_ID_W-1:0]   take_section;
  logic [PEER_W-1:0]         take_peer;
  logic [COPY_W-1:0]         take_copy_q;

  logic [N-1:0]              flush_q;
  logic [RUNS_W-1:0]         run_count [N];
  logic [INDEX_W-1:0]        last_pick;

  // Issue queue (two entries, head drives the outputs)
  logic [1:0]                queue_count;
  logic                      room_q;

  // ===========================================================================
  // Run selection
  // ===========================================================================
  logic [N-1:0]              candidate;
  logic [N-1:0]              pick;
  logic [INDEX_W-1:0]        pick_index;
  logic [N-1:0]              run_fits;
  logic [LEN_W-1:0]          run_cap [N];

  assign candidate = run_valid & ~flush_q;

  // Round-robin from the iterator after the last pick, as a one-hot word
  always_comb begin
    logic [N-1:0] after;
    logic [N-1:0] first_after;
    logic [N-1:0] first_any;
    for (int i = 0; i < N; i++)
      after[i] = candidate[i] && (INDEX_W'(i) > last_pick);
    first_after = '0;
    first_any   = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (after[i]) begin
        first_after    = '0;
        first_after[i] = 1'b1;
      end
      if (candidate[i]) begin
        first_any    = '0;
        first_any[i] = 1'b1;
      end
    end
    pick = (|after) ? first_after : first_any;
    pick_index = '0;
    for (int i = 0; i < N; i++)
      if (pick[i])
        pick_index = INDEX_W'(i);
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [RUN_W-1:0] bytes;
      bytes       = run_bytes[i*RUN_W +: RUN_W];
      run_fits[i] = (bytes[RUN_W-1:LEN_W] == '0) &&
                    !(bytes[LEN_W-1] && (|bytes[LEN_W-2:0]));
      run_cap[i]  = run_fits[i] ? bytes[LEN_W-1:0] : READ_MAX;
    end
  end

  // Picked run, selected by AND-OR on the one-hot pick
  logic [ADDR_W-1:0]         pick_local;
  logic [ADDR_W-1:0]         pick_remote;
  logic [RUN_W-1:0]          pick_bytes;
  logic [LEN_W-1:0]          pick_cap;
  logic                      pick_fits;
  logic [CHECKPOINT_W-1:0]   pick_checkpoint;
  logic                      pick_last;
  logic [SECTION_ID_W-1:0]   pick_section;
  logic [PEER_W-1:0]         pick_peer;
  logic [COPY_W-1:0]         pick_copy;
  logic                      pick_quantum;

  always_comb begin
    pick_local      = '0;
    pick_remote     = '0;
    pick_bytes      = '0;
    pick_cap        = '0;
    pick_fits       = 1'b0;
    pick_checkpoint = '0;
    pick_last       = 1'b0;
    pick_section    = '0;
    pick_peer       = '0;
    pick_copy       = '0;
    pick_quantum    = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (pick[i]) begin
        pick_local      = pick_local      | run_local[i*ADDR_W +: ADDR_W];
        pick_remote     = pick_remote     | run_remote[i*ADDR_W +: ADDR_W];
        pick_bytes      = pick_bytes      | run_bytes[i*RUN_W +: RUN_W];
        pick_cap        = pick_cap        | run_cap[i];
        pick_fits       = pick_fits       | run_fits[i];
        pick_checkpoint = pick_checkpoint | run_checkpoint[i*CHECKPOINT_W +: CHECKPOINT_W];
        pick_last       = pick_last       | run_last[i];
        pick_section    = pick_section    | run_section_id[i*SECTION_ID_W +: SECTION_ID_W];
        pick_peer       = pick_peer       | run_peer[i*PEER_W +: PEER_W];
        pick_copy       = pick_copy       | run_copy[i*COPY_W +: COPY_W];
        pick_quantum    = pick_quantum    | (run_count[i] == RUNS_W'(QUANTUM_RUNS));
      end
    end
  end

  // ===========================================================================
  // Take stage decisions
  // ===========================================================================
  logic [WINDOW_W-1:0]       window;
  logic                      window_covers;
  logic                      room;
  logic                      attempt;
  logic                      normal;
  logic                      issue_read;
  logic [LEN_W-1:0]          read_bytes;
  logic                      finish;
  logic                      rearm;
  logic                      park_window;
  logic                      park_yield;
  logic                      park_done;
  logic                      park_any;
  logic                      flush_now;
  logic                      take_leaves;
  logic                      load;
  logic                      yield_now;

  always_comb begin
    window = '0;
    for (int copy = 0; copy < NUM_ITERATORS; copy++) begin
      if (take_copy_q == copy[COPY_W-1:0]) begin
        window = copy_window[copy*WINDOW_W +: WINDOW_W];
      end
    end
  end

  assign window_covers = (|window[WINDOW_W-1:LEN_W]) || (window[LEN_W-1:0] >= take_cap);

  assign room        = room_q;
  assign attempt     = take_valid_q && !take_step && room;
  assign normal      = attempt && !take_kill && !take_yield;
  assign issue_read  = normal && (window != '0);
  assign read_bytes  = window_covers ? take_cap : window[LEN_W-1:0];
  assign finish      = issue_read && take_fits && window_covers;
  assign rearm       = issue_read && !take_fits && window_covers;
  assign park_window = normal && !window_covers;
  assign park_yield  = attempt && take_yield && !take_kill;
  assign park_done   = finish && take_last;
  assign park_any    = park_window || park_yield || park_done;

  // The iterator is already idle after its last run, so it is not flushed.
  assign flush_now   = (park_window || park_yield) && !take_last;

  // A run longer than one read stays in the stage, so only a short run, a
  // killed entry or a yield frees the stage for the next run.
  assign take_leaves = attempt && (take_fits || take_kill || take_yield);
  assign load        = (!take_valid_q || take_leaves) && (|candidate);
  assign run_ready   = load ? pick : '0;
  assign yield_now   = pick_quantum && sections_waiting && !pick_last;

  // Rest of a long run after one full read: it fits when the run is at most
  // 8 KiB, and then its low bits are the run's with bit 12 inverted.
  logic             rest_fits;
  logic [LEN_W-1:0] rest_cap;

  assign rest_fits = (take_left[RUN_W-1:LEN_W+1] == '0) &&
                     !(take_left[LEN_W] && (|take_left[LEN_W-1:0]));
  assign rest_cap  = rest_fits ? {~take_left[LEN_W-1], take_left[LEN_W-2:0]} : READ_MAX;

  // 4 KiB steps of the addresses. Each chunk's increment is registered every
  // cycle, and a step only picks, for each chunk, the increment or the old
  // value by the carry into it, which is an AND over the chunks below.
  logic [CHUNK_W-1:0] local_plus  [CHUNKS];
  logic [CHUNK_W-1:0] remote_plus [CHUNKS];
  logic [CHUNKS-1:0]  local_full;
  logic [CHUNKS-1:0]  remote_full;
  logic [CHUNKS-1:0]  local_carry;
  logic [CHUNKS-1:0]  remote_carry;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      local_plus[k]  <= take_local[LEN_W-1 + k*CHUNK_W +: CHUNK_W] + 1'b1;
      remote_plus[k] <= take_remote[LEN_W-1 + k*CHUNK_W +: CHUNK_W] + 1'b1;
      local_full[k]  <= &take_local[LEN_W-1 + k*CHUNK_W +: CHUNK_W];
      remote_full[k] <= &take_remote[LEN_W-1 + k*CHUNK_W +: CHUNK_W];
    end
  end

  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      local_carry[k]  = 1'b1;
      remote_carry[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        local_carry[k]  = local_carry[k] && local_full[j];
        remote_carry[k] = remote_carry[k] && remote_full[j];
      end
    end
  end

  // Window check and take in one cycle on the flop copy
  assign take_valid = normal;
  assign take_copy  = take_copy_q;
  assign take_bytes = take_cap;

  // ===========================================================================
  // Take stage
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid_q <= 1'b0;
      take_kill    <= 1'b0;
    end else if (load) begin
      take_valid_q <= 1'b1;
      take_kill    <= flush_now && (take_iterator == pick_index);
    end else if (attempt && !rearm) begin
      take_valid_q <= 1'b0;
    end
  end

  // Take stage gates
  logic take_run_load;
  logic take_step_load;
  logic clk_take_run;
  logic clk_take_step;

  assign take_run_load  = load && !take_step;
  assign take_step_load = take_step || load;

  clock_gate u_take_run_gate (
    .clk         (clk),
    .enable      (take_run_load),
    .test_enable (test_enable),
    .clk_gated   (clk_take_run)
  );

  clock_gate u_take_step_gate (
    .clk         (clk),
    .enable      (take_step_load),
    .test_enable (test_enable),
    .clk_gated   (clk_take_step)
  );

  // A step and a load never meet: the stage holds a long run during a step
  always_ff @(posedge clk_take_step) begin
    if (take_step) begin
      for (int k = 0; k < CHUNKS; k++) begin
        if (local_carry[k])
          take_local[LEN_W-1 + k*CHUNK_W +: CHUNK_W] <= local_plus[k];
        if (remote_carry[k])
          take_remote[LEN_W-1 + k*CHUNK_W +: CHUNK_W] <= remote_plus[k];
      end
      take_left <= take_left - RUN_STEP;
      take_done <= take_done + DONE_STEP;
      take_cap  <= rest_cap;
      take_fits <= rest_fits;
    end else begin
      take_local  <= pick_local;
      take_remote <= pick_remote;
      take_left   <= pick_bytes;
      take_cap    <= pick_cap;
      take_fits   <= pick_fits;
      take_done   <= pick_checkpoint[CKPT_DONE_LO +: CKPT_DONE_W];
    end
  end

  always_ff @(posedge clk_take_run) begin
    take_iterator   <= pick_index;
    take_yield      <= yield_now;
    take_checkpoint <= pick_checkpoint;
    take_last       <= pick_last;
    take_section    <= pick_section;
    take_peer       <= pick_peer;
    take_copy_q     <= pick_copy;
  end

  // A full read of a long run advances the stage in the following cycle,
  // which keeps the address steps off the window check path.
  always_ff @(posedge clk) begin
    if (rst)
      take_step <= 1'b0;
    else
      take_step <= rearm;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_pick <= INDEX_W'(N - 1);
    else if (load)
      last_pick <= pick_index;
  end

  // Runs per grant for the quantum
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst || (flush_now && take_iterator == INDEX_W'(i)))
        run_count[i] <= '0;
      else if (load && pick[i]) begin
        if (run_last[i])
          run_count[i] <= '0;
        else if (!yield_now && run_count[i] != RUNS_W'(QUANTUM_RUNS))
          run_count[i] <= run_count[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst)
        flush_q[i] <= 1'b0;
      else
        flush_q[i] <= flush_now && take_iterator == INDEX_W'(i);
    end
  end

  assign flush = flush_q;

  // ===========================================================================
  // Issue queue
  // ===========================================================================
  typedef struct packed {
    logic [ADDR_W-1:0]       local_address;
    logic [ADDR_W-1:0]       remote_address;
    logic [LEN_W-1:0]        length;
    logic [SECTION_ID_W-1:0] section_id;
    logic [PEER_W-1:0]       peer;
  } read_t;

  read_t head;
  read_t tail;
  read_t incoming;
  logic  pop;

  assign incoming.local_address  = take_local;
  assign incoming.remote_address = take_remote;
  assign incoming.length         = read_bytes;
  assign incoming.section_id     = take_section;
  assign incoming.peer           = take_peer;

  assign pop = issue_valid && issue_ready && alloc_valid;

  logic [1:0] queue_next;

  assign queue_next = queue_count + 2'(issue_read) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      room_q      <= 1'b1;
    end else begin
      queue_count <= queue_next;
      room_q      <= (queue_next != 2'd2);
    end
  end

  // Queue entry gates
  logic head_from_incoming;
  logic head_load;
  logic tail_load;
  logic clk_head;
  logic clk_tail;

  assign head_from_incoming = issue_read && (queue_count == 2'd0 || (queue_count == 2'd1 && pop));
  assign head_load          = head_from_incoming || (pop && queue_count == 2'd2);
  assign tail_load          = issue_read && ((queue_count == 2'd1 && !pop) || (queue_count == 2'd2 && pop));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .clk_gated   (clk_head)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .clk_gated   (clk_tail)
  );

  always_ff @(posedge clk_head) begin
    head <= head_from_incoming ? incoming : tail;
  end

  always_ff @(posedge clk_tail) begin
    tail <= incoming;
  end

  assign issue_valid = (queue_count != 2'd0);

  assign issue_entry = {{(ENTRY_W-ENT_PEER_LO-PEER_W){1'b0}},
                        head.peer,
                        head.section_id[SECTION_W-1:0],
                        head.section_id[SECTION_ID_W-1:SECTION_W],
                        head.length,
                        head.local_address};

  assign issue_request = {{(REQUEST_W-REQ_ALIGN_LO-6){1'b0}},
                          head.local_address[5:0],
                          head.peer,
                          alloc_tag,
                          head.length,
                          head.remote_address};

  // ===========================================================================
  // Issue count and park outputs
  // ===========================================================================
  logic                      issue_count_valid_q;
  logic [SLOT_W-1:0]         issue_count_slot_q;

  always_ff @(posedge clk) begin
    if (rst)
      issue_count_valid_q <= 1'b0;
    else
      issue_count_valid_q <= issue_read;
    issue_count_slot_q <= take_section[SECTION_ID_W-1:SECTION_W];
  end

  assign issue_count_valid = issue_count_valid_q;
  assign issue_count_slot  = issue_count_slot_q;

  // Two stages: the decision, then the checkpoint's run_done sum
  logic                      park_stage_valid;
  logic [1:0]                park_stage_kind;
  logic [SECTION_ID_W-1:0]   park_stage_section;
  logic [PEER_W-1:0]         park_stage_peer;
  logic [COPY_W-1:0]         park_stage_copy;
  logic [CHECKPOINT_W-1:0]   park_stage_checkpoint;
  logic [CKPT_DONE_W-1:0]    park_stage_done;
  logic [LEN_W-1:0]          park_stage_add;
  logic                      park_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_stage_valid <= 1'b0;
      park_valid_q     <= 1'b0;
    end else begin
      park_stage_valid <= park_any;
      park_valid_q     <= park_stage_valid;
    end
  end

  // Park stage gates
  logic clk_park_stage;
  logic clk_park_output;

  clock_gate u_park_stage_gate (
    .clk         (clk),
    .enable      (park_any),
    .test_enable (test_enable),
    .clk_gated   (clk_park_stage)
  );

  clock_gate u_park_output_gate (
    .clk         (clk),
    .enable      (park_stage_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_park_output)
  );

  always_ff @(posedge clk_park_stage) begin
    if (park_done)
      park_stage_kind <= PARK_DONE;
    else if (park_yield)
      park_stage_kind <= PARK_YIELD;
    else
      park_stage_kind <= PARK_WINDOW;
    park_stage_section    <= take_section;
    park_stage_peer       <= take_peer;
    park_stage_copy       <= take_copy_q;
    park_stage_checkpoint <= take_checkpoint;
    park_stage_done       <= take_done;
    park_stage_add        <= issue_read ? read_bytes : '0;
  end

  always_ff @(posedge clk_park_output) begin
    park_kind       <= park_stage_kind;
    park_section_id <= park_stage_section;
    park_peer       <= park_stage_peer;
    park_copy       <= park_stage_copy;
    park_checkpoint <= park_stage_checkpoint;
    park_checkpoint[CKPT_DONE_LO +: CKPT_DONE_W] <= park_stage_done + CKPT_DONE_W'(park_stage_add);
  end

  assign park_valid = park_valid_q;

  // park_ready is high outside reset, so parks are never held
  always_ff @(posedge clk) begin
    if (!rst && park_valid_q)
      assert (park_ready);
  end

  assign busy = (|run_valid) || take_valid_q || take_step || (queue_count != 2'd0) || park_stage_valid ||
                park_valid_q || issue_count_valid_q || (|flush_q);

endmodule
