// -----------------------------------------------------------------------------
// quantum_yield_tb.sv : quantum yield of the request generator
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module quantum_yield_tb;
  import rndv_pkg::*;

  localparam int N             = 2;
  localparam int QUANTUM       = 64;
  localparam int REGRANT_DELAY = 3;
  localparam int PHASE_LIMIT   = 3000;
  localparam int SHOWN_MISSES  = 12;

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_YIELD  = 2'd1;
  localparam logic [1:0] KIND_DONE   = 2'd2;

  // ===========================================================================
  // Unit
  // ===========================================================================
  logic                           clk = 1'b0;
  logic                           rst = 1'b1;
  logic                           test_enable = 1'b0;
  logic [N-1:0]                   run_valid = '0;
  logic [N-1:0]                   run_ready;
  logic [N*ADDR_W-1:0]            run_local = '0;
  logic [N*ADDR_W-1:0]            run_remote = '0;
  logic [N*RUN_W-1:0]             run_bytes = '0;
  logic [N-1:0]                   run_last = '0;
  logic [N*CHECKPOINT_W-1:0]      run_checkpoint = '0;
  logic [N*SECTION_ID_W-1:0]      run_section_id = '0;
  logic [N*PEER_W-1:0]            run_peer = '0;
  logic [N*COPY_W-1:0]            run_copy = '0;
  logic [N-1:0]                   flush;
  logic                           alloc_valid = 1'b1;
  logic [TAG_W-1:0]               alloc_tag = '0;
  logic                           issue_valid;
  logic [ENTRY_W-1:0]             issue_entry;
  logic [REQUEST_W-1:0]           issue_request;
  logic                           issue_ready = 1'b1;
  logic [N*WINDOW_W-1:0]          copy_window = '1;
  logic                           take_valid;
  logic [COPY_W-1:0]              take_copy;
  logic [LEN_W-1:0]               take_bytes;
  logic                           issue_count_valid;
  logic [SLOT_W-1:0]              issue_count_slot;
  logic                           park_valid;
  logic [SECTION_ID_W-1:0]        park_section_id;
  logic [CHECKPOINT_W-1:0]        park_checkpoint;
  logic [1:0]                     park_kind;
  logic [COPY_W-1:0]              park_copy;
  logic [PEER_W-1:0]              park_peer;
  logic                           park_ready = 1'b1;
  logic                           sections_waiting = 1'b0;
  logic                           busy;

  request_generator #(.NUM_ITERATORS(N)) dut (.*);

  always #0.5 clk = ~clk;

  // ===========================================================================
  // Runs of the test sections
  // ===========================================================================
  function automatic logic [RUN_W-1:0] length_of(int section, int run);
    return RUN_W'(16 + (section * 200 + run * 56) % 2000);
  endfunction

  function automatic logic [ADDR_W-1:0] local_of(int section, int run);
    return 64'h0000_4000_0000_0000 | (64'(section) << 32) | (64'(run) << 12) | 64'(run % 64);
  endfunction

  function automatic logic [ADDR_W-1:0] remote_of(int section, int run);
    return 64'h8000_0000_0000_0000 | (64'(section) << 32) | (64'(run) << 12);
  endfunction

  function automatic logic [CHECKPOINT_W-1:0] checkpoint_of(int section, int run, int runs);
    logic [CHECKPOINT_W-1:0] point = '0;
    point[11:0]   = 12'(run);
    point[23:12]  = 12'(section);
    point[59:48]  = 12'(runs);
    point[127:84] = (44'(section) << 24) + 44'(run) * 44'd4096;
    return point;
  endfunction

  function automatic logic [SECTION_ID_W-1:0] section_id_of(int iterator, int section);
    return {6'(section), 2'(iterator)};
  endfunction

  function automatic logic [PEER_W-1:0] peer_of(int section);
    return PEER_W'(8'h20 + section);
  endfunction

  // ===========================================================================
  // Misses and counts
  // ===========================================================================
  int misses            = 0;
  int runs_taken        = 0;
  int grants            = 0;
  int reads_seen        = 0;
  int issue_counts      = 0;
  int yields_seen       = 0;
  int dones_seen        = 0;
  int flushes_seen      = 0;
  int discards          = 0;
  int past_quantum_low  = 0;
  int last_at_quantum   = 0;
  longint cycle         = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES)
      $display("miss at cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Reference of the take outcomes
  // ===========================================================================
  typedef struct {
    int                      id;
    int                      iterator;
    int                      section;
    int                      run;
    bit                      yield;
    bit                      last;
    bit                      past_quantum_low;
    bit                      last_at_quantum;
    logic [1:0]              kind;
    logic [ENTRY_W-1:0]      entry;
    logic [REQUEST_W-1:0]    request;
    logic [CHECKPOINT_W-1:0] park_point;
    logic [SECTION_ID_W-1:0] section_id;
    logic [PEER_W-1:0]       peer;
    logic [COPY_W-1:0]       copy;
  } outcome_t;

  outcome_t reads_expected [$];
  outcome_t parks_expected [$];
  int       next_id = 0;

  // Iterator state, kept by the iterator model and the reference together
  bit     granted      [N];
  bit     offering     [N];
  int     section      [N];
  int     section_runs [N];
  int     hold_at      [N];
  int     offered_run  [N];
  int     grant_runs   [N];
  int     flushes_due  [N];
  int     yield_id     [N];
  int     yield_run    [N];
  bit     regrant_due  [N];
  longint regrant_at   [N];
  int     resume_run   [N];
  longint accepted_at  [N];
  int     accepted_id  [N];
  bit     accepted_last [N];
  longint flushed_at   [N];
  bit     start_request [N];

  function automatic string name_of(int section, int run);
    return $sformatf("section %0d run %0d", section, run);
  endfunction

  function automatic void expect_run(int iterator);
    outcome_t outcome;
    int       run = offered_run[iterator];
    int       sect = section[iterator];
    logic [LEN_W-1:0] length = LEN_W'(length_of(sect, run));
    logic [ADDR_W-1:0] local_address = local_of(sect, run);
    logic [SECTION_ID_W-1:0] id = section_id_of(iterator, sect);

    outcome.id               = next_id++;
    outcome.iterator         = iterator;
    outcome.section          = sect;
    outcome.run              = run;
    outcome.last             = (run == section_runs[iterator] - 1);
    outcome.yield            = grant_runs[iterator] >= QUANTUM && sections_waiting && !outcome.last;
    outcome.past_quantum_low = grant_runs[iterator] >= QUANTUM && !sections_waiting && !outcome.last;
    outcome.last_at_quantum  = grant_runs[iterator] >= QUANTUM && sections_waiting && outcome.last;
    outcome.section_id       = id;
    outcome.peer             = peer_of(sect);
    outcome.copy             = COPY_W'(iterator);
    outcome.entry            = {35'b0, outcome.peer, id[1:0], id[SECTION_ID_W-1:2], length, local_address};
    outcome.request          = {28'b0, local_address[5:0], outcome.peer, TAG_W'(0), length,
                                remote_of(sect, run)};
    outcome.park_point       = checkpoint_of(sect, run, section_runs[iterator]);

    if (outcome.yield) begin
      outcome.kind = KIND_YIELD;
      parks_expected.push_back(outcome);
      flushes_due[iterator]++;
      if (yield_id[iterator] < 0) begin
        yield_id[iterator]  = outcome.id;
        yield_run[iterator] = run;
      end
    end else begin
      reads_expected.push_back(outcome);
      if (outcome.last) begin
        outcome.kind = KIND_DONE;
        outcome.park_point[83:60] = outcome.park_point[83:60] + 24'(length);
        parks_expected.push_back(outcome);
      end
    end

    grant_runs[iterator]++;
    runs_taken++;
    accepted_at[iterator]   = cycle;
    accepted_id[iterator]   = outcome.id;
    accepted_last[iterator] = outcome.last;
  endfunction

  // A run taken in the cycle of a yield decision is dropped with its outcomes
  function automatic void discard(int id);
    for (int k = reads_expected.size() - 1; k >= 0; k--)
      if (reads_expected[k].id == id)
        reads_expected.delete(k);
    for (int k = parks_expected.size() - 1; k >= 0; k--)
      if (parks_expected[k].id == id) begin
        if (parks_expected[k].yield)
          flushes_due[parks_expected[k].iterator]--;
        parks_expected.delete(k);
      end
    discards++;
  endfunction

  function automatic void take_flush(int iterator);
    flushes_seen++;
    if (flushes_due[iterator] == 0)
      miss($sformatf("flush of iterator %0d with no yield due", iterator));
    else
      flushes_due[iterator]--;
    flushed_at[iterator] = cycle;
    if (accepted_at[iterator] == cycle - 1 && accepted_id[iterator] != yield_id[iterator])
      discard(accepted_id[iterator]);
  endfunction

  function automatic void take_read();
    logic [REQUEST_W-1:0] request = issue_request;
    int                   found = -1;

    request[85:77] = '0;
    if (issue_request[85:77] !== alloc_tag)
      miss($sformatf("read carries tag %0d, offered %0d", issue_request[85:77], alloc_tag));
    for (int k = 0; k < reads_expected.size() && found < 0; k++)
      if (reads_expected[k].entry === issue_entry && reads_expected[k].request === request)
        found = k;

    if (found < 0) begin
      miss($sformatf("read of %s not expected",
                     name_of(int'(issue_request[47:32]), int'(issue_request[31:12]))));
      return;
    end
    for (int k = 0; k < found; k++)
      miss($sformatf("read of %s missing or out of order",
                     name_of(reads_expected[k].section, reads_expected[k].run)));
    reads_seen++;
    if (reads_expected[found].past_quantum_low)
      past_quantum_low++;
    reads_expected = reads_expected[found+1:$];
  endfunction

  function automatic void take_park();
    int found = -1;

    if (park_kind == KIND_WINDOW)
      miss($sformatf("window park of checkpoint %h with the windows open", park_checkpoint));
    for (int k = 0; k < parks_expected.size() && found < 0; k++)
      if (parks_expected[k].kind === park_kind && parks_expected[k].park_point === park_checkpoint &&
          parks_expected[k].section_id === park_section_id && parks_expected[k].peer === park_peer &&
          parks_expected[k].copy === park_copy)
        found = k;

    if (found < 0) begin
      miss($sformatf("park of kind %0d of %s not expected", park_kind,
                     name_of(int'(park_checkpoint[23:12]), int'(park_checkpoint[11:0]))));
      return;
    end
    for (int k = 0; k < found; k++)
      miss($sformatf("park of kind %0d of %s missing or out of order", parks_expected[k].kind,
                     name_of(parks_expected[k].section, parks_expected[k].run)));

    if (parks_expected[found].yield) begin
      yields_seen++;
      if (flushed_at[parks_expected[found].iterator] != cycle - 1)
        miss($sformatf("yield of %s not one cycle after the flush of iterator %0d",
                       name_of(parks_expected[found].section, parks_expected[found].run),
                       parks_expected[found].iterator));
    end else begin
      dones_seen++;
      if (parks_expected[found].last_at_quantum)
        last_at_quantum++;
    end
    parks_expected = parks_expected[found+1:$];
  endfunction

  // ===========================================================================
  // Iterator model
  // ===========================================================================
  task automatic offer(int iterator, int run);
    int sect = section[iterator];
    offering[iterator]    = 1'b1;
    offered_run[iterator] = run;
    run_valid[iterator]                                  <= 1'b1;
    run_local[iterator*ADDR_W +: ADDR_W]                 <= local_of(sect, run);
    run_remote[iterator*ADDR_W +: ADDR_W]                <= remote_of(sect, run);
    run_bytes[iterator*RUN_W +: RUN_W]                   <= length_of(sect, run);
    run_last[iterator]                                   <= (run == section_runs[iterator] - 1);
    run_checkpoint[iterator*CHECKPOINT_W +: CHECKPOINT_W] <= checkpoint_of(sect, run, section_runs[iterator]);
    run_section_id[iterator*SECTION_ID_W +: SECTION_ID_W] <= section_id_of(iterator, sect);
    run_peer[iterator*PEER_W +: PEER_W]                  <= peer_of(sect);
    run_copy[iterator*COPY_W +: COPY_W]                  <= COPY_W'(iterator);
  endtask

  task automatic withdraw(int iterator);
    offering[iterator]  = 1'b0;
    run_valid[iterator] <= 1'b0;
  endtask

  task automatic grant(int iterator, int run);
    granted[iterator]    = 1'b1;
    grant_runs[iterator] = 0;
    yield_id[iterator]   = -1;
    grants++;
    offer(iterator, run);
  endtask

  task automatic step_iterator(int iterator, bit taken, bit flushed);
    if (flushed) begin
      withdraw(iterator);
      granted[iterator] = 1'b0;
      if (yield_id[iterator] >= 0) begin
        resume_run[iterator]  = yield_run[iterator];
        regrant_due[iterator] = 1'b1;
        regrant_at[iterator]  = cycle + REGRANT_DELAY;
      end
      yield_id[iterator] = -1;
    end else if (taken) begin
      if (accepted_last[iterator]) begin
        withdraw(iterator);
        granted[iterator] = 1'b0;
      end else if (offered_run[iterator] + 1 < hold_at[iterator]) begin
        offer(iterator, offered_run[iterator] + 1);
      end else begin
        withdraw(iterator);
        offered_run[iterator]++;
      end
    end else if (granted[iterator] && !offering[iterator] && offered_run[iterator] < hold_at[iterator]) begin
      offer(iterator, offered_run[iterator]);
    end else if (!granted[iterator] && regrant_due[iterator] && cycle >= regrant_at[iterator]) begin
      regrant_due[iterator] = 1'b0;
      grant(iterator, resume_run[iterator]);
    end else if (!granted[iterator] && start_request[iterator]) begin
      start_request[iterator] = 1'b0;
      grant(iterator, 0);
    end
  endtask

  // ===========================================================================
  // Monitor and drivers
  // ===========================================================================
  logic backpressure = 1'b0;

  always @(posedge clk) begin
    bit taken   [N];
    bit flushed [N];

    cycle++;
    if (!rst) begin
      if ($isunknown({run_ready, flush, issue_valid, park_valid, issue_count_valid}))
        miss("unknown handshake output");

      for (int i = 0; i < N; i++) begin
        flushed[i] = (flush[i] === 1'b1);
        taken[i]   = (run_valid[i] && run_ready[i] === 1'b1);
        if (flushed[i])
          take_flush(i);
        if (taken[i] && flushed[i])
          miss($sformatf("run taken from iterator %0d while it is flushed", i));
        if (taken[i])
          expect_run(i);
      end

      if (issue_valid === 1'b1 && issue_ready && alloc_valid) begin
        take_read();
        alloc_tag <= alloc_tag + 9'd37;
      end
      if (park_valid === 1'b1)
        take_park();
      if (issue_count_valid === 1'b1)
        issue_counts++;

      for (int i = 0; i < N; i++)
        step_iterator(i, taken[i], flushed[i]);
      issue_ready <= !backpressure || ($urandom_range(0, 3) != 0);
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================
  function automatic bit settled();
    for (int i = 0; i < N; i++)
      if (regrant_due[i] || start_request[i] || flushes_due[i] != 0 || offering[i] ||
          (granted[i] && offered_run[i] < hold_at[i]))
        return 1'b0;
    return reads_expected.size() == 0 && parks_expected.size() == 0;
  endfunction

  int section_count = 0;

  task automatic start_section(int iterator, int runs, int hold = -1);
    section[iterator]       = ++section_count;
    section_runs[iterator]  = runs;
    hold_at[iterator]       = (hold < 0) ? runs : hold;
    start_request[iterator] = 1'b1;
  endtask

  // Leftover outcomes of a phase that does not settle are misses, and the
  // reference is cleared so that the next phase starts clean.
  task automatic settle(string phase);
    int quiet = 0;
    int cycles = 0;
    while (quiet < 4 && cycles < PHASE_LIMIT) begin
      @(negedge clk);
      cycles++;
      quiet = settled() ? quiet + 1 : 0;
    end
    if (quiet >= 4)
      return;

    miss($sformatf("%s did not settle in %0d cycles", phase, PHASE_LIMIT));
    foreach (reads_expected[k])
      miss($sformatf("read of %s not seen", name_of(reads_expected[k].section, reads_expected[k].run)));
    foreach (parks_expected[k])
      miss($sformatf("park of kind %0d of %s not seen", parks_expected[k].kind,
                     name_of(parks_expected[k].section, parks_expected[k].run)));
    reads_expected.delete();
    parks_expected.delete();
    for (int i = 0; i < N; i++) begin
      if (flushes_due[i] != 0)
        miss($sformatf("%0d flushes of iterator %0d not seen", flushes_due[i], i));
      flushes_due[i]   = 0;
      yield_id[i]      = -1;
      regrant_due[i]   = 1'b0;
      start_request[i] = 1'b0;
      granted[i]       = 1'b0;
      offering[i]      = 1'b0;
      run_valid[i]     = 1'b0;
    end
    repeat (10) @(negedge clk);
  endtask

  initial begin
    for (int i = 0; i < N; i++) begin
      yield_id[i]    = -1;
      accepted_at[i] = -10;
      flushed_at[i]  = -10;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Quantum used up with no section waiting
    sections_waiting = 1'b0;
    start_section(0, 150);
    start_section(1, 100);
    settle("streams with sections_waiting low");

    // Both iterators yield each quantum, under backpressure
    sections_waiting = 1'b1;
    backpressure     = 1'b1;
    start_section(0, 200);
    start_section(1, 200);
    settle("streams with sections_waiting high");
    backpressure     = 1'b0;

    // One iterator alone, so the run after a yield is taken in its decision cycle
    start_section(0, 130);
    settle("single stream with sections_waiting high");
    start_section(0, 66);
    settle("single stream ending after the quantum");

    // Last run at the quantum, then a fresh quantum for the next section
    start_section(0, 65);
    start_section(1, 65);
    settle("sections ending at the quantum");
    start_section(0, 70);
    start_section(1, 70);
    settle("sections after a done park");

    // Past the quantum with sections_waiting low, then a section starts waiting
    sections_waiting = 1'b0;
    start_section(0, 91, 90);
    start_section(1, 120, 90);
    settle("streams held past the quantum");
    sections_waiting = 1'b1;
    hold_at[0] = section_runs[0];
    hold_at[1] = section_runs[1];
    settle("held streams released with sections_waiting high");

    if (issue_counts != reads_seen)
      miss($sformatf("%0d issue counts for %0d reads", issue_counts, reads_seen));
    if (yields_seen == 0 || past_quantum_low == 0 || last_at_quantum == 0 || discards == 0)
      miss("a case of the quantum rule was not exercised");

    if (misses == 0) begin
      $display("PASS quantum_yield: %0d yields, %0d runs past the quantum with sections_waiting low, %0d last runs at the quantum, %0d discarded runs, %0d reads, %0d done parks, %0d runs taken in %0d grants",
               yields_seen, past_quantum_low, last_at_quantum, discards, reads_seen, dones_seen, runs_taken, grants);
      $finish;
    end
    $display("FAIL quantum_yield: %0d misses, %0d yields, %0d runs past the quantum with sections_waiting low, %0d last runs at the quantum, %0d discarded runs, %0d reads, %0d done parks, %0d runs taken in %0d grants",
             misses, yields_seen, past_quantum_low, last_at_quantum, discards, reads_seen, dones_seen, runs_taken, grants);
    $fatal(1, "quantum_yield failed");
  end

  initial begin
    #(20 * PHASE_LIMIT);
    $display("FAIL quantum_yield: no verdict after %0d cycles, %0d misses", cycle, misses);
    $fatal(1, "quantum_yield timed out");
  end

endmodule
