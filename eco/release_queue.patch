--- a/rtl/scatter.sv
+++ b/rtl/scatter.sv
@@ -65,7 +65,11 @@
   localparam int CREDIT_W      = 8;
   localparam int BUFFER_DEPTH  = 64;
   localparam int BUFFER_LIMIT  = BUFFER_DEPTH - 2;
-  localparam int RELEASE_DEPTH = 4;
+  // A last beat holds its release entry over eight edges, from its acceptance
+  // to the transfer of its release, so eight entries keep reply_ready high at
+  // one last beat a cycle while releases are taken.
+  localparam int RELEASE_DEPTH = 8;
+  localparam int RESERVE_W     = $clog2(RELEASE_DEPTH + 1);
   localparam int RELEASE_W     = TAG_W + PEER_W + LEN_W + SLOT_W + SECTION_W;
 
   localparam int META_TAG_LO    = 0;
@@ -80,7 +84,7 @@
   logic                 ready_q;
   logic                 credit_pulse_q;
   logic [CREDIT_W-1:0]  credit_q;
-  logic [2:0]           reserved_q;
+  logic [RESERVE_W-1:0] reserved_q;
 
   logic [1:0]           entry_valid;
   logic [1:0]           entry_direct;
@@ -152,7 +156,7 @@
 
   logic                 drop_q;
 
-  logic [2:0]           release_count;
+  logic [RESERVE_W-1:0] release_count;
   logic                 release_valid_q;
   logic [RELEASE_W-1:0] release_queue [RELEASE_DEPTH];
 
@@ -254,7 +258,7 @@
   logic       skid_next;
   logic [6:0] buffer_used;
   logic       buffer_room;
-  logic [2:0] release_need;
+  logic [RESERVE_W-1:0] release_need;
   logic       release_room;
   logic       reserve;
   logic       unreserve;
@@ -265,7 +269,7 @@
   // Drains are decided from the credit count of the previous edge. reply_ready
   // is low in every cycle the drain slot holds a beat, so that a drain never
   // meets a fill at the buffer macros.
-  assign drain_go  = (count_q != 7'd0) & credit_two & (reserved_q != 3'd4) & ~(slot_valid & hold);
+  assign drain_go  = (count_q != 7'd0) & credit_two & (reserved_q != RESERVE_W'(RELEASE_DEPTH)) & ~(slot_valid & hold);
   assign slot_next = drain_go | (slot_valid & hold);
   assign skid_next = skid_valid ? ~head_pop : (transfer & head_valid & ~head_pop);
 
@@ -281,8 +285,8 @@
   assign reserve      = (direct_take & reply_last) | (drain_go & buffer_head_last);
   assign unreserve    = s1_drop & s1_meta[META_LAST];
   assign release_pop  = release_valid_q & release_ready;
-  assign release_need = reserved_q + {2'd0, transfer & reply_last} + {2'd0, drain_go & buffer_head_last};
-  assign release_room = release_need < 3'd4;
+  assign release_need = reserved_q + RESERVE_W'(transfer & reply_last) + RESERVE_W'(drain_go & buffer_head_last);
+  assign release_room = release_need < RESERVE_W'(RELEASE_DEPTH);
 
   // ---------------------------------------------------------------------------
   // Ungated: ready, credits, release reservations
@@ -296,12 +300,12 @@
       ready_q        <= 1'b0;
       credit_pulse_q <= 1'b0;
       credit_q       <= '0;
-      reserved_q     <= 3'd0;
+      reserved_q     <= '0;
     end else begin
       ready_q        <= core_open & ~skid_next & ~slot_next & buffer_room & release_room;
       credit_pulse_q <= hostwr_credit;
       credit_q       <= credit_q + CREDIT_W'(credit_pulse_q) + CREDIT_W'(spare_return) - credit_take;
-      reserved_q     <= reserved_q + {2'd0, reserve} - {2'd0, unreserve} - {2'd0, release_pop};
+      reserved_q     <= reserved_q + RESERVE_W'(reserve) - RESERVE_W'(unreserve) - RESERVE_W'(release_pop);
     end
   end
 
@@ -548,22 +552,22 @@
   // Release queue
   // ---------------------------------------------------------------------------
   logic                 release_push;
-  logic [2:0]           release_count_next;
-  logic [2:0]           release_position;
+  logic [RESERVE_W-1:0] release_count_next;
+  logic [RESERVE_W-1:0] release_position;
   logic [RELEASE_W-1:0] release_above [RELEASE_DEPTH];
 
   // A release leaves after the cycle that carried the tag's last write.
   assign release_push       = out_valid & ~out_second & out_last;
-  assign release_count_next = release_count + {2'd0, release_push} - {2'd0, release_pop};
-  assign release_position   = release_count - {2'd0, release_pop};
+  assign release_count_next = release_count + RESERVE_W'(release_push) - RESERVE_W'(release_pop);
+  assign release_position   = release_count - RESERVE_W'(release_pop);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      release_count   <= 3'd0;
+      release_count   <= '0;
       release_valid_q <= 1'b0;
     end else begin
       release_count   <= release_count_next;
-      release_valid_q <= release_count_next != 3'd0;
+      release_valid_q <= release_count_next != '0;
     end
   end
 
@@ -576,7 +580,7 @@
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < RELEASE_DEPTH; i++) begin
-      if (release_push & (release_position == 3'(i))) begin
+      if (release_push & (release_position == RESERVE_W'(i))) begin
         release_queue[i] <= out_release;
       end else if (release_pop) begin
         release_queue[i] <= release_above[i];
@@ -611,8 +615,8 @@
       assert (!(transfer && skid_valid));
       assert (!(buffer_write && buffer_read));
       assert (!(out_second && s4_valid));
-      assert (reserved_q <= 3'd4);
-      assert (!(release_push && release_count == 3'(RELEASE_DEPTH) && !release_pop));
+      assert (reserved_q <= RESERVE_W'(RELEASE_DEPTH));
+      assert (!(release_push && release_count == RESERVE_W'(RELEASE_DEPTH) && !release_pop));
     end
   end
 
