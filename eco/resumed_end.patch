--- a/rtl/layout_iterator.sv
+++ b/rtl/layout_iterator.sv
@@ -112,6 +112,7 @@
   logic [1:0]                length_phase;
   logic                      length_done;
   logic                      first_cycle;
+  logic                      end_early;
 
   // Store reads
   logic                      level_word_valid;
@@ -530,6 +531,12 @@
     level_word <= store_read_data[LVL_BLOCK_LO+BLOCK_W-1:0];
   end
 
+  // A resumed run is already offered when the ready state emits it. Where it
+  // is the section's last run and is taken in that same cycle, the section
+  // ends there and then, so that the iterator is idle in the next cycle, as
+  // after any other last run.
+  assign end_early = (state == STATE_READY) && skip_first && all_last && run_ready;
+
   // Idle copy of the state, for the wide selects and the port
   always_ff @(posedge clk) begin
     if (rst || flush)
@@ -538,6 +545,8 @@
       iterator_idle <= !grant_valid;
     else if (state == STATE_DONE)
       iterator_idle <= !run_valid || run_ready;
+    else if (end_early)
+      iterator_idle <= 1'b1;
   end
 
   // Next walk slot, also used to select the step stride a cycle early
@@ -621,7 +630,7 @@
           if (emit)
             skip_first <= 1'b0;
           if (emit && all_last) begin
-            state <= STATE_DONE;
+            state <= end_early ? STATE_IDLE : STATE_DONE;
           end else if (fire) begin
             if (sweep_slot == 2'd3 || sweep_fold) begin
               state      <= STATE_READY;
