--- a/rtl/fhb_mbist.sv
+++ b/rtl/fhb_mbist.sv
@@ -189,7 +189,11 @@
     end
   end
 
-  assign done = done_q;
+  // done waits until the last read has been compared, so that fail is final when done rises
+  logic compare_pending;
+
+  assign compare_pending = bus_read_q | (|check_q) | compare_q;
+  assign done = done_q & ~compare_pending;
   assign fail = fail_q;
 
 endmodule
--- a/rtl/fhb_framer.sv
+++ b/rtl/fhb_framer.sv
@@ -155,8 +155,9 @@
         end
       end
 
+      // an edge on the last cycle is one for the next boundary, like any edge after the read cycle
       if (cycle_q == LAST_CYCLE) begin
-        sync_this_q <= sync_after_q;
+        sync_this_q <= sync_after_q | sync_edge_q;
         sync_after_q <= 1'b0;
         if (sync_this_q) begin
           lock_q <= 1'b1;
