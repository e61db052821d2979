diff -ru a/tb/melanite_btb_tb.sv b/tb/melanite_btb_tb.sv
--- a/tb/melanite_btb_tb.sv
+++ b/tb/melanite_btb_tb.sv
@@ -326,6 +326,36 @@
   longint       core_reset_change_ring_cycle;
   longint       node_write_cycle;
 
+  // the ports at each edge around a short core reset or an mbist entry, and
+  // the requests offered on the west links at one chosen edge
+  typedef struct {
+    longint     cycle;
+    logic       rst_n;
+    logic       mbist_mode;
+    logic       redir_valid;
+    logic       redir_ready;
+    logic       upd_valid;
+    logic       upd_ready;
+    logic       ovr_valid;
+    logic       ovr_ready;
+    logic       fq_valid;
+    logic [2:0] fq_end_slot;
+    logic       fq_taken;
+    logic [5:0] fq_id;
+    logic       pf_valid;
+    logic       pf_ready;
+    logic       bist_done;
+    logic       bist_fail;
+  } edge_sample_t;
+
+  bit           edge_log_on;
+  edge_sample_t edge_log [$];
+  bit           edge_offers;
+  bit           edge_offers_applied;
+
+  // probes transferred at the ports in every mode
+  int unsigned  probe_transfers;
+
   // inputs change half a cycle after the edge that decided them. Flops behind
   // the design's clock gates see the gated edge a little later than clk, and
   // an input changed at the clk edge itself would race them.
@@ -410,9 +440,13 @@
     bit       quiet;
     bit [5:0] held_id;
     int       discarded;
+    bit       offered_by_run;
 
     cycle++;
 
+    // requests that a run offered at this edge go to no queue and no model
+    offered_by_run = edge_offers_applied;
+
     // faults seen by the clock monitors
     while (btb_clock_watch_pkg::faults.size() > 0)
       error(btb_clock_watch_pkg::faults.pop_front());
@@ -422,6 +456,16 @@
     override_transfer = ovr_valid && ovr_ready === 1'b1;
     update_transfer = upd_valid && upd_ready === 1'b1;
 
+    if (edge_log_on)
+      edge_log.push_back('{cycle: cycle, rst_n: rst_n, mbist_mode: mbist_mode,
+                           redir_valid: redir_valid, redir_ready: redir_ready,
+                           upd_valid: upd_valid, upd_ready: upd_ready,
+                           ovr_valid: ovr_valid, ovr_ready: ovr_ready,
+                           fq_valid: fq_valid, fq_end_slot: fq_end_slot, fq_taken: fq_taken, fq_id: fq_id,
+                           pf_valid: pf_valid, pf_ready: pf_ready, bist_done: bist_done, bist_fail: bist_fail});
+    if (pf_valid === 1'b1 && pf_ready === 1'b1)
+      probe_transfers++;
+
     // four-state check of control outputs once the first sweep is over
     if (xcheck_armed) begin
       if ($isunknown({redir_ready, upd_ready, ovr_ready, fq_valid, pf_valid, ring_in_ready, ring_out_valid,
@@ -532,7 +576,7 @@
                cycle, fq_credit, redirect_transfer, redir_id, redir_target, override_transfer, ovr_id, ovr_slot, ovr_taken);
 
     // redirect and override, with the flush on accept at fetch and the requesters
-    if (redirect_transfer || override_transfer) begin
+    if ((redirect_transfer || override_transfer) && !offered_by_run) begin
       board.requests_accepted(cycle,
                               redirect_transfer, redir_id, redir_target,
                               override_transfer, ovr_id, ovr_slot, ovr_taken);
@@ -566,7 +610,7 @@
     end
 
     // update
-    if (update_transfer) begin
+    if (update_transfer && !offered_by_run) begin
       update_request_t request;
       request = update_queue.pop_front();
       board.update_accepted(cycle, request.pc, request.target, request.kind, request.taken);
@@ -680,6 +724,23 @@
       1: next_pf_ready = 1'b1;
       default: next_pf_ready = 1'($urandom);
     endcase
+
+    // a redirect, an override and an update offered at the next edge by the run
+    if (edge_offers) begin
+      next_redir_valid = 1'b1;
+      next_redir_id = 6'd20;
+      next_redir_target = park_address();
+      next_ovr_valid = 1'b1;
+      next_ovr_id = 6'd21;
+      next_ovr_slot = 3'd4;
+      next_ovr_taken = 1'b1;
+      next_upd_valid = 1'b1;
+      next_upd_pc = code_address(TAG_FILL, 250, 2);
+      next_upd_target = code_address(TAG_FILL, 251, 0);
+      next_upd_type = KIND_JUMP;
+      next_upd_taken = 1'b1;
+    end
+    edge_offers_applied = edge_offers;
   end
 
   // ring master
@@ -3297,24 +3358,342 @@
     watch(0);
   endtask
 
-  // a run of the way disable after the run named by +test, behind a core reset
-  task automatic run_way(string name, bit fresh);
+  // Reset edge runs. Edge 0 is the last edge before rst_n falls or mbist_mode
+  // rises. The core reset's synchronizer takes edges 1 and 2 and the output
+  // registers take their reset values at edge 3, so the ports sampled at edge 4
+  // show every core-domain output at its reset value and no transfer.
+
+  function automatic bit edge_sample(longint at, output edge_sample_t sample);
+    foreach (edge_log[index])
+      if (edge_log[index].cycle == at) begin
+        sample = edge_log[index];
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  // core-domain outputs that differ from their reset values
+  function automatic string reset_value_faults(edge_sample_t sample, bit with_ready);
+    string faults;
+    faults = "";
+    if (with_ready && sample.redir_ready !== 1'b0)
+      faults = {faults, $sformatf(" redir_ready %b", sample.redir_ready)};
+    if (with_ready && sample.upd_ready !== 1'b0)
+      faults = {faults, $sformatf(" upd_ready %b", sample.upd_ready)};
+    if (with_ready && sample.ovr_ready !== 1'b0)
+      faults = {faults, $sformatf(" ovr_ready %b", sample.ovr_ready)};
+    if (sample.fq_valid !== 1'b0)
+      faults = {faults, $sformatf(" fq_valid %b", sample.fq_valid)};
+    if (sample.fq_end_slot !== 3'd0)
+      faults = {faults, $sformatf(" fq_end_slot %0d", sample.fq_end_slot)};
+    if (sample.fq_taken !== 1'b0)
+      faults = {faults, $sformatf(" fq_taken %b", sample.fq_taken)};
+    if (sample.fq_id !== 6'd0)
+      faults = {faults, $sformatf(" fq_id %0d", sample.fq_id)};
+    if (sample.pf_valid !== 1'b0)
+      faults = {faults, $sformatf(" pf_valid %b", sample.pf_valid)};
+    if (sample.bist_done !== 1'b0)
+      faults = {faults, $sformatf(" bist_done %b", sample.bist_done)};
+    if (sample.bist_fail !== 1'b0)
+      faults = {faults, $sformatf(" bist_fail %b", sample.bist_fail)};
+    return faults;
+  endfunction
+
+  task automatic wait_probe_offered(string what);
+    for (int waited = 0; pf_valid !== 1'b1; waited++) begin
+      if (waited > 200) begin
+        error($sformatf("%s: case not reached: no probe offered within 200 cycles", what));
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // The ports around a core reset of four edges from core_reset_cycle, and
+  // through the sweep that follows it up to the edge at which ready rose.
+  task automatic check_reset_edges(string what, bit probe_held);
+    edge_sample_t at [6];
+    string        faults;
+
+    for (int number = 0; number < 6; number++)
+      if (!edge_sample(core_reset_cycle + number, at[number])) begin
+        error($sformatf("%s: no sample of the ports at edge %0d", what, number));
+        return;
+      end
+    for (int number = 0; number < 6; number++)
+      if (at[number].rst_n !== ((number >= 1 && number <= 4) ? 1'b0 : 1'b1))
+        error($sformatf("%s: rst_n %b at edge %0d, expected low at edges 1 to 4 alone", what, at[number].rst_n, number));
+
+    // the case: entries, updates and probes flowing until the reset acts
+    if (at[3].fq_valid !== 1'b1 || at[3].upd_ready !== 1'b1 || at[3].redir_ready !== 1'b1)
+      error($sformatf("%s: case not reached: at edge 3 fq_valid %b upd_ready %b redir_ready %b, expected all high",
+                      what, at[3].fq_valid, at[3].upd_ready, at[3].redir_ready));
+    if (probe_held && !(at[3].pf_valid === 1'b1 && at[1].pf_ready === 1'b0 && at[2].pf_ready === 1'b0
+                        && at[3].pf_ready === 1'b0))
+      error($sformatf("%s: case not reached: pf_valid %b at edge 3, pf_ready %b%b%b at edges 1 to 3, expected a probe held",
+                      what, at[3].pf_valid, at[1].pf_ready, at[2].pf_ready, at[3].pf_ready));
+    if (!(at[4].redir_valid === 1'b1 && at[4].upd_valid === 1'b1 && at[4].ovr_valid === 1'b1 && at[4].pf_ready === 1'b1))
+      error($sformatf("%s: case not reached: at edge 4 redir_valid %b upd_valid %b ovr_valid %b pf_ready %b, expected all high",
+                      what, at[4].redir_valid, at[4].upd_valid, at[4].ovr_valid, at[4].pf_ready));
+
+    // outputs registered at edge 3, and the transfers at edge 4
+    faults = reset_value_faults(at[4], 1);
+    if (faults != "")
+      error($sformatf("%s: outputs registered at the third edge with rst_n low not at their reset values:%s", what, faults));
+    if (at[4].upd_valid === 1'b1 && at[4].upd_ready === 1'b1)
+      error($sformatf("%s: update transferred at the fourth edge with rst_n low", what));
+    if (at[4].redir_valid === 1'b1 && at[4].redir_ready === 1'b1)
+      error($sformatf("%s: redirect transferred at the fourth edge with rst_n low", what));
+    if (at[4].ovr_valid === 1'b1 && at[4].ovr_ready === 1'b1)
+      error($sformatf("%s: override transferred at the fourth edge with rst_n low", what));
+    if (at[4].fq_valid === 1'b1)
+      error($sformatf("%s: entry id %0d transferred at the fourth edge with rst_n low", what, at[4].fq_id));
+    if (at[4].pf_valid === 1'b1 && at[4].pf_ready === 1'b1)
+      error($sformatf("%s: probe transferred at the fourth edge with rst_n low", what));
+
+    // held from edge 5 through the sweep: the ready outputs until they rise,
+    // the queue, probe and BIST outputs also at that edge
+    foreach (edge_log[index])
+      if (edge_log[index].cycle > core_reset_cycle + 4 && edge_log[index].cycle <= ready_rise_cycle) begin
+        faults = reset_value_faults(edge_log[index], edge_log[index].cycle < ready_rise_cycle);
+        if (faults != "") begin
+          error($sformatf("%s: outputs at edge %0d not at their reset values:%s", what,
+                          edge_log[index].cycle - core_reset_cycle, faults));
+          break;
+        end
+      end
+    $display("bench: %s: fq_valid %b upd_ready %b pf_valid %b pf_ready %b at edge 3; at edge 4 ready %b%b%b fq_valid %b pf_valid %b bist %b%b; ready rose at edge %0d",
+             what, at[3].fq_valid, at[3].upd_ready, at[3].pf_valid, at[3].pf_ready,
+             at[4].redir_ready, at[4].upd_ready, at[4].ovr_ready, at[4].fq_valid, at[4].pf_valid,
+             at[4].bist_done, at[4].bist_fail, ready_rise_cycle - core_reset_cycle);
+  endtask
+
+  // One core reset with rst_n low at exactly four edges in mid-traffic, with
+  // updates every fourth cycle and a redirect, an override and an update
+  // offered at edge 4. Fetch stalls until the block holds the reserve credit
+  // alone, and a redirect to the line chain, whose blocks are all taken and
+  // each on a new line, is taken at edge -3. Fetch's flush returns four
+  // credits and the chain's first entries come from edge 1, which the block
+  // can send with no further credit. With probe_held the instruction cache
+  // holds pf_ready low until a probe is offered and raises it for edge 4.
+  // Afterwards an update and the first redirect are offered during the sweep,
+  // and the loop program runs against the model while the chain is installed
+  // again.
+  task automatic reset_edge_trial(string what, bit probe_held, bit [5:0] first_id);
+    int unsigned checks_before;
+
+    fetch_mode = 0;
+    if (probe_held)
+      probe_ready_mode = 0;
+    wait_cycles(100);
+    if (probe_held)
+      wait_probe_offered(what);
+
+    edge_log.delete();
+    edge_log_on = 1;
+    @(negedge clk);
+    redirect_queue.push_back('{id: newest_received_id(), target: chain_block(0)});
+    wait_cycles(2);
+    if (last_redirect_cycle != cycle)
+      error($sformatf("%s: case not reached: the redirect was taken at cycle %0d, expected %0d", what, last_redirect_cycle, cycle));
+    fetch_mode = 1;
+    wait_cycles(2);
+    fork
+      hold_reset_cycles(4);
+      begin
+        @(negedge clk);
+        wait_cycles(2);
+        edge_offers = 1;
+        probe_ready_mode = 1;
+        wait_cycles(1);
+        edge_offers = 0;
+      end
+    join
+    install(code_address(TAG_CODE, 9, 5), code_address(TAG_CODE, 100, 0), KIND_CALL);
+    first_redirect(park_address(), first_id);
+    edge_log_on = 0;
+    if (last_update_transfer != ready_rise_cycle)
+      error($sformatf("%s: update taken at %0d, ready rose at %0d", what, last_update_transfer, ready_rise_cycle));
+    check_reset_edges(what, probe_held);
+
+    install_loop_program();
+    install_line_chain();
+    settle();
+    checks_before = board.exact_checks;
+    restart_at(loop_start());
+    watch(1);
+    update_spacing = 4;
+    steady_updates = 1;
+    wait_cycles(300);
+    if (board.exact_checks < checks_before + 100)
+      error($sformatf("%s: %0d entries checked against the model after the reset", what, board.exact_checks - checks_before));
+  endtask
+
+  // Two core resets of four cycles: the first after a BIST run that found a
+  // fault, so that bist_done and bist_fail must fall too, the second with a
+  // probe held until edge 4.
+  task automatic run_reset_edge(bit fresh = 1);
+    if (fresh)
+      power_up();
+    else
+      hold_reset_cycles(8);
+    first_redirect(park_address(), 6'd40);
+    fetch_mode = 1;
+    probe_ready_mode = 1;
+    wait_cycles(50);
+
+    enter_mbist();
+    btb_macro_fault_pkg::stuck_bit = 37;
+    btb_macro_fault_pkg::stuck_enable = 1'b1;
+    start_bist(11'b110_0000_0000, "queue register files with a stuck bit, before a 4-cycle core reset");
+    btb_macro_fault_pkg::stuck_enable = 1'b0;
+    leave_mbist();
+
+    first_redirect(park_address(), 6'd41);
+    install_line_chain();
+    settle();
+    restart_at(chain_block(0));
+    watch(1);
+    update_spacing = 4;
+    steady_updates = 1;
+    wait_cycles(200);
+    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
+      error($sformatf("case not reached: bist_done %b bist_fail %b before the 4-cycle core reset", bist_done, bist_fail));
+    reset_edge_trial("4-cycle core reset, probes taken as offered", 0, 6'd42);
+    ring_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a 4-cycle core reset");
+    ring_expect(REG_CONTROL, 32'd3, "CONTROL after a 4-cycle core reset");
+
+    restart_at(chain_block(0));
+    wait_cycles(100);
+    reset_edge_trial("4-cycle core reset, a probe held until edge 4", 1, 6'd43);
+    restart_at(park_address());
+    wait_cycles(100);
+    watch(0);
+  endtask
+
+  // The ports around an mbist entry from mbist_entry_cycle: a probe offered
+  // at edges 3 and 4, pf_ready low at edges 1 to 3 and, when taken, high at
+  // edge 4, where the transfer is still made.
+  task automatic check_mbist_edges(string what, bit taken);
+    edge_sample_t at [6];
+
+    for (int number = 0; number < 6; number++)
+      if (!edge_sample(mbist_entry_cycle + number, at[number])) begin
+        error($sformatf("%s: no sample of the ports at edge %0d", what, number));
+        return;
+      end
+    for (int number = 0; number < 6; number++)
+      if (at[number].mbist_mode !== (number >= 1 ? 1'b1 : 1'b0))
+        error($sformatf("%s: mbist_mode %b at edge %0d, expected high from edge 1", what, at[number].mbist_mode, number));
+    if (!(at[3].pf_valid === 1'b1 && at[4].pf_valid === 1'b1 && at[1].pf_ready === 1'b0 && at[2].pf_ready === 1'b0
+          && at[3].pf_ready === 1'b0 && at[4].pf_ready === taken))
+      error($sformatf("%s: case not reached: pf_valid %b%b at edges 3 and 4, pf_ready %b%b%b%b at edges 1 to 4",
+                      what, at[3].pf_valid, at[4].pf_valid, at[1].pf_ready, at[2].pf_ready, at[3].pf_ready, at[4].pf_ready));
+    $display("bench: %s: pf_valid %b pf_ready %b at edge 4, pf_valid %b at edge 5", what, at[4].pf_valid, at[4].pf_ready,
+             at[5].pf_valid);
+  endtask
+
+  // PROBE_COUNT is written while the instruction cache takes no probe, the
+  // probes that follow are counted at the ports, and mbist_mode rises with a
+  // probe held. Once the probe is taken at edge 4, once it is withdrawn.
+  // PROBE_COUNT is then read over the ring in mbist mode.
+  task automatic run_mbist_probe(bit fresh = 1);
+    if (fresh)
+      power_up();
+    else
+      hold_reset_cycles(8);
+    for (int trial = 0; trial < 2; trial++) begin
+      bit          taken;
+      string       what;
+      bit [31:0]   written;
+      bit [31:0]   value;
+      int unsigned base;
+      int unsigned counted;
+
+      taken = trial == 0;
+      what = taken ? "mbist entry with a probe taken at edge 4" : "mbist entry with a probe withdrawn at edge 4";
+      written = taken ? 32'h7fff_fff0 : 32'h0001_2340;
+      first_redirect(park_address(), 6'(50 + trial));
+      fetch_mode = 1;
+      probe_ready_mode = 1;
+      watch(1);
+      update_spacing = 4;
+      steady_updates = 1;
+      wait_cycles(100);
+
+      probe_ready_mode = 0;
+      wait_cycles(2);
+      ring_write(REG_PROBE_COUNT, written);
+      base = probe_transfers;
+      probe_ready_mode = 1;
+      wait_cycles(150);
+
+      probe_ready_mode = 0;
+      wait_cycles(2);
+      wait_probe_offered(what);
+      edge_log.delete();
+      edge_log_on = 1;
+      fork
+        enter_mbist();
+        begin
+          @(negedge clk);
+          wait_cycles(2);
+          probe_ready_mode = taken;
+          wait_cycles(1);
+          probe_ready_mode = 1;
+        end
+      join
+      edge_log_on = 0;
+      check_mbist_edges(what, taken);
+
+      counted = probe_transfers - base;
+      if (counted < 8)
+        error($sformatf("%s: case not reached: %0d probes transferred after PROBE_COUNT was written", what, counted));
+      ring_read(REG_PROBE_COUNT, value);
+      if (value !== written + counted)
+        error($sformatf("%s: PROBE_COUNT reads %h in mbist mode, expected %h (written %h, then %0d probes transferred at the ports)",
+                        what, value, written + counted, written, counted));
+      $display("bench: %s: PROBE_COUNT %h, written %h, %0d probes transferred", what, value, written, counted);
+      leave_mbist();
+    end
+    first_redirect(park_address(), 6'd52);
+    watch(1);
+    wait_cycles(200);
+    watch(0);
+  endtask
+
+  // a run of release 1.4, alone or after the run named by +test behind a core reset
+  task automatic run_eco(string name, bit fresh);
     case (name)
       "way_each": run_way_each(fresh);
       "way_all": run_way_all(fresh);
       "way_inflight": run_way_inflight(fresh);
       "way_bist": run_way_bist(fresh);
       "way_reset": run_way_reset(fresh);
+      "reset_edge": run_reset_edge(fresh);
+      "mbist_probe": run_mbist_probe(fresh);
       default: error($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  // +also names one run or several separated by commas
+  task automatic run_also(string names);
+    int first;
+    first = 0;
+    for (int index = 0; index <= names.len(); index++)
+      if (index == names.len() || names.getc(index) == ",") begin
+        if (index > first)
+          run_eco(names.substr(first, index - 1), 0);
+        first = index + 1;
+      end
+  endtask
+
   // main
 
   initial begin : sequencer
     int seed;
     int unsigned watchdog_cycles;
-    string also_name;
+    string also_names;
 
     board = new();
     cycle = 0;
@@ -3361,6 +3740,10 @@
     ring_reset_cycle = 0;
     ring_release_cycle = -1;
     ring_packets_out = 0;
+    edge_log_on = 0;
+    edge_offers = 0;
+    edge_offers_applied = 0;
+    probe_transfers = 0;
 
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -3442,11 +3825,11 @@
       "behind": run_behind();
       "resume": run_resume();
       "xcheck": run_xcheck();
-      "way_each", "way_all", "way_inflight", "way_bist", "way_reset": run_way(test_name, 1);
+      "way_each", "way_all", "way_inflight", "way_bist", "way_reset", "reset_edge", "mbist_probe": run_eco(test_name, 1);
       default: error($sformatf("unknown test %s", test_name));
     endcase
-    if ($value$plusargs("also=%s", also_name))
-      run_way(also_name, 0);
+    if ($value$plusargs("also=%s", also_names))
+      run_also(also_names);
     finish_test();
   end
 
