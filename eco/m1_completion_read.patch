--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -132,7 +132,8 @@
       WORD_DROPPED:        read_value = core_down ? 32'd0 : {16'd0, dropped_count};
       WORD_DEFAULT_WINDOW: read_value = default_window;
       WORD_COMMAND_SPACE:  read_value = {29'd0, queue_space};
-      WORD_COMPLETION:     read_value = head_valid ? {1'b1, 25'd0, head_slot} : 32'd0;
+      // Like DROPPED, reads 0 while the core is in reset as seen here
+      WORD_COMPLETION:     read_value = (head_valid && !core_down) ? {1'b1, 25'd0, head_slot} : 32'd0;
       default:             ;
     endcase
   end
