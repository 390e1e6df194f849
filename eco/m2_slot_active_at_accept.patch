--- a/rtl/message_control.sv
+++ b/rtl/message_control.sv
@@ -864,8 +864,11 @@
     else begin
       if (post_begin)
         slot_active[post_slot_q] <= 1'b1;
-      if (complete_pick)
-        slot_active[complete_index] <= 1'b0;
+      // The slot stays active while its completion waits for the queue,
+      // and is cleared as the queue accepts it. The clear needs the gate
+      // open at the accept, which the offered slot's finished_q holds.
+      if (completion_valid_q && completion_ready)
+        slot_active[completion_slot_q] <= 1'b0;
     end
   end
 
