// -----------------------------------------------------------------------------
// transport_model.sv : remote reads answered by out-of-order reply beats
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module transport_model
  import rndv_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         readreq_valid,
  output logic         readreq_ready,
  input  logic [127:0] readreq_data,
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [8:0]   reply_tag,
  output logic [11:0]  reply_offset,
  output logic [6:0]   reply_bytes,
  output logic         reply_last,
  output logic [511:0] reply_data
);

  // -----------------------------------------------------------------------------
  // Settings, written by the test
  // -----------------------------------------------------------------------------
  int ready_percent = 100;
  int beat_percent  = 100;
  int latency_min   = 4;
  int latency_max   = 20;
  int split_mode    = SPLIT_LINES;
  bit interleave    = 1'b1;
  bit shuffle       = 1'b0;
  int burst_size    = 4;
  int burst_timeout = 300;
  bit keep_tags     = 1'b0;
  int offer_edges   = 0;
  int peer_latency [PEERS];
  bit hold_peer [PEERS];
  bit burst_peer [PEERS];

  // -----------------------------------------------------------------------------
  // State
  // -----------------------------------------------------------------------------
  int          seed;
  logic [63:0] random_state;
  longint      cycle;
  bit          busy [TAGS];
  logic [63:0] remote [TAGS];
  int          peer [TAGS];
  longint      ready_cycle [TAGS];
  longint      last_only_cycle [TAGS];
  int          beats [TAGS][$];
  int          active [$];
  bit          burst_open [PEERS];
  int          stray_tags [$];
  int          stray_candidates [$];
  bit          current_stray;
  int          current_tag;
  int          current_beat;
  int          reset_edges;

  longint reads_accepted;
  longint beats_accepted;
  longint strays_accepted;
  longint bytes_accepted;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_seed("transport", seed);
    cycle = 0;
    reads_accepted = 0;
    beats_accepted = 0;
    strays_accepted = 0;
    bytes_accepted = 0;
    current_stray = 1'b0;
    current_tag = 0;
    current_beat = 0;
    reset_edges = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      busy[tag] = 1'b0;
      beats[tag].delete();
    end
    for (int number = 0; number < PEERS; number++) begin
      peer_latency[number] = -1;
      hold_peer[number] = 1'b0;
      burst_peer[number] = 1'b0;
      burst_open[number] = 1'b0;
    end
    active.delete();
    stray_tags.delete();
    stray_candidates.delete();
    readreq_ready = 1'b0;
    reply_valid = 1'b0;
    reply_tag = '0;
    reply_offset = '0;
    reply_bytes = '0;
    reply_last = 1'b0;
    reply_data = '0;
  end

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_step(random_state);
    return (range == 0) ? 0 : int'(random_state[47:16] % range);
  endfunction

  function automatic int between(input int low, input int high);
    return (high <= low) ? low : low + int'(draw(high - low + 1));
  endfunction

  // -----------------------------------------------------------------------------
  // Reads
  // -----------------------------------------------------------------------------
  function automatic void cut_beats(input int tag, input int length, input int align);
    int offset;
    int size;
    int line_room;
    offset = 0;
    while (offset < length) begin
      case (split_mode)
        SPLIT_CHUNKS: size = 64;
        SPLIT_RANDOM: size = between(1, 64);
        SPLIT_FINE: begin
          line_room = 64 - ((align + offset) % 64);
          size = (draw(3) == 0) ? between(1, line_room) : line_room;
        end
        default: size = 64 - ((align + offset) % 64);
      endcase
      if (size > length - offset) size = length - offset;
      beats[tag].push_back((offset << 8) | size);
      offset += size;
    end
    // The beat flagged last is chosen at random and kept at the end
    if (shuffle && beats[tag].size() > 1) begin
      int last;
      int chosen;
      int held;
      last = beats[tag].size() - 1;
      chosen = int'(draw(beats[tag].size()));
      held = beats[tag][last];
      beats[tag][last] = beats[tag][chosen];
      beats[tag][chosen] = held;
    end
  endfunction

  function automatic void accept_read(input logic [127:0] request);
    int tag;
    int length;
    int latency;
    tag = int'(request[85:77]);
    length = int'(request[76:64]);
    if (busy[tag]) begin
      error($sformatf("transport: read with tag %0d while the tag still owes beats", tag));
      return;
    end
    busy[tag] = 1'b1;
    remote[tag] = request[63:0];
    peer[tag] = int'(request[93:86]);
    latency = (peer_latency[peer[tag]] >= 0) ? peer_latency[peer[tag]] : between(latency_min, latency_max);
    ready_cycle[tag] = cycle + longint'(latency);
    last_only_cycle[tag] = -1;
    beats[tag].delete();
    if (length > 0) cut_beats(tag, length, int'(request[99:94]));
    active.push_back(tag);
    reads_accepted++;
  endfunction

  // -----------------------------------------------------------------------------
  // Beat choice
  // -----------------------------------------------------------------------------
  function automatic bit eligible(input int tag);
    int owner;
    owner = peer[tag];
    if (!busy[tag] || beats[tag].size() == 0) return 1'b0;
    if (hold_peer[owner] || ready_cycle[tag] > cycle) return 1'b0;
    if (burst_peer[owner] && beats[tag].size() == 1 && !burst_open[owner]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void update_bursts();
    int waiting [PEERS];
    bit stale [PEERS];
    for (int number = 0; number < PEERS; number++) begin
      waiting[number] = 0;
      stale[number] = 1'b0;
    end
    foreach (active[index]) begin
      int tag;
      tag = active[index];
      if (burst_peer[peer[tag]] && beats[tag].size() == 1 && ready_cycle[tag] <= cycle) begin
        if (last_only_cycle[tag] < 0) last_only_cycle[tag] = cycle;
        waiting[peer[tag]]++;
        if (cycle - last_only_cycle[tag] > longint'(burst_timeout)) stale[peer[tag]] = 1'b1;
      end
    end
    for (int number = 0; number < PEERS; number++) begin
      if (burst_peer[number]) begin
        if (waiting[number] == 0) burst_open[number] = 1'b0;
        else if (waiting[number] >= burst_size || stale[number]) burst_open[number] = 1'b1;
      end
    end
  endfunction

  function automatic int pick_tag();
    int candidates [$];
    foreach (active[index]) begin
      int tag;
      tag = active[index];
      if (eligible(tag)) begin
        if (burst_peer[peer[tag]] && burst_open[peer[tag]] && beats[tag].size() == 1) return tag;
        candidates.push_back(tag);
        if (!interleave) break;
        if (candidates.size() >= 24) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[draw(candidates.size())];
  endfunction

  task automatic present(input int tag, input int beat, input bit last);
    int offset;
    int size;
    logic [511:0] data;
    offset = beat >> 8;
    size = beat & 255;
    for (int lane = 0; lane < 64; lane += 8) begin
      random_state = random_step(random_state);
      data[lane*8 +: 64] = random_state;
    end
    for (int lane = 0; lane < size; lane++) begin
      data[lane*8 +: 8] = remote_byte(remote[tag] + 64'(offset) + 64'(lane));
    end
    reply_valid <= 1'b1;
    reply_tag <= 9'(tag);
    reply_offset <= 12'(offset);
    reply_bytes <= 7'(size);
    reply_last <= last;
    reply_data <= data;
  endtask

  task automatic present_stray(input int tag);
    logic [511:0] data;
    for (int lane = 0; lane < 64; lane += 8) begin
      random_state = random_step(random_state);
      data[lane*8 +: 64] = random_state;
    end
    reply_valid <= 1'b1;
    reply_tag <= 9'(tag);
    reply_offset <= 12'(draw(4096));
    reply_bytes <= 7'(between(1, 64));
    reply_last <= draw(2) == 0;
    reply_data <= data;
  endtask

  task automatic choose_beat();
    int tag;
    int index;
    current_stray = 1'b0;
    if (stray_tags.size() != 0) begin
      current_stray = 1'b1;
      current_tag = stray_tags.pop_front();
      present_stray(current_tag);
      return;
    end
    if (int'(draw(100)) >= beat_percent) begin
      reply_valid <= 1'b0;
      return;
    end
    update_bursts();
    tag = pick_tag();
    if (tag < 0) begin
      reply_valid <= 1'b0;
      return;
    end
    index = 0;
    if (shuffle && beats[tag].size() > 1) index = int'(draw(beats[tag].size() - 1));
    current_tag = tag;
    current_beat = beats[tag][index];
    beats[tag].delete(index);
    present(tag, current_beat, beats[tag].size() == 0);
  endtask

  function automatic void beat_taken();
    if (current_stray) begin
      strays_accepted++;
      return;
    end
    beats_accepted++;
    bytes_accepted += longint'(current_beat & 255);
    if (beats[current_tag].size() == 0) begin
      busy[current_tag] = 1'b0;
      foreach (active[index]) begin
        if (active[index] == current_tag) begin
          active.delete(index);
          break;
        end
      end
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Reset: the transport is reset with the core and drops what it owes
  // -----------------------------------------------------------------------------
  function automatic void flush();
    foreach (active[index]) begin
      if (keep_tags) stray_candidates.push_back(active[index]);
      busy[active[index]] = 1'b0;
      beats[active[index]].delete();
    end
    active.delete();
    stray_tags.delete();
    for (int number = 0; number < PEERS; number++) burst_open[number] = 1'b0;
  endfunction

  // In the first edges of a reset the port may be offered a read request
  // and a beat, neither of which the engine may take. The test calls
  // offer_transfers as the pin falls, which covers the first edge.
  task automatic offer_transfers();
    readreq_ready <= 1'b1;
    current_stray = 1'b1;
    present_stray(int'(draw(TAGS)));
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if (active.size() != 0 || reply_valid) flush();
      if (reset_edges < offer_edges) begin
        readreq_ready <= 1'b1;
        current_stray = 1'b1;
        present_stray(int'(draw(TAGS)));
      end else begin
        reply_valid <= 1'b0;
        readreq_ready <= 1'b0;
      end
    end else begin
      reset_edges = 0;
      if (readreq_valid && readreq_ready) accept_read(readreq_data);
      if (reply_valid && reply_ready) beat_taken();
      if (!reply_valid || reply_ready) choose_beat();
      readreq_ready <= int'(draw(100)) < ready_percent;
    end
  end

  // -----------------------------------------------------------------------------
  // Queries for the test
  // -----------------------------------------------------------------------------
  function automatic int owed();
    return active.size();
  endfunction

  function automatic int owed_to(input int owner);
    int count;
    count = 0;
    foreach (active[index]) begin
      if (peer[active[index]] == owner) count++;
    end
    return count;
  endfunction

endmodule
