// -----------------------------------------------------------------------------
// iterator_prefetch_tb.sv : carry pace and prefetch of the layout iterator
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module iterator_prefetch_tb;
  import rndv_pkg::*;

  // Layouts, each of four levels. Levels 0 and 2 hold one element in all of
  // them, so a run is named by its level 1 and leaf indices.
  localparam int LAYOUT_PREFETCH = 0;
  localparam int LAYOUT_FOLD     = 1;
  localparam int LAYOUT_LEAD     = 2;
  localparam int LAYOUTS         = 3;

  localparam logic [STORE_W-1:0]   TYPE_ADDRESS  [LAYOUTS] = '{8'h20, 8'h28, 8'h30};
  localparam logic [1:0]           OUTER_KIND    [LAYOUTS] = '{KIND_INDEXED, KIND_VECTOR, KIND_INDEXED};
  localparam int                   OUTER_COUNT   [LAYOUTS] = '{40, 60, 40};
  localparam logic [31:0]          OUTER_STRIDE  [LAYOUTS] = '{32'h0, 32'hffff_fd40, 32'h0};
  localparam logic [STORE_W-1:0]   OUTER_BASE    [LAYOUTS] = '{8'h40, 8'h00, 8'h90};
  localparam logic [31:0]          MIDDLE_STRIDE [LAYOUTS] = '{32'h0000_8000, 32'h0000_4000, 32'h0000_2000};
  localparam logic [1:0]           LEAF_KIND     [LAYOUTS] = '{KIND_INDEXED, KIND_CONTIGUOUS, KIND_VECTOR};
  localparam int                   LEAF_COUNT    [LAYOUTS] = '{5, 1, 1};
  localparam logic [31:0]          LEAF_STRIDE   [LAYOUTS] = '{32'h0, 32'd192, 32'h40};
  localparam logic [STORE_W-1:0]   LEAF_BASE     [LAYOUTS] = '{8'h70, 8'h00, 8'h00};
  localparam int                   BLOCK_BYTES   [LAYOUTS] = '{256, 192, 128};

  localparam logic [ADDR_W-1:0] LOCAL_BASE  = 64'h0000_0040_1234_0000;
  localparam logic [ADDR_W-1:0] REMOTE_BASE = 64'h8000_0000_0100_0000;

  // Sections in the order they run
  localparam int SECTION_PREFETCH = 0;
  localparam int SECTION_REFUSED  = 1;
  localparam int SECTION_FOLD     = 2;
  localparam int SECTION_LEAD     = 3;
  localparam int SECTIONS         = 4;

  // A carry into level 1 costs what the leaf's index word change costs, because
  // the level's next displacement is always held by then. Waiting for it adds
  // a request and a data cycle.
  localparam int CARRY_GAP_LIMIT = 4;

  // A vector level 1 over plain levels takes its next element and folds the
  // levels inside it in one cycle, so every run follows the one before.
  localparam int FOLD_GAP_LIMIT = 1;

  // An indexed level 1 over plain levels waits for its next displacement, which
  // is asked for in the cycle after the level takes an element and is held two
  // cycles later. Element 1 is asked for only once the level is next to step,
  // at the first run, which costs the first carry one more cycle.
  localparam int LEAD_GAP_LIMIT       = 3;
  localparam int LEAD_FIRST_GAP_LIMIT = 4;

  localparam int RUN_WAIT_LIMIT = 200;
  localparam int PHASE_LIMIT    = 4000;
  localparam int SHOWN_MISSES   = 12;

  // Gap classes, by the leaf index of the run before the gap
  localparam int GAP_START = 0;
  localparam int GAP_STEP  = 1;
  localparam int GAP_WORD  = 2;
  localparam int GAP_CARRY = 3;
  localparam int CLASSES   = 4;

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
  logic [127:0]              store_read_data = 'x;
  logic                      store_read_valid = 1'b0;
  logic                      busy;

  layout_iterator dut (.*);

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Layout
  // ===========================================================================
  function automatic logic [31:0] outer_displacement(int layout, int element);
    if (layout == LAYOUT_LEAD)
      return 32'((element * 23) % OUTER_COUNT[layout] - 17) * 32'h0002_4000 + 32'(element) * 32'hc0;
    return 32'((element * 37) % OUTER_COUNT[layout] - 20) * 32'h0001_1000 + 32'(element) * 32'h40;
  endfunction

  function automatic logic [31:0] leaf_displacement(int element);
    case (element)
      0:       return 32'h0000_0a00;
      1:       return 32'hffff_fa00;
      2:       return 32'h0000_1400;
      3:       return 32'h0000_0100;
      default: return 32'hffff_e000;
    endcase
  endfunction

  function automatic int index_words(int count);
    return (count + 3) / 4;
  endfunction

  function automatic logic [127:0] level_word(logic [1:0] kind, bit leaf, logic [STORE_W-1:0] index_base,
                                              int count, logic [31:0] stride, int block);
    logic [127:0] word = '0;
    word[LVL_KIND_LO +: 2]         = kind;
    word[LVL_LEAF_BIT]             = leaf;
    word[LVL_INDEX_LO +: STORE_W]  = index_base;
    word[LVL_COUNT_LO +: COUNT_W]  = COUNT_W'(count);
    word[LVL_STRIDE_LO +: 32]      = stride;
    word[LVL_BLOCK_LO +: 13]       = 13'(block);
    return word;
  endfunction

  function automatic logic [ADDR_W-1:0] widen(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [ADDR_W-1:0] local_of(int layout, int outer, int leaf);
    logic [ADDR_W-1:0] outer_offset;
    logic [ADDR_W-1:0] leaf_offset;
    if (OUTER_KIND[layout] == KIND_INDEXED)
      outer_offset = widen(outer_displacement(layout, outer));
    else
      outer_offset = widen(OUTER_STRIDE[layout]) * ADDR_W'(outer);
    if (LEAF_KIND[layout] == KIND_INDEXED)
      leaf_offset = widen(leaf_displacement(leaf));
    else
      leaf_offset = widen(LEAF_STRIDE[layout]) * ADDR_W'(leaf);
    return LOCAL_BASE + outer_offset + leaf_offset;
  endfunction

  function automatic logic [CKPT_PACKED_W-1:0] packed_of(int layout, int outer, int leaf);
    return CKPT_PACKED_W'((outer * LEAF_COUNT[layout] + leaf) * BLOCK_BYTES[layout]);
  endfunction

  function automatic logic [CHECKPOINT_W-1:0] checkpoint_of(int layout, int outer, int leaf, int done);
    logic [CHECKPOINT_W-1:0] point = '0;
    point[CKPT_IDX1_LO +: 12]             = 12'(outer);
    point[CKPT_IDX3_LO +: 12]             = 12'(leaf);
    point[CKPT_END0_LO +: 12]             = 12'd1;
    point[CKPT_DONE_LO +: CKPT_DONE_W]    = CKPT_DONE_W'(done);
    point[CKPT_PACKED_LO +: CKPT_PACKED_W] = packed_of(layout, outer, leaf);
    return point;
  endfunction

  // ===========================================================================
  // Type store
  // ===========================================================================
  logic [127:0] store [256];
  bit           readable [256];
  bit           refusing = 1'b0;
  bit           refuse_now = 1'b0;
  int           reads_granted = 0;
  int           reads_refused = 0;

  assign store_read_grant = store_read_req && !refuse_now;

  function automatic logic [STORE_W-1:0] word_at(logic [STORE_W-1:0] base, int offset);
    return STORE_W'(int'(base) + offset);
  endfunction

  function automatic bit in_list(logic [STORE_W-1:0] address, logic [STORE_W-1:0] base, int count);
    return int'(address) >= int'(base) && int'(address) < int'(base) + index_words(count);
  endfunction

  // Words that are never read hold a pattern that no level word or list has
  task automatic fill_store();
    for (int address = 0; address < 256; address++) begin
      store[address]    = {4{32'hdead_5a5a}};
      readable[address] = 1'b0;
    end

    for (int layout = 0; layout < LAYOUTS; layout++) begin
      store[word_at(TYPE_ADDRESS[layout], 0)] = level_word(KIND_VECTOR, 1'b0, 8'h00, 1, 32'h0100_0000, 0);
      store[word_at(TYPE_ADDRESS[layout], 1)] = level_word(OUTER_KIND[layout], 1'b0, OUTER_BASE[layout],
                                                           OUTER_COUNT[layout], OUTER_STRIDE[layout], 0);
      store[word_at(TYPE_ADDRESS[layout], 2)] = level_word(KIND_VECTOR, 1'b0, 8'h00, 1, MIDDLE_STRIDE[layout], 0);
      store[word_at(TYPE_ADDRESS[layout], 3)] = level_word(LEAF_KIND[layout], 1'b1, LEAF_BASE[layout],
                                                           LEAF_COUNT[layout], LEAF_STRIDE[layout],
                                                           BLOCK_BYTES[layout]);
      if (OUTER_KIND[layout] == KIND_INDEXED)
        for (int element = 0; element < OUTER_COUNT[layout]; element++)
          store[word_at(OUTER_BASE[layout], element / 4)][32 * (element % 4) +: 32] =
            outer_displacement(layout, element);
      if (LEAF_KIND[layout] == KIND_INDEXED)
        for (int element = 0; element < LEAF_COUNT[layout]; element++)
          store[word_at(LEAF_BASE[layout], element / 4)][32 * (element % 4) +: 32] = leaf_displacement(element);
    end
  endtask

  // Only the granted type's words may be read, its four level words and the
  // two past the leaf among them
  task automatic open_layout(int layout);
    for (int address = 0; address < 256; address++)
      readable[address] = 1'b0;
    for (int k = 0; k < 6; k++)
      readable[word_at(TYPE_ADDRESS[layout], k)] = 1'b1;
    if (OUTER_KIND[layout] == KIND_INDEXED)
      for (int word = 0; word < index_words(OUTER_COUNT[layout]); word++)
        readable[word_at(OUTER_BASE[layout], word)] = 1'b1;
    if (LEAF_KIND[layout] == KIND_INDEXED)
      for (int word = 0; word < index_words(LEAF_COUNT[layout]); word++)
        readable[word_at(LEAF_BASE[layout], word)] = 1'b1;
  endtask

  // ===========================================================================
  // Misses and counts
  // ===========================================================================
  int     misses        = 0;
  longint cycle         = 0;
  int     runs_taken    = 0;
  int     carries [SECTIONS];
  int     bounded [SECTIONS];
  int     bounded_max [SECTIONS];
  int     outer_reads   = 0;
  int     leaf_reads    = 0;
  int     level_reads   = 0;
  int     sections      = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES)
      $display("miss at cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Reference walk
  // ===========================================================================
  typedef struct {
    int                      outer;
    int                      leaf;
    logic [ADDR_W-1:0]       local_address;
    logic [ADDR_W-1:0]       remote_address;
    logic [RUN_W-1:0]        bytes;
    bit                      last;
    logic [CHECKPOINT_W-1:0] checkpoint;
  } run_t;

  run_t runs_expected [$];
  int   gaps [SECTIONS][CLASSES][int];
  int   outer_read_offsets [SECTIONS][int];
  string class_names [CLASSES] = '{"grant to first run", "leaf step in a word", "leaf word change",
                                   "carry into level 1"};
  string section_names [SECTIONS] = '{"indexed level 1 over an indexed leaf",
                                      "the same with refused reads, resumed",
                                      "vector level 1 over plain levels",
                                      "indexed level 1 over plain levels"};

  // Layout, section id, peer and copy of the current grant
  int                      layout = LAYOUT_PREFETCH;
  logic [SECTION_ID_W-1:0] section_id;
  logic [PEER_W-1:0]       peer;
  logic [COPY_W-1:0]       copy;

  // A contiguous leaf yields the rest of its level as one run
  task automatic expect_section(int outer, int leaf, int done);
    bit contiguous = (LEAF_KIND[layout] == KIND_CONTIGUOUS);
    runs_expected.delete();
    for (int i = outer; i < OUTER_COUNT[layout]; i++)
      for (int j = (i == outer ? leaf : 0); j < LEAF_COUNT[layout]; j++) begin
        run_t run;
        int   skip   = (i == outer && j == leaf) ? done : 0;
        int   blocks = contiguous ? LEAF_COUNT[layout] - j : 1;
        run.outer          = i;
        run.leaf           = j;
        run.local_address  = local_of(layout, i, j) + ADDR_W'(skip);
        run.remote_address = REMOTE_BASE + ADDR_W'(packed_of(layout, i, j)) + ADDR_W'(skip);
        run.bytes          = RUN_W'(blocks * BLOCK_BYTES[layout] - skip);
        run.last           = (i == OUTER_COUNT[layout] - 1 && (contiguous || j == LEAF_COUNT[layout] - 1));
        run.checkpoint     = checkpoint_of(layout, i, j, skip);
        runs_expected.push_back(run);
        if (contiguous)
          break;
      end
  endtask

  // ===========================================================================
  // Monitor and store
  // ===========================================================================
  int     phase        = 0;
  bit     section_open = 1'b0;
  bit     idle_due     = 1'b0;
  longint grant_cycle  = 0;
  longint first_take   = 0;
  longint last_take    = 0;
  int     section_cycles [SECTIONS];
  longint carry_start  = -1;
  int     last_leaf    = -1;

  function automatic void take_run();
    run_t expected;
    int   gap = int'(cycle - last_take);
    int   gap_class;
    int   limit;

    if (runs_expected.size() == 0) begin
      miss($sformatf("run at %h taken after the section's last run", run_local));
      return;
    end
    expected = runs_expected.pop_front();

    if (run_local !== expected.local_address || run_remote !== expected.remote_address ||
        run_bytes !== expected.bytes || run_last !== expected.last)
      miss($sformatf("run (%0d, %0d): local %h remote %h bytes %0d last %b, expected %h %h %0d %b",
                     expected.outer, expected.leaf, run_local, run_remote, run_bytes, run_last,
                     expected.local_address, expected.remote_address, expected.bytes, expected.last));
    if (run_checkpoint !== expected.checkpoint)
      miss($sformatf("run (%0d, %0d): checkpoint %h, expected %h", expected.outer, expected.leaf,
                     run_checkpoint, expected.checkpoint));
    if (run_section_id !== section_id || run_peer !== peer || run_copy !== copy)
      miss($sformatf("run (%0d, %0d): section id %h peer %h copy %h, granted %h %h %h", expected.outer,
                     expected.leaf, run_section_id, run_peer, run_copy, section_id, peer, copy));

    if (last_leaf < 0) begin
      gap_class  = GAP_START;
      gap        = int'(cycle - grant_cycle);
      first_take = cycle;
    end else if (last_leaf == LEAF_COUNT[layout] - 1 || LEAF_KIND[layout] == KIND_CONTIGUOUS) begin
      gap_class = GAP_CARRY;
    end else if (LEAF_KIND[layout] == KIND_INDEXED && last_leaf % 4 == 3) begin
      gap_class = GAP_WORD;
    end else begin
      gap_class = GAP_STEP;
    end
    gaps[phase][gap_class][gap]++;
    if (gap_class == GAP_CARRY)
      carries[phase]++;

    // Bound of the gap, 0 where none applies
    limit = 0;
    case (phase)
      SECTION_PREFETCH: if (gap_class == GAP_CARRY) limit = CARRY_GAP_LIMIT;
      SECTION_FOLD:     if (gap_class != GAP_START) limit = FOLD_GAP_LIMIT;
      SECTION_LEAD: begin
        if (gap_class == GAP_CARRY && carries[phase] == 1)
          limit = LEAD_FIRST_GAP_LIMIT;
        else if (gap_class == GAP_CARRY)
          limit = LEAD_GAP_LIMIT;
      end
      default: ;
    endcase

    // The first carry of the lead section has a bound of its own
    if (limit > 0 && !(phase == SECTION_LEAD && carries[phase] == 1)) begin
      bounded[phase]++;
      if (gap > bounded_max[phase])
        bounded_max[phase] = gap;
    end
    if (limit > 0 && gap > limit)
      miss($sformatf("carry into element %0d of level 1 took %0d cycles, limit %0d in section %0d",
                     expected.outer, gap, limit, phase));

    if (expected.leaf == LEAF_COUNT[layout] - 1 || LEAF_KIND[layout] == KIND_CONTIGUOUS)
      carry_start = cycle;
    last_leaf = expected.leaf;
    last_take = cycle;
    runs_taken++;
    if (expected.last) begin
      section_cycles[phase] = int'(cycle - first_take);
      section_open = 1'b0;
      idle_due     = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({iterator_idle, run_valid, store_read_req, busy}))
        miss("unknown handshake output");
      if (busy !== !iterator_idle)
        miss($sformatf("busy %b with iterator_idle %b", busy, iterator_idle));
      if (idle_due && iterator_idle !== 1'b1)
        miss("iterator not idle in the cycle after its last run");
      idle_due = 1'b0;
      if (section_open && iterator_idle === 1'b1 && !grant_valid && cycle > grant_cycle + 1) begin
        miss($sformatf("iterator idle with %0d runs of the section not offered", runs_expected.size()));
        section_open = 1'b0;
      end

      if (run_valid === 1'b1 && run_ready)
        take_run();

      if (store_read_req === 1'b1) begin
        if ($isunknown(store_read_addr) || !readable[store_read_addr])
          miss($sformatf("store read of word %h, which holds nothing of the type", store_read_addr));
        if (store_read_grant) begin
          reads_granted++;
          if (OUTER_KIND[layout] == KIND_INDEXED &&
              in_list(store_read_addr, OUTER_BASE[layout], OUTER_COUNT[layout])) begin
            outer_reads++;
            if (carry_start >= 0)
              outer_read_offsets[phase][int'(cycle - carry_start)]++;
          end else if (LEAF_KIND[layout] == KIND_INDEXED &&
                       in_list(store_read_addr, LEAF_BASE[layout], LEAF_COUNT[layout])) begin
            leaf_reads++;
          end else begin
            level_reads++;
          end
        end else begin
          reads_refused++;
        end
      end
    end

    if (store_read_req === 1'b1 && store_read_grant) begin
      store_read_valid <= 1'b1;
      store_read_data  <= store[store_read_addr];
    end else begin
      store_read_valid <= 1'b0;
      store_read_data  <= 'x;
    end
    refuse_now <= refusing && ($urandom_range(0, 2) == 0);
  end

  // ===========================================================================
  // Sections
  // ===========================================================================
  task automatic grant(int with_layout, int outer, int leaf, int done, logic [SECTION_ID_W-1:0] id,
                       logic [PEER_W-1:0] to_peer, logic [COPY_W-1:0] with_copy);
    int waited = 0;
    while (iterator_idle !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (iterator_idle !== 1'b1)
      miss("iterator never idle for a grant");

    layout = with_layout;
    open_layout(layout);
    expect_section(outer, leaf, done);
    section_id  = id;
    peer        = to_peer;
    copy        = with_copy;
    last_leaf   = -1;
    carry_start = -1;

    grant_valid      = 1'b1;
    grant_section_id = id;
    grant_peer       = to_peer;
    grant_copy       = with_copy;
    grant_type       = TYPE_ADDRESS[layout];
    grant_local      = LOCAL_BASE;
    grant_remote     = REMOTE_BASE;
    grant_checkpoint = checkpoint_of(layout, outer, leaf, done);
    grant_cycle      = cycle + 1;
    section_open     = 1'b1;
    sections++;
    @(negedge clk);
    grant_valid      = 1'b0;
    grant_checkpoint = 'x;
    grant_local      = 'x;
    grant_remote     = 'x;
  endtask

  // A section that stalls or outlasts its limit ends with one miss
  task automatic finish(string name);
    int cycles = 0;
    while (section_open && cycles < PHASE_LIMIT && cycle - last_take < RUN_WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (section_open) begin
      miss($sformatf("%s ended early with %0d runs not offered", name, runs_expected.size()));
      section_open = 1'b0;
    end
    repeat (10) @(negedge clk);
  endtask

  function automatic string distribution(int histogram [int]);
    string text = "";
    foreach (histogram[gap])
      text = {text, $sformatf(" %0dx%0d", histogram[gap], gap)};
    return (text == "") ? " none" : text;
  endfunction

  // Carries each section must show
  function automatic void count_carries(int section, int expected);
    if (carries[section] == 0)
      miss($sformatf("no carry into level 1 seen in section %0d", section));
    else if (carries[section] != expected)
      miss($sformatf("%0d carries into level 1 in section %0d, expected %0d", carries[section], section,
                     expected));
  endfunction

  initial begin
    fill_store();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Every store read granted, start checkpoint
    phase = SECTION_PREFETCH;
    grant(LAYOUT_PREFETCH, 0, 0, 0, 8'h15, 8'h2c, 2'd1);
    last_take = cycle;
    finish("section with every read granted");

    // Reads refused one cycle in three, resumed inside an element
    phase    = SECTION_REFUSED;
    refusing = 1'b1;
    grant(LAYOUT_PREFETCH, 6, 3, 40, 8'h26, 8'h31, 2'd2);
    last_take = cycle;
    finish("section with refused reads");
    refusing = 1'b0;

    // Vector level 1 over plain levels and a contiguous leaf
    phase = SECTION_FOLD;
    grant(LAYOUT_FOLD, 0, 0, 0, 8'h37, 8'h45, 2'd3);
    last_take = cycle;
    finish("folded section");

    // Indexed level 1 over plain levels
    phase = SECTION_LEAD;
    grant(LAYOUT_LEAD, 0, 0, 0, 8'h48, 8'h5e, 2'd0);
    last_take = cycle;
    finish("lead section");

    for (int p = 0; p < SECTIONS; p++) begin
      $display("section %0d: %s", p, section_names[p]);
      for (int k = 0; k < CLASSES; k++)
        $display("gaps of section %0d, %s:%s", p, class_names[k], distribution(gaps[p][k]));
      $display("outer index reads of section %0d, cycles after the last run before a carry:%s", p,
               distribution(outer_read_offsets[p]));
      $display("section %0d: %0d cycles from the first run to the last", p, section_cycles[p]);
    end
    $display("store reads: %0d granted, %0d refused, %0d level words, %0d leaf words, %0d outer words",
             reads_granted, reads_refused, level_reads, leaf_reads, outer_reads);

    count_carries(SECTION_PREFETCH, OUTER_COUNT[LAYOUT_PREFETCH] - 1);
    count_carries(SECTION_FOLD, OUTER_COUNT[LAYOUT_FOLD] - 1);
    count_carries(SECTION_LEAD, OUTER_COUNT[LAYOUT_LEAD] - 1);

    if (misses == 0) begin
      $display("PASS iterator_prefetch: %0d carries into level 1 within %0d cycles (largest %0d), %0d folded carries within %0d cycle (largest %0d), %0d lead-fetched carries within %0d cycles (largest %0d), %0d runs in %0d sections, %0d store reads refused",
               carries[SECTION_PREFETCH], CARRY_GAP_LIMIT, bounded_max[SECTION_PREFETCH],
               bounded[SECTION_FOLD], FOLD_GAP_LIMIT, bounded_max[SECTION_FOLD],
               bounded[SECTION_LEAD], LEAD_GAP_LIMIT, bounded_max[SECTION_LEAD],
               runs_taken, sections, reads_refused);
      $finish;
    end else begin
      $display("FAIL iterator_prefetch: %0d misses, %0d carries into level 1 against %0d cycles (largest %0d), %0d folded carries against %0d cycle (largest %0d), %0d lead-fetched carries against %0d cycles (largest %0d), %0d runs in %0d sections, %0d store reads refused",
               misses, carries[SECTION_PREFETCH], CARRY_GAP_LIMIT, bounded_max[SECTION_PREFETCH],
               bounded[SECTION_FOLD], FOLD_GAP_LIMIT, bounded_max[SECTION_FOLD],
               bounded[SECTION_LEAD], LEAD_GAP_LIMIT, bounded_max[SECTION_LEAD],
               runs_taken, sections, reads_refused);
      $fatal(1, "iterator_prefetch failed");
    end
  end

  initial begin
    #(5 * PHASE_LIMIT);
    $display("FAIL iterator_prefetch: no verdict after %0d cycles, %0d misses", cycle, misses);
    $fatal(1, "iterator_prefetch timed out");
  end

endmodule
