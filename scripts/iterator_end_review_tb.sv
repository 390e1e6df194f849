// -----------------------------------------------------------------------------
// iterator_end_review_tb.sv : section end of the layout iterator behind its gate
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module iterator_end_review_tb;
  import rndv_pkg::*;

  localparam int LEVELS          = 4;
  localparam int LIST_LIMIT      = 12;
  localparam int RANDOM_SECTIONS = 4000;
  localparam int RUN_WAIT_LIMIT  = 300;
  localparam int IDLE_WAIT_LIMIT = 300;
  localparam int SHOWN_MISSES    = 16;

  localparam logic [ADDR_W-1:0] LOCAL_BASE  = 64'h0000_0061_2480_0000;
  localparam logic [ADDR_W-1:0] REMOTE_BASE = 64'h9000_0000_0440_0000;

  // Unit states, for timing the directed flushes
  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_FIRST = 3'd4;
  localparam logic [2:0] STATE_READY = 3'd5;

  // Run ready policies
  localparam int READY_FIRST  = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LATE   = 2;

  // Flush policies. FLUSH_TAKE flushes two cycles after a run that is not the
  // last is taken, as the request generator does when it parks that run, and
  // the run offered in between may still be taken and killed.
  localparam int FLUSH_NONE  = 0;
  localparam int FLUSH_TAKE  = 1;
  localparam int FLUSH_FIRST = 2;
  localparam int FLUSH_OFFER = 3;
  localparam int FLUSH_IDLE  = 4;

  // Grant policies for the next section
  localparam int GRANT_BACK = 0;
  localparam int GRANT_WAIT = 1;

  // Checkpoints
  localparam int START_ZERO        = 0;
  localparam int START_LAST_DONE   = 1;
  localparam int START_LAST        = 2;
  localparam int START_INSIDE_DONE = 3;
  localparam int START_INSIDE      = 4;
  localparam int START_PARKED      = 5;

  // ===========================================================================
  // Clocks, reset and the iterator's own gate
  // ===========================================================================
  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic grant_soon = 1'b0;
  logic enable_q = 1'b1;
  logic clk_walk;

  always #0.5 clk = ~clk;

  logic                      grant_valid = 1'b0;
  logic [SECTION_ID_W-1:0]   grant_section_id = 'x;
  logic [PEER_W-1:0]         grant_peer = 'x;
  logic [COPY_W-1:0]         grant_copy = 'x;
  logic [STORE_W-1:0]        grant_type = 'x;
  logic [ADDR_W-1:0]         grant_local = 'x;
  logic [ADDR_W-1:0]         grant_remote = 'x;
  logic [CHECKPOINT_W-1:0]   grant_checkpoint = 'x;
  logic                      run_ready = 1'b0;
  logic                      flush = 1'b0;
  logic                      store_read_grant;
  logic [127:0]              store_read_data = 'x;
  logic                      store_read_valid = 1'b0;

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

  // The unit's reset is registered from the core reset, as at the top
  always @(posedge clk) begin
    rst      <= core_reset;
    enable_q <= busy | grant_soon | store_read_req | core_reset;
  end

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .clk_gated   (clk_walk)
  );

  layout_iterator gated (
    .clk              (clk_walk),
    .rst              (rst),
    .test_enable      (scan_en),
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

  // A second copy on the free clock takes the same inputs. Every flop of the
  // gated copy must match it, so an edge that the gate took away from a flop
  // that still had to change shows up as a difference.
  logic                      free_iterator_idle;
  logic                      free_run_valid;
  logic [ADDR_W-1:0]         free_run_local;
  logic [ADDR_W-1:0]         free_run_remote;
  logic [RUN_W-1:0]          free_run_bytes;
  logic                      free_run_last;
  logic [CHECKPOINT_W-1:0]   free_run_checkpoint;
  logic [SECTION_ID_W-1:0]   free_run_section_id;
  logic [PEER_W-1:0]         free_run_peer;
  logic [COPY_W-1:0]         free_run_copy;
  logic                      free_store_read_req;
  logic [STORE_W-1:0]        free_store_read_addr;
  logic                      free_busy;

  layout_iterator free (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .grant_valid      (grant_valid),
    .grant_section_id (grant_section_id),
    .grant_peer       (grant_peer),
    .grant_copy       (grant_copy),
    .grant_type       (grant_type),
    .grant_local      (grant_local),
    .grant_remote     (grant_remote),
    .grant_checkpoint (grant_checkpoint),
    .iterator_idle    (free_iterator_idle),
    .run_valid        (free_run_valid),
    .run_ready        (run_ready),
    .run_local        (free_run_local),
    .run_remote       (free_run_remote),
    .run_bytes        (free_run_bytes),
    .run_last         (free_run_last),
    .run_checkpoint   (free_run_checkpoint),
    .run_section_id   (free_run_section_id),
    .run_peer         (free_run_peer),
    .run_copy         (free_run_copy),
    .flush            (flush),
    .store_read_req   (free_store_read_req),
    .store_read_addr  (free_store_read_addr),
    .store_read_grant (store_read_grant),
    .store_read_data  (store_read_data),
    .store_read_valid (store_read_valid),
    .busy             (free_busy)
  );

  // ===========================================================================
  // Misses and counts
  // ===========================================================================
  int     misses            = 0;
  int     late_idles        = 0;
  int     copy_differences  = 0;
  int     closed_gate_hits  = 0;
  longint cycle             = 0;
  int     sections          = 0;
  int     directed_sections = 0;
  int     runs_taken        = 0;
  int     early_ends        = 0;
  int     early_reads       = 0;
  int     back_grants       = 0;
  int     early_back_grants = 0;
  int     flushes           = 0;
  int     idle_flushes      = 0;
  int     first_flushes     = 0;
  int     offer_flushes     = 0;
  int     early_flushes     = 0;
  int     reads_granted     = 0;
  int     reads_refused     = 0;
  int     scan_edges        = 0;
  int     early_granted     = 0;
  int     end_reads         = 0;
  int     end_outer_reads   = 0;
  int     idle_answers      = 0;
  int     early_edges [int];

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES)
      $display("miss at cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Layout of the current section
  // ===========================================================================
  int          depth;
  logic [1:0]  level_kind   [LEVELS];
  int          level_count  [LEVELS];
  logic [31:0] level_stride [LEVELS];
  logic [31:0] level_displacement [LEVELS][LIST_LIMIT];
  int          block;
  bit          leaf_flag;
  int          outer_end;

  function automatic logic [ADDR_W-1:0] widen(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic int count_of(int level);
    return (level == 0) ? outer_end : level_count[level];
  endfunction

  function automatic bit contiguous_leaf();
    return level_kind[depth-1] == KIND_CONTIGUOUS;
  endfunction

  function automatic logic [ADDR_W-1:0] offset_of(int level, int index);
    if (level_kind[level] == KIND_INDEXED)
      return widen(level_displacement[level][index]);
    return widen(level_stride[level]) * ADDR_W'(index);
  endfunction

  function automatic logic [CKPT_PACKED_W-1:0] packed_of(int index [LEVELS]);
    longint position = 0;
    for (int k = 0; k < depth; k++)
      position = position * count_of(k) + index[k];
    return CKPT_PACKED_W'(position * block);
  endfunction

  function automatic logic [47:0] index_field_of(int index [LEVELS]);
    logic [47:0] field = '0;
    for (int k = 0; k < depth; k++)
      field[12*k +: 12] = 12'(index[k]);
    return field;
  endfunction

  function automatic logic [31:0] random_offset();
    return 32'($urandom_range(0, 32'h7f_ffff)) - 32'h40_0000 + 32'($urandom_range(0, 3) * 8);
  endfunction

  // Small counts keep sections short. An indexed leaf sometimes spans three
  // index words.
  task automatic random_layout();
    depth     = $urandom_range(1, 4);
    block     = $urandom_range(1, 6) == 1 ? $urandom_range(1, 8191) : 64 * $urandom_range(1, 16);
    leaf_flag = $urandom_range(0, 1);
    outer_end = $urandom_range(1, 4);
    for (int k = 0; k < LEVELS; k++) begin
      level_kind[k]   = 2'($urandom_range(0, 3));
      level_count[k]  = $urandom_range(1, 4);
      level_stride[k] = random_offset();
      if (level_kind[k] == KIND_INDEXED && $urandom_range(0, 3) == 0)
        level_count[k] = $urandom_range(5, LIST_LIMIT);
      for (int i = 0; i < LIST_LIMIT; i++)
        level_displacement[k][i] = random_offset();
    end
    if (level_kind[depth-1] == KIND_CONTIGUOUS)
      level_stride[depth-1] = 32'(block);
  endtask

  // Fixed layouts of the directed cases: a vector leaf alone, four levels
  // with indexed outer levels and leaf, and a contiguous leaf under an indexed
  // level, whose run length takes two products
  task automatic fixed_layout(int which);
    for (int k = 0; k < LEVELS; k++) begin
      level_count[k]  = 3;
      level_stride[k] = 32'h0000_2000 * (k + 1);
      for (int i = 0; i < LIST_LIMIT; i++)
        level_displacement[k][i] = 32'h0001_0000 * (i + 1) - 32'h0000_0040 * (k + 3);
    end
    leaf_flag = 1'b1;
    case (which)
      0: begin
        depth         = 1;
        level_kind[0] = KIND_VECTOR;
        outer_end     = 3;
        block         = 256;
      end
      1: begin
        depth          = 4;
        level_kind     = '{KIND_INDEXED, KIND_VECTOR, KIND_INDEXED, KIND_INDEXED};
        level_count[3] = 6;
        outer_end      = 2;
        block          = 128;
      end
      default: begin
        depth           = 2;
        level_kind      = '{KIND_INDEXED, KIND_CONTIGUOUS, KIND_VECTOR, KIND_VECTOR};
        level_count[1]  = 5;
        outer_end       = 3;
        block           = 192;
        level_stride[1] = 32'd192;
      end
    endcase
  endtask

  // ===========================================================================
  // Type store, one half for each section in turn
  // ===========================================================================
  logic [127:0] store [256];
  bit           readable [256];
  int           refuse_percent = 0;
  bit           refuse_now     = 1'b0;

  assign store_read_grant = store_read_req && !refuse_now;

  function automatic logic [STORE_W-1:0] list_base(int half, int level);
    return STORE_W'(half * 8'h80 + 8'h10 + 8'h10 * level);
  endfunction

  function automatic logic [127:0] level_word(int level, int half);
    logic [127:0] word = '0;
    word[LVL_KIND_LO +: 2]        = level_kind[level];
    word[LVL_LEAF_BIT]            = (level == depth - 1) && (depth < LEVELS || leaf_flag);
    word[LVL_INDEX_LO +: STORE_W] = list_base(half, level);
    word[LVL_COUNT_LO +: COUNT_W] = COUNT_W'((level == 0) ? $urandom_range(1, 4095) : level_count[level]);
    word[LVL_STRIDE_LO +: 32]     = level_stride[level];
    word[LVL_BLOCK_LO +: 13]      = 13'(block);
    return word;
  endfunction

  // Up to two words past the leaf may be read, and they hold noise
  task automatic fill_half(int half);
    for (int address = half * 128; address < half * 128 + 128; address++) begin
      store[address]    = {$urandom, $urandom, $urandom, $urandom};
      readable[address] = 1'b0;
    end
    for (int k = 0; k < depth + 2 && k < 6; k++) begin
      if (k < depth)
        store[half * 128 + k] = level_word(k, half);
      readable[half * 128 + k] = 1'b1;
    end
    for (int k = 0; k < depth; k++) begin
      if (level_kind[k] == KIND_INDEXED) begin
        for (int i = 0; i < count_of(k); i++) begin
          store[list_base(half, k) + i / 4][32 * (i % 4) +: 32] = level_displacement[k][i];
          readable[list_base(half, k) + i / 4] = 1'b1;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (store_read_req === 1'b1 && store_read_grant) begin
      store_read_valid <= 1'b1;
      store_read_data  <= store[store_read_addr];
    end else begin
      store_read_valid <= 1'b0;
      store_read_data  <= 'x;
    end
    refuse_now <= $urandom_range(1, 100) <= refuse_percent;
  end

  // ===========================================================================
  // Reference walk
  // ===========================================================================
  typedef struct {
    int                      index [LEVELS];
    logic [ADDR_W-1:0]       local_address;
    logic [ADDR_W-1:0]       remote_address;
    logic [RUN_W-1:0]        bytes;
    int                      full;
    int                      done;
    bit                      last;
    bit                      resumed;
    logic [CHECKPOINT_W-1:0] checkpoint;
  } run_t;

  run_t runs_expected [$];

  function automatic logic [CHECKPOINT_W-1:0] checkpoint_of(int index [LEVELS], int done);
    logic [CHECKPOINT_W-1:0] point = '0;
    point[47:0]                            = index_field_of(index);
    point[CKPT_END0_LO +: 12]              = 12'(outer_end);
    point[CKPT_DONE_LO +: CKPT_DONE_W]     = CKPT_DONE_W'(done);
    point[CKPT_PACKED_LO +: CKPT_PACKED_W] = packed_of(index);
    return point;
  endfunction

  function automatic int full_of(int index [LEVELS]);
    return contiguous_leaf() ? (count_of(depth - 1) - index[depth - 1]) * block : block;
  endfunction

  task automatic plan_runs(int start [LEVELS], int done);
    int index [LEVELS];
    int leaf = depth - 1;
    bit first = 1'b1;
    index = start;
    runs_expected.delete();
    forever begin
      run_t              run;
      int                skip = first ? done : 0;
      logic [ADDR_W-1:0] address = LOCAL_BASE;
      int                k;
      run.last = 1'b1;
      for (k = 0; k < depth; k++) begin
        address = address + offset_of(k, index[k]);
        if (index[k] != count_of(k) - 1 && !(k == leaf && contiguous_leaf()))
          run.last = 1'b0;
      end
      run.index          = index;
      run.full           = full_of(index);
      run.done           = skip;
      run.resumed        = first && done != 0;
      run.local_address  = address + ADDR_W'(skip);
      run.remote_address = REMOTE_BASE + ADDR_W'(packed_of(index)) + ADDR_W'(skip);
      run.bytes          = RUN_W'(run.full - skip);
      run.checkpoint     = checkpoint_of(index, skip);
      runs_expected.push_back(run);
      if (run.last)
        break;

      // Next tuple in packed order
      if (contiguous_leaf())
        index[leaf] = count_of(leaf) - 1;
      k = leaf;
      while (index[k] == count_of(k) - 1) begin
        index[k] = 0;
        k--;
      end
      index[k]++;
      first = 1'b0;
    end
  endtask

  // ===========================================================================
  // Monitor
  // ===========================================================================
  bit     section_open = 1'b0;
  bit     idle_due     = 1'b0;
  bit     flush_due    = 1'b0;
  bit     early_due    = 1'b0;
  bit     early_watch  = 1'b0;
  bit     first_offer  = 1'b1;
  int     early_count  = 0;
  longint last_event   = 0;
  logic [SECTION_ID_W-1:0] section_id;
  logic [PEER_W-1:0]       peer;
  logic [COPY_W-1:0]       copy;

  function automatic void take_run();
    run_t expected;
    if (runs_expected.size() == 0) begin
      miss($sformatf("run at %h taken with no run of the section left", run_local));
      return;
    end
    expected = runs_expected.pop_front();
    if (run_local !== expected.local_address || run_remote !== expected.remote_address ||
        run_bytes !== expected.bytes || run_last !== expected.last)
      miss($sformatf("run %p: local %h remote %h bytes %0d last %b, expected %h %h %0d %b", expected.index,
                     run_local, run_remote, run_bytes, run_last, expected.local_address,
                     expected.remote_address, expected.bytes, expected.last));
    if (run_checkpoint !== expected.checkpoint)
      miss($sformatf("run %p: checkpoint %h, expected %h", expected.index, run_checkpoint,
                     expected.checkpoint));
    if (run_section_id !== section_id || run_peer !== peer || run_copy !== copy)
      miss($sformatf("run %p: section id %h peer %h copy %h, granted %h %h %h", expected.index,
                     run_section_id, run_peer, run_copy, section_id, peer, copy));
    runs_taken++;
    last_event = cycle;
    if (expected.last) begin
      if (gated.request_valid || gated.expect_valid)
        end_reads++;
      if (gated.request_valid && !gated.request_level && gated.request_slot != 2'd3)
        end_outer_reads++;
      section_open = 1'b0;
      idle_due     = 1'b1;
      // A resumed last run taken in the cycle it is first offered is the
      // case of the early end
      if (expected.resumed && first_offer) begin
        early_ends++;
        early_due   = 1'b1;
        early_watch = 1'b1;
        early_count = 0;
      end
    end
  endfunction

  // Flops compared between the two copies
  `define SAME(name) if (gated.name !== free.name) begin \
      copy_differences++; \
      miss($sformatf("gated copy differs in %s: %h, free copy %h", `"name`", gated.name, free.name)); \
    end

  task automatic compare_copies();
    `SAME(state)
    `SAME(iterator_idle)
    `SAME(skip_first)
    `SAME(first_cycle)
    `SAME(sweep_step)
    `SAME(sweep_slot)
    `SAME(step_stride)
    `SAME(length_phase)
    `SAME(run_valid)
    `SAME(run_local)
    `SAME(run_remote)
    `SAME(run_bytes)
    `SAME(run_last)
    `SAME(out_index_field)
    `SAME(out_done)
    `SAME(out_packed)
    `SAME(packed_offset)
    `SAME(remote_address)
    `SAME(run_length)
    `SAME(next_length)
    `SAME(request_valid)
    `SAME(request_level)
    `SAME(request_slot)
    `SAME(request_index)
    `SAME(request_address)
    `SAME(expect_valid)
    `SAME(expect_level)
    `SAME(expect_slot)
    `SAME(expect_index)
    `SAME(load_request_level)
    `SAME(load_capture_level)
    `SAME(level_word_valid)
    `SAME(level_word)
    `SAME(multiply_phase)
    `SAME(multiply_count)
    `SAME(multiplicand)
    `SAME(multiplicand_triple)
    `SAME(multiplier)
    `SAME(product)
    `SAME(product_valid)
    `SAME(section_id)
    `SAME(section_peer)
    `SAME(section_copy)
    `SAME(type_address)
    `SAME(local_base)
    `SAME(outer_end)
    `SAME(outer_final)
    `SAME(resume_done)
    `SAME(depth_minus_one)
    `SAME(block_bytes)
    `SAME(slot_last)
    `SAME(slot_address)
    `SAME(leaf_word)
    `SAME(leaf_word_number)
    `SAME(leaf_word_valid)
    for (int s = 0; s < LEVELS; s++) begin
      `SAME(start_index[s])
      `SAME(slot_indexed[s])
      `SAME(slot_contiguous[s])
      `SAME(slot_index_base[s])
      `SAME(slot_final[s])
      `SAME(slot_stride[s])
      `SAME(slot_index[s])
    end
    for (int s = 0; s < LEVELS - 1; s++) begin
      `SAME(first_displacement[s])
      `SAME(first_valid[s])
      `SAME(next_displacement[s])
      `SAME(next_index[s])
      `SAME(next_valid[s])
    end
    if ({free_iterator_idle, free_run_valid, free_store_read_req, free_busy} !==
        {iterator_idle, run_valid, store_read_req, busy} || free_store_read_addr !== store_read_addr)
      miss("gated copy differs at its handshake outputs");
  endtask

  always @(negedge clk)
    if (!rst)
      compare_copies();

  always @(posedge clk_walk)
    if (scan_en && !enable_q)
      scan_edges++;

  // Idle flag only in the idle state, on both copies, as the idle proof assumes
  assert property (@(posedge clk) disable iff (rst) !gated.iterator_idle || gated.state == STATE_IDLE)
    else miss($sformatf("gated copy idle in state %0d", $sampled(gated.state)));
  assert property (@(posedge clk) disable iff (rst) !free.iterator_idle || free.state == STATE_IDLE)
    else miss($sformatf("free copy idle in state %0d", $sampled(free.state)));

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({iterator_idle, run_valid, store_read_req, busy}))
        miss("unknown handshake output");
      if (busy !== !iterator_idle)
        miss($sformatf("busy %b with iterator_idle %b", busy, iterator_idle));
      if (iterator_idle !== (gated.state == STATE_IDLE) || (iterator_idle && (run_valid || gated.first_cycle)))
        miss($sformatf("iterator_idle %b in state %0d with run_valid %b", iterator_idle, gated.state, run_valid));

      // Inputs other than held handshakes must meet an open gate
      if (enable_q === 1'b0 && (grant_valid || flush || run_ready || store_read_grant || store_read_valid)) begin
        closed_gate_hits++;
        miss($sformatf("input at a closed gate: grant %b flush %b ready %b store grant %b store valid %b",
                       grant_valid, flush, run_ready, store_read_grant, store_read_valid));
      end
      if (grant_valid && flush)
        miss("grant and flush in one cycle");
      if (grant_valid && iterator_idle !== 1'b1)
        miss("grant sent to an iterator that is not idle");
      if (run_ready && !run_valid)
        miss("run ready without a run");

      // Idle in the cycle after the last run and after a flush
      if (idle_due && iterator_idle !== 1'b1) begin
        late_idles++;
        miss($sformatf("iterator not idle in the cycle after its last run%s",
                       early_due ? ", a resumed run taken at its first offer" : ""));
      end
      if (flush_due && (iterator_idle !== 1'b1 || run_valid !== 1'b0))
        miss("iterator not idle with no run in the cycle after a flush");

      // Flushes in and around the cycles of an early end
      if (flush) begin
        if (gated.state == STATE_FIRST)
          first_flushes++;
        if (gated.state == STATE_READY && gated.skip_first)
          offer_flushes++;
        if (early_due)
          early_flushes++;
      end
      idle_due  = 1'b0;
      flush_due = 1'b0;
      early_due = 1'b0;

      // Edges that reach the unit after an early end, until its gate closes
      // or the next grant keeps it open
      if (early_watch) begin
        if (grant_valid) begin
          early_granted++;
          early_watch = 1'b0;
        end else if (enable_q === 1'b1) begin
          early_count++;
        end else begin
          early_edges[early_count]++;
          early_watch = 1'b0;
        end
      end

      // Reads in flight where the resumed last run is taken
      if (gated.state == STATE_READY && gated.skip_first && (&gated.slot_last) && run_ready &&
          (gated.request_valid || gated.expect_valid))
        early_reads++;

      if (section_open && iterator_idle === 1'b1 && !grant_valid && !flush) begin
        miss($sformatf("iterator idle with %0d runs of the section not offered", runs_expected.size()));
        section_open = 1'b0;
      end

      if (flush) begin
        flushes++;
        if (!section_open)
          idle_flushes++;
        section_open = 1'b0;
        flush_due    = 1'b1;
        runs_expected.delete();
      end else if (run_valid === 1'b1 && run_ready) begin
        take_run();
      end
      if (run_valid === 1'b1)
        first_offer = run_ready;
      else
        first_offer = 1'b1;

      if (store_read_valid && iterator_idle === 1'b1)
        idle_answers++;

      if (store_read_req === 1'b1) begin
        if ($isunknown(store_read_addr) || !readable[store_read_addr])
          miss($sformatf("store read of word %h, which holds nothing of the type", store_read_addr));
        if (store_read_grant)
          reads_granted++;
        else
          reads_refused++;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  typedef struct {
    int  start;
    int  ready;
    int  flush;
    int  grant;
    int  wait_cycles;
    int  refuse;
    bit  new_layout;
  } plan_t;

  int   half   = 0;
  run_t parked;
  bit   parked_valid = 1'b0;

  function automatic void random_index(output int index [LEVELS]);
    for (int k = 0; k < LEVELS; k++)
      index[k] = (k < depth) ? $urandom_range(0, count_of(k) - 1) : 0;
  endfunction

  function automatic void last_index(output int index [LEVELS]);
    for (int k = 0; k < LEVELS; k++)
      index[k] = (k < depth) ? count_of(k) - 1 : 0;
    if (contiguous_leaf())
      index[depth - 1] = $urandom_range(0, count_of(depth - 1) - 1);
  endfunction

  // run_done is drawn below the run's full length
  function automatic int random_done(int index [LEVELS], int least);
    int full = full_of(index);
    if (full - 1 <= least)
      return least;
    return $urandom_range(least, full - 1);
  endfunction

  // Grant fields are unknown outside the pulse
  task automatic send_grant(plan_t plan);
    int index [LEVELS];
    int done;

    if (plan.new_layout)
      random_layout();
    half = 1 - half;
    fill_half(half);

    case (plan.start)
      START_ZERO: begin
        for (int k = 0; k < LEVELS; k++)
          index[k] = 0;
        done = 0;
      end
      START_LAST_DONE, START_LAST: begin
        last_index(index);
        done = (plan.start == START_LAST) ? 0 : random_done(index, 1);
      end
      START_PARKED: begin
        index = parked.index;
        done  = random_done(index, parked.done);
      end
      default: begin
        random_index(index);
        done = (plan.start == START_INSIDE) ? 0 : random_done(index, 1);
      end
    endcase
    plan_runs(index, done);

    section_id = SECTION_ID_W'($urandom);
    peer       = PEER_W'($urandom);
    copy       = COPY_W'($urandom);

    grant_valid      = 1'b1;
    grant_soon       = 1'b1;
    grant_section_id = section_id;
    grant_peer       = peer;
    grant_copy       = copy;
    grant_type       = STORE_W'(half * 8'h80);
    grant_local      = LOCAL_BASE;
    grant_remote     = REMOTE_BASE;
    grant_checkpoint = checkpoint_of(index, done);
    section_open     = 1'b1;
    last_event       = cycle;
    sections++;
    @(negedge clk);
    grant_valid      = 1'b0;
    grant_soon       = 1'b0;
    grant_section_id = 'x;
    grant_peer       = 'x;
    grant_copy       = 'x;
    grant_type       = 'x;
    grant_local      = 'x;
    grant_remote     = 'x;
    grant_checkpoint = 'x;
  endtask

  // Walks one section from the cycle after its grant. Returns at the negedge
  // after the section ended and any flush was sent. For a back-to-back grant
  // grant_soon is raised in the cycle that ends the section.
  task automatic walk_section(plan_t plan, bit back);
    int     flush_in = -1;
    bit     offered  = 1'b0;
    bit     ended    = 1'b0;
    refuse_percent = plan.refuse;
    parked_valid   = 1'b0;
    while (!(ended && flush_in < 0)) begin
      run_ready = 1'b0;
      flush     = 1'b0;
      if (flush_in == 0) begin
        flush    = 1'b1;
        flush_in = -1;
        ended    = 1'b1;
        if (back)
          grant_soon = 1'b1;
      end else if (!ended) begin
        if (plan.flush == FLUSH_FIRST && gated.state == STATE_FIRST) begin
          flush        = 1'b1;
          ended        = 1'b1;
          parked       = runs_expected[0];
          parked_valid = 1'b1;
          if (back)
            grant_soon = 1'b1;
        end else if (run_valid) begin
          bit accept;
          case (plan.ready)
            READY_FIRST: accept = 1'b1;
            READY_LATE:  accept = offered && $urandom_range(0, 1);
            default:     accept = $urandom_range(0, 1);
          endcase
          if (plan.flush == FLUSH_OFFER && !offered) begin
            flush        = 1'b1;
            ended        = 1'b1;
            parked       = runs_expected[0];
            parked_valid = 1'b1;
            if (back)
              grant_soon = 1'b1;
          end else if (accept) begin
            run_ready = 1'b1;
            if (run_last) begin
              ended = 1'b1;
              if (plan.flush == FLUSH_IDLE)
                flush_in = 1;
              else if (back)
                grant_soon = 1'b1;
            end else if (plan.flush == FLUSH_TAKE && flush_in < 0 && !parked_valid &&
                         $urandom_range(0, 2) == 0) begin
              flush_in     = 2;
              parked       = runs_expected[0];
              parked_valid = 1'b1;
            end
          end
          offered = 1'b1;
        end
      end
      if (flush_in > 0)
        flush_in--;
      if (cycle - last_event > RUN_WAIT_LIMIT) begin
        miss($sformatf("section stalled with %0d runs not taken", runs_expected.size()));
        section_open = 1'b0;
        ended        = 1'b1;
        flush_in     = -1;
      end
      @(negedge clk);
    end
    run_ready = 1'b0;
    flush     = 1'b0;
  endtask

  // A back-to-back grant goes out in the first cycle the iterator is idle,
  // otherwise grant_soon is raised the cycle before the pulse, after a wait
  task automatic next_grant(plan_t plan, bit back);
    int waited = 0;
    while (iterator_idle !== 1'b1 && waited < IDLE_WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (iterator_idle !== 1'b1) begin
      miss("iterator never idle for a grant");
      return;
    end
    if (back) begin
      back_grants++;
      if (early_watch)
        early_back_grants++;
    end else begin
      grant_soon = 1'b0;
      repeat (plan.wait_cycles) @(negedge clk);
      grant_soon = 1'b1;
      @(negedge clk);
    end
    send_grant(plan);
  endtask

  function automatic plan_t random_plan(bit after_flush);
    plan_t plan;
    int    draw = $urandom_range(0, 99);
    plan.new_layout = !after_flush && $urandom_range(0, 2) != 0;
    if (after_flush && parked_valid)
      plan.start = START_PARKED;
    else if (draw < 40)
      plan.start = START_LAST_DONE;
    else if (draw < 50)
      plan.start = START_LAST;
    else if (draw < 70)
      plan.start = START_INSIDE_DONE;
    else if (draw < 85)
      plan.start = START_INSIDE;
    else
      plan.start = START_ZERO;
    draw        = $urandom_range(0, 99);
    plan.ready  = (draw < 50) ? READY_FIRST : (draw < 85) ? READY_RANDOM : READY_LATE;
    draw        = $urandom_range(0, 99);
    plan.flush  = (draw < 12) ? FLUSH_TAKE : (draw < 15) ? FLUSH_FIRST : (draw < 18) ? FLUSH_OFFER :
                  (draw < 22) ? FLUSH_IDLE : FLUSH_NONE;
    plan.grant       = $urandom_range(0, 9) < 4 ? GRANT_BACK : GRANT_WAIT;
    plan.wait_cycles = $urandom_range(0, 8);
    plan.refuse      = $urandom_range(0, 2) * 33;
    return plan;
  endfunction

  function automatic plan_t directed_plan(int start, int ready, int flush_policy, int grant_policy, int refuse);
    plan_t plan;
    plan.new_layout  = 1'b0;
    plan.start       = start;
    plan.ready       = ready;
    plan.flush       = flush_policy;
    plan.grant       = grant_policy;
    plan.wait_cycles = 5;
    plan.refuse      = refuse;
    return plan;
  endfunction

  // Runs one section after the one before it, then hands its grant policy on
  task automatic section(plan_t plan, ref bit back);
    next_grant(plan, back);
    walk_section(plan, plan.grant == GRANT_BACK);
    back = plan.grant == GRANT_BACK;
  endtask

  // Shift mode while the gate is closed: every edge must reach the unit. The
  // shift loads noise into banks without a reset, and a core reset follows as
  // it does on the chip, because step_stride would otherwise lag the noisy
  // slot_stride behind the closed gate until the next grant.
  task automatic shift_while_idle(int cycles);
    int edges_before = scan_edges;
    repeat (4) @(negedge clk);
    if (enable_q !== 1'b0)
      miss("gate still open before the shift case");
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk);
    scan_en    = 1'b0;
    core_reset = 1'b1;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    repeat (2) @(negedge clk);
    if (scan_edges - edges_before != cycles)
      miss($sformatf("%0d edges reached the unit in %0d shift cycles with its gate closed",
                     scan_edges - edges_before, cycles));
  endtask

  function automatic string histogram(int counts [int]);
    string text = "";
    foreach (counts[value])
      text = {text, $sformatf(" %0dx%0d", counts[value], value)};
    return (text == "") ? " none" : text;
  endfunction

  initial begin
    bit    back;
    plan_t plan;

    back = 1'b0;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    repeat (4) @(negedge clk);

    // Directed cases on the fixed layouts
    for (int which = 0; which < 3; which++) begin
      fixed_layout(which);

      // Resumed last run taken at its first offer, later grant, then back to back
      section(directed_plan(START_LAST_DONE, READY_FIRST, FLUSH_NONE, GRANT_BACK, 0), back);
      section(directed_plan(START_LAST_DONE, READY_FIRST, FLUSH_NONE, GRANT_WAIT, 0), back);
      section(directed_plan(START_LAST_DONE, READY_FIRST, FLUSH_NONE, GRANT_BACK, 33), back);

      // Taken late, and the same run not resumed
      section(directed_plan(START_LAST_DONE, READY_LATE, FLUSH_NONE, GRANT_BACK, 0), back);
      section(directed_plan(START_LAST, READY_FIRST, FLUSH_NONE, GRANT_BACK, 0), back);

      // Flushes in the first state, at the offer and in the first idle cycle
      section(directed_plan(START_LAST_DONE, READY_FIRST, FLUSH_FIRST, GRANT_BACK, 0), back);
      section(directed_plan(START_PARKED, READY_FIRST, FLUSH_OFFER, GRANT_WAIT, 0), back);
      section(directed_plan(START_PARKED, READY_FIRST, FLUSH_IDLE, GRANT_BACK, 0), back);

      // Resumed inside the section, and a flush after a taken run
      section(directed_plan(START_INSIDE_DONE, READY_FIRST, FLUSH_NONE, GRANT_BACK, 33), back);
      section(directed_plan(START_ZERO, READY_FIRST, FLUSH_TAKE, GRANT_BACK, 66), back);
      plan = directed_plan(parked_valid ? START_PARKED : START_LAST_DONE, READY_FIRST, FLUSH_NONE,
                           GRANT_WAIT, 0);
      section(plan, back);

      // Shift mode with the gate closed after an early end
      section(directed_plan(START_LAST_DONE, READY_FIRST, FLUSH_NONE, GRANT_WAIT, 0), back);
      shift_while_idle(5);
      directed_sections = sections;
    end

    // Random sections
    for (int n = 0; n < RANDOM_SECTIONS; n++) begin
      plan = random_plan(parked_valid);
      section(plan, back);
    end
    repeat (20) @(negedge clk);

    $display("edges after the edge of an early end before the gate closed:%s, %0d ends granted before it closed",
             histogram(early_edges), early_granted);
    $display("early ends with a store read in flight: %0d", early_reads);
    $display("last runs taken with a store read in flight: %0d, %0d of them an outer level's request",
             end_reads, end_outer_reads);
    $display("store answers that reached an idle iterator: %0d", idle_answers);
    $display("store reads: %0d granted, %0d refused", reads_granted, reads_refused);

    if (early_ends == 0)
      miss("no early end seen");
    if (early_back_grants == 0)
      miss("no grant in the first idle cycle after an early end");
    if (first_flushes == 0 || offer_flushes == 0 || early_flushes == 0)
      miss($sformatf("flush cases not reached: %0d in the first state, %0d at the resumed offer, %0d after an early end",
                     first_flushes, offer_flushes, early_flushes));
    if (scan_edges == 0)
      miss("no shift edge at a closed gate");

    if (misses == 0) begin
      $display("PASS iterator_end_review: %0d sections (%0d directed), %0d runs, %0d resumed last runs taken at their first offer each idle in the next cycle, %0d grants in the first idle cycle (%0d after such an end), %0d flushes (%0d in the first state, %0d at the resumed offer, %0d after an early end, %0d while idle), %0d store reads refused, %0d shift edges at a closed gate, gated and free copies equal in every cycle, no input at a closed gate",
               sections, directed_sections, runs_taken, early_ends, back_grants, early_back_grants, flushes,
               first_flushes, offer_flushes, early_flushes, idle_flushes, reads_refused, scan_edges);
      $finish;
    end else begin
      $display("FAIL iterator_end_review: %0d misses, %0d late idles, %0d copy differences, %0d inputs at a closed gate, %0d sections (%0d directed), %0d runs, %0d resumed last runs taken at their first offer",
               misses, late_idles, copy_differences, closed_gate_hits, sections, directed_sections, runs_taken,
               early_ends);
      $fatal(1, "iterator_end_review failed");
    end
  end

  initial begin
    #(2000 * (RANDOM_SECTIONS + 100));
    $display("FAIL iterator_end_review: no verdict after %0d cycles, %0d misses", cycle, misses);
    $fatal(1, "iterator_end_review timed out");
  end

endmodule
