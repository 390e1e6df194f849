// -----------------------------------------------------------------------------
// iterator_idle_tb.sv : idle cycle of the layout iterator at section end
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module iterator_idle_tb;
  import rndv_pkg::*;

  // Layouts, one for each leaf kind
  localparam int LAYOUT_CONTIGUOUS = 0;
  localparam int LAYOUT_VECTOR     = 1;
  localparam int LAYOUT_INDEXED    = 2;
  localparam int LAYOUTS           = 3;
  localparam int LEVELS            = 4;

  localparam logic [STORE_W-1:0] TYPE_ADDRESS [LAYOUTS] = '{8'h20, 8'h28, 8'h30};
  localparam int                 DEPTH        [LAYOUTS] = '{2, 3, 4};
  localparam int                 BLOCK_BYTES  [LAYOUTS] = '{64, 100, 48};
  localparam int                 END_LIMIT    [LAYOUTS] = '{300, 48, 200};

  // Level 0 takes end0 as its count, so the count written for it is unused
  localparam logic [1:0] KIND [LAYOUTS][LEVELS] = '{
    '{KIND_VECTOR,  KIND_CONTIGUOUS, KIND_VECTOR,     KIND_VECTOR},
    '{KIND_INDEXED, KIND_VECTOR,     KIND_VECTOR,     KIND_VECTOR},
    '{KIND_VECTOR,  KIND_INDEXED,    KIND_CONTIGUOUS, KIND_INDEXED}};
  localparam int COUNT [LAYOUTS][LEVELS] = '{
    '{1, 6, 1, 1},
    '{1, 2, 3, 1},
    '{1, 3, 2, 6}};
  localparam logic [31:0] STRIDE [LAYOUTS][LEVELS] = '{
    '{32'h0000_1800, 32'd64,        32'h0,         32'h0},
    '{32'h0,         32'h0000_0400, 32'h0000_0090, 32'h0},
    '{32'hffff_f000, 32'h0,         32'h0000_0200, 32'h0}};
  localparam logic [STORE_W-1:0] LIST_BASE [LAYOUTS][LEVELS] = '{
    '{8'h00, 8'h00, 8'h00, 8'h00},
    '{8'h40, 8'h00, 8'h00, 8'h00},
    '{8'h00, 8'h80, 8'h00, 8'h90}};

  localparam logic [ADDR_W-1:0] LOCAL_BASE  = 64'h0000_0052_7700_0000;
  localparam logic [ADDR_W-1:0] REMOTE_BASE = 64'h4000_0000_0300_0000;

  // Case families
  localparam int FAMILY_RESUMED_SINGLE = 0;
  localparam int FAMILY_FRESH_SINGLE   = 1;
  localparam int FAMILY_RESUMED_MULTI  = 2;
  localparam int FAMILY_EARLY_FLUSH    = 3;
  localparam int FAMILIES              = 4;

  // Flush placements
  localparam int FLUSH_NONE    = 0;
  localparam int FLUSH_OFFERED = 1;
  localparam int FLUSH_TAKEN   = 2;
  localparam int FLUSH_AFTER   = 3;
  localparam int FLUSH_FIRST   = 4;
  localparam int FLUSH_EARLY   = 5;
  localparam int PLACEMENTS    = 6;

  localparam int IDLE_GAP      = 3;
  localparam int WAIT_LIMIT    = 200;
  localparam int SECTION_LIMIT = 400;
  localparam int CYCLE_LIMIT   = 200000;
  localparam int SHOWN_MISSES  = 12;

  string family_names [FAMILIES]     = '{"resumed single run", "fresh single run", "resumed several runs",
                                         "early flush"};
  string placement_names [PLACEMENTS] = '{"no flush", "flush as offered", "flush as taken",
                                          "flush after taken", "flush as the first run is taken",
                                          "flush after the grant"};
  string leaf_names [LAYOUTS]         = '{"contiguous", "vector", "indexed"};

  // ===========================================================================
  // Unit
  // ===========================================================================
  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      test_enable = 1'b0;
  logic                      grant_valid = 1'b0;
  logic [SECTION_ID_W-1:0]   grant_section_id = '0;
  logic [PEER_W-1:0]         grant_peer = '0;
  logic [COPY_W-1:0]         grant_copy = '0;
  logic [STORE_W-1:0]        grant_type = '0;
  logic [ADDR_W-1:0]         grant_local = '0;
  logic [ADDR_W-1:0]         grant_remote = '0;
  logic [CHECKPOINT_W-1:0]   grant_checkpoint = '0;
  logic                      iterator_idle;
  logic                      run_valid;
  logic                      run_ready = 1'b1;
  logic [ADDR_W-1:0]         run_local;
  logic [ADDR_W-1:0]         run_remote;
  logic [RUN_W-1:0]          run_bytes;
  logic                      run_last;
  logic [CHECKPOINT_W-1:0]   run_checkpoint;
  logic [SECTION_ID_W-1:0]   run_section_id;
  logic [PEER_W-1:0]         run_peer;
  logic [COPY_W-1:0]         run_copy;
  logic                      flush = 1'b0;
  logic                      store_read_req;
  logic [STORE_W-1:0]        store_read_addr;
  logic                      store_read_grant;
  logic [127:0]              store_read_data = '0;
  logic                      store_read_valid = 1'b0;
  logic                      busy;

  layout_iterator dut (.*);

  always #0.5 clk = ~clk;

  // Idle flag only in the idle state, as the idle proof assumes
  localparam logic [2:0] STATE_IDLE = 3'd0;

  assert property (@(posedge clk) disable iff (rst) !dut.iterator_idle || dut.state == STATE_IDLE)
    else miss($sformatf("iterator idle in state %0d", $sampled(dut.state)));

  // ===========================================================================
  // Layout
  // ===========================================================================
  typedef int position_t [LEVELS];

  function automatic logic [31:0] displacement(int layout, int level, int element);
    if (layout == LAYOUT_VECTOR)
      return 32'((element * 29) % END_LIMIT[layout] - 20) * 32'h0000_1100 + 32'(element) * 32'h40;
    if (layout == LAYOUT_INDEXED && level == 1)
      case (element)
        0:       return 32'h0000_3000;
        1:       return 32'hffff_e800;
        default: return 32'h0000_0600;
      endcase
    case (element)
      0:       return 32'h0000_0a00;
      1:       return 32'hffff_fa00;
      2:       return 32'h0000_1400;
      3:       return 32'h0000_0100;
      4:       return 32'hffff_e000;
      default: return 32'h0000_02c0;
    endcase
  endfunction

  function automatic int list_length(int layout, int level);
    return (level == 0) ? END_LIMIT[layout] : COUNT[layout][level];
  endfunction

  function automatic int index_words(int count);
    return (count + 3) / 4;
  endfunction

  function automatic logic [127:0] level_word(int layout, int level);
    logic [127:0] word = '0;
    word[LVL_KIND_LO +: 2]        = KIND[layout][level];
    word[LVL_LEAF_BIT]            = (level == DEPTH[layout] - 1);
    word[LVL_INDEX_LO +: STORE_W] = LIST_BASE[layout][level];
    word[LVL_COUNT_LO +: COUNT_W] = COUNT_W'(COUNT[layout][level]);
    word[LVL_STRIDE_LO +: 32]     = STRIDE[layout][level];
    if (level == DEPTH[layout] - 1)
      word[LVL_BLOCK_LO +: 13]    = 13'(BLOCK_BYTES[layout]);
    return word;
  endfunction

  function automatic logic [ADDR_W-1:0] widen(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [ADDR_W-1:0] offset_of(int layout, int level, int element);
    if (KIND[layout][level] == KIND_INDEXED)
      return widen(displacement(layout, level, element));
    return widen(STRIDE[layout][level]) * ADDR_W'(element);
  endfunction

  function automatic bit contiguous_leaf(int layout);
    return KIND[layout][DEPTH[layout] - 1] == KIND_CONTIGUOUS;
  endfunction

  function automatic int run_length(int layout, position_t at);
    int leaf = DEPTH[layout] - 1;
    if (contiguous_leaf(layout))
      return (COUNT[layout][leaf] - at[leaf]) * BLOCK_BYTES[layout];
    return BLOCK_BYTES[layout];
  endfunction

  // ===========================================================================
  // Type store
  // ===========================================================================
  logic [127:0] store [256];
  bit           readable [256];
  int           reads_granted = 0;

  assign store_read_grant = store_read_req;

  function automatic logic [STORE_W-1:0] word_at(logic [STORE_W-1:0] base, int offset);
    return STORE_W'(int'(base) + offset);
  endfunction

  // Words that are never read hold a pattern that no level word or list has
  task automatic fill_store();
    for (int address = 0; address < 256; address++)
      store[address] = {4{32'hdead_5a5a}};

    for (int layout = 0; layout < LAYOUTS; layout++)
      for (int level = 0; level < DEPTH[layout]; level++) begin
        store[word_at(TYPE_ADDRESS[layout], level)] = level_word(layout, level);
        if (KIND[layout][level] == KIND_INDEXED)
          for (int element = 0; element < list_length(layout, level); element++)
            store[word_at(LIST_BASE[layout][level], element / 4)][32 * (element % 4) +: 32] =
              displacement(layout, level, element);
      end
  endtask

  // The granted type's level words, two words past its leaf and its lists
  task automatic open_layout(int layout);
    for (int address = 0; address < 256; address++)
      readable[address] = 1'b0;
    for (int k = 0; k < DEPTH[layout] + 2; k++)
      readable[word_at(TYPE_ADDRESS[layout], k)] = 1'b1;
    for (int level = 0; level < DEPTH[layout]; level++)
      if (KIND[layout][level] == KIND_INDEXED)
        for (int word = 0; word < index_words(list_length(layout, level)); word++)
          readable[word_at(LIST_BASE[layout][level], word)] = 1'b1;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================
  typedef struct {
    int        family;
    int        layout;
    position_t start;
    int        end0;
    int        done;
    int        length;
    int        delay;
    int        placement;
    int        flush_delay;
    bit        next_on_edge;
  } case_t;

  case_t cases [$];
  int    serial = 0;

  function automatic string describe(int number);
    case_t item = cases[number];
    return $sformatf("case %0d, %s leaf, %s, end0 %0d, run_done %0d of %0d, ready after %0d, %s%s, next grant %s",
                     number, leaf_names[item.layout], family_names[item.family], item.end0, item.done,
                     item.length, item.delay, placement_names[item.placement],
                     (item.placement == FLUSH_EARLY) ? $sformatf(" by %0d cycles", item.flush_delay) : "",
                     item.next_on_edge ? "on the idle edge" : "after a gap");
  endfunction

  // Single-run sections are named at their last run, several-run ones one
  // outer element earlier
  function automatic void add_case(int family, int layout, bit several, int fraction, int delay,
                                   int placement, int flush_delay, bit next_on_edge);
    case_t item;
    int    leaf = DEPTH[layout] - 1;
    serial++;
    item.family       = family;
    item.layout       = layout;
    item.delay        = delay;
    item.placement    = placement;
    item.flush_delay  = flush_delay;
    item.next_on_edge = next_on_edge;
    item.end0         = 1 + (serial * 37) % END_LIMIT[layout];
    if (several && item.end0 < 2)
      item.end0 = 2;
    for (int level = 0; level < LEVELS; level++)
      item.start[level] = 0;
    item.start[0] = item.end0 - (several ? 2 : 1);
    for (int level = 1; level <= leaf; level++)
      item.start[level] = several ? serial % COUNT[layout][level] : COUNT[layout][level] - 1;
    if (contiguous_leaf(layout))
      item.start[leaf] = serial % COUNT[layout][leaf];
    item.length = run_length(layout, item.start);
    case (fraction)
      0:       item.done = 0;
      1:       item.done = 1;
      2:       item.done = item.length / 2;
      default: item.done = item.length - 1;
    endcase
    cases.push_back(item);
  endfunction

  function automatic void plan_cases();
    int delays [4]       = '{0, 1, 2, 4};
    int flush_delays [8] = '{1, 2, 3, 5, 8, 13, 20, 27};
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      // Resumed single runs at run_done 1, half and length - 1
      for (int fraction = 1; fraction <= 3; fraction++)
        foreach (delays[d])
          for (int placement = FLUSH_NONE; placement <= FLUSH_AFTER; placement++)
            for (int edge_grant = 1; edge_grant >= 0; edge_grant--)
              if (placement != FLUSH_OFFERED || delays[d] > 0)
                add_case(FAMILY_RESUMED_SINGLE, layout, 1'b0, fraction, delays[d], placement, 0, 1'(edge_grant));

      // References
      foreach (delays[d])
        for (int placement = FLUSH_NONE; placement <= FLUSH_AFTER; placement++)
          for (int edge_grant = 1; edge_grant >= 0; edge_grant--)
            if (placement != FLUSH_OFFERED || delays[d] > 0)
              add_case(FAMILY_FRESH_SINGLE, layout, 1'b0, 0, delays[d], placement, 0, 1'(edge_grant));
      for (int delay = 0; delay <= 2; delay += 2)
        for (int placement = FLUSH_NONE; placement <= FLUSH_FIRST; placement++)
          for (int edge_grant = 1; edge_grant >= 0; edge_grant--)
            if (placement != FLUSH_OFFERED || delay > 0)
              add_case(FAMILY_RESUMED_MULTI, layout, 1'b1, 2, delay, placement, 0, 1'(edge_grant));
      foreach (flush_delays[f])
        for (int fraction = 0; fraction <= 2; fraction += 2)
          add_case(FAMILY_EARLY_FLUSH, layout, 1'b1, fraction, 0, FLUSH_EARLY, flush_delays[f], 1'b1);
    end
  endfunction

  // ===========================================================================
  // Reference walk
  // ===========================================================================
  typedef struct {
    logic [ADDR_W-1:0]       local_address;
    logic [ADDR_W-1:0]       remote_address;
    logic [RUN_W-1:0]        bytes;
    bit                      last;
    logic [CHECKPOINT_W-1:0] checkpoint;
  } run_t;

  run_t runs_expected [$];

  function automatic run_t run_at(int layout, position_t at, int end0, int done);
    run_t                     run;
    int                       leaf = DEPTH[layout] - 1;
    logic [ADDR_W-1:0]        address = LOCAL_BASE;
    longint                   linear = 0;
    logic [CKPT_PACKED_W-1:0] packed_offset;
    bit                       last = (at[0] == end0 - 1);

    for (int level = 0; level <= leaf; level++) begin
      address = address + offset_of(layout, level, at[level]);
      linear  = (level == 0) ? longint'(at[0]) : linear * longint'(COUNT[layout][level]) + longint'(at[level]);
      if (level > 0 && at[level] != COUNT[layout][level] - 1 && !(level == leaf && contiguous_leaf(layout)))
        last = 1'b0;
    end
    packed_offset = CKPT_PACKED_W'(linear * BLOCK_BYTES[layout]);

    run.local_address  = address + ADDR_W'(done);
    run.remote_address = REMOTE_BASE + ADDR_W'(packed_offset) + ADDR_W'(done);
    run.bytes          = RUN_W'(run_length(layout, at) - done);
    run.last           = last;
    run.checkpoint     = '0;
    for (int level = 0; level <= leaf; level++)
      run.checkpoint[12 * level +: 12] = 12'(at[level]);
    run.checkpoint[CKPT_END0_LO +: 12]              = 12'(end0);
    run.checkpoint[CKPT_DONE_LO +: CKPT_DONE_W]     = CKPT_DONE_W'(done);
    run.checkpoint[CKPT_PACKED_LO +: CKPT_PACKED_W] = packed_offset;
    return run;
  endfunction

  // A contiguous leaf finishes its level in one run
  function automatic void expect_section(case_t item);
    position_t at   = item.start;
    int        leaf = DEPTH[item.layout] - 1;
    runs_expected.delete();
    for (int count = 0; count < 100; count++) begin
      int level;
      run_t run = run_at(item.layout, at, item.end0, (count == 0) ? item.done : 0);
      runs_expected.push_back(run);
      if (run.last)
        break;
      level = leaf;
      if (contiguous_leaf(item.layout)) begin
        at[leaf] = 0;
        level    = leaf - 1;
      end
      while (level > 0 && at[level] == COUNT[item.layout][level] - 1) begin
        at[level] = 0;
        level--;
      end
      at[level]++;
    end
  endfunction

  // ===========================================================================
  // Misses and counts
  // ===========================================================================
  int     misses          = 0;
  longint cycle           = 0;
  int     current         = -1;
  int     late_idles      = 0;
  int     late_largest    = 0;
  int     early_idles     = 0;
  int     idle_rises      = 0;
  int     idle_falls      = 0;
  int     runs_taken      = 0;
  int     flushes_busy    = 0;
  int     flushes_idle    = 0;
  int     edge_grants     = 0;
  int     sections        = 0;
  int     resumed_singles = 0;
  int     late_by_family [FAMILIES];
  int     family_sections [FAMILIES];
  int     placement_count [PLACEMENTS];
  int     first_offer_takes = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES)
      $display("miss at cycle %0d, %s: %s", cycle, (current >= 0) ? describe(current) : "before any grant",
               text);
  endfunction

  // ===========================================================================
  // Monitor and store
  // ===========================================================================
  bit     section_open   = 1'b0;
  bit     closed_by_take = 1'b0;
  bit     late_pending   = 1'b0;
  bit     early_seen     = 1'b0;
  bit     stray_seen     = 1'b0;
  bit     run_checked    = 1'b0;
  bit     held_offer     = 1'b0;
  longint grant_cycle    = 0;
  longint close_cycle    = -10;
  int     offered_age    = 0;
  int     section_takes  = 0;

  function automatic void close_section(bit by_take);
    section_open   = 1'b0;
    closed_by_take = by_take;
    close_cycle    = cycle;
    stray_seen     = 1'b0;
  endfunction

  // Every offered cycle is compared with the head of the walk, so a run that
  // changes before it is taken is caught as well
  function automatic void check_offer();
    run_t expected;
    if (runs_expected.size() == 0) begin
      if (!run_checked)
        miss($sformatf("run at %h offered after the section's last run", run_local));
      run_checked = 1'b1;
      return;
    end
    expected = runs_expected[0];
    if (run_checked)
      return;
    if (run_local !== expected.local_address || run_remote !== expected.remote_address ||
        run_bytes !== expected.bytes || run_last !== expected.last) begin
      miss($sformatf("run %0d: local %h remote %h bytes %0d last %b, expected %h %h %0d %b", section_takes,
                     run_local, run_remote, run_bytes, run_last, expected.local_address,
                     expected.remote_address, expected.bytes, expected.last));
      run_checked = 1'b1;
    end else if (run_checkpoint !== expected.checkpoint) begin
      miss($sformatf("run %0d: checkpoint %h, expected %h", section_takes, run_checkpoint, expected.checkpoint));
      run_checked = 1'b1;
    end else if (run_section_id !== grant_section_id || run_peer !== grant_peer || run_copy !== grant_copy) begin
      miss($sformatf("run %0d: section id %h peer %h copy %h, granted %h %h %h", section_takes, run_section_id,
                     run_peer, run_copy, grant_section_id, grant_peer, grant_copy));
      run_checked = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    bit   was_open;
    run_t taken;
    cycle++;
    if (!rst) begin
      if ($isunknown({iterator_idle, busy, run_valid, store_read_req}))
        miss("unknown handshake output");
      if (busy !== !iterator_idle)
        miss($sformatf("busy %b with iterator_idle %b", busy, iterator_idle));

      // Idle against the section state of the cycle before
      if (section_open) begin
        if (cycle == grant_cycle + 1)
          idle_falls++;
        if (iterator_idle === 1'b1 && !early_seen) begin
          early_idles++;
          early_seen = 1'b1;
          miss($sformatf("iterator idle %0d cycles after the grant with %0d runs due", cycle - grant_cycle,
                         runs_expected.size()));
        end
      end else if (cycle == close_cycle + 1) begin
        idle_rises++;
        if (iterator_idle !== 1'b1) begin
          late_idles++;
          late_pending = 1'b1;
          if (current >= 0)
            late_by_family[cases[current].family]++;
          miss($sformatf("iterator busy in the cycle after the %s", closed_by_take ? "last run was taken"
                                                                                    : "flush"));
        end
      end else if (late_pending) begin
        if (iterator_idle === 1'b1) begin
          late_pending = 1'b0;
          if (int'(cycle - close_cycle - 1) > late_largest)
            late_largest = int'(cycle - close_cycle - 1);
        end
      end else if (iterator_idle !== 1'b1 && cycle > close_cycle) begin
        if (!stray_seen)
          miss("iterator busy without a grant");
        stray_seen = 1'b1;
      end

      if (held_offer && run_valid !== 1'b1)
        miss("offered run withdrawn before it was taken");

      // Runs, flush and grant of this cycle
      was_open   = section_open;
      held_offer = 1'b0;
      if (run_valid === 1'b1 && !section_open && cycle > close_cycle) begin
        if (!stray_seen)
          miss($sformatf("run at %h offered with no section open", run_local));
        stray_seen = 1'b1;
      end else if (run_valid === 1'b1) begin
        check_offer();
        if (run_ready === 1'b1 && runs_expected.size() > 0) begin
          taken = runs_expected.pop_front();
          runs_taken++;
          if (offered_age == 0 && taken.last && current >= 0 && cases[current].family == FAMILY_RESUMED_SINGLE)
            first_offer_takes++;
          section_takes++;
          offered_age = 0;
          run_checked = 1'b0;
          if (taken.last)
            close_section(1'b1);
        end else begin
          offered_age++;
          held_offer = !flush;
        end
      end else begin
        offered_age = 0;
      end

      if (flush === 1'b1) begin
        if (grant_valid === 1'b1)
          miss("flush and grant in one cycle");
        if (was_open)
          flushes_busy++;
        else
          flushes_idle++;
        if (section_open)
          close_section(1'b0);
        offered_age = 0;
        run_checked = 1'b0;
        held_offer  = 1'b0;
      end

      if (grant_valid === 1'b1) begin
        if (iterator_idle !== 1'b1)
          miss("grant driven while the iterator is busy");
        if (cycle == close_cycle + 1)
          edge_grants++;
        section_open  = 1'b1;
        grant_cycle   = cycle;
        early_seen    = 1'b0;
        late_pending  = 1'b0;
        run_checked   = 1'b0;
        offered_age   = 0;
        section_takes = 0;
        sections++;
      end

      if (store_read_req === 1'b1) begin
        if ($isunknown(store_read_addr) || !readable[store_read_addr])
          miss($sformatf("store read of word %h, which holds nothing of the type", store_read_addr));
        else
          reads_granted++;
      end
    end

    if (store_read_req === 1'b1 && store_read_grant) begin
      store_read_valid <= 1'b1;
      store_read_data  <= store[store_read_addr];
    end else begin
      store_read_valid <= 1'b0;
      store_read_data  <= {4{32'hdead_5a5a}};
    end
  end

  // ===========================================================================
  // Sequencer, driving at the falling edge
  // ===========================================================================
  int  next_gap = IDLE_GAP;
  bit  stuck    = 1'b0;

  task automatic run_case(int number);
    case_t item = cases[number];
    int    waited = 0;
    int    idle_cycles = 0;
    int    cycles = 0;

    // Grant in the first idle cycle, or after a few idle cycles
    while (waited < WAIT_LIMIT) begin
      if (iterator_idle === 1'b1)
        idle_cycles++;
      if (idle_cycles > next_gap)
        break;
      @(negedge clk);
      waited++;
    end
    if (iterator_idle !== 1'b1) begin
      miss("iterator never idle for the next grant");
      stuck = 1'b1;
      return;
    end

    current = number;
    open_layout(item.layout);
    expect_section(item);
    family_sections[item.family]++;
    placement_count[item.placement]++;
    if (item.family == FAMILY_RESUMED_SINGLE)
      resumed_singles++;

    grant_valid      = 1'b1;
    grant_section_id = SECTION_ID_W'(number * 5 + 3);
    grant_peer       = PEER_W'(number * 11 + 1);
    grant_copy       = COPY_W'(number);
    grant_type       = TYPE_ADDRESS[item.layout];
    grant_local      = LOCAL_BASE;
    grant_remote     = REMOTE_BASE;
    grant_checkpoint = runs_expected[0].checkpoint;
    run_ready        = (item.delay == 0);
    @(negedge clk);
    grant_valid      = 1'b0;
    grant_local      = 'x;
    grant_remote     = 'x;
    grant_checkpoint = 'x;

    // Ready after the case's delay, and the flush where the case places it
    while (section_open && cycles < SECTION_LIMIT) begin
      bit offered      = (run_valid === 1'b1);
      bit last_offered = offered && runs_expected.size() == 1;
      bit ready        = offered ? (offered_age >= item.delay) : (item.delay == 0);
      bit flush_now    = 1'b0;
      case (item.placement)
        FLUSH_OFFERED: if (last_offered && offered_age == 0) begin
          flush_now = 1'b1;
          ready     = 1'b0;
        end
        FLUSH_TAKEN:   flush_now = last_offered && ready;
        FLUSH_FIRST:   flush_now = offered && ready && section_takes == 0 && runs_expected.size() > 1;
        FLUSH_EARLY:   flush_now = (cycle + 1 - grant_cycle == longint'(item.flush_delay));
        default: ;
      endcase
      run_ready = ready;
      flush     = flush_now;
      @(negedge clk);
      cycles++;
    end
    flush = 1'b0;
    if (section_open) begin
      miss($sformatf("section still open after %0d cycles with %0d runs due", cycles, runs_expected.size()));
      stuck = 1'b1;
      return;
    end

    // The iterator is due idle in this cycle, so the flush must change nothing
    if (item.placement == FLUSH_AFTER) begin
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
    end
    next_gap = item.next_on_edge ? 0 : IDLE_GAP;
  endtask

  initial begin
    plan_cases();
    fill_store();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    close_cycle = cycle;
    repeat (3) @(negedge clk);

    foreach (cases[number]) begin
      run_case(number);
      if (stuck)
        break;
    end
    repeat (8) @(negedge clk);

    $display("sections by family: %0d resumed single run, %0d fresh single run, %0d resumed several runs, %0d early flush",
             family_sections[FAMILY_RESUMED_SINGLE], family_sections[FAMILY_FRESH_SINGLE],
             family_sections[FAMILY_RESUMED_MULTI], family_sections[FAMILY_EARLY_FLUSH]);
    $display("sections by flush: %0d none, %0d as offered, %0d as taken, %0d after taken, %0d at the first run, %0d soon after the grant",
             placement_count[FLUSH_NONE], placement_count[FLUSH_OFFERED], placement_count[FLUSH_TAKEN],
             placement_count[FLUSH_AFTER], placement_count[FLUSH_FIRST], placement_count[FLUSH_EARLY]);
    $display("resumed single runs taken in their first offered cycle: %0d", first_offer_takes);
    $display("late idles by family: %0d resumed single run, %0d fresh single run, %0d resumed several runs, %0d early flush",
             late_by_family[FAMILY_RESUMED_SINGLE], late_by_family[FAMILY_FRESH_SINGLE],
             late_by_family[FAMILY_RESUMED_MULTI], late_by_family[FAMILY_EARLY_FLUSH]);
    $display("grants in the first idle cycle: %0d, flushes while busy %0d, while idle %0d, store reads %0d",
             edge_grants, flushes_busy, flushes_idle, reads_granted);

    if (sections != cases.size())
      miss($sformatf("%0d of %0d sections granted", sections, cases.size()));

    if (misses == 0) begin
      $display("PASS iterator_idle: %0d sections, %0d resumed single-run sections, %0d idles checked, %0d busy edges checked, %0d runs taken, %0d flushes while busy, %0d while idle, %0d grants on the idle edge",
               sections, resumed_singles, idle_rises, idle_falls, runs_taken, flushes_busy, flushes_idle,
               edge_grants);
      $finish;
    end else begin
      $display("FAIL iterator_idle: %0d misses, %0d late idles (largest %0d cycles), %0d early idles, %0d sections, %0d resumed single-run sections, %0d idles checked",
               misses, late_idles, late_largest, early_idles, sections, resumed_singles, idle_rises);
      $fatal(1, "iterator_idle failed");
    end
  end

  initial begin
    #(CYCLE_LIMIT);
    $display("FAIL iterator_idle: no verdict after %0d cycles, %0d misses", cycle, misses);
    $fatal(1, "iterator_idle timed out");
  end

endmodule
