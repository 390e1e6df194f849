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
  bit     in_core_reset;
  longint reg_release_cycle;
  bit     poll_enable;
  realtime poll_resume;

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
    in_core_reset = 1'b1;
    reg_release_cycle = 0;
    poll_enable = 1'b1;
    poll_resume = 0.0;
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
    logic [63:0] first_line;
    logic [63:0] last_line;
    read_record record;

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

  function automatic void read_written(input int number);
    int peer;
    int index;
    peer = reads[number].peer;
    index = reads[number].post;
    in_flight[peer] -= longint'(reads[number].length);
    if (cycle - recent_cycle[peer] > 200) recent_bytes[peer] = 0;
    recent_bytes[peer] += longint'(reads[number].length);
    recent_cycle[peer] = cycle;
    if (cycle <= guard_until[peer]) window_limit[peer] += longint'(reads[number].length);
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
    if (tag_read[tag] < 0) begin
      drops_expected++;
      return;
    end
    destination = reads[tag_read[tag]].local_address + 64'(offset);
    if (int'(destination[5:0]) + size > 64) begin
      writes_expected += 2;
      if (last_crossing == cycle - 1) crossing_back_to_back++;
      if (u_host.held() <= 1) crossing_short++;
      last_crossing = cycle;
    end else begin
      writes_expected += 1;
    end
    if (reply_last) begin
      if (last_release_beat == cycle - 1 && last_release_peer == reads[tag_read[tag]].peer) last_beats_back_to_back++;
      last_release_beat = cycle;
      last_release_peer = reads[tag_read[tag]].peer;
    end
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
      if (readreq_valid && readreq_ready) begin
        check_read(readreq_data);
      end
      if (hostwr_valid) check_write(hostwr_addr, hostwr_be, hostwr_data);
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
  task automatic set_window_body(input int peer, input logic [31:0] bytes);
    if (peer_busy(peer)) begin
      longint bound;
      bound = longint'(bytes) + in_flight[peer] + recent_bytes[peer];
      if (bound > window_limit[peer]) window_limit[peer] = bound;
      guard_until[peer] = cycle + 600;
    end else begin
      window_limit[peer] = longint'(bytes);
    end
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
    for (int index = first; index < first + count; index++) u_transport.hold_peer[post_peer(index)] = 1'b1;
    for (int index = first; index < first + count; index++) post_message(index);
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
    post_group(3);
    wait_group(3, 400000);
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
    for (int index = 0; index < load_count; index++) push_command(load_command(index));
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

  always @(posedge core_clk) begin
    if (error_count >= 20) begin
      $display("BENCH FAIL (stopped after %0d errors)", error_count);
      $finish;
    end
  end

  initial begin
    #0;
    read_cases();

    // Power on: both resets at their minimum length
    #(0.2);
    if (verbose) $display("start state: hostwr_data %h, readreq_data %h", hostwr_data[63:0], readreq_data[63:0]);
    #(2.0 * reg_period + 0.05);
    pulse_resets(1'b1, 1'b1, minimum_reset());
    wait_open("power on");

    case (test_name)
      "workload":    run_workload();
      "reorder":     run_reorder();
      "crossing":    run_crossing();
      "starve":      run_starve();
      "window":      run_window();
      "release":     run_release();
      "descriptors": run_descriptors();
      "types":       run_types();
      "stray":       run_stray();
      "registers":   run_registers();
      "resets":      run_resets();
      default:       error($sformatf("unknown run %s", test_name));
    endcase

    check_final();
    $display("FIGURE cycles %0d", (test_name == "workload") ? workload_cycles : cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
