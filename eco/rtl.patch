--- a/rtl/btb_prefetch.sv
+++ b/rtl/btb_prefetch.sv
@@ -78,11 +78,15 @@
     end
   end
 
+  // While the enable is low the position follows the first entry written at or
+  // after each edge, which after a rewind is the rewind's own. A rewind moves a
+  // position that has fallen behind the window no further, so the scan goes on
+  // from the oldest live entry.
   always_ff @(posedge scan_clk) begin
     if (~running | ~prefetch_enable) begin
-      scan_count <= write_count;
+      scan_count <= rewind ? rewind_count : write_count;
     end else if (rewind) begin
-      if (scan_offset > rewind_offset) begin
+      if (scan_offset <= window && scan_offset > rewind_offset) begin
         scan_count <= rewind_count;
       end
     end else if (read_enable) begin
