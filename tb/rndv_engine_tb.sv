// -----------------------------------------------------------------------------
// rndv_engine_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module rndv_engine_tb;
  import rndv_tb_pkg::*;

  // -----------------------------------------------------------------------------
  // Clocks, resets and ports
  // -----------------------------------------------------------------------------
  logic core_clk;
  logic reg_clk;
  logic scan_clk;
  logic core_rst_n;
  logic reg_rst_n;

  logic         reply_valid;
  logic         reply_ready;
  logic [8:0]   reply_tag;
  logic [11:0]  reply_offset;
  logic [6:0]   reply_bytes;
  logic         reply_last;
  logic [511:0] reply_data;
  logic         readreq_valid;
  logic         readreq_ready;
  logic [127:0] readreq_data;
  logic         hostwr_valid;
  logic [63:0]  hostwr_addr;
  logic [63:0]  hostwr_be;
  logic [511:0] hostwr_data;
  logic         hostwr_credit;
  logic         descreq_valid;
  logic         descreq_ready;
  logic [63:0]  descreq_addr;
  logic         descrsp_valid;
  logic [255:0] descrsp_data;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  rndv_engine dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .reply_tag     (reply_tag),
    .reply_offset  (reply_offset),
    .reply_bytes   (reply_bytes),
    .reply_last    (reply_last),
    .reply_data    (reply_data),
    .readreq_valid (readreq_valid),
    .readreq_ready (readreq_ready),
    .readreq_data  (readreq_data),
    .hostwr_valid  (hostwr_valid),
    .hostwr_addr   (hostwr_addr),
    .hostwr_be     (hostwr_be),
    .hostwr_data   (hostwr_data),
    .hostwr_credit (hostwr_credit),
    .descreq_valid (descreq_valid),
    .descreq_ready (descreq_ready),
    .descreq_addr  (descreq_addr),
    .descrsp_valid (descrsp_valid),
    .descrsp_data  (descrsp_data),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  transport_model u_transport (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .readreq_valid (readreq_valid),
    .readreq_ready (readreq_ready),
    .readreq_data  (readreq_data),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .reply_tag     (reply_tag),
    .reply_offset  (reply_offset),
    .reply_bytes   (reply_bytes),
    .reply_last    (reply_last),
    .reply_data    (reply_data)
  );

  host_model u_host (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .reply_ready   (reply_ready),
    .hostwr_valid  (hostwr_valid),
    .hostwr_credit (hostwr_credit)
  );

  descriptor_model u_descriptors (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .descreq_valid (descreq_valid),
    .descreq_ready (descreq_ready),
    .descreq_addr  (descreq_addr),
    .descrsp_valid (descrsp_valid),
    .descrsp_data  (descrsp_data)
  );

  port_checker u_checker (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .readreq_valid (readreq_valid),
    .readreq_ready (readreq_ready),
    .readreq_data  (readreq_data),
    .hostwr_valid  (hostwr_valid),
    .hostwr_addr   (hostwr_addr),
    .hostwr_be     (hostwr_be),
    .descreq_valid (descreq_valid),
    .descreq_ready (descreq_ready),
    .descreq_addr  (descreq_addr),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack)
  );

  // -----------------------------------------------------------------------------
  // Run settings
  // -----------------------------------------------------------------------------
  string   test_name;
  realtime core_period;
  realtime reg_period;
  realtime reg_phase;
  int      sweep_steps;
  bit      verbose;
  int      seed;
  longint  watchdog_ns;
  logic [63:0] random_state;

  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("sweep=%d", sweep_steps)) sweep_steps = 40;
    verbose = $test$plusargs("verbose");
    reg_period = 8.0;
    reg_phase = 0.37;
    // Resets and register tests let reg_clk drift against core_clk so that
    // the crossings meet every phase; the drift stays within 0.2%.
    if (test_name == "resets" || test_name == "registers") reg_period = 8.014;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_seed(test_name, seed);
  end

  initial begin
    #0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_step(random_state);
    return (range == 0) ? 0 : int'(random_state[47:16] % range);
  endfunction

  function automatic int between(input int low, input int high);
    return (high <= low) ? low : low + int'(draw(high - low + 1));
  endfunction

  // -----------------------------------------------------------------------------
  // Case tables
  // -----------------------------------------------------------------------------
  logic [383:0] post_table [MAX_POSTS];
  logic [191:0] run_table [MAX_GROUPS];
  logic [95:0]  load_table [MAX_LOADS];
  logic [31:0]  size_table [4];
  int post_count;
  int group_count;
  int load_count;
  int entry_count;

  task automatic read_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < 4; index++) size_table[index] = '0;
    $readmemh({folder, "sizes.hex"}, size_table);
    post_count = int'(size_table[0]);
    group_count = int'(size_table[1]);
    load_count = int'(size_table[2]);
    entry_count = int'(size_table[3]);
    if (post_count == 0 || post_count > MAX_POSTS || group_count > MAX_GROUPS
        || load_count > MAX_LOADS || entry_count > MAX_ENTRIES) begin
      error($sformatf("case files in %s are missing or too large", folder));
      return;
    end
    $readmemh({folder, "posts.hex"}, post_table, 0, post_count - 1);
    if (group_count > 0) $readmemh({folder, "runs.hex"}, run_table, 0, group_count - 1);
    if (load_count > 0) $readmemh({folder, "loads.hex"}, load_table, 0, load_count - 1);
    u_descriptors.load_image({folder, "descriptors.hex"}, entry_count);
  endtask

  function automatic int post_type(input int index);
    return int'(post_table[index][POST_TYPE +: 8]);
  endfunction
  function automatic int post_outer(input int index);
    return int'(post_table[index][POST_COUNT +: 12]);
  endfunction
  function automatic int post_peer(input int index);
    return int'(post_table[index][POST_PEER +: 8]);
  endfunction
  function automatic int group_of(input int index);
    return int'(post_table[index][POST_GROUP +: 8]);
  endfunction
  function automatic bit post_sets_window(input int index);
    return post_table[index][POST_SET_WINDOW];
  endfunction
  function automatic logic [31:0] post_element(input int index);
    return post_table[index][POST_ELEMENT +: 32];
  endfunction
  function automatic logic [31:0] post_window(input int index);
    return post_table[index][POST_WINDOW +: 32];
  endfunction
  function automatic logic [63:0] post_local(input int index);
    return post_table[index][POST_LOCAL +: 64];
  endfunction
  function automatic logic [63:0] post_remote(input int index);
    return post_table[index][POST_REMOTE +: 64];
  endfunction
  function automatic int post_first_run(input int index);
    return int'(post_table[index][POST_FIRST_RUN +: 32]);
  endfunction
  function automatic int post_runs(input int index);
    return int'(post_table[index][POST_RUNS +: 32]);
  endfunction
  function automatic longint post_total(input int index);
    return longint'(post_table[index][POST_TOTAL +: 64]);
  endfunction

  function automatic logic [63:0] run_local(input int group);
    return sign_extend48(run_table[group][RUN_LOCAL +: 48]);
  endfunction
  function automatic longint run_packed(input int group);
    return longint'(run_table[group][RUN_PACKED +: 40]);
  endfunction
  function automatic longint run_bytes(input int group);
    return longint'(run_table[group][RUN_BYTES +: 32]);
  endfunction
  function automatic int run_repeat(input int group);
    return int'(run_table[group][RUN_REPEAT +: 16]);
  endfunction
  function automatic logic [63:0] run_stride(input int group);
    return sign_extend48(run_table[group][RUN_STRIDE +: 48]);
  endfunction
  function automatic int run_section(input int group);
    return int'(run_table[group][RUN_SECTION +: 2]);
  endfunction

  // -----------------------------------------------------------------------------
  // Scoreboard state
  // -----------------------------------------------------------------------------
  localparam int IDLE      = 0;
  localparam int ACTIVE    = 1;
  localparam int MAYBE     = 2;
  localparam int DONE      = 3;
  localparam int ABORTED   = 4;
  localparam int LOST      = 5;
  localparam int FORBIDDEN = 6;

  typedef struct {
    int          post;
    int          section;
    logic [63:0] local_address;
    logic [63:0] remote;
    int          length;
    int          tag;
    int          peer;
    int          written;
    bit          open;
  } read_record;

  longint cycle;
  int     msg_state [MAX_POSTS];
  int     msg_slot [MAX_POSTS];
  longint msg_written [MAX_POSTS];
  longint msg_issued [MAX_POSTS];
  longint msg_reads [MAX_POSTS];
  longint msg_data_done [MAX_POSTS];
  longint msg_first_read [MAX_POSTS];
  longint msg_last_write [MAX_POSTS];
  longint msg_push_cycle [MAX_POSTS];
  longint msg_beats [MAX_POSTS];
  longint msg_crossing_beats [MAX_POSTS];
  longint msg_first_beat [MAX_POSTS];
  longint msg_last_beat [MAX_POSTS];
  bit     msg_completion_optional [MAX_POSTS];
  bit     msg_completion_seen [MAX_POSTS];
  int     section_group [MAX_POSTS][ITERATORS];
  int     section_end [MAX_POSTS][ITERATORS];
  longint section_frontier [MAX_POSTS][ITERATORS];
  longint section_limit [MAX_POSTS][ITERATORS];
  int     section_waiting [MAX_POSTS][ITERATORS];
  longint early_reads [longint];
  longint section_first [MAX_POSTS][ITERATORS];
  longint section_last [MAX_POSTS][ITERATORS];
  int     slot_post [SLOTS];
  int     live_posts [$];
  bit     traced [MAX_POSTS];
  longint trace_cycle [int][$];
  longint trace_offset [int][$];
  int     trace_length [int][$];

  read_record reads [$];
  int          tag_read [TAGS];
  int          line_reads [logic [63:0]][$];
  logic [63:0] line_written [logic [63:0]];

  longint      window_limit [PEERS];
  longint      in_flight [PEERS];
  longint      guard_until [PEERS];
  longint      recent_cycle [PEERS];
  longint      recent_bytes [PEERS];
  logic [31:0] default_window_value;

  longint crossing_back_to_back;
  longint crossing_short;
  longint last_crossing;
  longint most_writes_owed;
  longint last_beats_back_to_back;
  longint last_release_beat;
  int     last_release_peer;
  longint writes_expected;
  longint writes_seen;
  longint drops_expected;
  longint last_activity;
  longint last_host_write;
  bit     in_core_reset;
  longint reg_release_cycle;
  bit     poll_enable;
  realtime poll_resume;
  bit     wide_reads;

  initial begin
    cycle = 0;
    for (int index = 0; index < MAX_POSTS; index++) begin
      msg_state[index] = IDLE;
      msg_slot[index] = -1;
      msg_written[index] = 0;
      msg_issued[index] = 0;
      msg_reads[index] = 0;
      msg_data_done[index] = -1;
      msg_first_read[index] = -1;
      msg_last_write[index] = -1;
      msg_push_cycle[index] = -1;
      msg_beats[index] = 0;
      msg_crossing_beats[index] = 0;
      msg_first_beat[index] = -1;
      msg_last_beat[index] = -1;
      msg_completion_optional[index] = 1'b0;
      msg_completion_seen[index] = 1'b0;
      traced[index] = 1'b0;
      for (int section = 0; section < ITERATORS; section++) begin
        section_group[index][section] = 0;
        section_end[index][section] = 0;
        section_frontier[index][section] = 0;
        section_limit[index][section] = 0;
        section_waiting[index][section] = 0;
        section_first[index][section] = -1;
        section_last[index][section] = -1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) slot_post[slot] = -1;
    for (int tag = 0; tag < TAGS; tag++) tag_read[tag] = -1;
    default_window_value = DEFAULT_WINDOW;
    for (int peer = 0; peer < PEERS; peer++) begin
      window_limit[peer] = longint'(DEFAULT_WINDOW);
      in_flight[peer] = 0;
      guard_until[peer] = -1;
      recent_cycle[peer] = -1000;
      recent_bytes[peer] = 0;
    end
    live_posts.delete();
    reads.delete();
    crossing_back_to_back = 0;
    crossing_short = 0;
    last_crossing = -10;
    most_writes_owed = 0;
    last_beats_back_to_back = 0;
    last_release_beat = -10;
    last_release_peer = -1;
    writes_expected = 0;
    writes_seen = 0;
    drops_expected = 0;
    last_activity = 0;
    last_host_write = -100;
    in_core_reset = 1'b1;
    reg_release_cycle = 0;
    poll_enable = 1'b1;
    poll_resume = 0.0;
    wide_reads = 1'b0;
  end

  // -----------------------------------------------------------------------------
  // Messages
  // -----------------------------------------------------------------------------
  // A section is covered from its start up to its frontier; reads that
  // leave the engine ahead of the frontier wait in early_reads.
  function automatic bit section_open(input int index, input int section);
    return section_frontier[index][section] < section_limit[index][section];
  endfunction

  function automatic longint early_key(input int index, input int section, input longint offset);
    return (longint'(index * ITERATORS + section) << 44) | offset;
  endfunction

  // Run group holding a packed offset of a section, or -1
  function automatic int locate(input int index, input int section, input longint offset);
    int low;
    int high;
    low = section_group[index][section];
    high = section_end[index][section] - 1;
    if (high < low || offset < run_packed(low)) return -1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (run_packed(middle) <= offset) low = middle;
      else high = middle - 1;
    end
    if (offset >= run_packed(low) + longint'(run_repeat(low)) * run_bytes(low)) return -1;
    return low;
  endfunction

  function automatic void start_message(input int index, input int slot, input int state);
    int first;
    int last;
    msg_state[index] = state;
    msg_slot[index] = slot;
    first = post_first_run(index);
    last = first + post_runs(index);
    for (int section = 0; section < ITERATORS; section++) begin
      int group;
      group = first;
      while (group < last && run_section(group) < section) group++;
      section_group[index][section] = group;
      while (group < last && run_section(group) == section) group++;
      section_end[index][section] = group;
      section_waiting[index][section] = 0;
      if (group > section_group[index][section]) begin
        section_frontier[index][section] = run_packed(section_group[index][section]);
        section_limit[index][section] = run_packed(group - 1) + longint'(run_repeat(group - 1)) * run_bytes(group - 1);
      end else begin
        section_frontier[index][section] = 0;
        section_limit[index][section] = 0;
      end
    end
    if (slot >= 0) slot_post[slot] = index;
    live_posts.push_back(index);
    if (post_total(index) == 0) msg_data_done[index] = cycle;
  endfunction

  function automatic void leave_live(input int index);
    foreach (live_posts[position]) begin
      if (live_posts[position] == index) begin
        live_posts.delete(position);
        break;
      end
    end
  endfunction

  function automatic void finish_message(input int index, input int state);
    msg_state[index] = state;
    if (msg_slot[index] >= 0 && slot_post[msg_slot[index]] == index) slot_post[msg_slot[index]] = -1;
    leave_live(index);
  endfunction

  function automatic string describe(input int index);
    string text;
    text = $sformatf("post %0d (peer %0d, slot %0d, state %0d): %0d of %0d bytes issued, %0d written",
                     index, post_peer(index), msg_slot[index], msg_state[index], msg_issued[index],
                     post_total(index), msg_written[index]);
    for (int section = 0; section < ITERATORS; section++) begin
      if (section_open(index, section)) begin
        text = {text, $sformatf(", section %0d covered to packed %0d of %0d with %0d reads ahead", section,
                                section_frontier[index][section], section_limit[index][section],
                                section_waiting[index][section])};
      end
    end
    return text;
  endfunction

  function automatic int owner_of(input logic [63:0] remote, input bit live_only);
    if (live_only) begin
      foreach (live_posts[position]) begin
        int index;
        index = live_posts[position];
        if (remote - post_remote(index) < 64'(post_total(index))) return index;
      end
      return -1;
    end
    for (int index = 0; index < post_count; index++) begin
      if (msg_state[index] != IDLE && remote - post_remote(index) < 64'(post_total(index))) return index;
    end
    return -1;
  endfunction

  // -----------------------------------------------------------------------------
  // Reads at readreq
  // -----------------------------------------------------------------------------
  // Opens the record of a read, whose host writes are then expected
  function automatic void open_read(input int index, input int section, input logic [63:0] first_local,
                                    input logic [63:0] remote, input int length, input int tag, input int peer);
    logic [63:0] first_line;
    logic [63:0] last_line;
    read_record record;
    record.post = index;
    record.section = section;
    record.local_address = first_local;
    record.remote = remote;
    record.length = length;
    record.tag = tag;
    record.peer = peer;
    record.written = 0;
    record.open = 1'b1;
    reads.push_back(record);
    tag_read[tag] = reads.size() - 1;
    first_line = {first_local[63:6], 6'd0};
    last_line = first_local + 64'(length) - 64'd1;
    last_line = {last_line[63:6], 6'd0};
    for (logic [63:0] line = first_line; line <= last_line && line >= first_line; line += 64'd64) begin
      line_reads[line].push_back(reads.size() - 1);
    end
  endfunction

  function automatic void check_read(input logic [127:0] request);
    logic [63:0] remote;
    int length;
    int tag;
    int peer;
    int alignment;
    int index;
    int section;
    int group;
    longint offset;
    longint run_left;
    longint run_start;
    longint repeat_index;
    logic [63:0] first_local;

    remote = request[63:0];
    length = int'(request[76:64]);
    tag = int'(request[85:77]);
    peer = int'(request[93:86]);
    alignment = int'(request[99:94]);

    index = owner_of(remote, 1'b1);
    if (index < 0) begin
      index = owner_of(remote, 1'b0);
      if (index < 0) error($sformatf("read at remote %h matches no posted message", remote));
      else error($sformatf("read at remote %h for %s, which must issue no more reads", remote, describe(index)));
      return;
    end
    if (msg_state[index] == MAYBE) msg_state[index] = ACTIVE;
    if (peer != post_peer(index)) begin
      error($sformatf("read for peer %0d belongs to %s", peer, describe(index)));
    end

    offset = longint'(remote - post_remote(index));
    section = -1;
    for (int candidate = 0; candidate < ITERATORS; candidate++) begin
      if (section_end[index][candidate] > section_group[index][candidate]
          && offset >= run_packed(section_group[index][candidate]) && offset < section_limit[index][candidate]) begin
        section = candidate;
      end
    end
    group = (section < 0) ? -1 : locate(index, section, offset);
    if (group < 0) begin
      error($sformatf("read at packed offset %0d (%0d bytes) lies in no run of %s", offset, length, describe(index)));
      return;
    end
    if (offset < section_frontier[index][section] || early_reads.exists(early_key(index, section, offset))) begin
      error($sformatf("read at packed offset %0d (%0d bytes) repeats bytes already read: %s", offset, length,
                      describe(index)));
      return;
    end

    repeat_index = (offset - run_packed(group)) / run_bytes(group);
    run_start = run_packed(group) + repeat_index * run_bytes(group);
    run_left = run_start + run_bytes(group) - offset;
    first_local = post_local(index) + run_local(group) + 64'(repeat_index) * run_stride(group)
                  + 64'(offset - run_start);
    if (longint'(length) > run_left) begin
      error($sformatf("read of %0d bytes at packed offset %0d crosses the end of its run (%0d left) in %s", length,
                      offset, run_left, describe(index)));
    end
    if (alignment != int'(first_local[5:0])) begin
      error($sformatf("read at packed offset %0d carries alignment %0d, its host address %h needs %0d",
                      offset, alignment, first_local, first_local[5:0]));
    end
    if (window_limit[peer] >= 64'h100000) begin
      longint expected;
      expected = (run_left < 4096) ? run_left : 4096;
      if (longint'(length) != expected) begin
        error($sformatf("read of %0d bytes at packed offset %0d where the run and an open window give %0d (%s)",
                        length, offset, expected, describe(index)));
      end
    end

    in_flight[peer] += longint'(length);
    if (in_flight[peer] > window_limit[peer]) begin
      error($sformatf("peer %0d has %0d bytes outstanding over a window of %0d", peer, in_flight[peer],
                      window_limit[peer]));
    end
    if (tag_read[tag] >= 0) begin
      error($sformatf("tag %0d issued again before the %0d bytes of its last read were all written (%0d)",
                      tag, reads[tag_read[tag]].length, reads[tag_read[tag]].written));
    end

    open_read(index, section, first_local, remote, length, tag, peer);

    // Advance the covered prefix, taking in reads that came ahead of it
    if (offset == section_frontier[index][section]) begin
      section_frontier[index][section] += longint'(length);
      while (early_reads.exists(early_key(index, section, section_frontier[index][section]))) begin
        longint key;
        key = early_key(index, section, section_frontier[index][section]);
        section_frontier[index][section] += early_reads[key];
        early_reads.delete(key);
        section_waiting[index][section]--;
      end
    end else begin
      longint next_key;
      // The read must not overlap one that came ahead of it
      next_key = early_key(index, section, offset);
      if (early_reads.next(next_key) && (next_key >> 44) == longint'(index * ITERATORS + section)
          && (next_key & 64'hFFFFFFFFFFF) < offset + longint'(length)) begin
        error($sformatf("read at packed offset %0d (%0d bytes) overlaps a later read of %s", offset, length,
                        describe(index)));
      end
      next_key = early_key(index, section, offset);
      if (early_reads.prev(next_key) && (next_key >> 44) == longint'(index * ITERATORS + section)
          && (next_key & 64'hFFFFFFFFFFF) + early_reads[next_key] > offset) begin
        error($sformatf("read at packed offset %0d (%0d bytes) overlaps an earlier read of %s", offset, length,
                        describe(index)));
      end
      early_reads[early_key(index, section, offset)] = longint'(length);
      section_waiting[index][section]++;
    end
    if (traced[index]) begin
      trace_cycle[index * ITERATORS + section].push_back(cycle);
      trace_offset[index * ITERATORS + section].push_back(offset);
      trace_length[index * ITERATORS + section].push_back(length);
    end
    msg_issued[index] += longint'(length);
    msg_reads[index]++;
    if (msg_first_read[index] < 0) msg_first_read[index] = cycle;
    if (section_first[index][section] < 0) section_first[index][section] = cycle;
    section_last[index][section] = cycle;
  endfunction

  // -----------------------------------------------------------------------------
  // Host writes
  // -----------------------------------------------------------------------------
  function automatic void close_read(input int number);
    logic [63:0] first;
    logic [63:0] last;
    reads[number].open = 1'b0;
    if (tag_read[reads[number].tag] == number) tag_read[reads[number].tag] = -1;
    first = {reads[number].local_address[63:6], 6'd0};
    last = reads[number].local_address + 64'(reads[number].length) - 64'd1;
    last = {last[63:6], 6'd0};
    for (logic [63:0] line = first; line <= last && line >= first; line += 64'd64) begin
      if (line_reads.exists(line)) begin
        for (int position = 0; position < line_reads[line].size(); position++) begin
          if (line_reads[line][position] == number) begin
            line_reads[line].delete(position);
            break;
          end
        end
        if (line_reads[line].size() == 0) line_reads.delete(line);
      end
    end
  endfunction

  // A release adds to a window up to the largest one, 0xFFFFFFFF
  function automatic longint window_sum(input longint window, input longint bytes);
    return (window + bytes > 64'hFFFFFFFF) ? 64'hFFFFFFFF : window + bytes;
  endfunction

  function automatic void read_written(input int number);
    int peer;
    int index;
    peer = reads[number].peer;
    index = reads[number].post;
    in_flight[peer] -= longint'(reads[number].length);
    if (cycle - recent_cycle[peer] > 200) recent_bytes[peer] = 0;
    recent_bytes[peer] += longint'(reads[number].length);
    recent_cycle[peer] = cycle;
    if (cycle <= guard_until[peer]) window_limit[peer] = window_sum(window_limit[peer], longint'(reads[number].length));
    close_read(number);
    if (msg_written[index] == post_total(index)) msg_data_done[index] = cycle;
  endfunction

  function automatic void check_write(input logic [63:0] line, input logic [63:0] enables,
                                      input logic [511:0] data);
    logic [63:0] covered;
    int          finished [$];
    covered = '0;
    writes_seen++;
    if (line_written.exists(line) && (line_written[line] & enables) != 64'd0) begin
      error($sformatf("host line %h bytes %h written twice", line, line_written[line] & enables));
    end
    line_written[line] = (line_written.exists(line) ? line_written[line] : 64'd0) | enables;
    if (line_reads.exists(line)) begin
      for (int position = 0; position < line_reads[line].size(); position++) begin
        int number;
        int count;
        logic [63:0] low;
        logic [63:0] high;
        number = line_reads[line][position];
        low = (reads[number].local_address > line) ? reads[number].local_address : line;
        high = reads[number].local_address + 64'(reads[number].length);
        if (high > line + 64'd64) high = line + 64'd64;
        count = 0;
        for (logic [63:0] address = low; address < high; address++) begin
          int lane;
          lane = int'(address - line);
          if (enables[lane]) begin
            logic [7:0] expected;
            expected = remote_byte(reads[number].remote + (address - reads[number].local_address));
            covered[lane] = 1'b1;
            count++;
            if (data[lane*8 +: 8] !== expected) begin
              error($sformatf("host byte %h is %h, expected %h (remote %h)", address, data[lane*8 +: 8],
                              expected, reads[number].remote + (address - reads[number].local_address)));
            end
          end
        end
        if (count != 0) begin
          reads[number].written += count;
          msg_written[reads[number].post] += longint'(count);
          msg_last_write[reads[number].post] = cycle;
          if (reads[number].written == reads[number].length) finished.push_back(number);
        end
      end
    end
    if ((enables & ~covered) != 64'd0) begin
      error($sformatf("host write to line %h enables bytes %h that no open read asked for", line,
                      enables & ~covered));
    end
    foreach (finished[position]) read_written(finished[position]);
  endfunction

  // -----------------------------------------------------------------------------
  // Reply beats: expected host writes and drops
  // -----------------------------------------------------------------------------
  function automatic void count_beat(input int tag, input int offset, input int size);
    logic [63:0] destination;
    int          index;
    bit          crossing;
    if (tag_read[tag] < 0) begin
      drops_expected++;
      last_drop = cycle;
      return;
    end
    index = reads[tag_read[tag]].post;
    destination = reads[tag_read[tag]].local_address + 64'(offset);
    crossing = int'(destination[5:0]) + size > 64;
    if (crossing) begin
      writes_expected += 2;
      if (last_crossing == cycle - 1) crossing_back_to_back++;
      if (u_host.held() <= 1) crossing_short++;
      last_crossing = cycle;
      msg_crossing_beats[index]++;
    end else begin
      writes_expected += 1;
    end
    if (msg_first_beat[index] < 0) msg_first_beat[index] = cycle;
    msg_last_beat[index] = cycle;
    msg_beats[index]++;
    beat_accepted(crossing ? 2 : 1);
    if (reply_last) begin
      if (last_release_beat == cycle - 1 && last_release_peer == reads[tag_read[tag]].peer) last_beats_back_to_back++;
      last_release_beat = cycle;
      last_release_peer = reads[tag_read[tag]].peer;
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Reply latency
  // -----------------------------------------------------------------------------
  // Host writes leave in the order of their beats, so each write is matched to
  // the oldest beat that still owes one. A beat is timed when the path ahead
  // of it holds only timed beats and the credits counted by the engine cover
  // two for it and two for every beat still owing a write. Such a beat takes
  // the direct path, so its first write must come within REPLY_LATENCY_LIMIT.
  // The direct path's output register loads at the fifth edge after the beat
  // is taken, and a crossing beat ahead can add up to two edges.
  localparam int REPLY_LATENCY_DIRECT = 5;
  localparam int REPLY_LATENCY_LIMIT  = 7;

  longint path_accepted [$];
  int     path_writes [$];
  int     path_written [$];
  bit     path_timed [$];
  bit     path_behind [$];
  int     path_untimed;
  int     path_crossing;
  longint credit_pulses;
  longint credit_pulses_early [2];
  longint path_host_writes;
  longint last_drop;
  longint timed_beats;
  int     latency_low;
  int     latency_high;
  int     clear_latency_high;
  int     second_latency_high;
  int     clear_second_high;

  initial begin
    path_accepted.delete();
    path_writes.delete();
    path_written.delete();
    path_timed.delete();
    path_behind.delete();
    path_untimed = 0;
    credit_pulses = 0;
    credit_pulses_early = '{0, 0};
    path_host_writes = 0;
    last_drop = -100;
    timed_beats = 0;
    latency_low = 1000;
    latency_high = 0;
    clear_latency_high = 0;
    second_latency_high = 0;
    clear_second_high = 0;
    path_crossing = 0;
  end

  // Credit pulses counted by the engine at an edge: it registers each pulse
  // and adds it one edge later.
  function automatic void path_credit_edge(input bit pulse);
    credit_pulses_early[1] = credit_pulses_early[0];
    credit_pulses_early[0] = credit_pulses;
    if (pulse) credit_pulses++;
  endfunction

  function automatic void beat_accepted(input int writes);
    longint free;
    bit     timed;
    free = credit_pulses_early[1] - path_host_writes - 2 * longint'(path_accepted.size());
    timed = path_untimed == 0 && free >= 2 && cycle - last_drop > 8;
    path_accepted.push_back(cycle);
    path_writes.push_back(writes);
    path_written.push_back(0);
    path_timed.push_back(timed);
    path_behind.push_back(path_crossing != 0);
    if (!timed) path_untimed++;
    if (writes == 2) path_crossing++;
  endfunction

  function automatic void path_write();
    int latency;
    path_host_writes++;
    if (path_accepted.size() == 0) return;
    // hostwr_valid seen at this edge rose at the edge before
    latency = int'(cycle - path_accepted[0]) - 1;
    if (path_timed[0] && path_written[0] == 0) begin
      timed_beats++;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (!path_behind[0] && latency > clear_latency_high) clear_latency_high = latency;
      if (!path_behind[0] && latency != REPLY_LATENCY_DIRECT) begin
        error($sformatf("reply latency: a beat with no crossing beat ahead reached hostwr_valid %0d edges after it was taken, not %0d",
                        latency, REPLY_LATENCY_DIRECT));
      end
      if (latency > REPLY_LATENCY_LIMIT) begin
        error($sformatf("reply latency: a beat taken into an empty path with credits reached hostwr_valid %0d edges later",
                        latency));
      end
    end else if (path_timed[0]) begin
      if (latency > second_latency_high) second_latency_high = latency;
      if (!path_behind[0] && latency > clear_second_high) clear_second_high = latency;
    end
    path_written[0]++;
    if (path_written[0] == path_writes[0]) begin
      if (!path_timed[0]) path_untimed--;
      if (path_writes[0] == 2) path_crossing--;
      void'(path_accepted.pop_front());
      void'(path_writes.pop_front());
      void'(path_written.pop_front());
      void'(path_timed.pop_front());
      void'(path_behind.pop_front());
    end
  endfunction

  function automatic void path_reset();
    path_accepted.delete();
    path_writes.delete();
    path_written.delete();
    path_timed.delete();
    path_behind.delete();
    path_untimed = 0;
    path_crossing = 0;
    credit_pulses = 0;
    credit_pulses_early = '{0, 0};
    path_host_writes = 0;
  endfunction

  // -----------------------------------------------------------------------------
  // Core reset seen by the scoreboard
  // -----------------------------------------------------------------------------
  function automatic void core_reset_started();
    foreach (live_posts[position]) begin
      int index;
      index = live_posts[position];
      if (msg_slot[index] >= 0 && slot_post[msg_slot[index]] == index) slot_post[msg_slot[index]] = -1;
      if (msg_data_done[index] >= 0) begin
        msg_state[index] = DONE;
        msg_completion_optional[index] = 1'b1;
      end else begin
        msg_state[index] = ABORTED;
      end
    end
    live_posts.delete();
    for (int slot = 0; slot < SLOTS; slot++) slot_post[slot] = -1;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_read[tag] >= 0) close_read(tag_read[tag]);
    end
    for (int peer = 0; peer < PEERS; peer++) begin
      in_flight[peer] = 0;
      guard_until[peer] = -1;
    end
    writes_expected = 0;
    writes_seen = 0;
    path_reset();
  endfunction

  function automatic void core_reset_ended();
    for (int peer = 0; peer < PEERS; peer++) window_limit[peer] = longint'(default_window_value);
  endfunction

  // -----------------------------------------------------------------------------
  // Port monitor
  // -----------------------------------------------------------------------------
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        core_reset_started();
      end
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        core_reset_ended();
      end
      if (reply_valid && reply_ready) count_beat(int'(reply_tag), int'(reply_offset), int'(reply_bytes));
      path_credit_edge(hostwr_credit);
      if (readreq_valid && readreq_ready) begin
        if (wide_reads) check_wide_read(readreq_data);
        else check_read(readreq_data);
      end
      if (hostwr_valid) begin
        check_write(hostwr_addr, hostwr_be, hostwr_data);
        path_write();
        last_host_write = cycle;
      end
      if (writes_expected - writes_seen > most_writes_owed) most_writes_owed = writes_expected - writes_seen;
      if ((reply_valid && reply_ready) || (readreq_valid && readreq_ready) || hostwr_valid
          || (descreq_valid && descreq_ready) || descrsp_valid) begin
        last_activity = cycle;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Register port driver
  // -----------------------------------------------------------------------------
  // Requests are served in order by one process. It drives the port 50 ps
  // after a reg_clk edge and reads csr_ack there, so that no input changes
  // at an edge the engine samples.
  localparam realtime DRIVE_SKEW = 0.05;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } csr_request;

  csr_request  csr_requests [$];
  logic [32:0] csr_results [int];
  int          csr_issued;
  int          csr_served;
  logic [31:0] staged [7];
  bit          staged_known [7];

  initial begin
    csr_issued = 0;
    csr_served = 0;
    for (int word = 0; word < 7; word++) begin
      staged[word] = '0;
      staged_known[word] = 1'b0;
    end
  end

  initial begin
    csr_request request;
    int waited;
    logic [32:0] result;
    #0;
    forever begin
      while (csr_requests.size() == 0) @(posedge reg_clk);
      #(DRIVE_SKEW);
      request = csr_requests.pop_front();
      csr_req = 1'b1;
      csr_write = request.write;
      csr_addr = request.address;
      csr_wdata = request.data;
      result = '0;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        #(DRIVE_SKEW);
        if (!reg_rst_n) begin
          // Abandoned by a reg reset
          csr_req = 1'b0;
          break;
        end
        if (csr_ack === 1'b1) begin
          result = {1'b1, csr_rdata};
          csr_req = 1'b0;
          break;
        end
        waited++;
        if (waited > 200) begin
          error($sformatf("register access to %h was never acknowledged", request.address));
          csr_req = 1'b0;
          break;
        end
      end
      csr_results[csr_served] = result;
      csr_served++;
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit ok);
    int ticket;
    csr_request request;
    request.write = write;
    request.address = address;
    request.data = data;
    ticket = csr_issued;
    csr_issued++;
    csr_requests.push_back(request);
    wait (csr_served > ticket);
    {ok, value} = csr_results[ticket];
    csr_results.delete(ticket);
  endtask

  task automatic csr_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit ok;
    csr_access(1'b1, address, data, value, ok);
    if (address == REG_DEFAULT_WINDOW && ok) default_window_value = data;
  endtask

  task automatic csr_read_word(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    csr_access(1'b0, address, '0, value, ok);
  endtask

  task automatic expect_register_body(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    csr_read_word(address, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  task automatic push_command_body(input logic [223:0] command);
    logic [31:0] space;
    int tries;
    tries = 0;
    forever begin
      csr_read_word(REG_CMD_SPACE, space);
      if (space != 0) break;
      tries++;
      if (tries > 2000) begin
        error("the command queue never drained");
        return;
      end
    end
    for (int word = 0; word < 7; word++) begin
      if (!staged_known[word] || staged[word] != command[32*word +: 32]) begin
        csr_write_word(REG_CMD0 + 16'(4 * word), command[32*word +: 32]);
        staged[word] = command[32*word +: 32];
        staged_known[word] = 1'b1;
      end
    end
    csr_write_word(REG_CMD_PUSH, 32'd0);
  endtask

  function automatic logic [223:0] post_command(input int index, input int slot);
    logic [223:0] command;
    command = '0;
    command[3:0] = OP_POST;
    command[9:4] = 6'(slot);
    command[17:10] = 8'(post_peer(index));
    command[25:18] = 8'(post_type(index));
    command[43:32] = 12'(post_outer(index));
    command[95:64] = post_element(index);
    command[159:96] = post_local(index);
    command[223:160] = post_remote(index);
    return command;
  endfunction

  function automatic logic [223:0] window_command(input int peer, input logic [31:0] bytes);
    logic [223:0] command;
    command = '0;
    command[3:0] = OP_WINDOW;
    command[17:10] = 8'(peer);
    command[63:32] = bytes;
    return command;
  endfunction

  function automatic logic [223:0] load_command(input int index);
    logic [223:0] command;
    command = '0;
    command[3:0] = OP_LOAD;
    command[25:18] = load_table[index][LOAD_STORE +: 8];
    command[39:32] = load_table[index][LOAD_ENTRIES +: 8];
    command[159:96] = load_table[index][LOAD_ADDRESS +: 64];
    return command;
  endfunction

  // -----------------------------------------------------------------------------
  // Completions
  // -----------------------------------------------------------------------------
  // The check waits a few cycles: a completion read through the register
  // port can overtake the monitor's view of the last host write.
  int     completion_checks [$];
  longint completion_due [$];

  function automatic void completion(input int slot);
    int index;
    index = slot_post[slot];

    // A completion read in the cycles before the register side sees a core
    // reset may still pop one queued before it; it belongs to a message whose
    // completion the reset made optional.
    if (index < 0) begin
      for (int candidate = 0; candidate < post_count; candidate++) begin
        if (msg_slot[candidate] == slot && msg_completion_optional[candidate] && !msg_completion_seen[candidate]
            && msg_data_done[candidate] >= 0 && (index < 0 || msg_data_done[candidate] > msg_data_done[index])) begin
          index = candidate;
        end
      end
      if (index >= 0) begin
        msg_completion_seen[index] = 1'b1;
        if (verbose) $display("%0.1f ns: late completion of post %0d in slot %0d", $realtime, index, slot);
        return;
      end
    end
    if (index < 0) begin
      error($sformatf("completion for slot %0d, which holds no message", slot));
      for (int index = 0; index < post_count; index++) begin
        if (msg_slot[index] == slot && msg_state[index] != IDLE) $display("  earlier in slot %0d: %s, data done at cycle %0d, now %0d",
                                                                          slot, describe(index), msg_data_done[index], cycle);
      end
      return;
    end
    if (verbose) $display("%0.1f ns: completion of post %0d in slot %0d", $realtime, index, slot);
    msg_completion_seen[index] = 1'b1;
    finish_message(index, DONE);
    completion_checks.push_back(index);
    completion_due.push_back(cycle + 4);
  endfunction

  function automatic void check_completion(input int index);
    if (msg_written[index] != post_total(index)) begin
      error($sformatf("completion before every byte was written: %s", describe(index)));
      foreach (reads[number]) begin
        if (reads[number].open && reads[number].post == index) begin
          $display("  read with tag %0d at host %h: %0d of %0d bytes written", reads[number].tag,
                   reads[number].local_address, reads[number].written, reads[number].length);
        end
      end
    end
    for (int section = 0; section < ITERATORS; section++) begin
      if (section_open(index, section)) error($sformatf("completion with a section unfinished: %s", describe(index)));
    end
  endfunction

  always @(posedge core_clk) begin
    while (completion_due.size() != 0 && completion_due[0] <= cycle) begin
      void'(completion_due.pop_front());
      check_completion(completion_checks.pop_front());
    end
  end

  function automatic bit expecting_completions();
    return live_posts.size() != 0;
  endfunction

  initial begin
    logic [31:0] value;
    bit ok;
    forever begin
      @(posedge reg_clk);
      if (poll_enable && reg_rst_n && core_rst_n && $realtime > poll_resume
          && csr_issued == csr_served && expecting_completions()) begin
        csr_access(1'b0, REG_COMPLETION, '0, value, ok);
        if (ok && value[31]) completion(int'(value[5:0]));
        if (ok && value[30:6] != 25'd0) error($sformatf("COMPLETION reads %h: bits 30:6 are not zero", value));
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Accesses against the core reset as seen on reg_clk
  // -----------------------------------------------------------------------------
  // Every access is classed at the edge that takes it by whether STATUS bit 0
  // must be set there. The edge after the fall can go either way, and so can
  // the next one when the fall came less than 1 ns before the first. After the
  // rise the bit reads 0 from the fourth edge, or the fifth when the rise came
  // less than 1 ns before the first.
  localparam int CORE_SEEN_CLEAR  = 0;
  localparam int CORE_SEEN_EITHER = 1;
  localparam int CORE_SEEN_SET    = 2;

  localparam realtime CORE_SEEN_MARGIN = 1.0;

  realtime     core_fall_time;
  realtime     core_rise_time;
  realtime     core_fall_lead;
  realtime     core_rise_lead;
  int          core_fall_edges;
  int          core_rise_edges;
  bit          core_rise_on_edge;
  bit          access_open;
  bit          access_write;
  logic [15:0] access_address;
  int          access_class;
  realtime     access_time;

  initial begin
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    core_fall_lead = reg_period;
    core_rise_lead = reg_period;
    core_fall_edges = 1000;
    core_rise_edges = -1;
    core_rise_on_edge = 1'b0;
    access_open = 1'b0;
    access_write = 1'b0;
    access_address = '0;
    access_class = CORE_SEEN_CLEAR;
    access_time = -1.0;
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_edges = 0;
    core_rise_edges = -1;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    core_rise_edges = 0;
    core_rise_on_edge = 1'b0;
  end

  function automatic int core_seen_class();
    bit seen;
    seen = core_fall_edges >= 3 || (core_fall_edges == 2 && core_fall_lead >= CORE_SEEN_MARGIN);
    if (core_rise_edges <= 2 || (core_rise_edges == 3 && !core_rise_on_edge)) begin
      return seen ? CORE_SEEN_SET : CORE_SEEN_EITHER;
    end
    if (core_rise_edges == 3 || (core_rise_edges == 4 && (core_rise_on_edge || core_rise_lead < CORE_SEEN_MARGIN))) begin
      return CORE_SEEN_EITHER;
    end
    return CORE_SEEN_CLEAR;
  endfunction

  always @(posedge reg_clk) begin
    realtime     now;
    bit          request;
    bit          write;
    logic [15:0] address;
    now = $realtime;
    request = reg_rst_n === 1'b1 && csr_req === 1'b1 && csr_ack !== 1'b1;
    write = csr_write;
    address = csr_addr;

    // Acknowledge of the access taken at the edge before
    if (access_open && reg_rst_n === 1'b1 && csr_ack === 1'b1) begin
      if (!access_write && access_address[15:2] == REG_COMPLETION[15:2] && access_class == CORE_SEEN_SET
          && csr_rdata[31]) begin
        error($sformatf("COMPLETION read taken at %0.3f ns returned %h while STATUS bit 0 is set", access_time,
                        csr_rdata));
      end
    end
    access_open = 1'b0;

    // A reset pin that moves at this edge is seen by the time this step runs
    #(0.01);
    if (core_fall_edges >= 0 && core_fall_edges < 1000 && core_fall_time < now) begin
      core_fall_edges++;
      if (core_fall_edges == 1) core_fall_lead = now - core_fall_time;
    end
    if (core_rise_edges >= 0 && core_rise_edges < 1000) begin
      if (core_rise_time < now) begin
        core_rise_edges++;
        if (core_rise_edges == 1) core_rise_lead = now - core_rise_time;
      end else if (core_rise_time == now) begin
        core_rise_on_edge = 1'b1;
      end
    end
    if (request) begin
      access_open = 1'b1;
      access_write = write;
      access_address = address;
      access_class = core_seen_class();
      access_time = now;
    end
  end

  // Messages whose completion may have been discarded by a reset free their
  // slot once all their bytes are written and a completion could have come.
  always @(posedge core_clk) begin
    if (cycle % 64 == 0) begin
      for (int position = live_posts.size() - 1; position >= 0; position--) begin
        int index;
        index = live_posts[position];
        if (msg_completion_optional[index] && msg_data_done[index] >= 0
            && msg_data_done[index] <= reg_release_cycle + 400 && cycle - msg_data_done[index] > 600) begin
          finish_message(index, DONE);
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Resets
  // -----------------------------------------------------------------------------
  function automatic realtime minimum_reset();
    realtime slow;
    slow = (reg_period > core_period) ? reg_period : core_period;
    return 4.0 * slow + 0.01;
  endfunction

  function automatic void reg_reset_started();
    // A register reset during a core reset or its window walk restarts the
    // walk, which then writes the reset value of DEFAULT_WINDOW to every peer
    if (in_core_reset || !u_checker.walk_done) begin
      for (int peer = 0; peer < PEERS; peer++) window_limit[peer] = longint'(DEFAULT_WINDOW);
    end
    default_window_value = DEFAULT_WINDOW;
    for (int word = 0; word < 7; word++) staged_known[word] = 1'b0;
    foreach (live_posts[position]) begin
      int index;
      index = live_posts[position];
      msg_completion_optional[index] = 1'b1;
      if (msg_state[index] == ACTIVE && msg_reads[index] == 0 && post_total(index) != 0) msg_state[index] = MAYBE;
    end
  endfunction

  task automatic pulse_resets(input bit core, input bit reg_side, input realtime length);
    if (core) core_rst_n = 1'b0;
    if (reg_side) begin
      reg_rst_n = 1'b0;
      reg_reset_started();
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      poll_resume = $realtime + 10.0 * reg_period;
    end
    if (reg_side) begin
      reg_rst_n = 1'b1;
      reg_release_cycle = cycle;
    end
  endtask

  task automatic wait_open(input string what);
    int waited;
    waited = 0;
    while (!(core_rst_n && reply_ready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        error($sformatf("%s: reply_ready never rose after the reset", what));
        return;
      end
    end
  endtask

  // Settle after resets: MAYBE posts that show no read by now were discarded
  task automatic settle_maybes(input int cycles);
    repeat (cycles) @(posedge core_clk);
    for (int position = live_posts.size() - 1; position >= 0; position--) begin
      int index;
      index = live_posts[position];
      if (msg_state[index] == MAYBE) finish_message(index, LOST);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Test steps
  // -----------------------------------------------------------------------------

  function automatic int free_slot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_post[slot] < 0) return slot;
    end
    return -1;
  endfunction

  function automatic bit peer_busy(input int peer);
    foreach (live_posts[position]) begin
      if (post_peer(live_posts[position]) == peer) return 1'b1;
    end
    return in_flight[peer] != 0 || cycle - recent_cycle[peer] < 200;
  endfunction

  // A WINDOW write sets the peer's window; releases of reads still out add to it
  function automatic void note_window(input int peer, input logic [31:0] bytes);
    if (peer_busy(peer)) begin
      longint bound;
      bound = window_sum(longint'(bytes), in_flight[peer] + recent_bytes[peer]);
      if (bound > window_limit[peer]) window_limit[peer] = bound;
      guard_until[peer] = cycle + 600;
    end else begin
      window_limit[peer] = longint'(bytes);
    end
  endfunction

  task automatic set_window_body(input int peer, input logic [31:0] bytes);
    note_window(peer, bytes);
    push_command_body(window_command(peer, bytes));
  endtask

  task automatic post_message_body(input int index, input int forced_slot);
    int slot;
    int waited;
    waited = 0;
    slot = (forced_slot >= 0) ? forced_slot : free_slot();
    while (slot < 0) begin
      @(posedge core_clk);
      slot = free_slot();
      waited++;
      if (waited > 200000) begin
        error("no message slot came free");
        return;
      end
    end
    if (post_sets_window(index)) set_window_body(post_peer(index), post_window(index));
    start_message(index, slot, ACTIVE);
    push_command_body(post_command(index, slot));
    msg_push_cycle[index] = cycle;
  endtask

  task automatic load_group(input int group);
    for (int index = 0; index < load_count; index++) begin
      if (int'(load_table[index][LOAD_GROUP +: 8]) == group) push_command(load_command(index));
    end
  endtask

  task automatic post_group(input int group);
    load_group(group);
    for (int index = 0; index < post_count; index++) begin
      if (group_of(index) == group) post_message(index);
    end
  endtask

  function automatic bit settled(input int index);
    return msg_state[index] == DONE || msg_state[index] == LOST || msg_state[index] == ABORTED
           || msg_state[index] == FORBIDDEN || msg_state[index] == IDLE;
  endfunction

  task automatic wait_posts_body(input int first, input int last, input longint limit, input string what);
    longint waited;
    bit all;
    waited = 0;
    forever begin
      all = 1'b1;
      for (int index = first; index <= last; index++) begin
        if (!settled(index)) all = 1'b0;
      end
      if (all) return;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: messages did not complete within %0d cycles", what, limit));
        for (int index = first; index <= last; index++) begin
          if (!settled(index)) $display("  %s", describe(index));
        end
        return;
      end
    end
  endtask

  task automatic wait_group(input int group, input longint limit);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int index = 0; index < post_count; index++) begin
      if (group_of(index) == group) begin
        if (first < 0) first = index;
        last = index;
      end
    end
    if (first >= 0) wait_posts(first, last, limit, $sformatf("group %0d", group));
  endtask

  // Waits until the ports have been quiet for the given number of cycles,
  // counted from the call at the earliest
  task automatic wait_quiet_body(input int cycles, input longint limit);
    longint waited;
    longint start;
    waited = 0;
    start = cycle;
    while (cycle - ((last_activity > start) ? last_activity : start) < longint'(cycles)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("the ports never went quiet for %0d cycles", cycles));
        return;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic int first_in_group(input int group);
    for (int index = 0; index < post_count; index++) begin
      if (group_of(index) == group) return index;
    end
    return -1;
  endfunction

  // Window probe: the transport holds every reply of the probe's peer, so the
  // bytes issued before the engine parks the probe equal the open window.
  task automatic probe_windows(input int first, input int count, input longint expected [$]);
    bit polling;
    for (int index = first; index < first + count; index++) u_transport.hold_peer[post_peer(index)] = 1'b1;
    // No probe can complete while its reply is held, so polling waits
    polling = poll_enable;
    poll_enable = 1'b0;
    for (int index = first; index < first + count; index++) post_message(index);
    poll_enable = polling;
    wait_quiet(400, 400000);
    for (int index = first; index < first + count; index++) begin
      longint want;
      want = expected[index - first];
      if (want > post_total(index)) want = post_total(index);
      if (msg_issued[index] != want) begin
        error($sformatf("peer %0d window is %0d bytes, expected %0d", post_peer(index), msg_issued[index], want));
      end
    end
    for (int index = first; index < first + count; index++) u_transport.hold_peer[post_peer(index)] = 1'b0;
    wait_posts(first, first + count - 1, 400000, "window probes");
  endtask

  task automatic check_dropped(input logic [15:0] base, input string what);
    logic [31:0] value;
    wait_quiet(100, 100000);
    idle(100);
    csr_read_word(REG_DROPPED, value);
    if (value[15:0] !== 16'(longint'(base) + drops_expected)) begin
      error($sformatf("%s: DROPPED reads %0d, expected %0d", what, value[15:0], 16'(longint'(base) + drops_expected)));
    end
    if (value[31:16] != 16'd0) error("DROPPED bits 31:16 are not zero");
  endtask

  task automatic check_writes(input string what);
    if (writes_seen != writes_expected) begin
      error($sformatf("%s: %0d host writes for beats that needed %0d", what, writes_seen, writes_expected));
    end
  endtask

  task automatic check_final();
    wait_quiet(200, 400000);
    check_writes("end of run");
    for (int index = 0; index < post_count; index++) begin
      if (msg_state[index] == ACTIVE || msg_state[index] == MAYBE) error($sformatf("unfinished: %s", describe(index)));
    end
    if (u_transport.owed() != 0) error($sformatf("the transport still owes %0d reads", u_transport.owed()));
  endtask

  // -----------------------------------------------------------------------------
  // Runs
  // -----------------------------------------------------------------------------
  // -----------------------------------------------------------------------------
  // Operation server
  // -----------------------------------------------------------------------------
  // The heavy steps run in this one process and the runs only queue them,
  // which keeps the simulator from copying their code into every call site.
  localparam int STEP_COMMAND = 0;
  localparam int STEP_POST    = 1;
  localparam int STEP_WINDOW  = 2;
  localparam int STEP_WAIT    = 3;
  localparam int STEP_EXPECT  = 4;
  localparam int STEP_QUIET   = 5;
  localparam int STEP_STAGE   = 6;

  typedef struct {
    int           code;
    logic [223:0] command;
    longint       first;
    longint       second;
    longint       third;
    string        text;
  } operation;

  operation operations [$];
  int       operations_issued;
  int       operations_done;

  initial begin
    operations_issued = 0;
    operations_done = 0;
  end

  initial begin
    operation step;
    #0;
    forever begin
      while (operations.size() == 0) @(posedge core_clk);
      step = operations.pop_front();
      case (step.code)
        STEP_COMMAND: push_command_body(step.command);
        STEP_POST:    post_message_body(int'(step.first), int'(step.second));
        STEP_WINDOW:  set_window_body(int'(step.first), step.second[31:0]);
        STEP_WAIT:    wait_posts_body(int'(step.first), int'(step.second), step.third, step.text);
        STEP_EXPECT:  expect_register_body(step.first[15:0], step.second[31:0], step.third[31:0], step.text);
        STEP_QUIET:   wait_quiet_body(int'(step.first), step.second);
        STEP_STAGE:   stage_command_body(step.command);
        default:    error("unknown operation");
      endcase
      operations_done++;
    end
  end

  task automatic run_operation(input int code, input logic [223:0] command, input longint first,
                               input longint second, input longint third, input string text);
    int ticket;
    operation step;
    step.code = code;
    step.command = command;
    step.first = first;
    step.second = second;
    step.third = third;
    step.text = text;
    ticket = operations_issued;
    operations_issued++;
    operations.push_back(step);
    wait (operations_done > ticket);
  endtask

  task automatic push_command(input logic [223:0] command);
    run_operation(STEP_COMMAND, command, 0, 0, 0, "");
  endtask

  task automatic stage_command(input logic [223:0] command);
    run_operation(STEP_STAGE, command, 0, 0, 0, "");
  endtask

  task automatic post_message(input int index, input int forced_slot = -1);
    run_operation(STEP_POST, '0, index, forced_slot, 0, "");
  endtask

  task automatic set_window(input int peer, input logic [31:0] bytes);
    run_operation(STEP_WINDOW, '0, peer, longint'(bytes), 0, "");
  endtask

  task automatic wait_posts(input int first, input int last, input longint limit, input string what);
    run_operation(STEP_WAIT, '0, first, last, limit, what);
  endtask

  task automatic wait_quiet(input int cycles, input longint limit);
    run_operation(STEP_QUIET, '0, cycles, limit, 0, "");
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    run_operation(STEP_EXPECT, '0, longint'(address), longint'(expected), longint'(mask), what);
  endtask

  // -----------------------------------------------------------------------------
  // Run: sustained workload
  // -----------------------------------------------------------------------------
  longint workload_cycles = 0;

  task automatic run_workload();
    int index;
    longint elapsed;
    real gbps;
    u_transport.latency_min = 16;
    u_transport.latency_max = 40;
    u_transport.interleave = 1'b1;
    u_host.pool = 64;
    u_host.latency_min = 4;
    u_host.latency_max = 12;
    post_group(0);
    index = first_in_group(0);
    wait_posts(index, index, 150000, "workload");
    if (msg_state[index] != DONE) return;
    elapsed = msg_last_write[index] - msg_first_read[index] + 1;
    workload_cycles = elapsed;
    gbps = real'(post_total(index)) * 8.0 / (real'(elapsed) * core_period);
    $display("FIGURE payload_gbps %0.1f", gbps);
    if (gbps < 400.0) error("workload: 256-byte blocks did not reach the line rate of 400 Gb/s");
    $display("workload: %0d bytes from the first read to the last host write in %0d cycles", post_total(index),
             elapsed);

    // Both sections of the one message must be walked side by side
    if (!(section_first[index][1] < section_last[index][0] && section_first[index][0] < section_last[index][1])) begin
      error("workload: the sections of the single message did not run side by side");
    end
    $display("workload: first read %0d cycles after the POST was acknowledged, first reads of the sections %0d cycles apart",
             msg_first_read[index] - msg_push_cycle[index],
             (section_first[index][1] > section_first[index][0]) ? section_first[index][1] - section_first[index][0]
                                                                  : section_first[index][0] - section_first[index][1]);
  endtask

  // -----------------------------------------------------------------------------
  // Run: interleaved out-of-order replies, quantum yields, idle periods
  // -----------------------------------------------------------------------------
  task automatic run_reorder();
    u_transport.interleave = 1'b1;
    u_transport.shuffle = 1'b1;
    u_transport.split_mode = SPLIT_FINE;
    u_transport.latency_min = 5;
    u_transport.latency_max = 200;
    u_transport.beat_percent = 70;
    u_transport.ready_percent = 80;
    u_host.pool = 16;
    u_host.latency_min = 2;
    u_host.latency_max = 30;
    post_group(0);
    wait_group(0, 400000);
    check_writes("out-of-order replies");

    // In-order replies with read request back-pressure
    u_transport.interleave = 1'b0;
    u_transport.shuffle = 1'b0;
    u_transport.split_mode = SPLIT_LINES;
    u_transport.ready_percent = 30;
    u_transport.beat_percent = 100;
    u_transport.latency_min = 2;
    u_transport.latency_max = 10;
    post_group(1);
    wait_group(1, 400000);

    // Single messages after idle periods: the first beat and the credits arrive
    // while the engine has been idle long enough for its clock gates to close
    u_transport.interleave = 1'b1;
    u_transport.ready_percent = 100;
    u_transport.latency_min = 150;
    u_transport.latency_max = 250;
    u_host.pool = 2;
    u_host.latency_min = 100;
    u_host.latency_max = 300;
    for (int index = 0; index < post_count; index++) begin
      if (group_of(index) == 2) begin
        idle(300);
        post_message(index);
        wait_posts(index, index, 200000, "after idle");
      end
    end
    wait_quiet(400, 100000);
    check_writes("after idle");
  endtask

  // -----------------------------------------------------------------------------
  // Run: beats that cross host lines at one and two credits
  // -----------------------------------------------------------------------------
  task automatic run_crossing();
    u_transport.split_mode = SPLIT_CHUNKS;
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 4;
    u_transport.latency_max = 12;
    u_host.pool = 2;
    u_host.latency_min = 1;
    u_host.latency_max = 3;
    post_group(0);
    wait_group(0, 400000);
    wait_quiet(100, 100000);
    check_writes("crossing beats, two credits");

    u_host.pool = 3;
    u_host.latency_min = 0;
    u_host.latency_max = 1;
    post_group(1);
    wait_group(1, 400000);
    wait_quiet(100, 100000);
    check_writes("crossing beats, three credits");

    $display("crossing: %0d line-crossing beats taken right after another, %0d with at most one credit held",
             crossing_back_to_back, crossing_short);
    if (crossing_back_to_back < 20 || crossing_short < 20) begin
      error("crossing: too few line-crossing beats back to back or at one credit to test the credit reservation");
    end
    u_transport.split_mode = SPLIT_RANDOM;
    u_transport.shuffle = 1'b1;
    u_host.pool = 2;
    u_host.latency_min = 5;
    u_host.latency_max = 20;
    post_group(2);
    wait_group(2, 400000);
    wait_quiet(100, 100000);
    check_writes("beats of random size");
    run_throughput(3);
  endtask

  // -----------------------------------------------------------------------------
  // Reply path rate against the host credit pool
  // -----------------------------------------------------------------------------
  // 4 KiB reads are cut into 64-byte beats, and the transport has beats ready
  // in every cycle once the first read has come back. The host returns each
  // credit a fixed number of cycles after its write. A pool of at least 12
  // credits more than that return delay must carry 0.88 beats a cycle.
  task automatic run_throughput(input int group);
    int pools [6];
    int delays [6];
    int first;
    pools = '{8, 12, 16, 24, 32, 32};
    delays = '{1, 1, 4, 10, 10, 10};
    u_transport.split_mode = SPLIT_CHUNKS;
    u_transport.shuffle = 1'b0;
    u_transport.interleave = 1'b1;
    u_transport.beat_percent = 100;
    u_transport.ready_percent = 100;
    u_transport.latency_min = 4;
    u_transport.latency_max = 12;
    u_host.gap = 0;
    first = first_in_group(group);
    load_group(group);
    load_group(group + 1);
    for (int number = 0; number < 6; number++) begin
      int     index;
      longint span;
      real    beats;
      index = first + number;
      u_host.pool = pools[number];
      u_host.latency_min = delays[number] - 1;
      u_host.latency_max = delays[number] - 1;
      wait_quiet(50, 100000);
      post_message(index);
      wait_posts(index, index, 100000, "reply path rate");
      if (msg_beats[index] == 0) continue;
      span = msg_last_beat[index] - msg_first_beat[index] + 1;
      beats = real'(msg_beats[index]) / real'(span);
      $display("throughput: pool %0d, credit %0d cycles after its write, %0d beats (%0d crossing) in %0d cycles, %0.3f beats a cycle",
               pools[number], delays[number], msg_beats[index], msg_crossing_beats[index], span, beats);
      if (number == 2) $display("FIGURE reply_beats_per_cycle_16 %0.3f", beats);
      if (number == 5) $display("FIGURE reply_beats_per_cycle_crossing %0.3f", beats);
      if (number >= 2 && number <= 4 && beats < 0.88) begin
        error($sformatf("throughput: a pool of %0d with credits back after %0d cycles carried %0.3f beats a cycle",
                        pools[number], delays[number], beats));
      end
    end
    wait_quiet(100, 100000);
    check_writes("reply path rate");
  endtask

  // -----------------------------------------------------------------------------
  // Run: credits starved and returned one at a time
  // -----------------------------------------------------------------------------
  bit starving;

  task automatic starve_credits();
    while (starving) begin
      u_host.starve = 1'b1;
      idle(300);
      u_host.starve = 1'b0;
      u_host.gap = between(15, 40);
      idle(400);
      u_host.gap = 0;
      idle(between(50, 150));
    end
    u_host.starve = 1'b0;
    u_host.gap = 0;
  endtask

  task automatic run_starve();
    u_transport.interleave = 1'b1;
    u_transport.shuffle = 1'b1;
    u_transport.split_mode = SPLIT_FINE;
    u_transport.latency_min = 2;
    u_transport.latency_max = 60;
    u_transport.beat_percent = 90;
    u_host.pool = 4;
    u_host.latency_min = 1;
    u_host.latency_max = 8;
    starving = 1'b1;
    fork
      starve_credits();
    join_none
    post_group(0);
    wait_group(0, 800000);
    u_host.pool = 2;
    post_group(1);
    wait_group(1, 800000);
    starving = 1'b0;
    wait_quiet(200, 400000);
    check_writes("starved credits");
    $display("starve: at most %0d host writes owed for beats already taken", most_writes_owed);
    if (most_writes_owed < 40) error("starve: the reply buffer never filled while credits were starved");
  endtask

  // -----------------------------------------------------------------------------
  // Run: windows of 0, 1, 2 KiB and 4 KiB - 1, parks in mid-run, window writes
  // -----------------------------------------------------------------------------
  task automatic run_window();
    int first;
    int waking;
    longint probes [$];
    u_transport.latency_min = 10;
    u_transport.latency_max = 30;
    first = first_in_group(0);
    u_transport.hold_peer[post_peer(first + 4)] = 1'b1;
    post_group(0);
    wait_posts(first + 1, first + 3, 300000, "windows of 1, 2048 and 4095 bytes");
    wait_quiet(300, 100000);
    if (msg_issued[first] != 0) error($sformatf("a window of 0 let %0d bytes out", msg_issued[first]));
    if (msg_issued[first + 4] != 4096) begin
      error($sformatf("a window of 4096 let %0d bytes out before the park", msg_issued[first + 4]));
    end

    // Window writes wake the parked sections
    set_window(post_peer(first + 4), 8192);
    wait_quiet(300, 100000);
    if (msg_issued[first + 4] != 4096 + 8192) begin
      error($sformatf("after a window write of 8192 the parked message issued %0d bytes in all",
                      msg_issued[first + 4]));
    end
    u_transport.hold_peer[post_peer(first + 4)] = 1'b0;
    set_window(post_peer(first), 3000);
    wait_group(0, 300000);

    // Window writes that meet a section while it parks
    waking = first_in_group(1);
    u_transport.peer_latency[post_peer(waking)] = 3000;
    post_group(1);
    for (int count = 0; count < 20; count++) begin
      int waited;
      waited = 0;
      while (msg_reads[waking] <= count && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (msg_reads[waking] <= count) begin
        error($sformatf("window writes: read %0d of the parked message never came", count));
        break;
      end
      idle(count % 13);
      set_window(post_peer(waking), 256);
    end
    wait_group(1, 300000);
    u_transport.peer_latency[post_peer(waking)] = -1;

    // Windows left behind
    probes = {3000, 2048, 4095, 4096 + 8192};
    probe_windows(first_in_group(2), 4, probes);
    run_back_to_back(3);
  endtask

  // -----------------------------------------------------------------------------
  // Window check and take of back-to-back reads on one peer
  // -----------------------------------------------------------------------------
  // Two sections of one peer share a window of exactly 24 reads of 256 bytes,
  // with every reply held. The take of each read must see the window left by
  // the read before it in the same cycle, so the 24 reads leave in 24
  // consecutive cycles and not one byte more is read.
  localparam int BACK_TO_BACK_READS = 24;

  task automatic run_back_to_back(input int group);
    int     index;
    int     peer;
    int     key;
    longint spread;
    longint largest;
    index = first_in_group(group);
    peer = post_peer(index);
    traced[index] = 1'b1;
    u_transport.ready_percent = 100;
    u_transport.hold_peer[peer] = 1'b1;
    load_group(group);
    post_message(index);
    wait_quiet(300, 100000);
    $display("back to back: %0d reads, %0d bytes, on a window of %0d bytes", msg_reads[index], msg_issued[index],
             BACK_TO_BACK_READS * 256);
    if (msg_reads[index] != BACK_TO_BACK_READS || msg_issued[index] != BACK_TO_BACK_READS * 256) begin
      error($sformatf("back to back: %0d reads of %0d bytes on a window of exactly %0d reads of 256 bytes",
                      msg_reads[index], msg_issued[index], BACK_TO_BACK_READS));
    end
    largest = 0;
    for (int section = 0; section < ITERATORS; section++) begin
      key = index * ITERATORS + section;
      if (!trace_cycle.exists(key)) continue;
      $display("back to back: section %0d gave %0d reads", section, trace_cycle[key].size());
    end
    if (msg_reads[index] > 1) begin
      spread = section_first[index][0];
      for (int section = 0; section < ITERATORS; section++) begin
        if (section_first[index][section] >= 0 && section_first[index][section] < spread) spread = section_first[index][section];
      end
      largest = 0;
      for (int section = 0; section < ITERATORS; section++) begin
        if (section_last[index][section] > largest) largest = section_last[index][section];
      end
      spread = largest - spread + 1;
      $display("back to back: the reads left in %0d cycles", spread);
      if (spread != msg_reads[index]) begin
        error($sformatf("back to back: %0d reads of one peer took %0d cycles at the read request port",
                        msg_reads[index], spread));
      end
    end
    u_transport.hold_peer[peer] = 1'b0;
    wait_posts(index, index, 100000, "back-to-back reads");
  endtask

  // -----------------------------------------------------------------------------
  // Run: back-to-back releases to parked peers, resumes meeting releases
  // -----------------------------------------------------------------------------
  task automatic run_release();
    longint probes [$];
    int first;
    u_transport.interleave = 1'b1;
    for (int peer = 20; peer < 28; peer++) u_transport.peer_latency[peer] = 2 * (peer - 20);
    post_group(0);
    wait_group(0, 400000);
    for (int peer = 20; peer < 28; peer++) u_transport.peer_latency[peer] = -1;

    // Last beats held back and then sent in consecutive cycles
    u_transport.burst_peer[28] = 1'b1;
    u_transport.burst_peer[29] = 1'b1;
    u_transport.burst_size = 4;
    post_group(1);
    wait_group(1, 400000);
    u_transport.burst_peer[28] = 1'b0;
    u_transport.burst_peer[29] = 1'b0;
    $display("release: %0d last beats of one peer taken in consecutive cycles", last_beats_back_to_back);
    if (last_beats_back_to_back < 20) error("release: too few back-to-back last beats to a parked peer");

    // Every window must be back to its value
    first = first_in_group(2);
    for (int index = first; index < first + 10; index++) begin
      int peer;
      peer = post_peer(index);
      probes.push_back((peer < 28) ? 256 * (1 + (peer - 20) % 4) : 1024);
    end
    probe_windows(first, 10, probes);
    run_meetings(3);
    run_last_wake(4);
  endtask

  // -----------------------------------------------------------------------------
  // WINDOW commands that meet a release
  // -----------------------------------------------------------------------------
  // Peer 40 parks after one read, whose reply is held, and peer 41 parks at a
  // window of 0. The WINDOW command is pushed at a fixed reg_clk edge and the
  // held reply is let go a swept number of core_clk cycles after that edge,
  // so the release meets the command at every offset around its application.
  // The command goes to peer 40 in the first half of the episodes and to peer
  // 41 in the second. Every parked section must be woken and complete.
  localparam int MEETING_OFFSETS = 16;
  localparam int MEETING_FIRST   = 12;

  task automatic run_meetings(input int group);
    int first;
    int releasing;
    int waiting;
    first = first_in_group(group);
    releasing = post_peer(first);
    waiting = post_peer(first + 1);
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 2;
    u_transport.latency_max = 2;
    load_group(group);
    for (int episode = 0; episode < 2 * MEETING_OFFSETS; episode++) begin
      int          index;
      int          offset;
      int          target;
      logic [31:0] bytes;
      index = first + 2 * episode;
      offset = MEETING_FIRST + episode % MEETING_OFFSETS;
      target = (episode < MEETING_OFFSETS) ? releasing : waiting;
      bytes = (episode < MEETING_OFFSETS) ? 32'd512 : 32'd4096;
      u_transport.hold_peer[releasing] = 1'b1;
      post_message(index);
      post_message(index + 1);
      wait_quiet(100, 100000);
      if (msg_issued[index] != 256 || msg_issued[index + 1] != 0) begin
        error($sformatf("meetings: episode %0d did not park with 256 and 0 bytes issued (%0d, %0d)", episode,
                        msg_issued[index], msg_issued[index + 1]));
      end
      note_window(target, bytes);
      stage_command(window_command(target, bytes));
      @(posedge reg_clk);
      #1.0;
      if (verbose) $display("%0.1f ns: meeting %0d, push at the next reg_clk edge, reply %0d cycles after this one",
                            $realtime, episode, offset);
      fork
        csr_write_word(REG_CMD_PUSH, 32'd0);
        begin
          repeat (offset) @(posedge core_clk);
          #0.1;
          u_transport.hold_peer[releasing] = 1'b0;
        end
      join
      if (target == releasing) set_window(waiting, 4096);
      wait_posts(index, index + 1, 5000, $sformatf("meetings, episode %0d", episode));
      wait_quiet(250, 100000);
    end
  endtask

  // -----------------------------------------------------------------------------
  // A window park that meets the last release of its peer
  // -----------------------------------------------------------------------------
  // In each episode a first message on peer 45 takes the whole window of 256
  // bytes and its reply is held. A second message on the peer parks on the
  // empty window, and the held reply is let go a swept number of core_clk
  // cycles after the second POST is pushed, so that the only release left
  // meets the park. Nothing else wakes the peer, so a section that misses
  // this release stays parked. The first episode lets the reply go at the
  // push, so its section never parks. The sweep must start with a read no
  // later than that one and end with reads one cycle apart, woken by the
  // release, so that it met every cycle from the take to the park.
  localparam int LAST_WAKE_OFFSETS = 12;
  localparam int LAST_WAKE_FIRST   = 88;
  localparam int LAST_WAKE_LIMIT   = 3000;

  task automatic run_last_wake(input int group);
    int     first;
    int     peer;
    longint latency [LAST_WAKE_OFFSETS + 1];
    first = first_in_group(group);
    peer = post_peer(first);
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 2;
    u_transport.latency_max = 2;
    u_host.pool = 16;
    u_host.latency_min = 1;
    u_host.latency_max = 1;
    load_group(group);
    for (int episode = 0; episode <= LAST_WAKE_OFFSETS; episode++) begin
      int holder;
      int parker;
      int offset;
      int slot;
      int waited;
      holder = first + 2 * episode;
      parker = holder + 1;
      offset = (episode == 0) ? 0 : LAST_WAKE_FIRST + episode - 1;
      u_transport.hold_peer[peer] = 1'b1;
      post_message(holder);
      wait_quiet(100, 100000);
      if (msg_issued[holder] != 256) begin
        error($sformatf("last wake: episode %0d issued %0d bytes on a window of 256", episode, msg_issued[holder]));
      end

      // Push the second POST at a known reg_clk edge, with no poll queued ahead
      poll_enable = 1'b0;
      wait (csr_issued == csr_served);
      slot = free_slot();
      start_message(parker, slot, ACTIVE);
      stage_command(post_command(parker, slot));
      @(posedge reg_clk);
      #1.0;
      msg_push_cycle[parker] = cycle;
      fork
        csr_write_word(REG_CMD_PUSH, 32'd0);
        begin
          repeat (offset) @(posedge core_clk);
          #0.1;
          u_transport.hold_peer[peer] = 1'b0;
        end
      join
      poll_enable = 1'b1;

      waited = 0;
      while (!(settled(holder) && settled(parker)) && waited < LAST_WAKE_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (!settled(parker)) begin
        error($sformatf("last wake: section parked on peer %0d never woke (episode %0d, held reply let go %0d cycles after the POST): %s",
                        peer, episode, offset, describe(parker)));
        return;
      end
      latency[episode] = msg_first_read[parker] - msg_push_cycle[parker];
      if (verbose) begin
        $display("%0.1f ns: last wake %0d, reply let go %0d cycles after the push, read of the parking message %0d cycles after it",
                 $realtime, episode, offset, latency[episode]);
      end
      wait_posts(holder, parker, 1000, $sformatf("last wake, episode %0d", episode));
      wait_quiet(100, 100000);
    end
    $display("last wake: held reply let go %0d to %0d cycles after the POST, first read of the parking message %0d to %0d cycles after it (%0d with the reply let go at the push)",
             LAST_WAKE_FIRST, LAST_WAKE_FIRST + LAST_WAKE_OFFSETS - 1, latency[1], latency[LAST_WAKE_OFFSETS],
             latency[0]);
    if (latency[1] > latency[0] || latency[LAST_WAKE_OFFSETS] != latency[LAST_WAKE_OFFSETS - 1] + 1) begin
      error("last wake: the sweep did not run from a release before the take to one after the park");
    end
  endtask

  // -----------------------------------------------------------------------------
  // Run: descriptor loads with back-to-back responses while iterators walk
  // -----------------------------------------------------------------------------
  task automatic run_descriptors();
    int walker;
    longint base;
    int waited;
    u_descriptors.delay_min = 1;
    u_descriptors.delay_max = 1;
    u_transport.latency_min = 4;
    u_transport.latency_max = 40;
    walker = first_in_group(0);
    post_group(0);
    waited = 0;
    while (msg_reads[walker] < 20 && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    base = u_descriptors.requests;
    post_group(1);
    waited = 0;
    while (u_descriptors.requests < base + 64 && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(section_open(walker, 0) || section_open(walker, 1))) begin
      error("descriptors: the second LOAD did not run while the first message was walking");
    end
    wait_group(0, 400000);
    wait_group(1, 400000);
    if (u_descriptors.back_to_back == 0) error("descriptors: no responses came back to back");

    u_descriptors.ready_percent = 50;
    u_descriptors.delay_min = 0;
    u_descriptors.delay_max = 20;
    post_group(2);
    wait_group(2, 400000);

    u_descriptors.ready_percent = 100;
    u_descriptors.delay_min = 1;
    u_descriptors.delay_max = 1;
    fork
      watch_full_load();
    join_none
    post_group(3);
    wait_group(3, 400000);
  endtask

  // The full LOAD, timed at the descriptor port from its first request to its
  // last response, with each response one cycle after its request
  task automatic watch_full_load();
    longint requests;
    longint responses;
    longint first;
    requests = u_descriptors.requests;
    responses = u_descriptors.responses;
    while (u_descriptors.requests == requests) @(posedge core_clk);
    first = cycle;
    while (u_descriptors.responses < responses + 128) @(posedge core_clk);
    $display("descriptors: 128 entries requested and answered in %0d cycles", cycle - first + 1);
  endtask

  // -----------------------------------------------------------------------------
  // Run: indexed and vector types at four levels, maximum counts
  // -----------------------------------------------------------------------------
  task automatic run_types();
    longint first;
    longint last;
    longint count;
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 4;
    u_transport.latency_max = 30;
    post_group(0);
    wait_group(0, 400000);
    u_transport.split_mode = SPLIT_FINE;
    post_group(1);
    wait_group(1, 1000000);

    // Each iterator yields a run at least every 8 cycles, and each of these
    // reads is a whole run
    first = -1;
    last = -1;
    count = 0;
    for (int index = 0; index < post_count; index++) begin
      if (group_of(index) == 1 && msg_reads[index] != 0) begin
        if (first < 0 || msg_first_read[index] < first) first = msg_first_read[index];
        for (int section = 0; section < ITERATORS; section++) begin
          if (section_last[index][section] > last) last = section_last[index][section];
        end
        count += msg_reads[index];
      end
    end
    $display("types: %0d reads of whole runs in %0d cycles", count, last - first + 1);
    if (count * 8 < (last - first + 1) * ITERATORS) begin
      error("types: the iterators yielded fewer runs than one every 8 cycles each");
    end
    u_transport.split_mode = SPLIT_LINES;
    post_group(2);
    wait_group(2, 400000);

    run_pace(first_in_group(3));
    run_parks(first_in_group(4));
    run_yields(5);
    run_single_sections(6);
  endtask

  // -----------------------------------------------------------------------------
  // Iterator throughput at the read port
  // -----------------------------------------------------------------------------
  localparam int PACE_VECTOR_STEP  = 0;
  localparam int PACE_INDEXED_STEP = 1;
  localparam int PACE_CONTIGUOUS   = 2;
  localparam int PACE_FOUR_VECTOR  = 3;
  localparam int PACE_FOUR_INDEXED = 4;

  // Cycles from one run to the next, by case and by the run's number in its section
  function automatic longint pace_bound(input int kind, input int run);
    case (kind)
      PACE_VECTOR_STEP:  return 1;
      PACE_INDEXED_STEP: return (run % 4 == 0) ? 4 : 1;
      PACE_CONTIGUOUS:   return 2;
      default:           return 4;
    endcase
  endfunction

  // Every run here is one read, so the gaps between reads at the port are the
  // gaps between runs. A four-level indexed carry may take 7 cycles while a
  // displacement is not yet fetched; with run_ready high that happens only
  // before the first prefetch, so a section may go 3 cycles over in all.
  function automatic void check_pace(input int index, input int kind, input string what);
    for (int section = 0; section < ITERATORS; section++) begin
      int     key;
      int     count;
      int     over;
      longint spare;
      longint largest;
      longint first_over;
      key = index * ITERATORS + section;
      if (!trace_cycle.exists(key)) continue;
      count = trace_cycle[key].size();
      spare = (kind == PACE_FOUR_INDEXED) ? 3 : 0;
      largest = 0;
      over = 0;
      first_over = -1;
      for (int run = 1; run < count; run++) begin
        longint gap;
        gap = trace_cycle[key][run] - trace_cycle[key][run - 1];
        if (gap > largest) largest = gap;
        if (gap > pace_bound(kind, run)) begin
          spare -= gap - pace_bound(kind, run);
          if (spare < 0 || gap > 7) begin
            over++;
            if (first_over < 0) first_over = run;
          end
        end
      end
      $display("pace: %s, section %0d: %0d runs in %0d cycles, largest gap %0d", what, section, count,
               (count == 0) ? 0 : trace_cycle[key][count - 1] - trace_cycle[key][0] + 1, largest);
      if (count < 50) error($sformatf("pace: %s, section %0d gave only %0d reads", what, section, count));
      if (over != 0) begin
        error($sformatf("pace: %s, section %0d: %0d runs came later than specified, the first is run %0d, %0d cycles after the one before (allowed %0d)",
                        what, section, over, first_over,
                        trace_cycle[key][first_over] - trace_cycle[key][first_over - 1], pace_bound(kind, first_over)));
      end
    end
  endfunction

  task automatic run_pace(input int first);
    string names [7];
    names = '{"innermost step, vector leaf", "innermost step, indexed leaf", "contiguous leaf carry",
              "carry through four vector levels", "carry through four indexed levels",
              "carry through four levels, outer indexed", "carry through four levels, inner indexed"};
    u_transport.ready_percent = 100;
    for (int number = 0; number < 7; number++) begin
      int index;
      int kind;
      int peer;
      int waited;
      index = first + number;
      kind = (number < PACE_FOUR_INDEXED) ? number : PACE_FOUR_INDEXED;
      peer = post_peer(index);
      u_transport.hold_peer[peer] = 1'b1;
      traced[index] = 1'b1;
      if (number == 0) load_group(3);
      post_message(index);
      waited = 0;
      while (msg_issued[index] < post_total(index) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      check_pace(index, kind, names[number]);
      u_transport.hold_peer[peer] = 1'b0;
      wait_posts(index, index, 100000, names[number]);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Resumes after parks: exact reads with replies held
  // -----------------------------------------------------------------------------
  // With every reply held, the engine sees exactly the window written, so the
  // reads of one section, in packed order, take the smallest of 4096 bytes,
  // the rest of the run and the rest of the window, and use it all up.
  function automatic void check_episode(input int index, input int section, inout int checked,
                                        inout longint cursor, input longint window);
    int     key;
    int     order [$];
    longint used;
    key = index * ITERATORS + section;
    if (!trace_cycle.exists(key)) return;
    for (int position = checked; position < trace_offset[key].size(); position++) order.push_back(position);
    order.sort() with (trace_offset[key][item]);
    used = 0;
    foreach (order[position]) begin
      int     group;
      longint offset;
      longint run_start;
      longint expected;
      offset = trace_offset[key][order[position]];
      if (offset != cursor) begin
        error($sformatf("parks: %s resumed at packed offset %0d, expected %0d", describe(index), offset, cursor));
        break;
      end
      group = locate(index, section, offset);
      if (group < 0) break;
      run_start = run_packed(group) + (offset - run_packed(group)) / run_bytes(group) * run_bytes(group);
      expected = run_start + run_bytes(group) - offset;
      if (expected > 4096) expected = 4096;
      if (expected > window - used) expected = window - used;
      if (longint'(trace_length[key][order[position]]) != expected) begin
        error($sformatf("parks: read of %0d bytes at packed offset %0d, expected %0d (window %0d, %0d used) in %s",
                        trace_length[key][order[position]], offset, expected, window, used, describe(index)));
      end
      used += longint'(trace_length[key][order[position]]);
      cursor += longint'(trace_length[key][order[position]]);
    end
    checked = trace_offset[key].size();
    if (cursor < section_limit[index][section] && used != window) begin
      error($sformatf("parks: %s parked with %0d of a window of %0d bytes used", describe(index), used, window));
    end
  endfunction

  task automatic run_parks(input int first);
    longint windows [$];
    windows = {2500, 1, 4097, 777, 6000, 3000, 65536};
    for (int index = first; index < first + 5; index++) begin
      int     peer;
      int     section;
      int     checked;
      int     step;
      longint cursor;
      longint window;
      peer = post_peer(index);
      u_transport.hold_peer[peer] = 1'b1;
      traced[index] = 1'b1;
      if (index == first) load_group(4);
      post_message(index);
      section = -1;
      for (int candidate = 0; candidate < ITERATORS; candidate++) begin
        if (section_end[index][candidate] > section_group[index][candidate]) begin
          if (section >= 0) error("parks: the case must have one section with runs");
          section = candidate;
        end
      end
      cursor = run_packed(section_group[index][section]);
      window = longint'(post_window(index));
      checked = 0;
      step = 0;
      forever begin
        wait_quiet(300, 100000);
        check_episode(index, section, checked, cursor, window);
        if (cursor >= section_limit[index][section]) break;
        if (step == windows.size()) begin
          error($sformatf("parks: %s not done after every window write", describe(index)));
          break;
        end
        window = windows[step];
        step++;
        set_window(peer, 32'(window));
      end
      $display("parks: post %0d, %0d reads over %0d parks", index, checked, step);
      if (step == 0) error($sformatf("parks: %s never parked", describe(index)));
      u_transport.hold_peer[peer] = 1'b0;
      wait_posts(index, index, 100000, "parks");
    end
  endtask

  // -----------------------------------------------------------------------------
  // Resumes after quantum yields
  // -----------------------------------------------------------------------------
  // The LOAD is slowed so that the four messages queue behind it and start
  // together. A third section started while two others are still open shows
  // that a section yielded. The read lengths are checked in check_read.
  task automatic run_yields(input int group);
    int first;
    int last;
    int most;
    first = first_in_group(group);
    last = first;
    while (last + 1 < post_count && group_of(last + 1) == group) last++;
    for (int index = first; index <= last; index++) traced[index] = 1'b1;
    u_descriptors.delay_min = 60;
    u_descriptors.delay_max = 60;
    post_group(group);
    u_descriptors.delay_min = 2;
    u_descriptors.delay_max = 12;
    wait_group(group, 400000);
    most = 0;
    for (int index = first; index <= last; index++) begin
      for (int section = 0; section < ITERATORS; section++) begin
        int     open;
        longint start;
        if (!trace_cycle.exists(index * ITERATORS + section)) continue;
        start = trace_cycle[index * ITERATORS + section][0];
        open = 0;
        for (int other = first * ITERATORS; other < (last + 1) * ITERATORS; other++) begin
          if (trace_cycle.exists(other) && trace_cycle[other][0] <= start
              && trace_cycle[other][trace_cycle[other].size() - 1] >= start) begin
            open++;
          end
        end
        if (open > most) most = open;
      end
    end
    $display("yields: at most %0d sections open at once", most);
    if (most <= ITERATORS) error("yields: no section yielded to a waiting one");
  endtask

  // -----------------------------------------------------------------------------
  // Messages on one section: one iterator walks the whole message
  // -----------------------------------------------------------------------------
  // The transport and host are set as in the workload run, and the payload
  // rate is measured the same way, from the first read to the last host write.
  // Only the two layouts of 2,000 line-aligned 256-byte blocks are held to the
  // line rate. The others are measured for the specification, and the last
  // one, whose blocks span five host lines, is below it.
  task automatic run_single_sections(input int group);
    string names [7];
    bit    bounded [7];
    int    first;
    names = '{"single_section_vector_gbps", "single_section_indexed_gbps", "single_section_indexed_leaf_gbps",
              "single_section_four_indexed_gbps", "single_section_four_indexed_128_gbps",
              "two_section_four_indexed_128_gbps", "single_section_vector_unaligned_gbps"};
    bounded = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    u_transport.split_mode = SPLIT_LINES;
    u_transport.shuffle = 1'b0;
    u_transport.interleave = 1'b1;
    u_transport.beat_percent = 100;
    u_transport.ready_percent = 100;
    u_transport.latency_min = 16;
    u_transport.latency_max = 40;
    u_host.pool = 64;
    u_host.latency_min = 4;
    u_host.latency_max = 12;
    u_host.gap = 0;
    first = first_in_group(group);
    for (int number = 0; number < 7; number++) begin
      int     index;
      int     sections;
      longint elapsed;
      longint last_read;
      real    gbps;
      index = first + number;
      if (number == 0) load_group(group);
      post_message(index);
      wait_posts(index, index, 100000, names[number]);
      if (msg_state[index] != DONE) continue;
      sections = 0;
      last_read = -1;
      for (int section = 0; section < ITERATORS; section++) begin
        if (section_first[index][section] >= 0) sections++;
        if (section_last[index][section] > last_read) last_read = section_last[index][section];
      end
      if (sections != ((number == 5) ? 2 : 1)) begin
        error($sformatf("%s: %0d sections issued reads", names[number], sections));
      end
      elapsed = msg_last_write[index] - msg_first_read[index] + 1;
      gbps = real'(post_total(index)) * 8.0 / (real'(elapsed) * core_period);
      $display("FIGURE %s %0.1f", names[number], gbps);
      $display("%s: %0d reads issued in %0d cycles, written in %0d", names[number], msg_reads[index],
               last_read - msg_first_read[index] + 1, elapsed);
      if (bounded[number] && gbps < 400.0) begin
        error($sformatf("%s: one iterator did not reach the line rate of 400 Gb/s", names[number]));
      end
    end
  endtask

  // -----------------------------------------------------------------------------
  // Run: core reset with reads outstanding, stray beats, every window after it
  // -----------------------------------------------------------------------------
  task automatic run_stray();
    int first;
    int last;
    longint written;
    longint total;
    longint drops_before;
    logic [31:0] value;
    int strays;
    int waited;
    int tags_in_use;
    longint probes [$];

    u_transport.latency_min = 50;
    u_transport.latency_max = 150;
    u_transport.keep_tags = 1'b1;
    first = first_in_group(0);
    last = first_in_group(1) - 1;
    post_group(0);
    total = 0;
    for (int index = first; index <= last; index++) total += post_total(index);
    waited = 0;
    forever begin
      written = 0;
      for (int index = first; index <= last; index++) written += msg_written[index];
      if ((written * 10 >= total * 3 && u_transport.owed() >= 20) || waited > 200000) break;
      @(posedge core_clk);
      waited++;
    end
    if (u_transport.owed() < 20) error("stray: too few reads outstanding when the core reset came");

    csr_write_word(REG_DEFAULT_WINDOW, 32'd1000);
    expect_register(REG_DEFAULT_WINDOW, 32'd1000, 32'hFFFFFFFF, "DEFAULT_WINDOW");
    idle(between(1, 7));
    #0.3;
    pulse_resets(1'b1, 1'b0, minimum_reset());
    wait_open("stray");

    // Beats for the tags that were outstanding, and for a few never used
    idle(20);
    csr_read_word(REG_DROPPED, value);
    drops_before = drops_expected;
    u_transport.strays_accepted = 0;
    strays = u_transport.stray_candidates.size();
    foreach (u_transport.stray_candidates[position]) begin
      u_transport.stray_tags.push_back(u_transport.stray_candidates[position]);
    end
    for (int count = 0; count < 12; count++) u_transport.stray_tags.push_back(int'(draw(TAGS)));
    strays += 12;
    u_transport.stray_candidates.delete();
    u_transport.keep_tags = 1'b0;
    waited = 0;
    while (u_transport.strays_accepted < strays && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (drops_expected - drops_before != longint'(strays)) begin
      error($sformatf("stray: %0d stray beats taken, %0d sent", drops_expected - drops_before, strays));
    end
    check_dropped(16'(value - 32'(drops_before)), "stray beats");
    if (writes_seen != 0) error("stray: stray beats led to host writes");

    // Every window is the default again
    for (int count = 0; count < 64; count++) probes.push_back(1000);
    for (int round = 0; round < 4; round++) begin
      probe_windows(first_in_group(1) + 64 * round, 64, probes);
    end

    // Every one of the 512 tags in use at once
    first = first_in_group(2);
    u_transport.hold_peer[post_peer(first)] = 1'b1;
    post_message(first);
    wait_quiet(400, 400000);
    tags_in_use = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_read[tag] >= 0) tags_in_use++;
    end
    if (tags_in_use != TAGS) error($sformatf("stray: %0d tags in use with every reply held, expected %0d", tags_in_use, TAGS));
    u_transport.hold_peer[post_peer(first)] = 1'b0;
    wait_posts(first, first, 400000, "every tag in use");
  endtask

  // -----------------------------------------------------------------------------
  // Run: register port
  // -----------------------------------------------------------------------------
  task automatic stage_command_body(input logic [223:0] command);
    for (int word = 0; word < 7; word++) begin
      csr_write_word(REG_CMD0 + 16'(4 * word), command[32*word +: 32]);
      staged[word] = command[32*word +: 32];
      staged_known[word] = 1'b1;
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [8];
    int first;
    int slot;
    unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};

    // Reset values, ignored address bits, unmapped and read-only addresses
    expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_register(16'h0001, ID_VALUE, 32'hFFFFFFFF, "ID, address bit 0 set");
    expect_register(16'h0003, ID_VALUE, 32'hFFFFFFFF, "ID, address bits 1:0 set");
    expect_register(REG_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS");
    expect_register(REG_DROPPED, 32'd0, 32'hFFFFFFFF, "DROPPED");
    expect_register(REG_DEFAULT_WINDOW, DEFAULT_WINDOW, 32'hFFFFFFFF, "DEFAULT_WINDOW");
    for (int word = 0; word < 7; word++) begin
      expect_register(REG_CMD0 + 16'(4 * word), 32'd0, 32'hFFFFFFFF, "CMD reset value");
    end
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, "CMD_SPACE");
    expect_register(REG_COMPLETION, 32'd0, 32'hFFFFFFFF, "COMPLETION when empty");
    foreach (unmapped[position]) begin
      csr_write_word(unmapped[position], 32'hFFFFFFFF);
      expect_register(unmapped[position], 32'd0, 32'hFFFFFFFF, "unmapped address");
    end
    csr_write_word(REG_ID, 32'd0);
    csr_write_word(REG_CMD_SPACE, 32'd0);
    csr_write_word(REG_COMPLETION, 32'hFFFFFFFF);
    csr_write_word(REG_STATUS, 32'hFFFFFFFF);
    csr_write_word(REG_DROPPED, 32'hFFFFFFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, "CMD_SPACE after a write");
    expect_register(REG_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after writing ones");
    expect_register(REG_DROPPED, 32'd0, 32'hFFFFFFFF, "DROPPED after a write");
    for (int word = 0; word < 7; word++) begin
      logic [31:0] pattern;
      pattern = 32'hA5C30F00 ^ (32'h01010101 << word);
      csr_write_word(REG_CMD0 + 16'(4 * word), pattern);
      csr_write_word(16'h0038 + 16'(4 * word), 32'h0);
      expect_register(REG_CMD0 + 16'(4 * word) + 16'd2, pattern, 32'hFFFFFFFF, "CMD staging word");
      staged[word] = pattern;
      staged_known[word] = 1'b1;
    end
    csr_write_word(REG_DEFAULT_WINDOW, 32'h12345678);
    expect_register(REG_DEFAULT_WINDOW, 32'h12345678, 32'hFFFFFFFF, "DEFAULT_WINDOW written");
    csr_write_word(REG_DEFAULT_WINDOW, DEFAULT_WINDOW);

    // Completion queue filled past its eight entries, then read out
    poll_enable = 1'b0;
    first = first_in_group(0);
    post_group(0);
    for (int waited = 0; waited < 100000; waited++) begin
      bit all;
      all = 1'b1;
      for (int index = first; index < first + 10; index++) if (msg_data_done[index] < 0) all = 1'b0;
      if (all) break;
      @(posedge core_clk);
    end
    idle(600);
    expect_register(REG_STATUS, 32'h8, 32'h1F, "STATUS with completions pending");
    for (int count = 0; count < 10; count++) begin
      int tries;
      tries = 0;
      do begin
        csr_read_word(REG_COMPLETION, value);
        tries++;
      end while (!value[31] && tries < 50);
      if (!value[31]) begin
        error($sformatf("completion %0d of 10 never came", count + 1));
        break;
      end
      completion(int'(value[5:0]));
    end
    idle(200);
    expect_register(REG_COMPLETION, 32'd0, 32'h80000000, "COMPLETION after ten reads");
    expect_register(REG_STATUS, 32'h0, 32'h8, "STATUS after the completions were read");
    poll_enable = 1'b1;

    // Command queue full behind a stalled LOAD, an overflow, unused opcodes
    u_descriptors.ready_percent = 0;
    first = first_in_group(1);
    for (int index = 0; index < load_count; index++) begin
      if (int'(load_table[index][LOAD_GROUP +: 8]) == 1) push_command(load_command(index));
    end
    post_message(first);
    post_message(first + 1);
    for (int count = 0; count < 8; count++) begin
      logic [223:0] command;
      csr_read_word(REG_CMD_SPACE, value);
      if (value == 0) break;
      command = '0;
      command[3:0] = (count % 3 == 0) ? 4'd0 : (count % 3 == 1) ? 4'd4 : 4'd15;
      command[223:4] = {55{4'h9}};
      push_command(command);
    end
    expect_register(REG_CMD_SPACE, 32'd0, 32'hFFFFFFFF, "CMD_SPACE with the queue full");
    expect_register(REG_STATUS, 32'h4, 32'h14, "STATUS with the queue full");
    slot = free_slot();
    msg_state[first + 2] = FORBIDDEN;
    stage_command(post_command(first + 2, slot));
    csr_write_word(REG_CMD_PUSH, 32'd0);
    expect_register(REG_STATUS, 32'h14, 32'h14, "STATUS after a push into the full queue");
    csr_write_word(REG_STATUS, 32'h10);
    expect_register(REG_STATUS, 32'h4, 32'h14, "STATUS after clearing the overflow");
    u_descriptors.ready_percent = 100;
    wait_posts(first, first + 1, 200000, "messages behind the stalled LOAD");
    wait_quiet(500, 100000);
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, "CMD_SPACE after the queue drained");

    // A POST to a slot that is still active is ignored
    first = first_in_group(2);
    post_message(first);
    wait_quiet(300, 100000);
    if (msg_issued[first] != 0) error("a message at window 0 issued reads");
    msg_state[first + 1] = FORBIDDEN;
    push_command(post_command(first + 1, msg_slot[first]));
    set_window(post_peer(first), DEFAULT_WINDOW);
    wait_posts(first, first, 200000, "message woken by a window write");
    wait_quiet(500, 100000);

    // Accesses that need the core while it is in reset
    first = first_in_group(3);
    stage_command(post_command(first, free_slot()));
    msg_state[first] = FORBIDDEN;
    fork
      pulse_resets(1'b1, 1'b0, 300.0);
    join_none
    repeat (4) @(posedge reg_clk);
    expect_register(REG_STATUS, 32'h1, 32'h1F, "STATUS during a core reset");
    csr_write_word(REG_CMD_PUSH, 32'd0);
    expect_register(REG_STATUS, 32'h3, 32'h1F, "STATUS after CMD_PUSH during a core reset");
    csr_write_word(REG_STATUS, 32'h2);
    expect_register(REG_COMPLETION, 32'd0, 32'hFFFFFFFF, "COMPLETION during a core reset");
    expect_register(REG_STATUS, 32'h3, 32'h1F, "STATUS after reading COMPLETION in a core reset");
    csr_write_word(REG_STATUS, 32'h2);
    expect_register(REG_DROPPED, 32'd0, 32'hFFFFFFFF, "DROPPED during a core reset");
    expect_register(REG_STATUS, 32'h3, 32'h1F, "STATUS after reading DROPPED in a core reset");
    csr_write_word(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1, 32'h1F, "STATUS after clearing the lost access");
    wait (core_rst_n === 1'b1);
    wait_open("registers");
    repeat (8) @(posedge reg_clk);
    expect_register(REG_STATUS, 32'h0, 32'h1F, "STATUS after the core reset");
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, "CMD_SPACE after the core reset");
    post_message(first + 1);
    wait_posts(first + 1, first + 1, 200000, "message after a core reset");

    // A reg reset returns every register to its reset value
    csr_write_word(REG_DEFAULT_WINDOW, 32'h777);
    csr_write_word(REG_CMD0, 32'h55);
    #0.3;
    pulse_resets(1'b0, 1'b1, minimum_reset());
    expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a reg reset");
    expect_register(REG_DEFAULT_WINDOW, DEFAULT_WINDOW, 32'hFFFFFFFF, "DEFAULT_WINDOW after a reg reset");
    expect_register(REG_CMD0, 32'd0, 32'hFFFFFFFF, "CMD0 after a reg reset");
    expect_register(REG_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after a reg reset");
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, "CMD_SPACE after a reg reset");
    post_group(4);
    wait_group(4, 200000);
  endtask

  // -----------------------------------------------------------------------------
  // Run: resets alone and together, minimum lengths, sweeps across the crossings
  // -----------------------------------------------------------------------------
  int small_next;

  function automatic int take_small();
    int index;
    index = small_next;
    small_next++;
    if (group_of(index) != 1) error("resets: the case files hold too few small messages");
    return index;
  endfunction

  task automatic traffic_then_reset(input int round, input bit core, input bit reg_side, input string what);
    int first;
    longint total;
    longint written;
    int waited;
    first = first_in_group(0) + 8 * round;
    total = 0;
    for (int index = first; index < first + 8; index++) begin
      post_message(index);
      total += post_total(index);
    end
    waited = 0;
    forever begin
      written = 0;
      for (int index = first; index < first + 8; index++) written += msg_written[index];
      if (written * 4 >= total || waited > 200000) break;
      @(posedge core_clk);
      waited++;
    end
    if (u_transport.owed() == 0) error($sformatf("%s: no read was outstanding at the reset", what));
    idle(between(0, 5));
    #0.3;
    pulse_resets(core, reg_side, minimum_reset());
    if (core) wait_open(what);
    repeat (6) @(posedge reg_clk);
    // A completion read cut by the core reset may have set the lost-access
    // bit, and after a reg reset alone completions may be pending
    expect_register(REG_STATUS, 32'h0, core ? 32'h1D : 32'h15, {what, ": STATUS"});
    csr_write_word(REG_STATUS, 32'h2);
    expect_register(REG_CMD_SPACE, 32'd4, 32'hFFFFFFFF, {what, ": CMD_SPACE"});
    expect_register(REG_DEFAULT_WINDOW, DEFAULT_WINDOW, 32'hFFFFFFFF, {what, ": DEFAULT_WINDOW"});
    settle_maybes(300);
    wait_posts(first, first + 7, 400000, what);
  endtask

  // Reset of the given kind k core cycles after a CMD_PUSH was acknowledged
  task automatic sweep_command(input int offset, input int kind);
    int index;
    int check;
    index = take_small();
    post_message(index);
    idle(offset);
    #0.3;
    pulse_resets(kind != 0, kind != 1, minimum_reset());
    if (kind != 0) wait_open("command sweep");
    settle_maybes(300);
    check = take_small();
    post_message(check);
    wait_posts(check, check, 20000, $sformatf("command sweep, offset %0d, reset kind %0d", offset, kind));
    wait_posts(index, index, 20000, "command sweep");
  endtask

  // Reset of the given kind k core cycles after a message's last host write
  task automatic sweep_completion(input int offset, input int kind);
    int index;
    int check;
    int waited;
    index = take_small();
    post_message(index);
    waited = 0;
    while (msg_data_done[index] < 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    msg_completion_optional[index] = 1'b1;
    if (verbose) $display("%0.1f ns: completion sweep, post %0d in slot %0d done at cycle %0d, reset kind %0d after %0d cycles",
                          $realtime, index, msg_slot[index], msg_data_done[index], kind, offset);
    idle(offset);
    #0.3;
    pulse_resets(kind != 0, kind != 1, minimum_reset());
    if (kind != 0) wait_open("completion sweep");
    settle_maybes(100);
    check = take_small();
    post_message(check);
    wait_posts(check, check, 20000, $sformatf("completion sweep, offset %0d, reset kind %0d", offset, kind));
  endtask

  task automatic run_resets();
    longint probes [$];
    longint base_requests;
    logic [31:0] value;
    logic [15:0] dropped;
    longint drops_before;
    int index;
    int slot;
    bit ok;

    small_next = first_in_group(1);
    load_group(0);
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 5;
    u_transport.latency_max = 60;
    u_host.pool = 8;

    // Each reset alone and both together in mid-traffic
    traffic_then_reset(0, 1'b0, 1'b1, "reg reset in traffic");
    traffic_then_reset(1, 1'b1, 1'b0, "core reset in traffic");
    traffic_then_reset(2, 1'b1, 1'b1, "both resets in traffic");
    for (int count = 0; count < 4; count++) probes.push_back(longint'(DEFAULT_WINDOW));
    probe_windows(first_in_group(2), 4, probes);

    // Core reset while a LOAD waits for its responses; they are dropped, and
    // the LOAD given again after the reset fills the store alone
    u_descriptors.delay_min = 150;
    u_descriptors.delay_max = 200;
    base_requests = u_descriptors.requests;
    push_command(load_command(0));
    while (u_descriptors.requests < base_requests + 2) @(posedge core_clk);
    idle(20);
    #0.3;
    pulse_resets(1'b1, 1'b0, minimum_reset());
    wait_open("core reset during a LOAD");
    u_descriptors.delay_min = 2;
    u_descriptors.delay_max = 12;
    push_command(load_command(0));
    index = take_small();
    post_message(index);
    wait_posts(index, index, 20000, "message after a LOAD cut by a core reset");

    // Sweeps across the command and completion crossings
    u_transport.latency_min = 2;
    u_transport.latency_max = 6;
    for (int offset = 0; offset < sweep_steps; offset++) begin
      for (int kind = 0; kind < 3; kind++) sweep_command(offset, kind);
    end
    for (int offset = 0; offset < sweep_steps; offset++) sweep_completion(offset, offset % 3);

    // An access in the first cycle after each reset ends
    #0.3;
    pulse_resets(1'b0, 1'b1, minimum_reset());
    csr_read_word(REG_ID, value);
    if (value !== ID_VALUE) error($sformatf("first access after a reg reset read ID as %h", value));
    #0.3;
    pulse_resets(1'b0, 1'b1, minimum_reset());
    csr_write_word(REG_DEFAULT_WINDOW, 32'h00002345);
    expect_register(REG_DEFAULT_WINDOW, 32'h00002345, 32'hFFFFFFFF, "first write after a reg reset");
    csr_write_word(REG_DEFAULT_WINDOW, DEFAULT_WINDOW);
    #0.3;
    pulse_resets(1'b1, 1'b1, minimum_reset());
    csr_read_word(REG_CMD_SPACE, value);
    if (value !== 32'd4) error($sformatf("first access after both resets read CMD_SPACE as %0d", value));
    wait_open("both resets");

    // CMD_PUSH, a reply beat and a credit in the first cycle after a core reset
    index = take_small();
    slot = free_slot();
    stage_command(post_command(index, slot));
    csr_read_word(REG_DROPPED, value);
    dropped = value[15:0];
    csr_write_word(REG_STATUS, 32'h2);
    drops_before = drops_expected;
    #0.3;
    pulse_resets(1'b1, 1'b0, minimum_reset());
    u_transport.stray_tags.push_back(int'(draw(TAGS)));
    start_message(index, slot, MAYBE);
    csr_access(1'b1, REG_CMD_PUSH, 32'd0, value, ok);
    csr_read_word(REG_STATUS, value);
    if (value[1]) finish_message(index, LOST);
    else msg_state[index] = ACTIVE;
    wait_open("first cycle after a core reset");
    wait_posts(index, index, 20000, "CMD_PUSH in the first cycle after a core reset");
    wait_quiet(100, 100000);
    idle(100);
    if (drops_expected != drops_before + 1) error("the beat offered in the first cycle after a core reset was not taken once");
    csr_read_word(REG_DROPPED, value);
    // The count restarts at a core reset or carries on; either way it grew by one beat
    if (value[15:0] !== 16'd1 && value[15:0] !== dropped + 16'd1) begin
      error($sformatf("DROPPED reads %0d after one stray beat (it read %0d before the core reset)", value[15:0], dropped));
    end

    run_reset_offers();
    run_walk_resets();
  endtask

  // -----------------------------------------------------------------------------
  // Transfers offered in the first edges of each reset
  // -----------------------------------------------------------------------------
  // A message is in flight with reads waiting at readreq, replies and host
  // writes flowing and a LOAD waiting at descreq when the reset pin falls a
  // set time before a clock edge. For the first four edges of the reset every
  // port is offered a transfer: a read request taken, a beat, a descriptor
  // request taken and a response, a credit (in every edge of the reset) and,
  // for a register reset, a write of DEFAULT_WINDOW. The port checker fails
  // any transfer at an edge more than RESET_CLOSE_NS after the pin fell.
  // After a core reset the host grants 4 credits and no more, so exactly 3
  // one-line beats may be written if no credit of the reset was counted.
  localparam int OFFER_EDGES  = 4;
  localparam int RESET_OFFERS = 16;

  int offer_next;
  int offers_live [4];

  task automatic offer_csr_write();
    csr_write = 1'b1;
    csr_addr = REG_DEFAULT_WINDOW;
    csr_wdata = 32'h00000777;
    csr_req = 1'b1;
    repeat (OFFER_EDGES) @(posedge reg_clk);
    #(DRIVE_SKEW);
    csr_req = 1'b0;
  endtask

  task automatic offer_episode(input bit core, input bit reg_side, input bit on_reg_edge, input realtime lead);
    string what;
    int    traffic;
    int    counter;
    int    waited;
    int    load_index;
    what = $sformatf("%s reset %0.1f ns before a %s edge", (core && reg_side) ? "both" : core ? "core" : "reg",
                     lead, on_reg_edge ? "reg_clk" : "core_clk");
    traffic = -1;
    counter = -1;
    if (core) begin
      if (offer_next >= RESET_OFFERS) error("resets: the case files hold too few messages for the reset offers");
      traffic = first_in_group(3) + offer_next;
      counter = first_in_group(4) + offer_next;
      offer_next++;
      load_index = -1;
      for (int index = 0; index < load_count; index++) begin
        if (int'(load_table[index][LOAD_GROUP +: 8]) == 5) load_index = index;
      end

      // Traffic at every port
      u_host.pool = 8;
      u_host.latency_min = 1;
      u_host.latency_max = 4;
      u_transport.latency_min = 2;
      u_transport.latency_max = 6;
      u_transport.ready_percent = 5;
      post_message(traffic);
      waited = 0;
      while (msg_written[traffic] < 2048 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      u_descriptors.ready_percent = 0;
      push_command(load_command(load_index));
      u_transport.ready_percent = 0;
      idle(4);
    end

    poll_enable = 1'b0;
    wait (csr_issued == csr_served);
    if (on_reg_edge) @(posedge reg_clk);
    else @(posedge core_clk);
    #((on_reg_edge ? reg_period : core_period) - lead);
    if (core) begin
      if (readreq_valid === 1'b1) offers_live[0]++;
      if (descreq_valid === 1'b1) offers_live[1]++;
      if (hostwr_valid === 1'b1 || cycle - last_host_write < 4) offers_live[2]++;
      if (reply_ready === 1'b1) offers_live[3]++;
    end
    u_transport.offer_edges = core ? OFFER_EDGES : 0;
    u_descriptors.offer_edges = core ? OFFER_EDGES : 0;
    u_host.reset_credits = core;
    if (core) begin
      u_transport.offer_transfers();
      u_descriptors.offer_transfers();
      u_host.offer_credit();
    end
    fork
      pulse_resets(core, reg_side, minimum_reset());
      if (reg_side) offer_csr_write();
    join
    u_transport.offer_edges = 0;
    u_descriptors.offer_edges = 0;
    u_host.reset_credits = 1'b0;
    poll_enable = 1'b1;

    if (core) begin
      // Only the credits granted after the reset may be spent
      u_host.pool = 4;
      u_host.starve = 1'b0;
      u_transport.ready_percent = 100;
      u_descriptors.ready_percent = 100;
      wait_open(what);
      waited = 0;
      while (u_host.credits_given < 4 && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      u_host.starve = 1'b1;
      post_message(counter);
      wait_quiet(200, 100000);
      if (u_host.writes != 3) begin
        error($sformatf("%s: %0d host writes on the 4 credits granted after the reset, expected 3", what,
                        u_host.writes));
      end
      u_host.starve = 1'b0;
      u_host.pool = 8;
      wait_posts(counter, counter, 20000, what);
    end
    if (reg_side) begin
      repeat (6) @(posedge reg_clk);
      expect_register(REG_DEFAULT_WINDOW, DEFAULT_WINDOW, 32'hFFFFFFFF, {what, ": DEFAULT_WINDOW after a write offered in the reset"});
    end
    settle_maybes(100);
  endtask

  task automatic run_reset_offers();
    realtime core_before [5];
    realtime reg_before [6];
    core_before = '{0.1, 0.2, 0.4, 0.6, 0.9};
    reg_before = '{0.1, 0.2, 0.4, 0.9, 3.0, 6.5};
    offer_next = 0;
    offers_live = '{0, 0, 0, 0};
    foreach (core_before[position]) begin
      offer_episode(1'b1, 1'b0, 1'b0, core_before[position]);
      offer_episode(1'b1, 1'b1, 1'b0, core_before[position]);
    end
    foreach (reg_before[position]) begin
      offer_episode(1'b0, 1'b1, 1'b1, reg_before[position]);
      offer_episode(1'b1, 1'b1, 1'b1, reg_before[position]);
    end
    $display("reset offers: at the %0d core resets readreq_valid was high %0d times, descreq_valid %0d, host writes %0d, reply_ready %0d",
             offer_next, offers_live[0], offers_live[1], offers_live[2], offers_live[3]);
    if (offers_live[0] * 2 < offer_next || offers_live[1] * 2 < offer_next || offers_live[2] * 2 < offer_next) begin
      error("reset offers: too few resets fell with a read request, a descriptor request and host writes pending");
    end
  endtask

  // -----------------------------------------------------------------------------
  // Register resets during the window walk
  // -----------------------------------------------------------------------------
  // DEFAULT_WINDOW is set to 256 before a core reset. Without a register
  // reset the walk gives every peer 256 bytes. A register reset during the
  // core reset or the walk restarts the walk with the reset value 0x00010000.
  // Each of the 256 peers is then probed with a 512-byte message whose reply
  // is held, which reads 256 bytes and parks, or reads all 512.
  localparam logic [31:0] WALK_WINDOW = 32'd256;
  localparam int          WALK_CHECKS = 7;

  task automatic run_walk_resets();
    int      points [WALK_CHECKS];
    string   names [WALK_CHECKS];
    realtime shortest;
    points = '{-1, 1, 100, 200, 250, -2, -3};
    names = '{"no register reset", "register reset 1 cycle into the walk", "register reset 100 cycles into the walk",
              "register reset 200 cycles into the walk", "register reset 250 cycles into the walk",
              "register reset inside the core reset", "register reset from the core reset into the walk"};
    shortest = minimum_reset();
    u_transport.latency_min = 2;
    u_transport.latency_max = 6;
    u_transport.ready_percent = 100;
    u_host.pool = 8;
    for (int check = 0; check < WALK_CHECKS; check++) begin
      longint      probes [$];
      logic [31:0] expected;
      if (sweep_steps < 40 && check != 2 && check != 5) continue;
      csr_write_word(REG_DEFAULT_WINDOW, WALK_WINDOW);
      wait_quiet(100, 100000);
      idle(between(1, 7));
      #0.3;
      case (points[check])
        -2: begin
          fork
            pulse_resets(1'b1, 1'b0, 3.0 * shortest);
            begin
              #(shortest);
              pulse_resets(1'b0, 1'b1, shortest);
            end
          join
        end
        -3: begin
          fork
            pulse_resets(1'b1, 1'b0, shortest);
            begin
              #(0.5 * shortest);
              pulse_resets(1'b0, 1'b1, shortest);
            end
          join
        end
        default: begin
          pulse_resets(1'b1, 1'b0, shortest);
          if (points[check] >= 0) begin
            idle(4 + points[check]);
            #0.3;
            pulse_resets(1'b0, 1'b1, shortest);
          end
        end
      endcase
      wait_open(names[check]);
      @(posedge core_clk);
      $display("walk: %s, reply_ready seen %0d edges after core_rst_n rose", names[check], u_checker.walk_cycles);
      expected = (points[check] == -1) ? WALK_WINDOW : DEFAULT_WINDOW;
      repeat (8) @(posedge reg_clk);
      expect_register(REG_DEFAULT_WINDOW, expected, 32'hFFFFFFFF, {names[check], ": DEFAULT_WINDOW"});
      for (int count = 0; count < 64; count++) probes.push_back(longint'(expected));
      for (int round = 0; round < 4; round++) begin
        probe_windows(first_in_group(6) + 256 * check + 64 * round, 64, probes);
      end
    end
    csr_write_word(REG_DEFAULT_WINDOW, DEFAULT_WINDOW);
  endtask

  // -----------------------------------------------------------------------------
  // Run: completions against core resets and a full completion queue
  // -----------------------------------------------------------------------------
  // The messages of this run are made here, so it reads no case files. Every
  // message with an outer count above 0 uses a contiguous leaf of 256-byte
  // blocks at store address 0, which gives one read a section.
  localparam logic [63:0] COMPLETION_LOCAL  = 64'h0000010000000000;
  localparam logic [63:0] COMPLETION_REMOTE = 64'h0000400000000000;
  localparam int          COMPLETION_BLOCK  = 256;
  localparam int          COMPLETION_PEER   = 7;
  localparam int          RESET_SLOT        = 5;
  localparam int          PUSH_SLOT         = 9;
  localparam int          WAITING_SLOT      = 8;
  localparam int          PROBE_SLOT        = 10;
  localparam int          STRAY_TAG         = 400;
  localparam int          GATE_STORE        = 2;

  localparam int ACCESS_COMPLETION = 0;
  localparam int ACCESS_PUSH       = 1;
  localparam int ACCESS_DROPPED    = 2;
  localparam int ACCESS_STATUS     = 3;

  localparam int AT_FALL = 0;
  localparam int AT_RISE = 1;
  localparam int AT_WALK = 2;

  // Reset timing of each episode, in reg_clk edges after the reference edge
  localparam int FALL_EDGE   = 6;
  localparam int RESET_EDGES = 8;

  int reset_misses;
  int waiting_misses;
  int reset_episodes;
  int waiting_episodes;

  function automatic int new_post(input int outer);
    int          index;
    int          first_run;
    logic [63:0] offset;
    index = post_count;
    post_count++;
    first_run = group_count;
    // Messages without reads share their addresses, so that their POSTs
    // differ in the slot word alone
    offset = (outer == 0) ? 64'd0 : 64'(index) * 64'h10000;
    post_table[index] = '0;
    post_table[index][POST_COUNT +: 12] = 12'(outer);
    post_table[index][POST_PEER +: 8] = 8'(COMPLETION_PEER);
    post_table[index][POST_ELEMENT +: 32] = 32'(COMPLETION_BLOCK);
    post_table[index][POST_LOCAL +: 64] = COMPLETION_LOCAL + offset;
    post_table[index][POST_REMOTE +: 64] = COMPLETION_REMOTE + offset;
    post_table[index][POST_TOTAL +: 64] = 64'(outer * COMPLETION_BLOCK);
    for (int section = 0; section < ITERATORS; section++) begin
      int first;
      int last;
      first = section * outer / ITERATORS;
      last = (section + 1) * outer / ITERATORS;
      if (last > first) begin
        run_table[group_count] = '0;
        run_table[group_count][RUN_LOCAL +: 48] = 48'(first * COMPLETION_BLOCK);
        run_table[group_count][RUN_PACKED +: 40] = 40'(first * COMPLETION_BLOCK);
        run_table[group_count][RUN_BYTES +: 32] = 32'((last - first) * COMPLETION_BLOCK);
        run_table[group_count][RUN_REPEAT +: 16] = 16'd1;
        run_table[group_count][RUN_SECTION +: 2] = 2'(section);
        group_count++;
      end
    end
    post_table[index][POST_FIRST_RUN +: 32] = 32'(first_run);
    post_table[index][POST_RUNS +: 32] = 32'(group_count - first_run);
    return index;
  endfunction

  function automatic void complete_post(input int index);
    msg_completion_seen[index] = 1'b1;
    finish_message(index, DONE);
    completion_checks.push_back(index);
    completion_due.push_back(cycle + 4);
  endfunction

  function automatic logic [223:0] entry_load(input int store, input int entry);
    logic [223:0] command;
    command = '0;
    command[3:0] = OP_LOAD;
    command[25:18] = 8'(store);
    command[39:32] = 8'd1;
    command[159:96] = DESCRIPTOR_BASE + 64'(32 * entry);
    return command;
  endfunction

  task automatic stage_changed(input logic [223:0] command);
    for (int word = 0; word < 7; word++) begin
      if (!staged_known[word] || staged[word] != command[32*word +: 32]) begin
        csr_write_word(REG_CMD0 + 16'(4 * word), command[32*word +: 32]);
        staged[word] = command[32*word +: 32];
        staged_known[word] = 1'b1;
      end
    end
  endtask

  // One access driven at the port, taken at the edge that follows the given
  // number of reg_clk edges. The driver process must be idle.
  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int edges, output logic [31:0] value, output bit acknowledged,
                              output realtime taken);
    repeat (edges) @(posedge reg_clk);
    #(DRIVE_SKEW);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    @(posedge reg_clk);
    taken = $realtime;
    #(DRIVE_SKEW);
    acknowledged = csr_ack === 1'b1;
    value = csr_rdata;
    csr_req = 1'b0;
    if (!acknowledged) begin
      error($sformatf("access to %h taken at %0.3f ns was not acknowledged", address, taken));
    end else if (access_time != taken) begin
      error($sformatf("access to %h taken at %0.3f ns was seen at %0.3f ns", address, taken, access_time));
    end
  endtask

  task automatic read_completions(input int reads, output int slots [$]);
    logic [31:0] value;
    slots.delete();
    for (int count = 0; count < reads; count++) begin
      csr_read_word(REG_COMPLETION, value);
      if (value[30:6] != 25'd0 || (!value[31] && value != 32'd0)) begin
        error($sformatf("COMPLETION reads %h", value));
      end
      if (value[31]) slots.push_back(int'(value[5:0]));
    end
  endtask

  function automatic int slot_count(input int slots [$], input int slot);
    int count;
    count = 0;
    foreach (slots[position]) if (slots[position] == slot) count++;
    return count;
  endfunction

  function automatic string slot_list(input int slots [$]);
    string text;
    text = "";
    foreach (slots[position]) text = {text, $sformatf(" %0d", slots[position])};
    if (text == "") return "none";
    return text.substr(1, text.len() - 1);
  endfunction

  function automatic string class_name(input int seen);
    case (seen)
      CORE_SEEN_SET:    return "set";
      CORE_SEEN_EITHER: return "either";
      default:          return "clear";
    endcase
  endfunction

  function automatic realtime next_core_edge(input realtime moment);
    realtime edge_time;
    edge_time = core_period / 2.0 + core_period * $ceil((moment - core_period / 2.0) / core_period);
    if (edge_time <= moment) edge_time += core_period;
    return edge_time;
  endfunction

  task automatic wait_data(input int index, input string what);
    for (int waited = 0; waited < 20000 && msg_data_done[index] < 0; waited++) @(posedge core_clk);
    if (msg_data_done[index] < 0) error($sformatf("%s: %s", what, describe(index)));
    idle(100);
  endtask

  task automatic wait_status(input int bit_number, input bit level, input string what);
    logic [31:0] value;
    for (int tries = 0; tries < 100; tries++) begin
      csr_read_word(REG_STATUS, value);
      if (value[bit_number] == level) return;
    end
    error($sformatf("%s: STATUS bit %0d never read %0d", what, bit_number, level));
  endtask

  // -----------------------------------------------------------------------------
  // Accesses that need the core, taken at one edge of a core reset
  // -----------------------------------------------------------------------------
  // A completion of slot 5 is queued and crossed when core_rst_n falls. The
  // access is taken at an edge counted from the first reg_clk edge after the
  // fall (AT_FALL), after the rise (AT_RISE) or after the end of the window
  // walk (AT_WALK).
  task automatic reset_access(input int kind, input int place, input int point, input realtime fall_lead,
                              input realtime rise_lead);
    string       what;
    int          index;
    int          push_index;
    int          take_edge;
    int          walk_edges;
    int          seen;
    int          slots [$];
    int          executed;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] space;
    logic [31:0] dropped;
    logic [31:0] baseline;
    logic [31:0] normal;
    logic [15:0] address;
    bit          acknowledged;
    bit          lost;
    bit          good;
    realtime     reference;
    realtime     taken;
    realtime     rise_time;
    realtime     walk_end;

    address = (kind == ACCESS_COMPLETION) ? REG_COMPLETION : (kind == ACCESS_PUSH) ? REG_CMD_PUSH
              : (kind == ACCESS_DROPPED) ? REG_DROPPED : REG_STATUS;
    case (kind)
      ACCESS_COMPLETION: what = "COMPLETION read";
      ACCESS_PUSH:       what = "CMD_PUSH";
      ACCESS_DROPPED:    what = "DROPPED read";
      default:           what = "STATUS read";
    endcase
    case (place)
      AT_FALL: what = {what, " at fall edge "};
      AT_RISE: what = {what, " at rise edge "};
      default: what = {what, " at walk end edge "};
    endcase
    if (point >= 0) what = {what, "+"};
    what = {what, $sformatf("%0d (fall %0.1f ns and rise %0.1f ns before an edge)", point, fall_lead, rise_lead)};
    reset_episodes++;

    // A completion queued and crossed
    csr_write_word(REG_STATUS, 32'h12);
    csr_read_word(REG_STATUS, status);
    if ((status & 32'h13) != 32'd0) error($sformatf("%s: STATUS reads %h before the episode", what, status));
    index = new_post(0);
    post_message(index, RESET_SLOT);
    wait_status(3, 1'b1, what);
    baseline = '0;
    if (kind == ACCESS_DROPPED) begin
      longint strays;
      strays = u_transport.strays_accepted;
      u_transport.stray_tags.push_back(STRAY_TAG);
      for (int waited = 0; waited < 1000 && u_transport.strays_accepted == strays; waited++) @(posedge core_clk);
      idle(40);
      csr_read_word(REG_DROPPED, baseline);
      if (baseline == 32'd0) error($sformatf("%s: DROPPED reads 0 after a stray beat", what));
    end
    push_index = -1;
    if (kind == ACCESS_PUSH) begin
      push_index = new_post(0);
      stage_changed(post_command(push_index, PUSH_SLOT));
    end

    // The reset, and the access at its edge
    wait (csr_issued == csr_served);
    @(posedge reg_clk);
    reference = $realtime;
    rise_time = reference + real'(FALL_EDGE + RESET_EDGES) * reg_period - rise_lead;
    walk_end = next_core_edge(rise_time) + 259.0 * core_period;
    walk_edges = int'($ceil((walk_end - (reference + real'(FALL_EDGE + RESET_EDGES) * reg_period)) / reg_period));
    take_edge = (place == AT_FALL) ? FALL_EDGE + point : (place == AT_RISE) ? FALL_EDGE + RESET_EDGES + point
                : FALL_EDGE + RESET_EDGES + walk_edges + point;
    fork
      begin
        #(real'(FALL_EDGE) * reg_period - fall_lead);
        pulse_resets(1'b1, 1'b0, real'(RESET_EDGES) * reg_period - rise_lead + fall_lead);
      end
      begin
        repeat (take_edge - 1) @(posedge reg_clk);
        if (kind == ACCESS_PUSH) start_message(push_index, PUSH_SLOT, MAYBE);
        timed_access(kind == ACCESS_PUSH, address, 32'd0, 0, value, acknowledged, taken);
      end
    join
    seen = access_class;
    wait_open(what);
    idle(60);

    // What the access left behind
    csr_read_word(REG_STATUS, status);
    lost = status[1];
    if (status[0]) error($sformatf("%s: STATUS bit 0 still reads 1 after the walk", what));
    if (status[4]) begin
      reset_misses++;
      $display("MISS %s: STATUS bit 4 is set", what);
    end
    read_completions(3, slots);
    executed = slot_count(slots, PUSH_SLOT);
    if (slots.size() != executed) error($sformatf("%s: COMPLETION gave slots %s after the reset", what, slot_list(slots)));
    csr_read_word(REG_CMD_SPACE, space);
    if (space != 32'd4) error($sformatf("%s: CMD_SPACE reads %0d after the reset", what, space));
    csr_read_word(REG_DROPPED, dropped);
    if (dropped != 32'd0) error($sformatf("%s: DROPPED reads %0d after the reset", what, dropped));

    // A push in the first cycle after STATUS bit 0 falls may still be lost
    // (section 7.1), and the other accesses are held to the same choice
    if (place == AT_RISE && point == 3 && kind != ACCESS_STATUS) seen = CORE_SEEN_EITHER;

    good = 1'b1;
    case (kind)
      ACCESS_COMPLETION, ACCESS_DROPPED: begin
        normal = (place != AT_FALL) ? 32'd0 : (kind == ACCESS_COMPLETION) ? (32'h80000000 | 32'(RESET_SLOT)) : baseline;
        case (seen)
          CORE_SEEN_CLEAR:  good = value == normal && !lost;
          CORE_SEEN_SET:    good = value == 32'd0 && lost;
          default:          good = (value == normal && !lost) || (value == 32'd0 && !lost) || (value == 32'd0 && lost);
        endcase
        if (kind == ACCESS_COMPLETION && value[31]) begin
          msg_completion_seen[index] = 1'b1;
          if (msg_state[index] == ACTIVE) complete_post(index);
        end
      end
      ACCESS_PUSH: begin
        if (value != 32'd0) good = 1'b0;
        if (place == AT_FALL) begin
          // Whatever it did is cleared by the reset
          if (executed != 0) good = 1'b0;
          if (seen == CORE_SEEN_CLEAR && lost) good = 1'b0;
          if (seen == CORE_SEEN_SET && !lost) good = 1'b0;
        end else begin
          case (seen)
            CORE_SEEN_CLEAR: good = good && !lost && executed == 1;
            CORE_SEEN_SET:   good = good && lost && executed == 0;
            default:         good = good && ((lost && executed == 0) || (!lost && executed == 1));
          endcase
        end
        if (executed == 1 && msg_state[push_index] == MAYBE) complete_post(push_index);
        else if (msg_state[push_index] == MAYBE || msg_state[push_index] == ACTIVE) finish_message(push_index, LOST);
      end
      default: begin
        if (lost || value[1]) error($sformatf("%s: a STATUS read set or showed STATUS bit 1 (%h)", what, value));
        if (seen == CORE_SEEN_SET && !value[0]) error($sformatf("%s: STATUS reads %h, bit 0 should be set", what, value));
        if (seen == CORE_SEEN_CLEAR && value[0]) error($sformatf("%s: STATUS reads %h, bit 0 should be clear", what, value));
      end
    endcase
    if (!good) begin
      reset_misses++;
      if (kind == ACCESS_PUSH) begin
        $display("MISS %s: STATUS bit 0 %s there, STATUS bit 1 %0d, the pushed POST completed %0d times after the reset",
                 what, class_name(seen), lost, executed);
      end else begin
        $display("MISS %s: STATUS bit 0 %s there, read %h, STATUS bit 1 %0d", what, class_name(seen), value, lost);
      end
    end else if (verbose) begin
      $display("%0.1f ns: %s: STATUS bit 0 %s, read %h, STATUS bit 1 %0d", $realtime, what, class_name(seen), value, lost);
    end
    csr_write_word(REG_STATUS, 32'h12);
  endtask

  // -----------------------------------------------------------------------------
  // A slot whose completion waits for the full queue
  // -----------------------------------------------------------------------------
  // Slots 0 to 7 complete without reads and are not read, so the completion
  // of slot 8 waits with the slot still active.
  int filled [$];
  int waiting_post;

  task automatic fill_queue(input int outer, input string what);
    logic [31:0] status;
    filled.delete();
    for (int slot = 0; slot < 8; slot++) begin
      int index;
      index = new_post(0);
      post_message(index, slot);
      filled.push_back(index);
    end
    waiting_post = new_post(outer);
    post_message(waiting_post, WAITING_SLOT);
    wait_data(waiting_post, what);
    csr_read_word(REG_STATUS, status);
    if (!status[3]) error($sformatf("%s: STATUS reads %h with eight completions queued", what, status));
  endtask

  // A second POST to slot 8 that may or may not start a message
  function automatic int second_post(input int outer);
    int index;
    index = new_post(outer);
    start_message(index, -1, MAYBE);
    return index;
  endfunction

  // Judges the completions read after an episode. Returns 1 when the second
  // POST was taken as a new message.
  function automatic bit judge_completions(input int slots [$], input int second, input bit reset_cleared,
                                           input string what);
    int  waiting;
    bit  taken;
    waiting = slot_count(slots, WAITING_SLOT);
    taken = waiting == 2;
    if (!reset_cleared) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_count(slots, slot) != 1) error($sformatf("%s: completions %s, slot %0d not once", what, slot_list(slots), slot));
      end
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_count(slots, slot) != 0) error($sformatf("%s: completions %s, slot %0d outlived the reset", what, slot_list(slots), slot));
      end
    end
    if (waiting == 0 || waiting > 2 || slots.size() != waiting + (reset_cleared ? 0 : 8)) begin
      error($sformatf("%s: completions %s", what, slot_list(slots)));
    end
    if (slots.size() != 0 && slots[slots.size() - 1] != WAITING_SLOT) begin
      error($sformatf("%s: completions %s, slot 8 did not come last", what, slot_list(slots)));
    end

    if (second < 0) begin
      if (taken) error($sformatf("%s: completions %s, slot 8 twice with one POST", what, slot_list(slots)));
      taken = 1'b0;
    end

    // A message taken gives reads for a count above 0, and one completion
    if (second >= 0 && post_total(second) != 0 && taken != (msg_reads[second] != 0)) begin
      waiting_misses++;
      $display("MISS %s: the second POST to slot 8 sent %0d reads and slot 8 completed %0d times", what,
               msg_reads[second], waiting);
    end
    if (!reset_cleared) foreach (filled[position]) complete_post(filled[position]);
    else foreach (filled[position]) finish_message(filled[position], DONE);
    complete_post(waiting_post);
    if (second >= 0) begin
      if (taken) complete_post(second);
      else finish_message(second, LOST);
    end
    return taken;
  endfunction

  // A second POST with reads shows them about 100 cycles after its slot check
  task automatic wait_second(input int second);
    idle((post_total(second) == 0) ? 120 : 300);
    if (msg_reads[second] != 0) wait_data(second, "second POST");
  endtask

  // Second POST to slot 8 while its completion waits
  task automatic waiting_repost(input int outer);
    string what;
    int    second;
    int    slots [$];
    what = $sformatf("second POST of count %0d to the waiting slot", outer);
    waiting_episodes++;
    fill_queue(outer, what);
    second = second_post(outer);
    push_command(post_command(second, WAITING_SLOT));
    wait_second(second);
    read_completions(11, slots);
    if (judge_completions(slots, second, 1'b0, what)) begin
      waiting_misses++;
      $display("MISS %s: taken as a new message (%0d reads), completions %s", what, msg_reads[second], slot_list(slots));
    end else if (verbose) begin
      $display("%0.1f ns: %s: ignored, completions %s", $realtime, what, slot_list(slots));
    end
  endtask

  // A POST is held behind a LOAD whose descriptor request is refused, and
  // goes on when the request is let through
  int gate_response_lag;
  int gate_check_lag;

  task automatic hold_behind_gate(input int index, input int slot);
    u_descriptors.ready_percent = 0;
    push_command(entry_load(GATE_STORE, 1));
    push_command(post_command(index, slot));
    idle(60);
  endtask

  // The POST behind the gate goes to a free slot with a count of 0, so the
  // completion that STATUS bit 3 shows bounds the cycle of its slot check.
  task automatic calibrate_gate();
    int          index;
    int          slots [$];
    longint      released;
    longint      shown;
    logic [31:0] status;
    index = new_post(0);
    start_message(index, PROBE_SLOT, ACTIVE);
    hold_behind_gate(index, PROBE_SLOT);
    released = cycle;
    u_descriptors.ready_percent = 100;
    shown = -1;
    for (int tries = 0; tries < 100 && shown < 0; tries++) begin
      csr_read_word(REG_STATUS, status);
      if (status[3]) shown = cycle;
    end
    gate_response_lag = int'(u_descriptors.last_response_cycle - released);
    gate_check_lag = int'(shown - u_descriptors.last_response_cycle);
    read_completions(2, slots);
    if (shown < 0 || slot_count(slots, PROBE_SLOT) != 1 || slots.size() != 1) begin
      error($sformatf("gate calibration: completions %s", slot_list(slots)));
      gate_check_lag = 40;
    end
    complete_post(index);
    $display("completion: a POST behind a LOAD shows its completion within %0d cycles of the LOAD's response, which comes %0d cycles after the request is let through",
             gate_check_lag, gate_response_lag);
  endtask

  // Sweep of the second POST across the cycle in which the queue takes the
  // waiting completion, in steps of SWEEP_STEP cycles and then of one cycle
  // where the outcome changes. A POST that reached the slot before the read
  // must be ignored, and one released well after the read must start a
  // message.
  localparam int ACCEPT_LATE = 32;
  localparam int SWEEP_STEP  = 4;

  int sweep_low;
  int sweep_high;
  int sweep_pop_edges;
  int sweep_core_edges;

  task automatic sweep_point(input int outer, input int offset, output bit taken);
    string       what;
    int          second;
    int          slots [$];
    logic [31:0] value;
    bit          acknowledged;
    realtime     moment;
    longint      popped;
    longint      response;
    what = $sformatf("second POST of count %0d released %0d cycles from the read", outer, offset);
    waiting_episodes++;
    fill_queue(0, what);
    second = second_post(outer);
    hold_behind_gate(second, WAITING_SLOT);
    wait (csr_issued == csr_served);
    @(posedge reg_clk);
    fork
      begin
        repeat (sweep_core_edges + offset) @(posedge core_clk);
        #(core_period / 4.0);
        u_descriptors.ready_percent = 100;
      end
      begin
        timed_access(1'b0, REG_COMPLETION, 32'd0, sweep_pop_edges - 1, value, acknowledged, moment);
        popped = cycle;
      end
    join
    wait_second(second);
    response = u_descriptors.last_response_cycle;
    read_completions(11, slots);
    if (value[31]) slots.push_front(int'(value[5:0]));
    if (value != 32'h80000000) error($sformatf("%s: the first COMPLETION read gave %h, not slot 0", what, value));
    taken = judge_completions(slots, second, 1'b0, what);

    // Checked before the read, the slot was still active
    if (taken && response + longint'(gate_check_lag) < popped) begin
      waiting_misses++;
      $display("MISS %s: taken as a new message, its LOAD answered %0d cycles before the read", what, popped - response);
    end
    if (!taken && response > popped + longint'(ACCEPT_LATE)) begin
      waiting_misses++;
      $display("MISS %s: ignored, its LOAD answered %0d cycles after the read", what, response - popped);
    end
    if (verbose) $display("%0.1f ns: %s: taken %0d, LOAD answered %0d cycles from the read", $realtime, what,
                          taken, response - popped);
  endtask

  task automatic waiting_sweep(input int outer);
    bit outcome [int];
    int coarse [$];
    int first_taken;
    int last_ignored;
    bit taken;
    sweep_low = -(gate_response_lag + gate_check_lag + 12);
    sweep_high = ACCEPT_LATE + 8;
    sweep_pop_edges = int'($ceil(real'(8 - sweep_low) * core_period / reg_period));
    sweep_core_edges = int'($floor(real'(sweep_pop_edges) * reg_period / core_period));
    for (int offset = sweep_low; offset < sweep_high + SWEEP_STEP; offset += SWEEP_STEP) begin
      int point;
      point = (offset > sweep_high) ? sweep_high : offset;
      sweep_point(outer, point, taken);
      outcome[point] = taken;
      coarse.push_back(point);
    end
    for (int position = 1; position < coarse.size(); position++) begin
      if (outcome[coarse[position]] != outcome[coarse[position - 1]]) begin
        for (int point = coarse[position - 1] + 1; point < coarse[position]; point++) begin
          sweep_point(outer, point, taken);
          outcome[point] = taken;
        end
      end
    end

    // Once taken, a later POST is taken too
    first_taken = sweep_high + 1;
    last_ignored = sweep_low - 1;
    foreach (outcome[point]) begin
      if (outcome[point] && point < first_taken) first_taken = point;
      if (!outcome[point]) last_ignored = point;
    end
    if (last_ignored > first_taken) begin
      waiting_misses++;
      $display("MISS second POST of count %0d: ignored when released %0d cycles from the read, but taken at %0d", outer,
               last_ignored, first_taken);
    end
    $display("completion: a second POST of count %0d to the waiting slot, released %0d to %0d cycles from the read in %0d episodes, is ignored up to %0d and taken from %0d",
             outer, sweep_low, sweep_high, outcome.num(), last_ignored, first_taken);
  endtask

  // A register reset or a core reset while the completion of slot 8 waits
  task automatic waiting_reset(input bit core, input bit repost);
    string what;
    int    second;
    int    slots [$];
    int    fresh;
    what = "register reset while slot 8 waits";
    if (core) what = "core reset while slot 8 waits";
    if (repost) what = {what, ", after a second POST to it"};
    waiting_episodes++;
    fill_queue(0, what);
    second = -1;
    if (repost) begin
      second = second_post(0);
      push_command(post_command(second, WAITING_SLOT));
      idle(300);
    end
    idle(between(1, 7));
    #0.3;
    pulse_resets(core, !core, minimum_reset());
    if (core) begin
      wait_open(what);
      repeat (8) @(posedge reg_clk);
      read_completions(2, slots);
      if (slots.size() != 0) error($sformatf("%s: completions %s outlived the core reset", what, slot_list(slots)));
      if (second >= 0 && msg_state[second] == MAYBE) finish_message(second, LOST);

      // The slot is free after the reset
      fresh = new_post(2);
      post_message(fresh, WAITING_SLOT);
      wait_data(fresh, what);
    end else begin
      repeat (6) @(posedge reg_clk);
      fresh = -1;
    end
    read_completions(core ? 3 : 4, slots);
    if (core) begin
      if (slot_count(slots, WAITING_SLOT) != 1 || slots.size() != 1) begin
        error($sformatf("%s: completions %s after a new POST to slot 8", what, slot_list(slots)));
      end
      if (slot_count(slots, WAITING_SLOT) != 0) complete_post(fresh);
      else finish_message(fresh, LOST);
    end else begin
      // The queued completions are discarded and the waiting one is queued after the reset
      if (judge_completions(slots, second, 1'b1, what)) begin
        waiting_misses++;
        $display("MISS %s: the second POST was taken as a new message, completions %s", what, slot_list(slots));
      end
    end
  endtask

  task automatic run_completion();
    realtime fall_leads [2];
    realtime rise_leads [2];
    logic [31:0] value;
    poll_enable = 1'b0;
    reset_misses = 0;
    waiting_misses = 0;
    reset_episodes = 0;
    waiting_episodes = 0;
    u_descriptors.delay_min = 2;
    u_descriptors.delay_max = 2;

    // The leaf type at store address 0, and a gate entry for store address 2
    u_descriptors.image[0] = {128'd0, 51'd0, 13'(COMPLETION_BLOCK), 32'(COMPLETION_BLOCK), 29'd0, 3'b100};
    u_descriptors.image[1] = u_descriptors.image[0];
    u_descriptors.entries = 2;
    push_command(entry_load(0, 0));
    idle(200);

    // Accesses that need the core at every edge of a core reset
    fall_leads = '{4.0, 0.4};
    rise_leads = '{4.0, 0.4};
    for (int timing = 0; timing < 2; timing++) begin
      for (int kind = ACCESS_COMPLETION; kind <= ACCESS_STATUS; kind++) begin
        for (int point = -3; point <= 5; point++) reset_access(kind, AT_FALL, point, fall_leads[timing], rise_leads[timing]);
        for (int point = -2; point <= 5; point++) reset_access(kind, AT_RISE, point, fall_leads[timing], rise_leads[timing]);
        if (kind != ACCESS_STATUS) begin
          for (int point = -2; point <= 2; point++) reset_access(kind, AT_WALK, point, fall_leads[timing], rise_leads[timing]);
        end
      end
    end

    // A second POST to a slot whose completion waits for the queue
    waiting_repost(0);
    waiting_repost(2);
    calibrate_gate();
    waiting_sweep(0);
    waiting_sweep(2);
    waiting_reset(1'b0, 1'b0);
    waiting_reset(1'b0, 1'b1);
    waiting_reset(1'b1, 1'b0);
    waiting_reset(1'b1, 1'b1);

    csr_read_word(REG_COMPLETION, value);
    if (value != 32'd0) error($sformatf("COMPLETION reads %h at the end of the run", value));
    poll_enable = 1'b1;
    $display("completion: %0d reset access episodes, %0d waiting slot episodes", reset_episodes, waiting_episodes);
    $display("completion: %0d reset access misses, %0d waiting slot misses", reset_misses, waiting_misses);
    if (reset_misses != 0) error($sformatf("completion: %0d accesses in a core reset answered against the Interface Specification, section 5.3",
                                           reset_misses));
    if (waiting_misses != 0) error($sformatf("completion: %0d episodes with a waiting slot against the Interface Specification, section 6",
                                             waiting_misses));
  endtask

  // -----------------------------------------------------------------------------
  // Messages made by a run
  // -----------------------------------------------------------------------------
  localparam logic [1:0] LEVEL_VECTOR = 2'd1;

  function automatic logic [127:0] level_word(input logic [1:0] kind, input bit leaf, input int count,
                                              input logic [31:0] stride, input int block);
    logic [127:0] word;
    word = '0;
    word[1:0] = kind;
    word[2] = leaf;
    word[27:16] = 12'(count);
    word[63:32] = stride;
    word[76:64] = 13'(block);
    return word;
  endfunction

  // Level words into the store from the type address, one LOAD an entry
  task automatic load_type(input int type_address, input logic [127:0] words [$]);
    int entries;
    entries = (words.size() + 1) / 2;
    for (int entry = 0; entry < entries; entry++) begin
      u_descriptors.image[entry][127:0] = words[2 * entry];
      u_descriptors.image[entry][255:128] = (2 * entry + 1 < words.size()) ? words[2 * entry + 1] : 128'd0;
    end
    u_descriptors.entries = entries;
    for (int entry = 0; entry < entries; entry++) push_command(entry_load(type_address + 2 * entry, entry));
  endtask

  function automatic int add_post(input int peer, input int type_address, input int outer, input logic [31:0] element,
                                  input logic [63:0] local_base, input logic [63:0] remote_base);
    int index;
    index = post_count;
    post_count++;
    post_table[index] = '0;
    post_table[index][POST_TYPE +: 8] = 8'(type_address);
    post_table[index][POST_COUNT +: 12] = 12'(outer);
    post_table[index][POST_PEER +: 8] = 8'(peer);
    post_table[index][POST_ELEMENT +: 32] = element;
    post_table[index][POST_LOCAL +: 64] = local_base;
    post_table[index][POST_REMOTE +: 64] = remote_base;
    post_table[index][POST_FIRST_RUN +: 32] = 32'(group_count);
    post_table[index][POST_TOTAL +: 64] = 64'(outer) * 64'(element);
    return index;
  endfunction

  // Runs of a section in packed order, added right after the message's others
  function automatic void add_runs(input int index, input int section, input longint local_offset,
                                   input longint packed_start, input int bytes, input int repeats, input longint stride);
    run_table[group_count] = '0;
    run_table[group_count][RUN_LOCAL +: 48] = 48'(local_offset);
    run_table[group_count][RUN_PACKED +: 40] = 40'(packed_start);
    run_table[group_count][RUN_BYTES +: 32] = 32'(bytes);
    run_table[group_count][RUN_REPEAT +: 16] = 16'(repeats);
    run_table[group_count][RUN_STRIDE +: 48] = 48'(stride);
    run_table[group_count][RUN_SECTION +: 2] = 2'(section);
    group_count++;
    post_table[index][POST_RUNS +: 32] = post_table[index][POST_RUNS +: 32] + 32'd1;
  endfunction

  // Blocks evenly spaced in host memory, so each section is one group of runs
  function automatic void add_sections(input int index, input int outer, input int blocks, input int block,
                                       input longint stride);
    for (int section = 0; section < ITERATORS; section++) begin
      int first;
      int last;
      first = section * outer / ITERATORS;
      last = (section + 1) * outer / ITERATORS;
      if (last > first) begin
        add_runs(index, section, longint'(first * blocks) * stride, longint'(first * blocks) * longint'(block), block,
                 (last - first) * blocks, stride);
      end
    end
  endfunction

  task automatic wait_reads(input int index, input longint count, input int limit);
    for (int waited = 0; waited < limit && msg_reads[index] < count; waited++) @(posedge core_clk);
  endtask

  task automatic wait_bytes(input int index, input longint bytes, input int limit);
    for (int waited = 0; waited < limit && msg_issued[index] < bytes; waited++) @(posedge core_clk);
  endtask

  // -----------------------------------------------------------------------------
  // Run: packed offsets above 2^40
  // -----------------------------------------------------------------------------
  // Outer elements of 1,024 x 1,023 blocks of 4 KiB, 4,290,772,992 bytes, put
  // section 1 of 4,095 of them at packed offset 0x7FD00400000. The message is
  // far too long to finish, so its reads are checked against the host layout
  // in closed form, and the run ends with a core reset. With every reply held
  // the window runs out in mid-block, so both sections park and resume from
  // their checkpoints until every tag is in use. More reads follow with the
  // replies let go, whose host writes must land where the layout puts them.
  localparam logic [63:0] WIDE_LOCAL         = 64'h0000030000000020;
  localparam logic [63:0] WIDE_REMOTE        = 64'h0000500000000000;
  localparam logic [31:0] WIDE_PARK_WINDOW   = 32'(200 * 4096 + 2048);
  localparam logic [31:0] WIDE_WINDOW        = 32'h40000000;
  localparam int          WIDE_PEER          = 60;
  localparam int          WIDE_STORE         = 32;
  localparam int          WIDE_OUTER         = 4095;
  localparam longint      WIDE_OUTER_STRIDE  = 64'h10000000;
  localparam int          WIDE_MIDDLE_COUNT  = 1024;
  localparam longint      WIDE_MIDDLE_STRIDE = 64'h400000;
  localparam int          WIDE_LEAF_COUNT    = 1023;
  localparam int          WIDE_BLOCK         = 4096;
  localparam longint      WIDE_MIDDLE_BYTES  = longint'(WIDE_LEAF_COUNT) * longint'(WIDE_BLOCK);
  localparam longint      WIDE_ELEMENT       = longint'(WIDE_MIDDLE_COUNT) * WIDE_MIDDLE_BYTES;
  localparam int          WIDE_READS         = 1024;

  int     wide_post;
  int     wide_length [longint];
  string  wide_found;

  function automatic longint wide_start(input int section);
    return longint'(section * WIDE_OUTER / ITERATORS) * WIDE_ELEMENT;
  endfunction

  function automatic void check_wide_read(input logic [127:0] request);
    logic [63:0] remote;
    logic [63:0] first_local;
    int          length;
    int          tag;
    int          peer;
    int          section;
    longint      offset;
    longint      rest;
    longint      expected;
    remote = request[63:0];
    length = int'(request[76:64]);
    tag = int'(request[85:77]);
    peer = int'(request[93:86]);
    offset = longint'(remote - WIDE_REMOTE);
    section = -1;
    for (int candidate = 0; candidate < ITERATORS; candidate++) begin
      if (offset >= wide_start(candidate) && offset < wide_start(candidate + 1)) section = candidate;
    end
    if (section < 0) begin
      error($sformatf("packed_width: read at remote %h lies outside the message", remote));
      return;
    end
    if (wide_length.exists(offset)) begin
      error($sformatf("packed_width: read at packed offset 0x%0h repeats an earlier read", offset));
      return;
    end

    // Host address of the packed offset
    rest = offset % WIDE_ELEMENT;
    first_local = WIDE_LOCAL + 64'(offset / WIDE_ELEMENT) * 64'(WIDE_OUTER_STRIDE)
                  + 64'(rest / WIDE_MIDDLE_BYTES) * 64'(WIDE_MIDDLE_STRIDE) + 64'(rest % WIDE_MIDDLE_BYTES);
    expected = longint'(WIDE_BLOCK) - rest % longint'(WIDE_BLOCK);
    if (longint'(length) > expected || (longint'(length) < expected && window_limit[peer] >= 64'h100000)) begin
      error($sformatf("packed_width: read of %0d bytes at packed offset 0x%0h, where its block and the window give %0d",
                      length, offset, expected));
    end
    if (int'(request[99:94]) != int'(first_local[5:0])) begin
      error($sformatf("packed_width: read at packed offset 0x%0h carries alignment %0d, its host address %h needs %0d",
                      offset, request[99:94], first_local, first_local[5:0]));
    end
    if (peer != WIDE_PEER) error($sformatf("packed_width: read at packed offset 0x%0h for peer %0d", offset, peer));
    if (tag_read[tag] >= 0) begin
      error($sformatf("tag %0d issued again before the %0d bytes of its last read were all written (%0d)",
                      tag, reads[tag_read[tag]].length, reads[tag_read[tag]].written));
    end
    in_flight[peer] += longint'(length);
    if (in_flight[peer] > window_limit[peer]) begin
      error($sformatf("peer %0d has %0d bytes outstanding over a window of %0d", peer, in_flight[peer],
                      window_limit[peer]));
    end
    open_read(wide_post, section, first_local, remote, length, tag, peer);
    wide_length[offset] = length;
    msg_issued[wide_post] += longint'(length);
    msg_reads[wide_post]++;
    if (msg_first_read[wide_post] < 0) msg_first_read[wide_post] = cycle;
  endfunction

  // The reads so far, in packed order, must form one unbroken stream from
  // the start of each section
  function automatic void check_wide_streams(input string when);
    longint starts [$];
    int     counts [$];
    longint next;
    string  expected;
    bit     good;
    next = -1;
    foreach (wide_length[offset]) begin
      if (offset != next) begin
        starts.push_back(offset);
        counts.push_back(0);
      end
      counts[counts.size() - 1]++;
      next = offset + longint'(wide_length[offset]);
    end
    wide_found = "";
    foreach (starts[position]) begin
      wide_found = {wide_found, (position == 0) ? "" : " and ", $sformatf("0x%0h (%0d reads)", starts[position],
                                                                          counts[position])};
    end
    expected = "";
    good = starts.size() == ITERATORS;
    for (int section = 0; section < ITERATORS; section++) begin
      expected = {expected, (section == 0) ? "" : " and ", $sformatf("0x%0h", wide_start(section))};
      if (good && starts[section] != wide_start(section)) good = 1'b0;
    end
    if (!good) begin
      error($sformatf("packed_width: %s the reads start at packed offsets %s, the sections at %s", when, wide_found,
                      expected));
    end
  endfunction

  task automatic run_packed_width();
    logic [127:0] words [$];
    int           errors;
    int           written;
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 4;
    u_transport.latency_max = 12;
    u_host.pool = 32;
    u_host.latency_min = 1;
    u_host.latency_max = 4;
    words.push_back(level_word(LEVEL_VECTOR, 1'b0, 0, 32'(WIDE_OUTER_STRIDE), 0));
    words.push_back(level_word(LEVEL_VECTOR, 1'b0, WIDE_MIDDLE_COUNT, 32'(WIDE_MIDDLE_STRIDE), 0));
    words.push_back(level_word(LEVEL_VECTOR, 1'b1, WIDE_LEAF_COUNT, 32'(WIDE_BLOCK), WIDE_BLOCK));
    load_type(WIDE_STORE, words);
    wide_post = add_post(WIDE_PEER, WIDE_STORE, WIDE_OUTER, 32'(WIDE_ELEMENT), WIDE_LOCAL, WIDE_REMOTE);
    wide_reads = 1'b1;
    errors = error_count;

    // Every reply held, both sections park in mid-block
    set_window(WIDE_PEER, WIDE_PARK_WINDOW);
    u_transport.hold_peer[WIDE_PEER] = 1'b1;
    post_message(wide_post);
    wait_bytes(wide_post, longint'(WIDE_PARK_WINDOW), 20000);
    wait_quiet(400, 100000);
    if (msg_issued[wide_post] != longint'(WIDE_PARK_WINDOW)) begin
      error($sformatf("packed_width: on a window of %0d bytes the message sent %0d bytes before its park",
                      WIDE_PARK_WINDOW, msg_issued[wide_post]));
    end
    check_wide_streams("with every reply held");

    // Resumed from their checkpoints until every tag is in use
    if (error_count == errors) begin
      set_window(WIDE_PEER, WIDE_WINDOW);
      wait_reads(wide_post, TAGS, 20000);
      wait_quiet(400, 100000);
      if (msg_reads[wide_post] != TAGS) begin
        error($sformatf("packed_width: with every reply held the message sent %0d reads, not one for each of the %0d tags",
                        msg_reads[wide_post], TAGS));
      end
      check_wide_streams("after the parks");
    end

    // Replies let go until the tags have served twice
    if (error_count == errors) begin
      u_transport.hold_peer[WIDE_PEER] = 1'b0;
      wait_reads(wide_post, WIDE_READS, 200000);
      u_transport.hold_peer[WIDE_PEER] = 1'b1;
      wait_quiet(400, 100000);
      if (msg_reads[wide_post] < WIDE_READS) begin
        error($sformatf("packed_width: with the replies let go the message sent %0d reads, expected %0d",
                        msg_reads[wide_post], WIDE_READS));
      end
      check_wide_streams($sformatf("after %0d reads", msg_reads[wide_post]));
    end
    written = 0;
    foreach (reads[number]) begin
      if (reads[number].post == wide_post && reads[number].written == reads[number].length) written++;
    end
    $display("packed_width: %0d outer elements of %0d bytes, reads from packed offsets %s, %0d reads of which %0d written to the host layout",
             WIDE_OUTER, WIDE_ELEMENT, wide_found, msg_reads[wide_post], written);

    // A core reset ends the message
    #0.3;
    pulse_resets(1'b1, 1'b0, minimum_reset());
    wait_open("packed_width");
    wide_reads = 1'b0;
    u_transport.hold_peer[WIDE_PEER] = 1'b0;
  endtask

  // -----------------------------------------------------------------------------
  // Run: windows near 2^32
  // -----------------------------------------------------------------------------
  // A message of peer 70 parks with its replies held, a WINDOW command near
  // 2^32 wakes it, and it completes. The releases of its reads must leave the
  // window at 0xFFFFFFFF, so that a message posted after it sends all its
  // reads with its replies held. In the first two episodes three outer
  // elements of 256 KiB park on the default window after 16 reads and end
  // before most releases come, which then reach the window through the
  // merging queue. In the third, 1,024 blocks of 4 KiB park on a window of
  // 2 MiB after 512 reads. The read requests are then refused, so after the
  // WINDOW command the woken section holds the peer's window copy with one
  // read taken, and the releases of the 512 reads overflow the copy.
  localparam logic [63:0] LIMIT_LOCAL    = 64'h0000040000000000;
  localparam logic [63:0] LIMIT_REMOTE   = 64'h0000600000000000;
  localparam int          LIMIT_PEER     = 70;
  localparam int          LIMIT_STORE    = 40;
  localparam int          LIMIT_BLOCK    = 4096;
  localparam int          LIMIT_BLOCKS   = 64;
  localparam int          LIMIT_WAIT     = 20000;
  localparam int          LIMIT_EPISODES = 3;

  // Outer elements of 64 blocks at the store address, or of one block after it
  function automatic int limit_post(input bit single, input int outer);
    logic [63:0] offset;
    int          blocks;
    int          index;
    blocks = single ? 1 : LIMIT_BLOCKS;
    offset = 64'(post_count) * 64'h400000;
    index = add_post(LIMIT_PEER, single ? LIMIT_STORE + 2 : LIMIT_STORE, outer, 32'(blocks * LIMIT_BLOCK),
                     LIMIT_LOCAL + offset, LIMIT_REMOTE + offset);
    add_sections(index, outer, blocks, LIMIT_BLOCK, longint'(LIMIT_BLOCK));
    return index;
  endfunction

  task automatic run_window_limit();
    logic [127:0] words [$];
    logic [31:0]  opening [LIMIT_EPISODES];
    logic [31:0]  windows [LIMIT_EPISODES];
    bit           single [LIMIT_EPISODES];
    int           outer [LIMIT_EPISODES];
    int           probe_outer [LIMIT_EPISODES];
    longint       sent [LIMIT_EPISODES];
    longint       sizes [LIMIT_EPISODES];
    int           released [LIMIT_EPISODES];
    bit           refuse [LIMIT_EPISODES];
    opening = '{DEFAULT_WINDOW, DEFAULT_WINDOW, 32'h00200000};
    windows = '{32'hFFFF0000, 32'hFFFFFFFF, 32'hFFFFFFFF};
    single = '{1'b0, 1'b0, 1'b1};
    refuse = '{1'b0, 1'b0, 1'b1};
    outer = '{3, 3, 2 * TAGS};
    probe_outer = '{1, 1, TAGS};
    u_transport.interleave = 1'b1;
    u_transport.latency_min = 4;
    u_transport.latency_max = 12;
    words.push_back(level_word(LEVEL_VECTOR, 1'b0, 0, 32'(LIMIT_BLOCKS * LIMIT_BLOCK), 0));
    words.push_back(level_word(LEVEL_VECTOR, 1'b1, LIMIT_BLOCKS, 32'(LIMIT_BLOCK), LIMIT_BLOCK));
    words.push_back(level_word(LEVEL_VECTOR, 1'b1, 0, 32'(LIMIT_BLOCK), LIMIT_BLOCK));
    load_type(LIMIT_STORE, words);
    for (int episode = 0; episode < LIMIT_EPISODES; episode++) begin
      int     parker;
      int     probe;
      longint first_bytes;
      longint held_bytes;
      wait_quiet(300, 100000);
      if (episode != 0) set_window(LIMIT_PEER, opening[episode]);

      // Parked with every reply held
      parker = limit_post(single[episode], outer[episode]);
      first_bytes = longint'(opening[episode]);
      u_transport.hold_peer[LIMIT_PEER] = 1'b1;
      post_message(parker);
      wait_bytes(parker, first_bytes, LIMIT_WAIT);
      wait_quiet(400, 100000);
      if (msg_issued[parker] != first_bytes) begin
        error($sformatf("window_limit: on a window of %0d bytes the message sent %0d bytes before its park",
                        first_bytes, msg_issued[parker]));
      end

      // Woken near 2^32 until the tags or the read port stop it, then every
      // reply let go
      if (refuse[episode]) u_transport.ready_percent = 0;
      set_window(LIMIT_PEER, windows[episode]);
      held_bytes = post_total(parker);
      if (held_bytes > longint'(TAGS * LIMIT_BLOCK)) held_bytes = longint'(TAGS * LIMIT_BLOCK);
      wait_bytes(parker, held_bytes, LIMIT_WAIT);
      wait_quiet(400, 100000);
      if (msg_issued[parker] != held_bytes) begin
        error($sformatf("window_limit: after WINDOW 0x%h the parked message sent %0d bytes with its replies held, expected %0d",
                        windows[episode], msg_issued[parker], held_bytes));
      end
      u_transport.hold_peer[LIMIT_PEER] = 1'b0;
      if (refuse[episode]) begin
        wait_quiet(400, 100000);
        u_transport.ready_percent = 100;
      end
      wait_posts(parker, parker, 200000, "window_limit");
      wait_quiet(300, 100000);
      released[episode] = int'(msg_reads[parker]);

      // A new message of the peer with every reply held
      probe = limit_post(single[episode], probe_outer[episode]);
      sizes[episode] = post_total(probe);
      u_transport.hold_peer[LIMIT_PEER] = 1'b1;
      post_message(probe);
      wait_bytes(probe, post_total(probe), LIMIT_WAIT);
      wait_quiet(400, 100000);
      sent[episode] = msg_issued[probe];
      if (sent[episode] == post_total(probe)) begin
        u_transport.hold_peer[LIMIT_PEER] = 1'b0;
        wait_posts(probe, probe, 200000, "window_limit");
      end else begin
        error($sformatf("window_limit: after WINDOW 0x%h and the release of %0d reads, a message of %0d bytes with its replies held sent %0d bytes, not all of them on a window of 0xffffffff",
                        windows[episode], released[episode], post_total(probe), sent[episode]));

        // Woken, the message would go on against a small window, so a core
        // reset ends it
        #0.3;
        pulse_resets(1'b1, 1'b0, minimum_reset());
        wait_open("window_limit");
        u_transport.hold_peer[LIMIT_PEER] = 1'b0;
      end
    end
    $display("window_limit: after WINDOW 0x%h, 0x%h and 0x%h and the release of %0d, %0d and %0d reads, messages of %0d, %0d and %0d bytes with their replies held sent %0d, %0d and %0d bytes",
             windows[0], windows[1], windows[2], released[0], released[1], released[2], sizes[0], sizes[1], sizes[2],
             sent[0], sent[1], sent[2]);
  endtask

  // -----------------------------------------------------------------------------
  // Run: one-beat reads back to back
  // -----------------------------------------------------------------------------
  // 400 reads of 64 bytes, each on a host line of its own, wait with their
  // replies held and are then offered one beat a cycle, every beat flagged
  // reply_last. The host holds 32 credits and returns each 2 cycles after its
  // write. reply_ready must stay high from the first beat to the last, so the
  // 400 beats are taken in 400 consecutive cycles.
  localparam logic [63:0] STREAM_LOCAL  = 64'h0000050000000000;
  localparam logic [63:0] STREAM_REMOTE = 64'h0000700000000000;
  localparam int          STREAM_PEER   = 80;
  localparam int          STREAM_STORE  = 48;
  localparam int          STREAM_READS  = 400;
  localparam int          STREAM_BYTES  = 64;
  localparam int          STREAM_STRIDE = 128;

  bit     stream_watch;
  longint stream_cycles;
  longint stream_beats;
  longint stream_lasts;
  longint stream_refused;
  longint stream_idle;

  initial begin
    stream_watch = 1'b0;
    stream_cycles = 0;
    stream_beats = 0;
    stream_lasts = 0;
    stream_refused = 0;
    stream_idle = 0;
  end

  // Cycles from the first beat taken to the one that ends the stream
  always @(posedge core_clk) begin
    if (stream_watch && core_rst_n && stream_beats < STREAM_READS
        && (stream_beats != 0 || (reply_valid && reply_ready))) begin
      stream_cycles++;
      if (reply_valid && reply_ready) begin
        stream_beats++;
        if (reply_last) stream_lasts++;
      end else if (reply_valid) begin
        stream_refused++;
      end else begin
        stream_idle++;
      end
    end
  end

  task automatic run_last_beats();
    logic [127:0] words [$];
    int           index;
    u_transport.interleave = 1'b1;
    u_transport.shuffle = 1'b0;
    u_transport.split_mode = SPLIT_LINES;
    u_transport.beat_percent = 100;
    u_transport.ready_percent = 100;
    u_transport.latency_min = 2;
    u_transport.latency_max = 2;
    u_host.pool = 32;
    u_host.latency_min = 1;
    u_host.latency_max = 1;
    u_host.gap = 0;
    words.push_back(level_word(LEVEL_VECTOR, 1'b1, 0, 32'(STREAM_STRIDE), STREAM_BYTES));
    load_type(STREAM_STORE, words);
    index = add_post(STREAM_PEER, STREAM_STORE, STREAM_READS, 32'(STREAM_BYTES), STREAM_LOCAL, STREAM_REMOTE);
    add_sections(index, STREAM_READS, 1, STREAM_BYTES, longint'(STREAM_STRIDE));

    // Every read out with its reply held, then the beats let go
    u_transport.hold_peer[STREAM_PEER] = 1'b1;
    post_message(index);
    wait_reads(index, STREAM_READS, 20000);
    wait_quiet(100, 100000);
    if (msg_reads[index] != STREAM_READS) begin
      error($sformatf("last_beats: %0d reads left with every reply held, expected %0d", msg_reads[index], STREAM_READS));
    end
    stream_watch = 1'b1;
    u_transport.hold_peer[STREAM_PEER] = 1'b0;
    wait_posts(index, index, 100000, "last_beats");
    stream_watch = 1'b0;
    $display("last_beats: %0d beats flagged last taken in %0d cycles from the first, %0.3f beats a cycle, reply_ready low in %0d cycles with a beat offered",
             stream_lasts, stream_cycles, (stream_cycles == 0) ? 0.0 : real'(stream_beats) / real'(stream_cycles),
             stream_refused);
    if (stream_beats != STREAM_READS || stream_lasts != STREAM_READS) begin
      error($sformatf("last_beats: %0d beats taken, %0d flagged last, for %0d one-beat reads", stream_beats,
                      stream_lasts, STREAM_READS));
    end else if (stream_idle != 0) begin
      error($sformatf("last_beats: the transport offered no beat in %0d cycles of the stream", stream_idle));
    end else if (stream_cycles != STREAM_READS) begin
      error($sformatf("last_beats: %0d beats took %0d cycles from the first to the last, reply_ready low in %0d of them with a beat offered, expected %0d consecutive cycles",
                      stream_beats, stream_cycles, stream_refused, STREAM_READS));
    end
  endtask

  // -----------------------------------------------------------------------------
  // Main sequence and watchdog
  // -----------------------------------------------------------------------------
  initial begin
    #0;
    case (test_name)
      "workload": watchdog_ns = 200000;
      "stray": watchdog_ns = 2000000;
      "resets": watchdog_ns = 3000000;
      default: watchdog_ns = 1500000;
    endcase
    #(watchdog_ns * 1.0);
    error($sformatf("watchdog: run %s passed %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Runs that make their own messages read no case files
  function automatic bit builds_messages(input string name);
    return name == "completion" || name == "packed_width" || name == "window_limit" || name == "last_beats";
  endfunction

  always @(posedge core_clk) begin
    if (error_count >= 20) begin
      $display("BENCH FAIL (stopped after %0d errors)", error_count);
      $finish;
    end
  end

  initial begin
    #0;
    if (!builds_messages(test_name)) read_cases();

    // Power on: both resets at their minimum length
    #(0.2);
    if (verbose) $display("start state: hostwr_data %h, readreq_data %h", hostwr_data[63:0], readreq_data[63:0]);
    #(2.0 * reg_period + 0.05);
    pulse_resets(1'b1, 1'b1, minimum_reset());
    wait_open("power on");

    case (test_name)
      "workload":     run_workload();
      "reorder":      run_reorder();
      "crossing":     run_crossing();
      "starve":       run_starve();
      "window":       run_window();
      "release":      run_release();
      "descriptors":  run_descriptors();
      "types":        run_types();
      "stray":        run_stray();
      "registers":    run_registers();
      "resets":       run_resets();
      "completion":   run_completion();
      "packed_width": run_packed_width();
      "window_limit": run_window_limit();
      "last_beats":   run_last_beats();
      default:        error($sformatf("unknown run %s", test_name));
    endcase

    check_final();
    if (timed_beats != 0) begin
      $display("reply latency: %0d beats taken into an empty path with credits, hostwr_valid %0d to %0d edges later (%0d with no crossing beat ahead), second write of a crossing beat at most %0d (%0d with none ahead)",
               timed_beats, latency_low, latency_high, clear_latency_high, second_latency_high, clear_second_high);
    end
    $display("walk: reply_ready first seen high %0d to %0d core_clk edges after core_rst_n rose", u_checker.walk_low,
             u_checker.walk_high);
    $display("FIGURE cycles %0d", (test_name == "workload") ? workload_cycles : cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
