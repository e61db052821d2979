diff -ru a/rtl/btb_lookup.sv b/rtl/btb_lookup.sv
--- a/rtl/btb_lookup.sv
+++ b/rtl/btb_lookup.sv
@@ -6,6 +6,7 @@
   input  logic             flush,
   input  logic             bist_mode,
   input  logic             predict_enable,
+  input  logic [7:0]       way_disable,
 
   // ways
   output logic             way_clk,
@@ -98,7 +99,7 @@
 
   // compare
   // way data of a cycle without a read is unknown in simulation, so every use
-  // of it is and-ed with the registered lookup_read.
+  // of it is and-ed with the registered lookup_read. a disabled way never hits.
   logic [11:0]     lookup_tag;
   logic [45:0]     sequential_pc;
   logic [8:0]      source_hit;
@@ -111,7 +112,8 @@
     source_hit[0] = target_match & lookup_read & lookup_slots[target_slot];
     for (int way = 0; way < 8; way++) begin
       source_slot[way+1] = entry[way][ENTRY_SLOT +: 3];
-      source_hit[way+1] = entry[way][ENTRY_VALID] & lookup_read & lookup_slots[source_slot[way+1]]
+      source_hit[way+1] = entry[way][ENTRY_VALID] & lookup_read & ~way_disable[way]
+                          & lookup_slots[source_slot[way+1]]
                           & (entry[way][ENTRY_TAG +: 12] == lookup_tag);
     end
   end
diff -ru a/rtl/btb_ring_node.sv b/rtl/btb_ring_node.sv
--- a/rtl/btb_ring_node.sv
+++ b/rtl/btb_ring_node.sv
@@ -20,6 +20,8 @@
 
   output logic        predict_enable,
   output logic        prefetch_enable,
+  output logic [7:0]  way_disable,
+  output logic [7:0]  way_disable_copy,
   input  logic        count_lookup,
   input  logic        count_hit,
   input  logic        count_table_write,
@@ -201,12 +203,21 @@
     if (core_reset) begin
       predict_enable <= 1'b1;
       prefetch_enable <= 1'b1;
+      way_disable <= 8'd0;
     end else if (register_write & (access_address == 9'h000)) begin
       predict_enable <= access_data[0];
       prefetch_enable <= access_data[1];
+      way_disable <= access_data[9:2];
     end
   end
 
+  // The lookup and update units take the mask from a copy one cycle behind,
+  // placed beside them, because CONTROL lies too far from the hit terms for
+  // the lookup loop.
+  always_ff @(posedge clk) begin
+    way_disable_copy <= way_disable;
+  end
+
   assign event_pulse = {count_hit_recorded, count_probe, count_table_write, count_hit, count_lookup};
 
   always_ff @(posedge clk) begin
@@ -225,7 +236,7 @@
   always_comb begin
     read_value = 32'd0;
     case (access_address)
-      9'h000: read_value = {30'd0, prefetch_enable, predict_enable};
+      9'h000: read_value = {22'd0, way_disable, prefetch_enable, predict_enable};
       9'h001: read_value = {19'd0, bist_macro_fail, bist_fail, bist_done};
       9'h002: read_value = event_count[0];
       9'h003: read_value = event_count[1];
diff -ru a/rtl/btb_update.sv b/rtl/btb_update.sv
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -5,6 +5,7 @@
   input  logic             test_enable,
   input  logic             core_reset,
   input  logic             bist_mode,
+  input  logic [7:0]       way_disable,
   output logic             running,
 
   // retire update
@@ -164,10 +165,16 @@
     end
   end
 
+  // a disabled way is never eligible, and a head with no eligible way goes
+  // to the full-target table, a return too
+  logic [7:0]  enabled_eligible;
+
+  assign enabled_eligible = head_eligible & ~way_disable;
+
   always_ff @(posedge update_clk) begin
     class_valid <= running & (queue_count != 4'd0) & ~pop;
-    class_full <= ~head_return & (|difference[45:25]);
-    class_eligible <= head_eligible;
+    class_full <= ~(|enabled_eligible);
+    class_eligible <= enabled_eligible;
   end
 
   // update being applied
diff -ru a/rtl/melanite_btb.sv b/rtl/melanite_btb.sv
--- a/rtl/melanite_btb.sv
+++ b/rtl/melanite_btb.sv
@@ -110,6 +110,8 @@
   logic             running;
   logic             flush;
   logic             predict_enable;
+  logic [7:0]       way_disable;
+  logic [7:0]       way_disable_copy;
   logic             prefetch_enable;
 
   logic             way_clk;
@@ -528,6 +530,7 @@
     .flush             (flush),
     .bist_mode         (bist_mode),
     .predict_enable    (predict_enable),
+    .way_disable       (way_disable_copy),
     .way_clk           (way_clk),
     .way_enable        (way_enable),
     .way_write         (way_write),
@@ -623,6 +626,7 @@
     .test_enable         (test_mode),
     .core_reset          (core_reset),
     .bist_mode           (bist_mode),
+    .way_disable         (way_disable_copy),
     .running             (running),
     .upd_valid           (upd_valid),
     .upd_ready           (upd_ready),
@@ -760,6 +764,8 @@
     .ring_node_id       (ring_node_id),
     .predict_enable     (predict_enable),
     .prefetch_enable    (prefetch_enable),
+    .way_disable        (way_disable),
+    .way_disable_copy   (way_disable_copy),
     .count_lookup       (count_lookup),
     .count_hit          (count_hit),
     .count_table_write  (count_table_write),
