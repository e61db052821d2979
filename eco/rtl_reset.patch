diff -ru a/rtl/btb_prefetch.sv b/rtl/btb_prefetch.sv
--- a/rtl/btb_prefetch.sv
+++ b/rtl/btb_prefetch.sv
@@ -160,7 +160,6 @@
     if (~running) begin
       held_valid <= 1'b0;
       pf_valid <= 1'b0;
-      count_probe <= 1'b0;
     end else begin
       held_valid <= candidate_valid & pf_valid;
       if (load_probe) begin
@@ -168,8 +167,10 @@
       end else if (pf_ready) begin
         pf_valid <= 1'b0;
       end
-      count_probe <= pf_valid & pf_ready;
     end
+    // every probe transferred is counted, the one at the edge that withdraws
+    // the offer too
+    count_probe <= pf_valid & pf_ready;
     if (read_pending & pf_valid) begin
       held_line <= candidate_line;
     end
diff -ru a/rtl/btb_update.sv b/rtl/btb_update.sv
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -72,6 +72,7 @@
   // sweep and run state
   logic       sweeping;
   logic [7:0] sweep_set;
+  logic       running_state;
 
   always_ff @(posedge update_clk) begin
     if (core_reset | bist_mode) begin
@@ -83,9 +84,13 @@
         sweeping <= 1'b0;
       end
     end
-    running <= ~core_reset & ~bist_mode & ~sweeping;
+    running_state <= ~core_reset & ~bist_mode & ~sweeping;
   end
 
+  // the units stop at the edge at which the core reset clears the ready
+  // outputs, so that every register behind a port is cleared with the port
+  assign running = running_state & ~core_reset;
+
   // update queue
   logic [7:0][45:0] queue_pc;
   logic [7:0][45:0] queue_target;
