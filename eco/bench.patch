diff -ruN a/model/btb_ref_pkg.sv b/model/btb_ref_pkg.sv
--- a/model/btb_ref_pkg.sv
+++ b/model/btb_ref_pkg.sv
@@ -387,7 +387,8 @@
   typedef enum int {RESTART_NONE, RESTART_REDIRECT, RESTART_OVERRIDE} restart_kind_t;
   typedef enum int {DECISION_OPEN, DECISION_AGREE, DECISION_DISAGREE} decision_t;
 
-  typedef enum int {PROBE_REQUIRED, PROBE_DISCARDED, PROBE_LEFT_WINDOW, PROBE_PASSED, PROBE_PREFETCH_OFF} probe_exempt_t;
+  typedef enum int {PROBE_REQUIRED, PROBE_DISCARDED, PROBE_LEFT_WINDOW, PROBE_PREFETCH_OFF, PROBE_DISABLED,
+                    PROBE_RESUMED} probe_exempt_t;
 
   // a sent entry, or a restart at which lines of discarded entries may be skipped
   typedef struct {
@@ -402,9 +403,8 @@
     probe_exempt_t exempt;
     bit            left;
     longint        left_counted;
-    bit            after_restart;
+    int            read_before_off;
     int            skip_below;
-    int            seen_before;
     bit            skip_one_more;
     bit            offer_at_second;
     bit            settled;
@@ -508,9 +508,10 @@
     bit           probe_taken_last;
     bit           probe_off;
     bit           probe_control_open;
+    bit           probe_control_rising;
+    int           probe_off_bound;
     int           probe_enable_prefix;
     longint       probe_enable_cycle;
-    longint       probe_next_cycle;
 
     int unsigned  probe_judged;
     int unsigned  probe_in_time;
@@ -518,6 +519,7 @@
     int unsigned  probe_exempt_discarded;
     int unsigned  probe_exempt_window;
     int unsigned  probe_exempt_off;
+    int unsigned  probe_disabled;
     int unsigned  probe_skipped;
     int unsigned  probe_missed;
     int           probe_margin_min;
@@ -546,6 +548,7 @@
       probe_exempt_discarded = 0;
       probe_exempt_window = 0;
       probe_exempt_off = 0;
+      probe_disabled = 0;
       probe_skipped = 0;
       probe_missed = 0;
       probe_margin_min = 1000;
@@ -573,6 +576,8 @@
       probe_clear();
       probe_off = 0;
       probe_control_open = 0;
+      probe_control_rising = 0;
+      probe_off_bound = 0;
       probe_enable_prefix = 0;
       foreach (set_change_cycle[set])
         set_change_cycle[set] = -1000000;
@@ -1541,28 +1546,47 @@
       probe_rewind_cycle = -10;
       probe_valid_last = 0;
       probe_taken_last = 0;
+      probe_off_bound = 0;
     endfunction
 
     function void probe_exempt_pending(probe_exempt_t reason);
       for (int index = probe_next; index < probe_items.size(); index++)
-        if (!probe_items[index].restart && probe_items[index].exempt == PROBE_REQUIRED)
+        if (!probe_items[index].restart && (probe_items[index].exempt == PROBE_REQUIRED
+                                            || probe_items[index].exempt == PROBE_RESUMED))
           probe_items[index].exempt = reason;
     endfunction
 
-    // The prefetcher drops what waits when prefetch_enable falls and starts from
-    // the newest entry written when it rises. The bench sees neither moment,
-    // so the whole write and, after an enable, the entries sent before the
-    // next restart (at most a queue's worth) are exempt.
+    // The bench sees neither edge at which prefetch_enable changes, only the
+    // CONTROL write and its answer. While a write that clears the enable is
+    // open, an entry may or may not be probed. Once it has been answered, an
+    // entry still waiting or sent while the enable is low is never probed, but
+    // for a line read before the fall: one of the offers made by then, or the
+    // line held behind the last of them while it is offered or was just taken.
     function void probe_control_change(bit prefetch);
       probe_control_open = 1;
-      if (!prefetch)
+      probe_control_rising = prefetch;
+      if (!prefetch && !probe_off)
         probe_exempt_pending(PROBE_PREFETCH_OFF);
     endfunction
 
+    // When the enable rises, the prefetcher starts from the first entry written
+    // at or after the last edge at which it was low. An entry sent since the
+    // write was sent may lie on either side of that entry, and so may each of
+    // the next queue's worth of entries after the answer, up to a restart that
+    // follows the answer.
     function void probe_control_done(longint cycle, bit prefetch);
       if (!prefetch) begin
-        probe_exempt_pending(PROBE_PREFETCH_OFF);
+        probe_off_bound = probe_offers.size();
+        if (probe_valid_last || (probe_offers.size() > 0 && probe_offers[probe_offers.size() - 1].taken
+                                 && probe_offers[probe_offers.size() - 1].taken_cycle >= cycle - 1))
+          probe_off_bound++;
+        for (int index = probe_next; index < probe_items.size(); index++)
+          if (!probe_items[index].restart && probe_items[index].exempt != PROBE_DISCARDED) begin
+            probe_items[index].exempt = PROBE_DISABLED;
+            probe_items[index].read_before_off = probe_off_bound;
+          end
         probe_off = 1;
+        probe_enable_prefix = 0;
       end
       else if (probe_off || probe_control_open) begin
         probe_off = 0;
@@ -1570,6 +1594,7 @@
         probe_enable_cycle = cycle;
       end
       probe_control_open = 0;
+      probe_control_rising = 0;
     endfunction
 
     // called after entry_observed, so restart still pending means the entry
@@ -1588,26 +1613,31 @@
       item.exempt = PROBE_REQUIRED;
       item.left = 0;
       item.left_counted = 0;
-      item.after_restart = 0;
+      item.read_before_off = probe_off_bound;
       item.skip_below = 0;
-      item.seen_before = 0;
       item.skip_one_more = 0;
       item.offer_at_second = 0;
       item.settled = 0;
       early = restart != RESTART_NONE;
-      if (early && !(resend_sent && id == resend_id && start == resend_start))
-        item.exempt = PROBE_DISCARDED;
-      if (probe_off || probe_control_open || probe_enable_prefix > 0) begin
-        item.exempt = PROBE_PREFETCH_OFF;
+      if ((probe_control_open && probe_control_rising) || probe_enable_prefix > 0) begin
+        item.exempt = PROBE_RESUMED;
         if (probe_enable_prefix > 0)
           probe_enable_prefix--;
       end
+      else if (probe_off) begin
+        item.exempt = PROBE_DISABLED;
+      end
+      else if (probe_control_open) begin
+        item.exempt = PROBE_PREFETCH_OFF;
+      end
+      if (early && !(resend_sent && id == resend_id && start == resend_start) && item.exempt != PROBE_DISABLED)
+        item.exempt = PROBE_DISCARDED;
       if (early && probe_latest_restart >= probe_next) begin
         probe_items.insert(probe_latest_restart, item);
         probe_latest_restart++;
       end
       else begin
-        if (early)
+        if (early && item.exempt != PROBE_DISABLED)
           item.exempt = PROBE_DISCARDED;
         probe_items.push_back(item);
       end
@@ -1627,14 +1657,10 @@
       if (restart == RESTART_NONE || restart_cycle != cycle)
         return;
       kept = path.size() > 0 ? path[path.size() - 1].send_number : -1;
-      for (int index = probe_next; index < probe_items.size(); index++) begin
-        if (probe_items[index].restart)
-          continue;
-        if (probe_items[index].number > kept && probe_items[index].exempt == PROBE_REQUIRED)
+      for (int index = probe_next; index < probe_items.size(); index++)
+        if (!probe_items[index].restart && probe_items[index].number > kept
+            && (probe_items[index].exempt == PROBE_REQUIRED || probe_items[index].exempt == PROBE_RESUMED))
           probe_items[index].exempt = PROBE_DISCARDED;
-        else
-          probe_items[index].after_restart = 1;
-      end
       item.restart = 1;
       item.line = '0;
       item.id = '0;
@@ -1646,9 +1672,8 @@
       item.exempt = PROBE_REQUIRED;
       item.left = 0;
       item.left_counted = 0;
-      item.after_restart = 0;
+      item.read_before_off = 0;
       item.skip_below = 0;
-      item.seen_before = 0;
       item.skip_one_more = 0;
       item.offer_at_second = 0;
       item.settled = 0;
@@ -1671,10 +1696,8 @@
         if (!probe_items[index].restart || probe_items[index].settled)
           continue;
         request = probe_items[index].cycle;
-        if (cycle == request + 2) begin
+        if (cycle == request + 2)
           probe_items[index].offer_at_second = valid;
-          probe_items[index].seen_before = probe_offers.size();
-        end
         if (cycle == request + 3) begin
           probe_items[index].skip_below = probe_offers.size();
           probe_items[index].settled = !probe_items[index].offer_at_second;
@@ -1722,7 +1745,6 @@
       probe_taken_last = valid && ready;
 
       probe_settle_restarts(cycle, valid);
-      probe_next_cycle = cycle;
       while (probe_next < probe_items.size() && probe_step(cycle))
         probe_next++;
     endfunction
@@ -1754,36 +1776,28 @@
       return PROBE_CYCLES_PER_ENTRY * count + PROBE_PIPELINE_CYCLES;
     endfunction
 
-    function probe_exempt_t probe_exemption(int index, int position, int limit);
-      if (probe_items[index].exempt != PROBE_REQUIRED)
+    // exemption of an entry that the prefetcher considers
+    function probe_exempt_t probe_exemption(int index, int limit);
+      if (probe_items[index].exempt != PROBE_REQUIRED && probe_items[index].exempt != PROBE_RESUMED)
         return probe_items[index].exempt;
       if (probe_items[index].left && probe_items[index].left_counted - probe_items[index].counted <= limit)
         return PROBE_LEFT_WINDOW;
-      if (probe_items[index].after_restart && probe_behind(index, position))
-        return PROBE_PASSED;
       return PROBE_REQUIRED;
     endfunction
 
-    // A restart that finds the prefetcher behind the live window moves it to
-    // the first entry written after the rewind. It was not behind when a line
-    // loaded before the rewind came from the oldest live entry or a later one.
-    function bit probe_behind(int index, int position);
-      for (int other = index + 1; other < probe_items.size(); other++) begin
-        int seen;
-        int last;
-        if (!probe_items[other].restart || probe_next_cycle < probe_items[other].cycle + 2)
-          continue;
-        seen = probe_items[other].seen_before;
-        if (seen > position)
-          continue;
-        if (seen == 0)
-          return 1;
-        last = probe_offers[seen - 1].item;
-        if (last >= probe_items.size() || probe_items[last].restart
-            || probe_items[last].number < probe_items[other].oldest_number)
-          return 1;
-      end
-      return 0;
+    // A state is a position in probe_offers, with a flag that is set once an
+    // entry sent after an enable was sent has been considered. Entries before
+    // that point in such a run were written while the enable was low.
+    function int probe_state(int position, bit considering);
+      return position | (int'(considering) << 30);
+    endfunction
+
+    function int probe_position(int state);
+      return state & ((1 << 30) - 1);
+    endfunction
+
+    function bit probe_considering(int state);
+      return state[30];
     endfunction
 
     function void probe_skip(int from, int to, bit count);
@@ -1795,11 +1809,18 @@
       end
     endfunction
 
-    function void probe_keep(ref int states [$], input int position);
+    function void probe_keep(ref int states [$], input int state);
       foreach (states[index])
-        if (states[index] == position)
+        if (states[index] == state)
           return;
-      states.push_back(position);
+      states.push_back(state);
+    endfunction
+
+    // an entry that the prefetcher does not consider may still match a line
+    // read before the enable fell
+    function bit probe_read_before_off(int position, probe_item_t item);
+      return position < item.read_before_off && position < probe_offers.size()
+             && probe_offers[position].taken && probe_offers[position].line == item.line;
     endfunction
 
     // judge the next item in every state, or wait
@@ -1808,6 +1829,7 @@
       int            next_states [$];
       bit            probed;
       bit            filtered;
+      bit            disabled;
       probe_exempt_t exempt;
       int            margin;
       string         reason;
@@ -1820,17 +1842,19 @@
           return 0;
         foreach (probe_states[index]) begin
           int position;
-          position = probe_states[index];
+          bit considering;
+          position = probe_position(probe_states[index]);
+          considering = probe_considering(probe_states[index]);
           if (position < item.skip_below) begin
             probe_skip(position, item.skip_below, index == 0);
-            probe_keep(next_states, item.skip_below);
+            probe_keep(next_states, probe_state(item.skip_below, considering));
           end
           else begin
-            probe_keep(next_states, position);
+            probe_keep(next_states, probe_states[index]);
           end
           if (item.skip_one_more && position <= item.skip_below) begin
             probe_skip(item.skip_below, item.skip_below + 1, 0);
-            probe_keep(next_states, item.skip_below + 1);
+            probe_keep(next_states, probe_state(item.skip_below + 1, considering));
           end
         end
         probe_states = next_states;
@@ -1841,34 +1865,60 @@
       foreach (probe_states[index]) begin
         int position;
         int limit;
-        position = probe_states[index];
+        position = probe_position(probe_states[index]);
         limit = probe_limit(probe_next, position);
+        if (item.exempt == PROBE_DISABLED && position >= item.read_before_off)
+          continue;
         if (probe_filter_holds(position, item.line))
           continue;
         if (position < probe_offers.size() && (probe_offers[position].taken || probe_offers[position].line != item.line))
           continue;
         if (probe_counted - item.counted > limit)
           continue;
-        if (probe_exemption(probe_next, position, limit) != PROBE_REQUIRED && cycle > item.cycle + PROBE_EXEMPT_WAIT)
+        if (probe_exemption(probe_next, limit) != PROBE_REQUIRED && cycle > item.cycle + PROBE_EXEMPT_WAIT)
           continue;
         return 0;
       end
 
       probed = 0;
       filtered = 0;
+      disabled = 0;
       exempt = PROBE_REQUIRED;
       margin = 1 << 30;
       reason = "";
       foreach (probe_states[index]) begin
         int            position;
+        bit            considering;
         int            limit;
         probe_exempt_t state_exempt;
-        position = probe_states[index];
+        position = probe_position(probe_states[index]);
+        considering = probe_considering(probe_states[index]);
         limit = probe_limit(probe_next, position);
-        state_exempt = probe_exemption(probe_next, position, limit);
+
+        // not considered: written while the enable was low, or waiting when it fell
+        if (item.exempt == PROBE_DISABLED || (item.exempt == PROBE_RESUMED && !considering)) begin
+          disabled = 1;
+          considering = 0;
+          if (probe_read_before_off(position, item)) begin
+            probed = 1;
+            if (probe_offers[position].item > probe_next)
+              probe_offers[position].item = probe_next;
+            probe_keep(next_states, probe_state(position + 1, considering));
+          end
+          probe_keep(next_states, probe_state(position, considering));
+          if (item.exempt == PROBE_DISABLED)
+            continue;
+        end
+
+        // considered
+        if (item.exempt == PROBE_RESUMED)
+          considering = 1;
+        else if (item.exempt == PROBE_REQUIRED)
+          considering = 0;
+        state_exempt = probe_exemption(probe_next, limit);
         if (probe_filter_holds(position, item.line)) begin
           filtered = 1;
-          probe_keep(next_states, position);
+          probe_keep(next_states, probe_state(position, considering));
           continue;
         end
         if (position < probe_offers.size() && probe_offers[position].taken && probe_offers[position].line == item.line) begin
@@ -1880,7 +1930,7 @@
               margin = limit - used;
             if (probe_offers[position].item > probe_next)
               probe_offers[position].item = probe_next;
-            probe_keep(next_states, position + 1);
+            probe_keep(next_states, probe_state(position + 1, considering));
           end
           else if (reason == "") begin
             reason = $sformatf("taken at cycle %0d, %0d counted cycles after the send, limit %0d",
@@ -1896,7 +1946,7 @@
         end
         if (state_exempt != PROBE_REQUIRED) begin
           exempt = state_exempt;
-          probe_keep(next_states, position);
+          probe_keep(next_states, probe_state(position, considering));
         end
       end
 
@@ -1913,12 +1963,15 @@
       else if (exempt == PROBE_DISCARDED) begin
         probe_exempt_discarded++;
       end
-      else if (exempt == PROBE_LEFT_WINDOW || exempt == PROBE_PASSED) begin
+      else if (exempt == PROBE_LEFT_WINDOW) begin
         probe_exempt_window++;
       end
       else if (exempt == PROBE_PREFETCH_OFF) begin
         probe_exempt_off++;
       end
+      else if (disabled) begin
+        probe_disabled++;
+      end
       if (next_states.size() == 0) begin
         probe_missed++;
         fail(cycle, $sformatf("line %h of entry id %0d sent at cycle %0d: %s", item.line, item.id, item.cycle, reason));
@@ -1929,9 +1982,9 @@
     endfunction
 
     function void probe_report();
-      $display("bench: probe check judged %0d sent entries: %0d probed in time, %0d among the last 16 probes, exempt %0d discarded, %0d past the live window, %0d around a prefetch change; %0d missed; %0d probes of discarded entries passed over; least margin %0d cycles",
+      $display("bench: probe check judged %0d sent entries: %0d probed in time, %0d among the last 16 probes, exempt %0d discarded, %0d past the live window, %0d during a write that clears prefetch_enable; %0d not considered with the enable low; %0d missed; %0d probes of discarded entries passed over; least margin %0d cycles",
                probe_judged, probe_in_time, probe_filtered, probe_exempt_discarded, probe_exempt_window, probe_exempt_off,
-               probe_missed, probe_skipped, probe_margin_min);
+               probe_disabled, probe_missed, probe_skipped, probe_margin_min);
     endfunction
   endclass
 
diff -ruN a/tb/melanite_btb_tb.sv b/tb/melanite_btb_tb.sv
--- a/tb/melanite_btb_tb.sv
+++ b/tb/melanite_btb_tb.sv
@@ -8,6 +8,29 @@
   string faults [$];
 endpackage
 
+// The runs behind and resume, which the window and ring runs also make, time
+// their requests from the ports alone. Where the probes of
+// read_position_probes.sv are bound, they read the prefetcher's rewind, read
+// offset, window and enable, the queue's request and send count, and the first
+// stage of the CONTROL write's request synchronizer; the runs then check the
+// ports' timing against them and fail when a case was not reached. Without
+// them, as in a netlist, bound stays low and the cases follow from the same
+// stimulus.
+package btb_read_position_pkg;
+  bit       bound;
+  bit       running;
+  bit       enabled;
+  bit       rewind;
+  bit       behind;
+  bit       offered;
+  bit [6:0] rewind_count;
+  bit [6:0] oldest_count;
+  bit       redirect;
+  bit       override_accept;
+  bit [6:0] send_count;
+  bit       control_due;
+endpackage
+
 module melanite_btb_tb;
 
   import btb_ref_pkg::*;
@@ -31,6 +54,13 @@
   localparam bit [11:0] TAG_FILL = 12'h300;
   localparam bit [11:0] TAG_PARK = 12'h800;
   localparam bit [11:0] TAG_FAR = 12'h0f0;
+  localparam bit [11:0] TAG_CHAIN = 12'h9c0;
+  localparam int CHAIN_BLOCKS = 128;
+
+  // The request synchronizer's first stage rises at the first core edge after
+  // the ring port takes a write for the node. The ring clock is eight core
+  // clocks with a fixed phase, so the count holds for every write.
+  localparam int CONTROL_DUE_CYCLES = 1;
 
   // clocks
 
@@ -256,6 +286,9 @@
   int unsigned  entries_in_window;
   bit           watch_progress;
 
+  // the queue's send count after the last entry sent
+  bit [6:0]     sent_count;
+
   // probe receiver
   int           probe_ready_mode;
   int unsigned  probes_seen;
@@ -275,6 +308,7 @@
   bit           xcheck_armed;
   longint       ready_rise_cycle;
   longint       core_reset_change_ring_cycle;
+  longint       node_write_cycle;
 
   // inputs change half a cycle after the edge that decided them. Flops behind
   // the design's clock gates see the gated edge a little later than clk, and
@@ -427,6 +461,7 @@
     end
     else if (fq_valid === 1'b1 && !core_in_reset) begin
       int held_view;
+      sent_count = queue_count();
       held_view = credits_held_view();
       if (trace)
         $display("trace %0d: entry id %0d start %h end %0d taken %0d, credits %0d, fetch holds %0d",
@@ -540,6 +575,8 @@
     end
 
     // fetch passes the oldest entry on to the back end and the predictor
+    if (core_in_reset || in_mbist)
+      sent_count = '0;
     if (core_in_reset) begin
       fetch_buffer.delete();
       received.delete();
@@ -705,6 +742,8 @@
       taken = ring_send_queue.pop_front();
       taken.taken_cycle = ring_cycle;
       taken.core_reset_at_take = core_in_reset;
+      if (taken.write && taken.addr[15:9] == NODE_ID)
+        node_write_cycle = cycle;
       ring_flight.push_back(taken);
     end
 
@@ -730,6 +769,63 @@
     endcase
   end
 
+  // cases of the prefetcher's read position, with the cycle before the edge that took the rewind
+  longint behind_cases [string];
+  longint resume_cases [string];
+  bit     rewind_disabled;
+  string  rewind_case;
+
+  function string rewind_kind();
+    if (btb_read_position_pkg::redirect)
+      return "redirect";
+    if (btb_read_position_pkg::override_accept)
+      return "override";
+    return "corrected entry";
+  endfunction
+
+  always @(negedge clk) begin : read_position_cases
+    bit [6:0] last_kept;
+    string    name;
+    string    offer;
+    if (rewind_disabled && btb_read_position_pkg::enabled && !resume_cases.exists(rewind_case))
+      resume_cases[rewind_case] = cycle;
+    rewind_disabled = 0;
+    if (btb_read_position_pkg::running && btb_read_position_pkg::rewind) begin
+      if (!btb_read_position_pkg::enabled) begin
+        rewind_disabled = 1;
+        offer = "no probe";
+        if (btb_read_position_pkg::offered)
+          offer = "a probe";
+        rewind_case = {rewind_kind(), " with ", offer, " offered"};
+      end
+      else if (btb_read_position_pkg::behind) begin
+        last_kept = btb_read_position_pkg::rewind_count - 7'd1;
+        if (last_kept < btb_read_position_pkg::oldest_count)
+          name = {rewind_kind(), " across the count wrap"};
+        else if (last_kept[5:0] < btb_read_position_pkg::oldest_count[5:0])
+          name = {rewind_kind(), " across the id wrap"};
+        else
+          name = {rewind_kind(), " within the ids"};
+        if (!behind_cases.exists(name))
+          behind_cases[name] = cycle;
+      end
+    end
+  end
+
+  // each case once, with the edge that took the rewind
+  task automatic require_cases(longint reached [string], string wanted [$], string what);
+    if (!btb_read_position_pkg::bound) begin
+      $display("bench: read position probes not bound; the cases follow from the stimulus, which the RTL run confirmed");
+      return;
+    end
+    foreach (wanted[index]) begin
+      if (reached.exists(wanted[index]))
+        $display("bench: %s, %s, rewind at edge %0d", what, wanted[index], reached[wanted[index]] + 1);
+      else
+        error($sformatf("case not reached: %s, %s", what, wanted[index]));
+    end
+  endtask
+
   // sequencer helpers
 
   task automatic wait_cycles(int count);
@@ -2340,6 +2436,199 @@
     watch(0);
   endtask
 
+  // 128 blocks that each leave at slot 7 for the next, every block in a line
+  // of its own, so that the prefetcher has a line to offer for every entry
+  function address_t chain_block(int step);
+    int position;
+    position = step % CHAIN_BLOCKS;
+    return code_address(TAG_CHAIN + 12'(position / 32), 8 * (position % 32) + 1 + position / 32, 0);
+  endfunction
+
+  task automatic install_line_chain();
+    for (int step = 0; step < CHAIN_BLOCKS; step++)
+      install(chain_block(step) | 46'd7, chain_block(step + 1), KIND_JUMP);
+  endtask
+
+  // The queue's send count between two edges, from the entries on the east
+  // port. An entry shown there has advanced it already. A restart moves it at
+  // the next entry sent, whose id lies within 32 of the count.
+  function bit [6:0] queue_count();
+    bit [6:0] entry;
+    if (fq_valid !== 1'b1 || core_in_reset || in_mbist)
+      return sent_count;
+    entry = sent_count + 7'(signed'(6'(fq_id - sent_count[5:0])));
+    return entry + 7'd1;
+  endfunction
+
+  // the send count times a request to the window's position
+  task automatic wait_send_count(bit [6:0] count);
+    for (int waited = 0; queue_count() != count; waited++) begin
+      if (waited > 1000) begin
+        error($sformatf("queue count %0d not reached", count));
+        return;
+      end
+      if (btb_read_position_pkg::bound && btb_read_position_pkg::send_count == count)
+        error($sformatf("queue count %0d reached at cycle %0d, ahead of the east port's count", count, cycle));
+      @(negedge clk);
+    end
+    if (btb_read_position_pkg::bound && btb_read_position_pkg::send_count != count)
+      error($sformatf("queue count %0d at the east port, %0d in the queue", count, btb_read_position_pkg::send_count));
+  endtask
+
+  function int received_position(bit [5:0] id);
+    for (int index = received.size() - 1; index >= 0; index--)
+      if (received[index].id == id)
+        return index;
+    return -1;
+  endfunction
+
+  // A redirect or override taken while the prefetcher is behind the window.
+  // The probe link is held until the entry at the read position has left the
+  // window, and the request names the entry two counts past count 64 or 128,
+  // so that the kept entries lie on both sides of a wrap of the ids, or of the
+  // ids and the counts. Fetch then stops, so that no kept entry leaves the
+  // window before it is probed.
+  task automatic run_behind(bit fresh = 1);
+    string wanted [$];
+
+    // after another run, a core reset in place of the power-up
+    if (fresh)
+      power_up();
+    else
+      hold_reset_cycles(8);
+    first_redirect(park_address(), 6'd7);
+    fetch_mode = 1;
+    install_line_chain();
+    settle();
+
+    for (int trial = 0; trial < 4; trial++) begin
+      string       request;
+      bit          override;
+      int          wrap;
+      int          position;
+      bit [5:0]    named;
+      int unsigned errors_before;
+      override = trial % 2;
+      request = override ? "override" : "redirect";
+      wrap = trial < 2 ? 64 : 128;
+      fetch_mode = 1;
+      probe_ready_mode = 1;
+      restart_at(chain_block(32 * trial + 5));
+      errors_before = bench_errors + board.errors;
+      wait_cycles(80);
+      wait_send_count(7'(wrap - 48));
+      probe_ready_mode = 0;
+      wait_send_count(7'(wrap + 6));
+      named = 6'(wrap + 2);
+      position = received_position(named);
+      if (position < 0) begin
+        error($sformatf("behind trial %0d: id %0d not received", trial, named));
+        continue;
+      end
+      if (override)
+        override_queue.push_back('{id: named, slot: 3'd7, taken: 1'b0});
+      else
+        redirect_queue.push_back('{id: named, target: park_address() + 46'(trial * 4096)});
+      wait_redirects();
+      fetch_mode = 0;
+      wait_cycles(4);
+      probe_ready_mode = 1;
+      wait_cycles(160);
+      $display("bench: behind trial %0d, %s across count %0d: %0d errors", trial, request, wrap,
+               bench_errors + board.errors - errors_before);
+    end
+    fetch_mode = 1;
+    restart_at(chain_block(0));
+    wait_cycles(100);
+
+    wanted = '{"redirect across the id wrap", "override across the id wrap",
+               "redirect across the count wrap", "override across the count wrap"};
+    require_cases(behind_cases, wanted, "restart with the prefetcher behind the window");
+  endtask
+
+  // prefetch_enable rises in the cycle after a redirect or an override taken
+  // while it was low. The live entries were all written while it was low, each
+  // in a line of its own. The ports do not give the edge of the change, so the
+  // request is timed from the edge at which the ring port took the CONTROL
+  // write, which the request synchronizer confirms where it is bound.
+  task automatic run_resume(bit fresh = 1);
+    string wanted [$];
+
+    // after another run, a core reset in place of the power-up
+    if (fresh)
+      power_up();
+    else
+      hold_reset_cycles(8);
+    first_redirect(park_address(), 6'd9);
+    fetch_mode = 1;
+    install_line_chain();
+    settle();
+
+    for (int trial = 0; trial < 4; trial++) begin
+      string       request;
+      string       offer;
+      bit          override;
+      bit          offered;
+      int unsigned errors_before;
+      override = trial % 2;
+      offered = trial >= 2;
+      request = override ? "override" : "redirect";
+      offer = "no probe";
+      if (offered)
+        offer = "a probe";
+      fetch_mode = 1;
+      probe_ready_mode = 1;
+      restart_at(chain_block(32 * trial + 9));
+      errors_before = bench_errors + board.errors;
+      wait_cycles(60);
+
+      // an offer that waits on the probe link through the fall and the rise
+      if (offered)
+        probe_ready_mode = 0;
+      set_control(1'b1, 1'b0);
+      wait_cycles(60);
+      fetch_mode = 0;
+      wait_cycles(30);
+
+      node_write_cycle = -1;
+      fork
+        set_control(1'b1, 1'b1);
+        begin
+          bit [5:0] named;
+          for (int waited = 0; node_write_cycle < 0; waited++) begin
+            if (waited > 400) begin
+              error($sformatf("resume trial %0d: the ring port never took the CONTROL write", trial));
+              break;
+            end
+            @(negedge clk);
+          end
+          while (cycle < node_write_cycle + CONTROL_DUE_CYCLES)
+            @(negedge clk);
+          if (btb_read_position_pkg::bound && !btb_read_position_pkg::control_due)
+            error($sformatf("resume trial %0d: the CONTROL write is not due %0d cycles after the ring port took it",
+                            trial, CONTROL_DUE_CYCLES));
+          named = received[received.size() - 3].id;
+          if (override)
+            override_queue.push_back('{id: named, slot: 3'd7, taken: 1'b0});
+          else
+            redirect_queue.push_back('{id: named, target: park_address() + 46'(trial * 4096 + 2048)});
+          wait_redirects();
+        end
+      join
+      probe_ready_mode = 1;
+      fetch_mode = 1;
+
+      // a queue's worth of entries, after which every entry is required
+      wait_cycles(250);
+      $display("bench: resume trial %0d, %s with %s offered: %0d errors", trial, request, offer,
+               bench_errors + board.errors - errors_before);
+    end
+
+    wanted = '{"redirect with no probe offered", "override with no probe offered",
+               "redirect with a probe offered", "override with a probe offered"};
+    require_cases(resume_cases, wanted, "enable rising after a rewind taken while it was low");
+  endtask
+
   task automatic run_xcheck();
     power_up();
     first_redirect(park_address(), 6'd3);
@@ -2477,9 +2766,17 @@
       "update": run_update();
       "reset": run_reset();
       "mbist": run_mbist();
-      "ring": run_ring();
-      "window": run_window();
+      "ring": begin
+        run_ring();
+        run_resume(0);
+      end
+      "window": begin
+        run_window();
+        run_behind(0);
+      end
       "mixed": run_mixed();
+      "behind": run_behind();
+      "resume": run_resume();
       "xcheck": run_xcheck();
       default: error($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/read_position_probes.sv b/tb/read_position_probes.sv
--- a/tb/read_position_probes.sv
+++ b/tb/read_position_probes.sv
@@ -0,0 +1,66 @@
+// Probes of the read position for the runs behind and resume, bound into the
+// RTL only. The sign-off bench reaches no design state, so this file is given
+// only to the project's RTL runs and to the sign-off configuration's extra bench.
+module btb_prefetch_position_probe (
+  input logic       running,
+  input logic       prefetch_enable,
+  input logic       rewind,
+  input logic [6:0] rewind_count,
+  input logic [6:0] oldest_count,
+  input logic [6:0] scan_offset,
+  input logic [6:0] window,
+  input logic       pf_valid
+);
+  initial btb_read_position_pkg::bound = 1;
+  always @* begin
+    btb_read_position_pkg::running = running === 1'b1;
+    btb_read_position_pkg::enabled = prefetch_enable === 1'b1;
+    btb_read_position_pkg::rewind = rewind === 1'b1;
+    btb_read_position_pkg::behind = scan_offset > window;
+    btb_read_position_pkg::offered = pf_valid === 1'b1;
+    btb_read_position_pkg::rewind_count = rewind_count;
+    btb_read_position_pkg::oldest_count = oldest_count;
+  end
+endmodule
+
+module btb_queue_position_probe (
+  input logic       redirect,
+  input logic       override_accept,
+  input logic [6:0] send_count
+);
+  always @* begin
+    btb_read_position_pkg::redirect = redirect === 1'b1;
+    btb_read_position_pkg::override_accept = override_accept === 1'b1;
+    btb_read_position_pkg::send_count = send_count;
+  end
+endmodule
+
+// the first stage of the request synchronizer rises three core edges before
+// a CONTROL write changes the enables
+module btb_control_write_probe (
+  input logic first_stage,
+  input logic request_sync
+);
+  always @*
+    btb_read_position_pkg::control_due = first_stage === 1'b1 && request_sync === 1'b0;
+endmodule
+
+bind btb_prefetch btb_prefetch_position_probe u_position_probe (
+  .running         (running),
+  .prefetch_enable (prefetch_enable),
+  .rewind          (rewind),
+  .rewind_count    (rewind_count),
+  .oldest_count    (oldest_count),
+  .scan_offset     (scan_offset),
+  .window          (window),
+  .pf_valid        (pf_valid)
+);
+bind btb_fetch_queue btb_queue_position_probe u_position_probe (
+  .redirect        (redirect),
+  .override_accept (override_accept),
+  .send_count      (send_count)
+);
+bind btb_ring_node btb_control_write_probe u_control_probe (
+  .first_stage  (u_request_sync.first_stage),
+  .request_sync (request_sync)
+);
