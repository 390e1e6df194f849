// -----------------------------------------------------------------------------
// window_sums_tb.sv : saturating window sums of flow control
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module window_sums_tb;
  import rndv_pkg::*;

  localparam int                  N                = 2;
  localparam logic [WINDOW_W-1:0] DEFAULT_WINDOW   = 32'h0010_0000;
  localparam longint              WINDOW_TOP       = 64'hFFFF_FFFF;
  localparam longint              ORDINARY_BASE    = 64'h0003_0000;
  localparam int                  HOLDER_PEER      = 'h01;
  localparam int                  WAIT_LIMIT       = 64;
  localparam int                  SEQUENCER_CYCLES = 12;
  localparam int                  CYCLE_LIMIT      = 20000;

  localparam int TAKE_SUM       = 0;
  localparam int COPY_SUM       = 1;
  localparam int LOAD_SUM       = 2;
  localparam int WRITE_BACK_SUM = 3;
  localparam int DRAIN_SUM      = 4;
  localparam int SETUP          = 5;
  localparam int LABELS         = 6;

  // ===========================================================================
  // Unit
  // ===========================================================================
  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  test_enable = 1'b0;
  logic [N*WINDOW_W-1:0] copy_window;
  logic                  take_valid = 1'b0;
  logic [COPY_W-1:0]     take_copy = '0;
  logic [LEN_W-1:0]      take_bytes = '0;
  logic                  acquire_valid = 1'b0;
  logic [PEER_W-1:0]     acquire_peer = '0;
  logic                  acquire_done;
  logic [COPY_W-1:0]     acquire_copy;
  logic                  drop_valid = 1'b0;
  logic [COPY_W-1:0]     drop_copy = '0;
  logic                  release_valid = 1'b0;
  logic                  release_ready;
  logic [PEER_W-1:0]     release_peer = '0;
  logic [LEN_W-1:0]      release_bytes = '0;
  logic                  window_cmd_valid = 1'b0;
  logic                  window_cmd_ready;
  logic [PEER_W-1:0]     window_cmd_peer = '0;
  logic [WINDOW_W-1:0]   window_cmd_bytes = '0;
  logic                  wake_valid;
  logic [PEER_W-1:0]     wake_peer;
  logic [WINDOW_W-1:0]   default_window = DEFAULT_WINDOW;
  logic                  walk_hold = 1'b0;
  logic                  core_open;
  logic                  busy;

  flow_control #(.NUM_ITERATORS(N)) dut (.*);

  always #0.5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Misses and counts
  // ===========================================================================
  int misses                 = 0;
  int checks                 = 0;
  int label_misses  [LABELS] = '{default: 0};
  int label_checks  [LABELS] = '{default: 0};
  int label_clipped [LABELS] = '{default: 0};

  function automatic string label_name(input int label);
    case (label)
      TAKE_SUM:       return "take sum";
      COPY_SUM:       return "copy sum";
      LOAD_SUM:       return "load sum";
      WRITE_BACK_SUM: return "write-back sum";
      DRAIN_SUM:      return "drain sum";
      default:        return "setup";
    endcase
  endfunction

  function automatic string hex(input longint value);
    return $sformatf("0x%08h", value[31:0]);
  endfunction

  function automatic void miss(input int label, input string text);
    misses++;
    label_misses[label]++;
    $display("ERROR %s: %s, at cycle %0d", label_name(label), text, cycle);
  endfunction

  // ===========================================================================
  // Reference windows
  // ===========================================================================
  // Every peer's window as the ports define it, the lengths of its reads
  // still outstanding, and whether a release was cut at the top since the
  // last check.
  longint window      [256];
  int     outstanding [256][$];
  bit     clipped     [256];

  function automatic void model_take(input int peer, input int bytes);
    int length;
    length = (window[peer] < longint'(bytes)) ? int'(window[peer]) : bytes;
    window[peer] -= longint'(length);
    outstanding[peer].push_back(length);
  endfunction

  function automatic void model_release(input int peer, input int bytes);
    int found = -1;
    for (int i = 0; i < outstanding[peer].size(); i++)
      if (found < 0 && outstanding[peer][i] == bytes)
        found = i;
    if (found < 0)
      miss(SETUP, $sformatf("release of %0d bytes to peer 0x%h, which has no such read outstanding", bytes, peer[7:0]));
    else
      outstanding[peer].delete(found);
    if (window[peer] + longint'(bytes) > WINDOW_TOP) begin
      window[peer]  = WINDOW_TOP;
      clipped[peer] = 1'b1;
    end else begin
      window[peer] += longint'(bytes);
    end
  endfunction

  function automatic void check(input int label, input int peer, input int copy, input string step);
    longint seen;
    seen = longint'(copy_window[copy*WINDOW_W +: WINDOW_W]);
    checks++;
    label_checks[label]++;
    if (clipped[peer])
      label_clipped[label]++;
    if (seen != window[peer])
      miss(label, $sformatf("peer 0x%h shows %s in copy %0d after %s, expected %s", peer[7:0], hex(seen),
                            copy, step, hex(window[peer])));
    clipped[peer] = 1'b0;
  endfunction

  // ===========================================================================
  // Port steps
  // ===========================================================================
  // Inputs change at the falling edge, and a ready is read 0.1 ns later, once
  // it has settled, so a handshake seen there completes at the next rising edge.
  int holder = -1;

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A held copy keeps busy high, so the sequencer is then given a fixed
  // number of cycles, more than its longest operation takes
  task automatic quiet();
    int waited = 0;
    if (holder >= 0) begin
      settle(SEQUENCER_CYCLES);
      return;
    end
    while (busy && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (busy)
      miss(SETUP, $sformatf("flow control still busy after %0d cycles", WAIT_LIMIT));
  endtask

  task automatic request_copy(input int peer);
    acquire_valid = 1'b1;
    acquire_peer  = PEER_W'(peer);
  endtask

  // The done of an earlier acquire can still be high in the first cycle
  task automatic collect_copy(input int peer, output int copy);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!acquire_done && waited < WAIT_LIMIT);
    acquire_valid = 1'b0;
    copy = int'(acquire_copy);
    if (!acquire_done)
      miss(SETUP, $sformatf("no copy for peer 0x%h after %0d cycles", peer[7:0], WAIT_LIMIT));
    else if (copy == holder)
      miss(SETUP, $sformatf("peer 0x%h given copy %0d, which is held", peer[7:0], copy));
  endtask

  task automatic acquire(input int peer, output int copy);
    request_copy(peer);
    collect_copy(peer, copy);
  endtask

  task automatic drop(input int copy);
    drop_valid = 1'b1;
    drop_copy  = COPY_W'(copy);
    @(negedge clk);
    drop_valid = 1'b0;
  endtask

  task automatic take(input int copy, input int peer, input int bytes);
    model_take(peer, bytes);
    take_valid = 1'b1;
    take_copy  = COPY_W'(copy);
    take_bytes = LEN_W'(bytes);
    @(negedge clk);
    take_valid = 1'b0;
  endtask

  // Offer a release; with at_once set it must be taken in its first cycle
  task automatic offer_release(input int peer, input int bytes, input bit at_once);
    int waited = 0;
    release_valid = 1'b1;
    release_peer  = PEER_W'(peer);
    release_bytes = LEN_W'(bytes);
    #0.1;
    while (!release_ready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
      #0.1;
    end
    if (!release_ready)
      miss(SETUP, $sformatf("release to peer 0x%h not taken in %0d cycles", peer[7:0], WAIT_LIMIT));
    else if (at_once && waited != 0)
      miss(SETUP, $sformatf("release to peer 0x%h taken %0d cycles late", peer[7:0], waited));
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  task automatic give_back(input int peer, input int bytes);
    offer_release(peer, bytes, 1'b0);
    model_release(peer, bytes);
  endtask

  task automatic command(input int peer, input longint bytes);
    int waited = 0;
    window_cmd_valid = 1'b1;
    window_cmd_peer  = PEER_W'(peer);
    window_cmd_bytes = WINDOW_W'(bytes);
    #0.1;
    while (!window_cmd_ready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
      #0.1;
    end
    if (!window_cmd_ready)
      miss(SETUP, $sformatf("WINDOW for peer 0x%h not taken in %0d cycles", peer[7:0], WAIT_LIMIT));
    @(negedge clk);
    window_cmd_valid = 1'b0;
    window[peer]     = bytes;
    clipped[peer]    = 1'b0;
  endtask

  // ===========================================================================
  // Cases, one peer each
  // ===========================================================================
  // Take sum: a release staged for the copy meets a take at the same edge.
  // The read leaves before the release lands, so the take counts first.
  task automatic take_case(input int peer, input longint base);
    int copy;
    acquire(peer, copy);
    check(LOAD_SUM, peer, copy, "a load of the default window");
    take(copy, peer, 4096);
    check(TAKE_SUM, peer, copy, "a take of 4096 bytes");
    command(peer, base);
    check(SETUP, peer, copy, "WINDOW on the copy");
    settle(2);

    offer_release(peer, 4096, 1'b1);
    take(copy, peer, 768);
    model_release(peer, 4096);
    check(TAKE_SUM, peer, copy, $sformatf("WINDOW %s, then a take of 768 bytes with a release of 4096", hex(base)));

    drop(copy);
    quiet();
  endtask

  // Copy sum: releases added to a copy with no take
  task automatic copy_case(input int peer, input longint base);
    int copy;
    acquire(peer, copy);
    take(copy, peer, 4096);
    take(copy, peer, 2048);
    check(TAKE_SUM, peer, copy, "takes of 4096 and 2048 bytes");
    command(peer, base);
    check(SETUP, peer, copy, "WINDOW on the copy");

    give_back(peer, 4096);
    settle(1);
    check(COPY_SUM, peer, copy, $sformatf("WINDOW %s and a release of 4096 bytes", hex(base)));
    give_back(peer, 2048);
    settle(1);
    check(COPY_SUM, peer, copy, $sformatf("WINDOW %s and releases of 4096 and 2048 bytes", hex(base)));

    drop(copy);
    quiet();
  endtask

  // Load sum: one release goes to a queue entry as the load starts, and one
  // to the new copy while the word is read, so all three terms are nonzero.
  task automatic load_case(input int peer, input longint base);
    int copy;
    acquire(peer, copy);
    take(copy, peer, 4096);
    take(copy, peer, 2048);
    drop(copy);
    quiet();
    command(peer, base);
    quiet();

    request_copy(peer);
    offer_release(peer, 4096, 1'b1);
    offer_release(peer, 2048, 1'b1);
    collect_copy(peer, copy);
    model_release(peer, 4096);
    model_release(peer, 2048);
    check(LOAD_SUM, peer, copy, $sformatf("WINDOW %s and a load that meets releases of 4096 and 2048 bytes", hex(base)));

    drop(copy);
    quiet();
  endtask

  // Write-back sum: a release is taken in the cycle in which the copy's
  // write-back starts, so it is staged for the written value
  task automatic write_back_case(input int peer, input longint base);
    int copy;
    acquire(peer, copy);
    take(copy, peer, 4096);
    command(peer, base);
    check(SETUP, peer, copy, "WINDOW on the copy");
    settle(2);

    drop(copy);
    offer_release(peer, 4096, 1'b1);
    model_release(peer, 4096);
    quiet();
    acquire(peer, copy);
    check(WRITE_BACK_SUM, peer, copy,
          $sformatf("WINDOW %s, a release of 4096 bytes at the write-back and a load", hex(base)));

    drop(copy);
    quiet();
  endtask

  // Drain sum: two releases merge in one entry, which drains into the word
  task automatic drain_case(input int peer, input longint base);
    int copy;
    acquire(peer, copy);
    take(copy, peer, 4096);
    take(copy, peer, 2048);
    drop(copy);
    quiet();
    command(peer, base);
    quiet();

    give_back(peer, 4096);
    give_back(peer, 2048);
    quiet();
    acquire(peer, copy);
    check(DRAIN_SUM, peer, copy, $sformatf("WINDOW %s, releases of 4096 and 2048 bytes drained and a load", hex(base)));

    drop(copy);
    quiet();
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  // Each sum runs at an ordinary window, at a window that the releases take
  // exactly to the top, one byte past it, and far past it
  function automatic longint base_of(input int variant, input longint added);
    case (variant)
      0:       return ORDINARY_BASE;
      1:       return WINDOW_TOP - added;
      2:       return WINDOW_TOP - added + 1;
      default: return WINDOW_TOP - 16;
    endcase
  endfunction

  initial begin
    for (int peer = 0; peer < 256; peer++) begin
      window[peer]  = longint'(DEFAULT_WINDOW);
      clipped[peer] = 1'b0;
    end

    // Reset and window walk
    settle(4);
    rst = 1'b0;
    begin
      automatic int waited = 0;
      while (!core_open && waited < 400) begin
        @(negedge clk);
        waited++;
      end
    end
    if (!core_open)
      miss(SETUP, "core_open low 400 cycles after the reset");
    settle(2);

    // Odd variants run on copy 1, with copy 0 held by a peer of its own,
    // whose window must not change
    for (int variant = 0; variant < 4; variant++) begin
      int held;
      if (variant % 2 == 1) begin
        acquire(HOLDER_PEER, held);
        holder = held;
      end

      take_case('h10 + variant, base_of(variant, 4096 - 768));
      copy_case('h20 + variant, base_of(variant, 4096));
      load_case('h30 + variant, base_of(variant, 4096 + 2048));
      write_back_case('h40 + variant, base_of(variant, 4096));
      drain_case('h50 + variant, base_of(variant, 4096 + 2048));

      if (holder >= 0) begin
        check(SETUP, HOLDER_PEER, holder, "the cases on the other copy");
        drop(holder);
        holder = -1;
        quiet();
      end
    end

    // Every sum seen both cut at the top and below it
    for (int label = TAKE_SUM; label <= DRAIN_SUM; label++)
      if (label_clipped[label] == 0 || label_clipped[label] == label_checks[label])
        miss(SETUP, $sformatf("the %s was checked %0d times, %0d of them at the top", label_name(label),
                              label_checks[label], label_clipped[label]));

    if (misses == 0) begin
      $display("PASS window_sums: %0d checks, %0d take sums, %0d copy sums, %0d load sums, %0d write-back sums and %0d drain sums, %0d of them cut at the top, in %0d cycles",
               checks, label_checks[TAKE_SUM], label_checks[COPY_SUM], label_checks[LOAD_SUM],
               label_checks[WRITE_BACK_SUM], label_checks[DRAIN_SUM],
               label_clipped[TAKE_SUM] + label_clipped[COPY_SUM] + label_clipped[LOAD_SUM] +
               label_clipped[WRITE_BACK_SUM] + label_clipped[DRAIN_SUM], cycle);
      $finish;
    end else begin
      $display("FAIL window_sums: %0d misses (take sum %0d, copy sum %0d, load sum %0d, write-back sum %0d, drain sum %0d, setup %0d), %0d checks",
               misses, label_misses[TAKE_SUM], label_misses[COPY_SUM], label_misses[LOAD_SUM],
               label_misses[WRITE_BACK_SUM], label_misses[DRAIN_SUM], label_misses[SETUP], checks);
      $fatal(1, "window_sums failed");
    end
  end

  initial begin
    #(CYCLE_LIMIT);
    $display("FAIL window_sums: no verdict after %0d cycles, %0d misses", cycle, misses);
    $fatal(1, "window_sums timed out");
  end

endmodule
