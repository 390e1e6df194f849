--- a/tb/rndv_engine_tb.sv
+++ b/tb/rndv_engine_tb.sv
@@ -1227,6 +1227,115 @@
     end
   end
 
+  // -----------------------------------------------------------------------------
+  // Accesses against the core reset as seen on reg_clk
+  // -----------------------------------------------------------------------------
+  // Every access is classed at the edge that takes it by whether STATUS bit 0
+  // must be set there. The edge after the fall can go either way, and so can
+  // the next one when the fall came less than 1 ns before the first. After the
+  // rise the bit reads 0 from the fourth edge, or the fifth when the rise came
+  // less than 1 ns before the first.
+  localparam int CORE_SEEN_CLEAR  = 0;
+  localparam int CORE_SEEN_EITHER = 1;
+  localparam int CORE_SEEN_SET    = 2;
+
+  localparam realtime CORE_SEEN_MARGIN = 1.0;
+
+  realtime     core_fall_time;
+  realtime     core_rise_time;
+  realtime     core_fall_lead;
+  realtime     core_rise_lead;
+  int          core_fall_edges;
+  int          core_rise_edges;
+  bit          core_rise_on_edge;
+  bit          access_open;
+  bit          access_write;
+  logic [15:0] access_address;
+  int          access_class;
+  realtime     access_time;
+
+  initial begin
+    core_fall_time = 0.0;
+    core_rise_time = 0.0;
+    core_fall_lead = reg_period;
+    core_rise_lead = reg_period;
+    core_fall_edges = 1000;
+    core_rise_edges = -1;
+    core_rise_on_edge = 1'b0;
+    access_open = 1'b0;
+    access_write = 1'b0;
+    access_address = '0;
+    access_class = CORE_SEEN_CLEAR;
+    access_time = -1.0;
+  end
+
+  always @(negedge core_rst_n) begin
+    core_fall_time = $realtime;
+    core_fall_edges = 0;
+    core_rise_edges = -1;
+  end
+
+  always @(posedge core_rst_n) begin
+    core_rise_time = $realtime;
+    core_rise_edges = 0;
+    core_rise_on_edge = 1'b0;
+  end
+
+  function automatic int core_seen_class();
+    bit seen;
+    seen = core_fall_edges >= 3 || (core_fall_edges == 2 && core_fall_lead >= CORE_SEEN_MARGIN);
+    if (core_rise_edges <= 2 || (core_rise_edges == 3 && !core_rise_on_edge)) begin
+      return seen ? CORE_SEEN_SET : CORE_SEEN_EITHER;
+    end
+    if (core_rise_edges == 3 || (core_rise_edges == 4 && (core_rise_on_edge || core_rise_lead < CORE_SEEN_MARGIN))) begin
+      return CORE_SEEN_EITHER;
+    end
+    return CORE_SEEN_CLEAR;
+  endfunction
+
+  always @(posedge reg_clk) begin
+    realtime     now;
+    bit          request;
+    bit          write;
+    logic [15:0] address;
+    now = $realtime;
+    request = reg_rst_n === 1'b1 && csr_req === 1'b1 && csr_ack !== 1'b1;
+    write = csr_write;
+    address = csr_addr;
+
+    // Acknowledge of the access taken at the edge before
+    if (access_open && reg_rst_n === 1'b1 && csr_ack === 1'b1) begin
+      if (!access_write && access_address[15:2] == REG_COMPLETION[15:2] && access_class == CORE_SEEN_SET
+          && csr_rdata[31]) begin
+        error($sformatf("COMPLETION read taken at %0.3f ns returned %h while STATUS bit 0 is set", access_time,
+                        csr_rdata));
+      end
+    end
+    access_open = 1'b0;
+
+    // A reset pin that moves at this edge is seen by the time this step runs
+    #(0.01);
+    if (core_fall_edges >= 0 && core_fall_edges < 1000 && core_fall_time < now) begin
+      core_fall_edges++;
+      if (core_fall_edges == 1) core_fall_lead = now - core_fall_time;
+    end
+    if (core_rise_edges >= 0 && core_rise_edges < 1000) begin
+      if (core_rise_time < now) begin
+        core_rise_edges++;
+        if (core_rise_edges == 1) core_rise_lead = now - core_rise_time;
+      end else if (core_rise_time == now) begin
+        core_rise_on_edge = 1'b1;
+      end
+    end
+    if (request) begin
+      access_open = 1'b1;
+      access_write = write;
+      access_address = address;
+      access_class = core_seen_class();
+      access_time = now;
+    end
+  end
+
   // Messages whose completion may have been discarded by a reset free their
   // slot once all their bytes are written and a completion could have come.
   always @(posedge core_clk) begin
@@ -3161,6 +3270,705 @@
   endtask
 
   // -----------------------------------------------------------------------------
+  // Run: completions against core resets and a full completion queue
+  // -----------------------------------------------------------------------------
+  // The messages of this run are made here, so it reads no case files. Every
+  // message with an outer count above 0 uses a contiguous leaf of 256-byte
+  // blocks at store address 0, which gives one read a section.
+  localparam logic [63:0] COMPLETION_LOCAL  = 64'h0000010000000000;
+  localparam logic [63:0] COMPLETION_REMOTE = 64'h0000400000000000;
+  localparam int          COMPLETION_BLOCK  = 256;
+  localparam int          COMPLETION_PEER   = 7;
+  localparam int          RESET_SLOT        = 5;
+  localparam int          PUSH_SLOT         = 9;
+  localparam int          WAITING_SLOT      = 8;
+  localparam int          PROBE_SLOT        = 10;
+  localparam int          STRAY_TAG         = 400;
+  localparam int          GATE_STORE        = 2;
+
+  localparam int ACCESS_COMPLETION = 0;
+  localparam int ACCESS_PUSH       = 1;
+  localparam int ACCESS_DROPPED    = 2;
+  localparam int ACCESS_STATUS     = 3;
+
+  localparam int AT_FALL = 0;
+  localparam int AT_RISE = 1;
+  localparam int AT_WALK = 2;
+
+  // Reset timing of each episode, in reg_clk edges after the reference edge
+  localparam int FALL_EDGE   = 6;
+  localparam int RESET_EDGES = 8;
+
+  int reset_misses;
+  int waiting_misses;
+  int reset_episodes;
+  int waiting_episodes;
+
+  function automatic int new_post(input int outer);
+    int          index;
+    int          first_run;
+    logic [63:0] offset;
+    index = post_count;
+    post_count++;
+    first_run = group_count;
+    // Messages without reads share their addresses, so that their POSTs
+    // differ in the slot word alone
+    offset = (outer == 0) ? 64'd0 : 64'(index) * 64'h10000;
+    post_table[index] = '0;
+    post_table[index][POST_COUNT +: 12] = 12'(outer);
+    post_table[index][POST_PEER +: 8] = 8'(COMPLETION_PEER);
+    post_table[index][POST_ELEMENT +: 32] = 32'(COMPLETION_BLOCK);
+    post_table[index][POST_LOCAL +: 64] = COMPLETION_LOCAL + offset;
+    post_table[index][POST_REMOTE +: 64] = COMPLETION_REMOTE + offset;
+    post_table[index][POST_TOTAL +: 64] = 64'(outer * COMPLETION_BLOCK);
+    for (int section = 0; section < ITERATORS; section++) begin
+      int first;
+      int last;
+      first = section * outer / ITERATORS;
+      last = (section + 1) * outer / ITERATORS;
+      if (last > first) begin
+        run_table[group_count] = '0;
+        run_table[group_count][RUN_LOCAL +: 48] = 48'(first * COMPLETION_BLOCK);
+        run_table[group_count][RUN_PACKED +: 40] = 40'(first * COMPLETION_BLOCK);
+        run_table[group_count][RUN_BYTES +: 32] = 32'((last - first) * COMPLETION_BLOCK);
+        run_table[group_count][RUN_REPEAT +: 16] = 16'd1;
+        run_table[group_count][RUN_SECTION +: 2] = 2'(section);
+        group_count++;
+      end
+    end
+    post_table[index][POST_FIRST_RUN +: 32] = 32'(first_run);
+    post_table[index][POST_RUNS +: 32] = 32'(group_count - first_run);
+    return index;
+  endfunction
+
+  function automatic void complete_post(input int index);
+    msg_completion_seen[index] = 1'b1;
+    finish_message(index, DONE);
+    completion_checks.push_back(index);
+    completion_due.push_back(cycle + 4);
+  endfunction
+
+  function automatic logic [223:0] entry_load(input int store, input int entry);
+    logic [223:0] command;
+    command = '0;
+    command[3:0] = OP_LOAD;
+    command[25:18] = 8'(store);
+    command[39:32] = 8'd1;
+    command[159:96] = DESCRIPTOR_BASE + 64'(32 * entry);
+    return command;
+  endfunction
+
+  task automatic stage_changed(input logic [223:0] command);
+    for (int word = 0; word < 7; word++) begin
+      if (!staged_known[word] || staged[word] != command[32*word +: 32]) begin
+        csr_write_word(REG_CMD0 + 16'(4 * word), command[32*word +: 32]);
+        staged[word] = command[32*word +: 32];
+        staged_known[word] = 1'b1;
+      end
+    end
+  endtask
+
+  // One access driven at the port, taken at the edge that follows the given
+  // number of reg_clk edges. The driver process must be idle.
+  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                              input int edges, output logic [31:0] value, output bit acknowledged,
+                              output realtime taken);
+    repeat (edges) @(posedge reg_clk);
+    #(DRIVE_SKEW);
+    csr_req = 1'b1;
+    csr_write = write;
+    csr_addr = address;
+    csr_wdata = data;
+    @(posedge reg_clk);
+    taken = $realtime;
+    #(DRIVE_SKEW);
+    acknowledged = csr_ack === 1'b1;
+    value = csr_rdata;
+    csr_req = 1'b0;
+    if (!acknowledged) begin
+      error($sformatf("access to %h taken at %0.3f ns was not acknowledged", address, taken));
+    end else if (access_time != taken) begin
+      error($sformatf("access to %h taken at %0.3f ns was seen at %0.3f ns", address, taken, access_time));
+    end
+  endtask
+
+  task automatic read_completions(input int reads, output int slots [$]);
+    logic [31:0] value;
+    slots.delete();
+    for (int count = 0; count < reads; count++) begin
+      csr_read_word(REG_COMPLETION, value);
+      if (value[30:6] != 25'd0 || (!value[31] && value != 32'd0)) begin
+        error($sformatf("COMPLETION reads %h", value));
+      end
+      if (value[31]) slots.push_back(int'(value[5:0]));
+    end
+  endtask
+
+  function automatic int slot_count(input int slots [$], input int slot);
+    int count;
+    count = 0;
+    foreach (slots[position]) if (slots[position] == slot) count++;
+    return count;
+  endfunction
+
+  function automatic string slot_list(input int slots [$]);
+    string text;
+    text = "";
+    foreach (slots[position]) text = {text, $sformatf(" %0d", slots[position])};
+    if (text == "") return "none";
+    return text.substr(1, text.len() - 1);
+  endfunction
+
+  function automatic string class_name(input int seen);
+    case (seen)
+      CORE_SEEN_SET:    return "set";
+      CORE_SEEN_EITHER: return "either";
+      default:          return "clear";
+    endcase
+  endfunction
+
+  function automatic realtime next_core_edge(input realtime moment);
+    realtime edge_time;
+    edge_time = core_period / 2.0 + core_period * $ceil((moment - core_period / 2.0) / core_period);
+    if (edge_time <= moment) edge_time += core_period;
+    return edge_time;
+  endfunction
+
+  task automatic wait_data(input int index, input string what);
+    for (int waited = 0; waited < 20000 && msg_data_done[index] < 0; waited++) @(posedge core_clk);
+    if (msg_data_done[index] < 0) error($sformatf("%s: %s", what, describe(index)));
+    idle(100);
+  endtask
+
+  task automatic wait_status(input int bit_number, input bit level, input string what);
+    logic [31:0] value;
+    for (int tries = 0; tries < 100; tries++) begin
+      csr_read_word(REG_STATUS, value);
+      if (value[bit_number] == level) return;
+    end
+    error($sformatf("%s: STATUS bit %0d never read %0d", what, bit_number, level));
+  endtask
+
+  // -----------------------------------------------------------------------------
+  // Accesses that need the core, taken at one edge of a core reset
+  // -----------------------------------------------------------------------------
+  // A completion of slot 5 is queued and crossed when core_rst_n falls. The
+  // access is taken at an edge counted from the first reg_clk edge after the
+  // fall (AT_FALL), after the rise (AT_RISE) or after the end of the window
+  // walk (AT_WALK).
+  task automatic reset_access(input int kind, input int place, input int point, input realtime fall_lead,
+                              input realtime rise_lead);
+    string       what;
+    int          index;
+    int          push_index;
+    int          take_edge;
+    int          walk_edges;
+    int          seen;
+    int          slots [$];
+    int          executed;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] space;
+    logic [31:0] dropped;
+    logic [31:0] baseline;
+    logic [31:0] normal;
+    logic [15:0] address;
+    bit          acknowledged;
+    bit          lost;
+    bit          good;
+    realtime     reference;
+    realtime     taken;
+    realtime     rise_time;
+    realtime     walk_end;
+
+    address = (kind == ACCESS_COMPLETION) ? REG_COMPLETION : (kind == ACCESS_PUSH) ? REG_CMD_PUSH
+              : (kind == ACCESS_DROPPED) ? REG_DROPPED : REG_STATUS;
+    case (kind)
+      ACCESS_COMPLETION: what = "COMPLETION read";
+      ACCESS_PUSH:       what = "CMD_PUSH";
+      ACCESS_DROPPED:    what = "DROPPED read";
+      default:           what = "STATUS read";
+    endcase
+    case (place)
+      AT_FALL: what = {what, " at fall edge "};
+      AT_RISE: what = {what, " at rise edge "};
+      default: what = {what, " at walk end edge "};
+    endcase
+    if (point >= 0) what = {what, "+"};
+    what = {what, $sformatf("%0d (fall %0.1f ns and rise %0.1f ns before an edge)", point, fall_lead, rise_lead)};
+    reset_episodes++;
+
+    // A completion queued and crossed
+    csr_write_word(REG_STATUS, 32'h12);
+    csr_read_word(REG_STATUS, status);
+    if ((status & 32'h13) != 32'd0) error($sformatf("%s: STATUS reads %h before the episode", what, status));
+    index = new_post(0);
+    post_message(index, RESET_SLOT);
+    wait_status(3, 1'b1, what);
+    baseline = '0;
+    if (kind == ACCESS_DROPPED) begin
+      longint strays;
+      strays = u_transport.strays_accepted;
+      u_transport.stray_tags.push_back(STRAY_TAG);
+      for (int waited = 0; waited < 1000 && u_transport.strays_accepted == strays; waited++) @(posedge core_clk);
+      idle(40);
+      csr_read_word(REG_DROPPED, baseline);
+      if (baseline == 32'd0) error($sformatf("%s: DROPPED reads 0 after a stray beat", what));
+    end
+    push_index = -1;
+    if (kind == ACCESS_PUSH) begin
+      push_index = new_post(0);
+      stage_changed(post_command(push_index, PUSH_SLOT));
+    end
+
+    // The reset, and the access at its edge
+    wait (csr_issued == csr_served);
+    @(posedge reg_clk);
+    reference = $realtime;
+    rise_time = reference + real'(FALL_EDGE + RESET_EDGES) * reg_period - rise_lead;
+    walk_end = next_core_edge(rise_time) + 259.0 * core_period;
+    walk_edges = int'($ceil((walk_end - (reference + real'(FALL_EDGE + RESET_EDGES) * reg_period)) / reg_period));
+    take_edge = (place == AT_FALL) ? FALL_EDGE + point : (place == AT_RISE) ? FALL_EDGE + RESET_EDGES + point
+                : FALL_EDGE + RESET_EDGES + walk_edges + point;
+    fork
+      begin
+        #(real'(FALL_EDGE) * reg_period - fall_lead);
+        pulse_resets(1'b1, 1'b0, real'(RESET_EDGES) * reg_period - rise_lead + fall_lead);
+      end
+      begin
+        repeat (take_edge - 1) @(posedge reg_clk);
+        if (kind == ACCESS_PUSH) start_message(push_index, PUSH_SLOT, MAYBE);
+        timed_access(kind == ACCESS_PUSH, address, 32'd0, 0, value, acknowledged, taken);
+      end
+    join
+    seen = access_class;
+    wait_open(what);
+    idle(60);
+
+    // What the access left behind
+    csr_read_word(REG_STATUS, status);
+    lost = status[1];
+    if (status[0]) error($sformatf("%s: STATUS bit 0 still reads 1 after the walk", what));
+    if (status[4]) begin
+      reset_misses++;
+      $display("MISS %s: STATUS bit 4 is set", what);
+    end
+    read_completions(3, slots);
+    executed = slot_count(slots, PUSH_SLOT);
+    if (slots.size() != executed) error($sformatf("%s: COMPLETION gave slots %s after the reset", what, slot_list(slots)));
+    csr_read_word(REG_CMD_SPACE, space);
+    if (space != 32'd4) error($sformatf("%s: CMD_SPACE reads %0d after the reset", what, space));
+    csr_read_word(REG_DROPPED, dropped);
+    if (dropped != 32'd0) error($sformatf("%s: DROPPED reads %0d after the reset", what, dropped));
+
+    // A push in the first cycle after STATUS bit 0 falls may still be lost
+    // (section 7.1), and the other accesses are held to the same choice
+    if (place == AT_RISE && point == 3 && kind != ACCESS_STATUS) seen = CORE_SEEN_EITHER;
+
+    good = 1'b1;
+    case (kind)
+      ACCESS_COMPLETION, ACCESS_DROPPED: begin
+        normal = (place != AT_FALL) ? 32'd0 : (kind == ACCESS_COMPLETION) ? (32'h80000000 | 32'(RESET_SLOT)) : baseline;
+        case (seen)
+          CORE_SEEN_CLEAR:  good = value == normal && !lost;
+          CORE_SEEN_SET:    good = value == 32'd0 && lost;
+          default:          good = (value == normal && !lost) || (value == 32'd0 && !lost) || (value == 32'd0 && lost);
+        endcase
+        if (kind == ACCESS_COMPLETION && value[31]) begin
+          msg_completion_seen[index] = 1'b1;
+          if (msg_state[index] == ACTIVE) complete_post(index);
+        end
+      end
+      ACCESS_PUSH: begin
+        if (value != 32'd0) good = 1'b0;
+        if (place == AT_FALL) begin
+          // Whatever it did is cleared by the reset
+          if (executed != 0) good = 1'b0;
+          if (seen == CORE_SEEN_CLEAR && lost) good = 1'b0;
+          if (seen == CORE_SEEN_SET && !lost) good = 1'b0;
+        end else begin
+          case (seen)
+            CORE_SEEN_CLEAR: good = good && !lost && executed == 1;
+            CORE_SEEN_SET:   good = good && lost && executed == 0;
+            default:         good = good && ((lost && executed == 0) || (!lost && executed == 1));
+          endcase
+        end
+        if (executed == 1 && msg_state[push_index] == MAYBE) complete_post(push_index);
+        else if (msg_state[push_index] == MAYBE || msg_state[push_index] == ACTIVE) finish_message(push_index, LOST);
+      end
+      default: begin
+        if (lost || value[1]) error($sformatf("%s: a STATUS read set or showed STATUS bit 1 (%h)", what, value));
+        if (seen == CORE_SEEN_SET && !value[0]) error($sformatf("%s: STATUS reads %h, bit 0 should be set", what, value));
+        if (seen == CORE_SEEN_CLEAR && value[0]) error($sformatf("%s: STATUS reads %h, bit 0 should be clear", what, value));
+      end
+    endcase
+    if (!good) begin
+      reset_misses++;
+      if (kind == ACCESS_PUSH) begin
+        $display("MISS %s: STATUS bit 0 %s there, STATUS bit 1 %0d, the pushed POST completed %0d times after the reset",
+                 what, class_name(seen), lost, executed);
+      end else begin
+        $display("MISS %s: STATUS bit 0 %s there, read %h, STATUS bit 1 %0d", what, class_name(seen), value, lost);
+      end
+    end else if (verbose) begin
+      $display("%0.1f ns: %s: STATUS bit 0 %s, read %h, STATUS bit 1 %0d", $realtime, what, class_name(seen), value, lost);
+    end
+    csr_write_word(REG_STATUS, 32'h12);
+  endtask
+
+  // -----------------------------------------------------------------------------
+  // A slot whose completion waits for the full queue
+  // -----------------------------------------------------------------------------
+  // Slots 0 to 7 complete without reads and are not read, so the completion
+  // of slot 8 waits with the slot still active.
+  int filled [$];
+  int waiting_post;
+
+  task automatic fill_queue(input int outer, input string what);
+    logic [31:0] status;
+    filled.delete();
+    for (int slot = 0; slot < 8; slot++) begin
+      int index;
+      index = new_post(0);
+      post_message(index, slot);
+      filled.push_back(index);
+    end
+    waiting_post = new_post(outer);
+    post_message(waiting_post, WAITING_SLOT);
+    wait_data(waiting_post, what);
+    csr_read_word(REG_STATUS, status);
+    if (!status[3]) error($sformatf("%s: STATUS reads %h with eight completions queued", what, status));
+  endtask
+
+  // A second POST to slot 8 that may or may not start a message
+  function automatic int second_post(input int outer);
+    int index;
+    index = new_post(outer);
+    start_message(index, -1, MAYBE);
+    return index;
+  endfunction
+
+  // Judges the completions read after an episode. Returns 1 when the second
+  // POST was taken as a new message.
+  function automatic bit judge_completions(input int slots [$], input int second, input bit reset_cleared,
+                                           input string what);
+    int  waiting;
+    bit  taken;
+    waiting = slot_count(slots, WAITING_SLOT);
+    taken = waiting == 2;
+    if (!reset_cleared) begin
+      for (int slot = 0; slot < 8; slot++) begin
+        if (slot_count(slots, slot) != 1) error($sformatf("%s: completions %s, slot %0d not once", what, slot_list(slots), slot));
+      end
+    end else begin
+      for (int slot = 0; slot < 8; slot++) begin
+        if (slot_count(slots, slot) != 0) error($sformatf("%s: completions %s, slot %0d outlived the reset", what, slot_list(slots), slot));
+      end
+    end
+    if (waiting == 0 || waiting > 2 || slots.size() != waiting + (reset_cleared ? 0 : 8)) begin
+      error($sformatf("%s: completions %s", what, slot_list(slots)));
+    end
+    if (slots.size() != 0 && slots[slots.size() - 1] != WAITING_SLOT) begin
+      error($sformatf("%s: completions %s, slot 8 did not come last", what, slot_list(slots)));
+    end
+
+    if (second < 0) begin
+      if (taken) error($sformatf("%s: completions %s, slot 8 twice with one POST", what, slot_list(slots)));
+      taken = 1'b0;
+    end
+
+    // A message taken gives reads for a count above 0, and one completion
+    if (second >= 0 && post_total(second) != 0 && taken != (msg_reads[second] != 0)) begin
+      waiting_misses++;
+      $display("MISS %s: the second POST to slot 8 sent %0d reads and slot 8 completed %0d times", what,
+               msg_reads[second], waiting);
+    end
+    if (!reset_cleared) foreach (filled[position]) complete_post(filled[position]);
+    else foreach (filled[position]) finish_message(filled[position], DONE);
+    complete_post(waiting_post);
+    if (second >= 0) begin
+      if (taken) complete_post(second);
+      else finish_message(second, LOST);
+    end
+    return taken;
+  endfunction
+
+  // A second POST with reads shows them about 100 cycles after its slot check
+  task automatic wait_second(input int second);
+    idle((post_total(second) == 0) ? 120 : 300);
+    if (msg_reads[second] != 0) wait_data(second, "second POST");
+  endtask
+
+  // Second POST to slot 8 while its completion waits
+  task automatic waiting_repost(input int outer);
+    string what;
+    int    second;
+    int    slots [$];
+    what = $sformatf("second POST of count %0d to the waiting slot", outer);
+    waiting_episodes++;
+    fill_queue(outer, what);
+    second = second_post(outer);
+    push_command(post_command(second, WAITING_SLOT));
+    wait_second(second);
+    read_completions(11, slots);
+    if (judge_completions(slots, second, 1'b0, what)) begin
+      waiting_misses++;
+      $display("MISS %s: taken as a new message (%0d reads), completions %s", what, msg_reads[second], slot_list(slots));
+    end else if (verbose) begin
+      $display("%0.1f ns: %s: ignored, completions %s", $realtime, what, slot_list(slots));
+    end
+  endtask
+
+  // A POST is held behind a LOAD whose descriptor request is refused, and
+  // goes on when the request is let through
+  int gate_response_lag;
+  int gate_check_lag;
+
+  task automatic hold_behind_gate(input int index, input int slot);
+    u_descriptors.ready_percent = 0;
+    push_command(entry_load(GATE_STORE, 1));
+    push_command(post_command(index, slot));
+    idle(60);
+  endtask
+
+  // The POST behind the gate goes to a free slot with a count of 0, so the
+  // completion that STATUS bit 3 shows bounds the cycle of its slot check.
+  task automatic calibrate_gate();
+    int          index;
+    int          slots [$];
+    longint      released;
+    longint      shown;
+    logic [31:0] status;
+    index = new_post(0);
+    start_message(index, PROBE_SLOT, ACTIVE);
+    hold_behind_gate(index, PROBE_SLOT);
+    released = cycle;
+    u_descriptors.ready_percent = 100;
+    shown = -1;
+    for (int tries = 0; tries < 100 && shown < 0; tries++) begin
+      csr_read_word(REG_STATUS, status);
+      if (status[3]) shown = cycle;
+    end
+    gate_response_lag = int'(u_descriptors.last_response_cycle - released);
+    gate_check_lag = int'(shown - u_descriptors.last_response_cycle);
+    read_completions(2, slots);
+    if (shown < 0 || slot_count(slots, PROBE_SLOT) != 1 || slots.size() != 1) begin
+      error($sformatf("gate calibration: completions %s", slot_list(slots)));
+      gate_check_lag = 40;
+    end
+    complete_post(index);
+    $display("completion: a POST behind a LOAD shows its completion within %0d cycles of the LOAD's response, which comes %0d cycles after the request is let through",
+             gate_check_lag, gate_response_lag);
+  endtask
+
+  // Sweep of the second POST across the cycle in which the queue takes the
+  // waiting completion, in steps of SWEEP_STEP cycles and then of one cycle
+  // where the outcome changes. A POST that reached the slot before the read
+  // must be ignored, and one released well after the read must start a
+  // message.
+  localparam int ACCEPT_LATE = 32;
+  localparam int SWEEP_STEP  = 4;
+
+  int sweep_low;
+  int sweep_high;
+  int sweep_pop_edges;
+  int sweep_core_edges;
+
+  task automatic sweep_point(input int outer, input int offset, output bit taken);
+    string       what;
+    int          second;
+    int          slots [$];
+    logic [31:0] value;
+    bit          acknowledged;
+    realtime     moment;
+    longint      popped;
+    longint      response;
+    what = $sformatf("second POST of count %0d released %0d cycles from the read", outer, offset);
+    waiting_episodes++;
+    fill_queue(0, what);
+    second = second_post(outer);
+    hold_behind_gate(second, WAITING_SLOT);
+    wait (csr_issued == csr_served);
+    @(posedge reg_clk);
+    fork
+      begin
+        repeat (sweep_core_edges + offset) @(posedge core_clk);
+        #(core_period / 4.0);
+        u_descriptors.ready_percent = 100;
+      end
+      begin
+        timed_access(1'b0, REG_COMPLETION, 32'd0, sweep_pop_edges - 1, value, acknowledged, moment);
+        popped = cycle;
+      end
+    join
+    wait_second(second);
+    response = u_descriptors.last_response_cycle;
+    read_completions(11, slots);
+    if (value[31]) slots.push_front(int'(value[5:0]));
+    if (value != 32'h80000000) error($sformatf("%s: the first COMPLETION read gave %h, not slot 0", what, value));
+    taken = judge_completions(slots, second, 1'b0, what);
+
+    // Checked before the read, the slot was still active
+    if (taken && response + longint'(gate_check_lag) < popped) begin
+      waiting_misses++;
+      $display("MISS %s: taken as a new message, its LOAD answered %0d cycles before the read", what, popped - response);
+    end
+    if (!taken && response > popped + longint'(ACCEPT_LATE)) begin
+      waiting_misses++;
+      $display("MISS %s: ignored, its LOAD answered %0d cycles after the read", what, response - popped);
+    end
+    if (verbose) $display("%0.1f ns: %s: taken %0d, LOAD answered %0d cycles from the read", $realtime, what,
+                          taken, response - popped);
+  endtask
+
+  task automatic waiting_sweep(input int outer);
+    bit outcome [int];
+    int coarse [$];
+    int first_taken;
+    int last_ignored;
+    bit taken;
+    sweep_low = -(gate_response_lag + gate_check_lag + 12);
+    sweep_high = ACCEPT_LATE + 8;
+    sweep_pop_edges = int'($ceil(real'(8 - sweep_low) * core_period / reg_period));
+    sweep_core_edges = int'($floor(real'(sweep_pop_edges) * reg_period / core_period));
+    for (int offset = sweep_low; offset < sweep_high + SWEEP_STEP; offset += SWEEP_STEP) begin
+      int point;
+      point = (offset > sweep_high) ? sweep_high : offset;
+      sweep_point(outer, point, taken);
+      outcome[point] = taken;
+      coarse.push_back(point);
+    end
+    for (int position = 1; position < coarse.size(); position++) begin
+      if (outcome[coarse[position]] != outcome[coarse[position - 1]]) begin
+        for (int point = coarse[position - 1] + 1; point < coarse[position]; point++) begin
+          sweep_point(outer, point, taken);
+          outcome[point] = taken;
+        end
+      end
+    end
+
+    // Once taken, a later POST is taken too
+    first_taken = sweep_high + 1;
+    last_ignored = sweep_low - 1;
+    foreach (outcome[point]) begin
+      if (outcome[point] && point < first_taken) first_taken = point;
+      if (!outcome[point]) last_ignored = point;
+    end
+    if (last_ignored > first_taken) begin
+      waiting_misses++;
+      $display("MISS second POST of count %0d: ignored when released %0d cycles from the read, but taken at %0d", outer,
+               last_ignored, first_taken);
+    end
+    $display("completion: a second POST of count %0d to the waiting slot, released %0d to %0d cycles from the read in %0d episodes, is ignored up to %0d and taken from %0d",
+             outer, sweep_low, sweep_high, outcome.num(), last_ignored, first_taken);
+  endtask
+
+  // A register reset or a core reset while the completion of slot 8 waits
+  task automatic waiting_reset(input bit core, input bit repost);
+    string what;
+    int    second;
+    int    slots [$];
+    int    fresh;
+    what = "register reset while slot 8 waits";
+    if (core) what = "core reset while slot 8 waits";
+    if (repost) what = {what, ", after a second POST to it"};
+    waiting_episodes++;
+    fill_queue(0, what);
+    second = -1;
+    if (repost) begin
+      second = second_post(0);
+      push_command(post_command(second, WAITING_SLOT));
+      idle(300);
+    end
+    idle(between(1, 7));
+    #0.3;
+    pulse_resets(core, !core, minimum_reset());
+    if (core) begin
+      wait_open(what);
+      repeat (8) @(posedge reg_clk);
+      read_completions(2, slots);
+      if (slots.size() != 0) error($sformatf("%s: completions %s outlived the core reset", what, slot_list(slots)));
+      if (second >= 0 && msg_state[second] == MAYBE) finish_message(second, LOST);
+
+      // The slot is free after the reset
+      fresh = new_post(2);
+      post_message(fresh, WAITING_SLOT);
+      wait_data(fresh, what);
+    end else begin
+      repeat (6) @(posedge reg_clk);
+      fresh = -1;
+    end
+    read_completions(core ? 3 : 4, slots);
+    if (core) begin
+      if (slot_count(slots, WAITING_SLOT) != 1 || slots.size() != 1) begin
+        error($sformatf("%s: completions %s after a new POST to slot 8", what, slot_list(slots)));
+      end
+      if (slot_count(slots, WAITING_SLOT) != 0) complete_post(fresh);
+      else finish_message(fresh, LOST);
+    end else begin
+      // The queued completions are discarded and the waiting one is queued after the reset
+      if (judge_completions(slots, second, 1'b1, what)) begin
+        waiting_misses++;
+        $display("MISS %s: the second POST was taken as a new message, completions %s", what, slot_list(slots));
+      end
+    end
+  endtask
+
+  task automatic run_completion();
+    realtime fall_leads [2];
+    realtime rise_leads [2];
+    logic [31:0] value;
+    poll_enable = 1'b0;
+    reset_misses = 0;
+    waiting_misses = 0;
+    reset_episodes = 0;
+    waiting_episodes = 0;
+    u_descriptors.delay_min = 2;
+    u_descriptors.delay_max = 2;
+
+    // The leaf type at store address 0, and a gate entry for store address 2
+    u_descriptors.image[0] = {128'd0, 51'd0, 13'(COMPLETION_BLOCK), 32'(COMPLETION_BLOCK), 29'd0, 3'b100};
+    u_descriptors.image[1] = u_descriptors.image[0];
+    u_descriptors.entries = 2;
+    push_command(entry_load(0, 0));
+    idle(200);
+
+    // Accesses that need the core at every edge of a core reset
+    fall_leads = '{4.0, 0.4};
+    rise_leads = '{4.0, 0.4};
+    for (int timing = 0; timing < 2; timing++) begin
+      for (int kind = ACCESS_COMPLETION; kind <= ACCESS_STATUS; kind++) begin
+        for (int point = -3; point <= 5; point++) reset_access(kind, AT_FALL, point, fall_leads[timing], rise_leads[timing]);
+        for (int point = -2; point <= 5; point++) reset_access(kind, AT_RISE, point, fall_leads[timing], rise_leads[timing]);
+        if (kind != ACCESS_STATUS) begin
+          for (int point = -2; point <= 2; point++) reset_access(kind, AT_WALK, point, fall_leads[timing], rise_leads[timing]);
+        end
+      end
+    end
+
+    // A second POST to a slot whose completion waits for the queue
+    waiting_repost(0);
+    waiting_repost(2);
+    calibrate_gate();
+    waiting_sweep(0);
+    waiting_sweep(2);
+    waiting_reset(1'b0, 1'b0);
+    waiting_reset(1'b0, 1'b1);
+    waiting_reset(1'b1, 1'b0);
+    waiting_reset(1'b1, 1'b1);
+
+    csr_read_word(REG_COMPLETION, value);
+    if (value != 32'd0) error($sformatf("COMPLETION reads %h at the end of the run", value));
+    poll_enable = 1'b1;
+    $display("completion: %0d reset access episodes, %0d waiting slot episodes", reset_episodes, waiting_episodes);
+    $display("completion: %0d reset access misses, %0d waiting slot misses", reset_misses, waiting_misses);
+    if (reset_misses != 0) error($sformatf("completion: %0d accesses in a core reset answered against the Interface Specification, section 5.3",
+                                           reset_misses));
+    if (waiting_misses != 0) error($sformatf("completion: %0d episodes with a waiting slot against the Interface Specification, section 6",
+                                             waiting_misses));
+  endtask
+
+  // -----------------------------------------------------------------------------
   // Main sequence and watchdog
   // -----------------------------------------------------------------------------
   initial begin
@@ -3186,7 +3994,7 @@
 
   initial begin
     #0;
-    read_cases();
+    if (test_name != "completion") read_cases();
 
     // Power on: both resets at their minimum length
     #(0.2);
@@ -3207,6 +4015,7 @@
       "stray":       run_stray();
       "registers":   run_registers();
       "resets":      run_resets();
+      "completion":  run_completion();
       default:       error($sformatf("unknown run %s", test_name));
     endcase
 
