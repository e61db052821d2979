// counts of the power runs' windows
package btb_gating_pkg;

  string       run;
  bit          window_open;
  bit          run_open;
  logic        core_clock;
  bit          window_done;
  event        window_closing;
  int unsigned window_cycles;
  longint      window_first;
  longint      window_last;

  // work at the ports and in the units
  int unsigned credits;
  int unsigned entries;
  int unsigned probes;
  int unsigned lookups;
  int unsigned table_writes;

  // units whose work is counted, by instance name
  bit watched [string];

  // cycles in which a stage has work, by the name of its rule, in the window
  // and from the end of the first sweep
  int unsigned work [string];
  int unsigned run_work [string];

  // cells that the monitors must find in this design: five root gates, one gate
  // in each of the 11 macro wrappers and a second for the prefetch copy's write
  // port, the 14 stage and bank gates below, two clock pins on each register
  // file, the eight way macros, and one isolation cell on each data and id bit
  // of redir, ovr, upd and ring_in
  localparam int CLOCK_GATES = 31;
  localparam int MACRO_CLOCK_PINS = 13;
  localparam int WAY_MACROS = 8;
  localparam int ISOLATION_CELLS = 207;

  int gates;
  bit hierarchical;
  int macro_clock_pins;
  int isolation_cells;
  bit [7:0] way_macros;
  int way_macro_monitors;

  // way macro accesses in the current core clock cycle, by way
  bit [7:0] way_enabled;
  bit [7:0] way_written;
  bit [7:0] way_written_valid;

  // rising edges at each clock gate output, and accesses at each macro
  int unsigned gate_edges [string];
  int unsigned run_gate_edges [string];
  int unsigned macro_accesses [string];
  int unsigned macro_reads [string];
  int unsigned macro_writes [string];

  // instance name below dut, also for the escaped names of a flattened design
  function automatic string instance_name(string path, string suffix);
    string name;
    string prefix;
    name = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        name = {name, string'(path[index])};
    prefix = "melanite_btb_tb.dut.";
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      name = name.substr(prefix.len(), name.len() - 1);
    if (name.len() > suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
      name = name.substr(0, name.len() - suffix.len() - 1);
    return name;
  endfunction

  // Stage and bank gates by instance name, since every gate is the same cell.
  // Each names the work that may open it in the loaded windows.
  function automatic string rule(int index);
    case (index)
      0: return "u_fetch_queue.u_west_gate=queue west";
      1: return "u_fetch_queue.u_write_gate=queue write";
      2: return "u_fetch_queue.u_checkpoint_gate=queue checkpoint bank";
      3: return "u_fetch_queue.u_word_gate=queue word";
      4: return "u_fetch_queue.u_send_gate=queue send";
      5: return "u_prefetch.u_scan_gate=prefetch scan";
      6: return "u_prefetch.u_filter_gate=prefetch filter bank";
      7: return "u_prefetch.u_probe_gate=prefetch probe";
      8: return "u_lookup.u_issue_gate=lookup issue";
      9: return "u_lookup.u_lookup_gate=lookup L";
      10: return "u_lookup.u_result_gate=lookup R";
      11: return "u_full_target.u_write_gate=full-target bank";
      12: return "u_return_stack.u_write_gate=return stack bank";
      13: return "u_update.u_write_gate=update queue bank";
      default: return "";
    endcase
  endfunction

  function automatic string rule_gate(int index);
    string text;
    text = rule(index);
    for (int position = 0; position < text.len(); position++)
      if (text[position] == "=")
        return text.substr(0, position - 1);
    return "";
  endfunction

  function automatic string rule_stage(int index);
    string text;
    text = rule(index);
    for (int position = 0; position < text.len(); position++)
      if (text[position] == "=")
        return text.substr(position + 1, text.len() - 1);
    return "";
  endfunction

  function automatic string stage_of(string gate);
    for (int index = 0; rule(index) != ""; index++)
      if (rule_gate(index) == gate)
        return rule_stage(index);
    return "";
  endfunction

  function automatic bit is_root(string gate);
    return gate inside {"u_lookup_gate", "u_update_gate", "u_queue_gate", "u_prefetch_gate", "u_mbist_gate"};
  endfunction

  // the macro wrapper's gate, named after the macro's own instance; a register
  // file with a gate of its own for the write port has it below g_write_clock
  function automatic string macro_of(string gate);
    string suffix;
    suffix = ".g_write_clock.u_clock_gate";
    if (gate.len() > suffix.len() && gate.substr(gate.len() - suffix.len(), gate.len() - 1) == suffix)
      return gate.substr(0, gate.len() - suffix.len() - 1);
    suffix = ".u_clock_gate";
    if (gate.len() > suffix.len() && gate.substr(gate.len() - suffix.len(), gate.len() - 1) == suffix)
      return gate.substr(0, gate.len() - suffix.len() - 1);
    return "";
  endfunction

  // way number of a way macro (g_narrow_way[K] or g_wide_way[K]), or -1
  function automatic int way_of(string macro);
    string key;
    key = "_way[";
    for (int position = 0; position + key.len() < macro.len(); position++)
      if (macro.substr(position, position + key.len() - 1) == key)
        return macro.substr(position + key.len(), macro.len() - 1).atoi();
    return -1;
  endfunction

  function automatic string unit_of(string gate);
    if (gate == "u_lookup_gate")
      return "u_lookup";
    for (int position = 0; position < gate.len(); position++)
      if (gate[position] == ".")
        return gate.substr(0, position - 1);
    return gate;
  endfunction

  function automatic void add_work(string stage, bit in_window, bit in_run);
    if (in_window)
      work[stage]++;
    if (in_run)
      run_work[stage]++;
  endfunction

  function automatic string fraction(int unsigned count);
    return $sformatf("%0.4f", real'(count) / real'(window_cycles));
  endfunction

endpackage

module btb_gate_monitor (
  input logic gated_clock,
  input logic enable
);

  string name;

  // every gate counts toward the bench's total, since the flattened RTL of the
  // sign-off command's runs cannot tell stage gates apart by unit
  initial begin
    name = btb_gating_pkg::instance_name($sformatf("%m"), ".u_icg.u_gate_monitor");
    btb_gating_pkg::gate_edges[name] = 0;
    btb_gating_pkg::run_gate_edges[name] = 0;
    btb_gating_pkg::gates++;
  end

  always @(posedge gated_clock) begin
    if (btb_clock_watch_pkg::idle_window)
      btb_clock_watch_pkg::faults.push_back($sformatf("clock edge in the idle window at %m"));
    if (btb_gating_pkg::window_open)
      btb_gating_pkg::gate_edges[name]++;
    if (btb_gating_pkg::run_open)
      btb_gating_pkg::run_gate_edges[name]++;
  end

  // A stage gate below a closed root gate gives no edge whatever its enable,
  // so the enable itself must be low in the idle window too. It is sampled at
  // the core clock's edges, as the gate's latch takes it.
  bit reported;

  always @(posedge btb_gating_pkg::core_clock)
    if (btb_clock_watch_pkg::idle_window && enable !== 1'b0 && !reported) begin
      btb_clock_watch_pkg::faults.push_back($sformatf("clock gate enabled in the idle window at %m"));
      reported = 1;
    end

endmodule

module btb_macro_clock_monitor (
  input logic clock,
  input logic enable
);

  initial btb_gating_pkg::macro_clock_pins++;

  // enable is sampled as the macro samples it, before the edge's own updates
  always @(posedge clock)
    if (btb_clock_watch_pkg::idle_window)
      btb_clock_watch_pkg::faults.push_back($sformatf("macro clock edge in the idle window at %m"));
    else if (btb_clock_watch_pkg::enable_rule && enable !== 1'b1)
      btb_clock_watch_pkg::faults.push_back($sformatf("macro clock edge while the macro is disabled at %m"));

endmodule

module btb_isolation_monitor (
  input logic isolated
);

  initial btb_gating_pkg::isolation_cells++;

  // any change counts, because every valid stays low through the window while
  // the bench drives random data and ids behind it
  always @(isolated)
    if (btb_clock_watch_pkg::idle_window)
      btb_clock_watch_pkg::faults.push_back($sformatf("isolation cell output changed to %b in the idle window at %m", isolated));

endmodule

// accesses in the power window, one per edge of the gated macro clock
module btb_macro_access_monitor (
  input logic clock,
  input logic read,
  input logic write
);

  string name;

  initial begin
    name = btb_gating_pkg::instance_name($sformatf("%m"), ".u_macro.u_access_monitor");
    btb_gating_pkg::macro_accesses[name] = 0;
    btb_gating_pkg::macro_reads[name] = 0;
    btb_gating_pkg::macro_writes[name] = 0;
  end

  always @(posedge clock)
    if (btb_gating_pkg::window_open && (read === 1'b1 || write === 1'b1)) begin
      btb_gating_pkg::macro_accesses[name]++;
      if (read === 1'b1)
        btb_gating_pkg::macro_reads[name]++;
      if (write === 1'b1)
        btb_gating_pkg::macro_writes[name]++;
    end

endmodule

// A register file's read and write ports may have clocks of their own. An edge
// of either counts once, with the access of each port whose clock rose.
module btb_regfile_access_monitor (
  input logic read_clock,
  input logic write_clock,
  input logic read,
  input logic write
);

  string name;

  initial begin
    name = btb_gating_pkg::instance_name($sformatf("%m"), ".u_macro.u_access_monitor");
    btb_gating_pkg::macro_accesses[name] = 0;
    btb_gating_pkg::macro_reads[name] = 0;
    btb_gating_pkg::macro_writes[name] = 0;
  end

  always @(posedge read_clock or posedge write_clock) begin
    bit reads;
    bit writes;
    reads = read_clock === 1'b1 && read === 1'b1;
    writes = write_clock === 1'b1 && write === 1'b1;
    if (btb_gating_pkg::window_open && (reads || writes)) begin
      btb_gating_pkg::macro_accesses[name]++;
      if (reads)
        btb_gating_pkg::macro_reads[name]++;
      if (writes)
        btb_gating_pkg::macro_writes[name]++;
    end
  end

endmodule

// way macro pins as the macro samples them at its clock edge, judged by
// btb_way_rule at the falling edge of the same cycle
module btb_way_access_monitor (
  input logic clock,
  input logic enable,
  input logic write,
  input logic valid
);

  int way;

  initial begin
    way = btb_gating_pkg::way_of(btb_gating_pkg::instance_name($sformatf("%m"), ".u_way_monitor"));
    if (way >= 0) begin
      btb_gating_pkg::way_macro_monitors++;
      btb_gating_pkg::way_macros[way] = 1'b1;
    end
  end

  always @(posedge clock)
    if (way >= 0 && enable === 1'b1) begin
      btb_gating_pkg::way_enabled[way] = 1'b1;
      btb_gating_pkg::way_written[way] = write === 1'b1;
      btb_gating_pkg::way_written_valid[way] = write === 1'b1 && valid === 1'b1;
    end

endmodule

// Every cycle that enables a way macro is a lookup (all eight read), a victim
// write (the victim written with a valid entry and the other seven read), an
// invalidation (only the cleared ways) or a sweep (all eight cleared). BIST
// drives the macros as it likes, so mbist mode and the eight cycles after it
// are left out. A lookup needs predict_enable, which only the bench's model
// knows. The model holds it high from the control write being sent until it
// is acknowledged, so a low value there is certain.
module btb_way_rule (
  input logic   clk,
  input longint cycle,
  input logic   mbist_mode
);

  int unsigned since_mbist;
  int unsigned invalidations;

  always @(negedge clk) begin
    bit [7:0] enabled;
    bit [7:0] written;
    bit [7:0] cleared;
    enabled = btb_gating_pkg::way_enabled;
    written = btb_gating_pkg::way_written & enabled;
    cleared = written & ~btb_gating_pkg::way_written_valid;
    btb_gating_pkg::way_enabled = '0;
    btb_gating_pkg::way_written = '0;
    btb_gating_pkg::way_written_valid = '0;

    if (mbist_mode !== 1'b0)
      since_mbist = 0;
    else if (since_mbist < 8)
      since_mbist++;

    if (btb_clock_watch_pkg::enable_rule && since_mbist >= 8 && enabled != '0) begin
      if (written != '0 && cleared == written && enabled == written) begin
        if (written != '1) begin
          invalidations++;
          $display("monitors: invalidation write %0d in cycle %0d, ways %b", invalidations, cycle, written);
        end
      end
      else if (enabled == '1 && written == '0 && !melanite_btb_tb.board.predict_enable)
        btb_clock_watch_pkg::faults.push_back("way macros read with predict_enable low");
      else if (!(enabled == '1 && (written == '0 || ($onehot(written) && cleared == '0))))
        btb_clock_watch_pkg::faults.push_back($sformatf(
          "way macros enabled %b, written %b, cleared %b, which is no lookup, victim write, invalidation or sweep",
          enabled, written, cleared));
    end
  end

endmodule

// Counts and gate list, taken at the first clock edge once every monitor has
// registered. The bench fails a clock gating run in which this never ran.
module btb_census (
  input logic clk
);

  initial begin
    @(posedge clk);
    $display("monitors: %0d clock gates, %0d macro clock pins, %0d way macros, %0d isolation cells",
             btb_gating_pkg::gates, btb_gating_pkg::macro_clock_pins, btb_gating_pkg::way_macro_monitors,
             btb_gating_pkg::isolation_cells);
    if (btb_gating_pkg::gates != btb_gating_pkg::CLOCK_GATES
        || btb_gating_pkg::macro_clock_pins != btb_gating_pkg::MACRO_CLOCK_PINS)
      btb_clock_watch_pkg::faults.push_back($sformatf("clock monitors at %0d gates and %0d macro clock pins, expected %0d and %0d",
                                                      btb_gating_pkg::gates, btb_gating_pkg::macro_clock_pins,
                                                      btb_gating_pkg::CLOCK_GATES, btb_gating_pkg::MACRO_CLOCK_PINS));
    if (btb_gating_pkg::way_macro_monitors != btb_gating_pkg::WAY_MACROS
        || btb_gating_pkg::way_macros != {btb_gating_pkg::WAY_MACROS{1'b1}})
      btb_clock_watch_pkg::faults.push_back($sformatf("way monitors at %0d macros (ways %b), expected %0d",
                                                      btb_gating_pkg::way_macro_monitors, btb_gating_pkg::way_macros,
                                                      btb_gating_pkg::WAY_MACROS));
    if (btb_gating_pkg::isolation_cells != btb_gating_pkg::ISOLATION_CELLS)
      btb_clock_watch_pkg::faults.push_back($sformatf("isolation monitors at %0d cells, expected %0d",
                                                      btb_gating_pkg::isolation_cells, btb_gating_pkg::ISOLATION_CELLS));
    if (!btb_gating_pkg::hierarchical && btb_gating_pkg::watched.num() != 0)
      btb_clock_watch_pkg::faults.push_back($sformatf("%0d units bound, but no btb_clock_gate marks the RTL as written",
                                                      btb_gating_pkg::watched.num()));
    foreach (btb_gating_pkg::gate_edges[gate]) begin
      string macro;
      macro = btb_gating_pkg::macro_of(gate);
      if (!btb_gating_pkg::is_root(gate) && btb_gating_pkg::stage_of(gate) == ""
          && !(macro != "" && btb_gating_pkg::macro_accesses.exists(macro)))
        btb_clock_watch_pkg::faults.push_back($sformatf("clock gate %s has no rule", gate));
    end
    btb_clock_watch_pkg::census_done = 1;
  end

endmodule

// Work of the lookup unit's stages: a table write taken for the issue stage,
// whose gate holds the write operands alone, a lookup or table write for stage
// L and the ways, and a lookup in stage L or an override lookup taken for stage
// R, whose gate holds the result and the alternative address. The command,
// valid and count bits run on the unit clock and are no stage's work. Counted
// one edge late, as for the queue below.
module btb_lookup_work_monitor (
  input logic clock,
  input logic flush,
  input logic count_lookup,
  input logic issue,
  input logic lookup,
  input logic write,
  input logic result
);

  bit         counted;
  bit         counted_run;
  logic [2:0] events;

  initial btb_gating_pkg::watched[btb_gating_pkg::instance_name($sformatf("%m"), ".u_work_monitor")] = 1;

  task automatic count_last();
    if (counted | counted_run) begin
      if (events[0])
        btb_gating_pkg::add_work("lookup issue", counted, counted_run);
      if (events[1])
        btb_gating_pkg::add_work("lookup L", counted, counted_run);
      if (events[2])
        btb_gating_pkg::add_work("lookup R", counted, counted_run);
    end
    counted = 0;
    counted_run = 0;
  endtask

  always @(btb_gating_pkg::window_closing)
    count_last();

  always @(posedge clock) begin
    count_last();
    counted = btb_gating_pkg::window_open;
    counted_run = btb_gating_pkg::run_open;
    events[0] = issue;
    events[1] = flush | lookup | write;
    events[2] = result;
    if (btb_gating_pkg::window_open && count_lookup === 1'b1)
      btb_gating_pkg::lookups++;
  end

endmodule

// a bank is written when an entry may change
module btb_bank_work_monitor #(
  parameter string BANK = ""
) (
  input logic clock,
  input logic write
);

  initial btb_gating_pkg::watched[btb_gating_pkg::instance_name($sformatf("%m"), ".u_bank_monitor")] = 1;

  always @(posedge clock)
    if (write === 1'b1)
      btb_gating_pkg::add_work(BANK, btb_gating_pkg::window_open, btb_gating_pkg::run_open);

endmodule

module btb_update_work_monitor (
  input logic clock,
  input logic count_table_write
);

  always @(posedge clock)
    if (btb_gating_pkg::window_open && count_table_write === 1'b1)
      btb_gating_pkg::table_writes++;

endmodule

// Work of the queue's and the prefetcher's stages: the cycles in which a stage
// takes a request, an entry, a read, a credit or a probe, or in which one of
// its valid and state bits changes. A change shows only at the next edge, so
// each edge is counted one edge late, with the window flag it had.
module btb_queue_work_monitor (
  input logic       clock,
  input logic       flush,
  input logic       request,
  input logic       restart,
  input logic       resend,
  input logic       write,
  input logic       read_returned,
  input logic       bypass,
  input logic       credit,
  input logic       commit,
  input logic [6:0] west_state
);

  bit         counted;
  bit         counted_run;
  logic [4:0] events;
  logic [6:0] west_before;

  initial btb_gating_pkg::watched[btb_gating_pkg::instance_name($sformatf("%m"), ".u_work_monitor")] = 1;

  task automatic count_last();
    if (counted | counted_run) begin
      if (events[0] | (west_before != west_state))
        btb_gating_pkg::add_work("queue west", counted, counted_run);
      if (events[1])
        btb_gating_pkg::add_work("queue write", counted, counted_run);
      if (events[2])
        btb_gating_pkg::add_work("queue checkpoint bank", counted, counted_run);
      if (events[3])
        btb_gating_pkg::add_work("queue word", counted, counted_run);
      if (events[4])
        btb_gating_pkg::add_work("queue send", counted, counted_run);
    end
    counted = 0;
    counted_run = 0;
  endtask

  // the window's last edge is counted as the window closes
  always @(btb_gating_pkg::window_closing)
    count_last();

  always @(posedge clock) begin
    count_last();
    counted = btb_gating_pkg::window_open;
    counted_run = btb_gating_pkg::run_open;
    events[0] = flush | request;
    events[1] = flush | restart | resend | write;
    events[2] = write;
    events[3] = flush | resend | read_returned | bypass;
    events[4] = flush | restart | resend | credit | commit;
    west_before = west_state;
  end

endmodule

module btb_prefetch_work_monitor (
  input logic       clock,
  input logic       running,
  input logic       rewind,
  input logic       read,
  input logic       load_probe,
  input logic [6:0] scan_state,
  input logic [2:0] probe_state
);

  bit         counted;
  bit         counted_run;
  logic [2:0] events;
  logic [6:0] scan_before;
  logic [2:0] probe_before;

  initial btb_gating_pkg::watched[btb_gating_pkg::instance_name($sformatf("%m"), ".u_work_monitor")] = 1;

  task automatic count_last();
    if (counted | counted_run) begin
      if (events[0] | (scan_before != scan_state))
        btb_gating_pkg::add_work("prefetch scan", counted, counted_run);
      if (events[1])
        btb_gating_pkg::add_work("prefetch filter bank", counted, counted_run);
      if (events[2] | (probe_before != probe_state))
        btb_gating_pkg::add_work("prefetch probe", counted, counted_run);
    end
    counted = 0;
    counted_run = 0;
  endtask

  always @(btb_gating_pkg::window_closing)
    count_last();

  always @(posedge clock) begin
    count_last();
    counted = btb_gating_pkg::window_open;
    counted_run = btb_gating_pkg::run_open;
    events[0] = ~running | rewind | read;
    events[1] = ~running | load_probe;
    events[2] = ~running | load_probe;
    scan_before = scan_state;
    probe_before = probe_state;
  end

endmodule

// The prefetcher's read flag is clocked from the queue branch, which must be
// open at the edge after a read for the flag to fall. It must equal the read
// enable of the cycle before at every edge of the core clock.
module btb_read_flag_monitor (
  input logic running,
  input logic read_enable,
  input logic read_pending
);

  logic expected;
  bit   known;
  bit   reported;

  always @(posedge btb_gating_pkg::core_clock) begin
    if (known && (read_pending === 1'b0 || read_pending === 1'b1) && read_pending !== expected && !reported) begin
      btb_clock_watch_pkg::faults.push_back($sformatf("prefetch read flag %b after a cycle with read enable %b at %m",
                                                      read_pending, expected));
      reported = 1;
    end
    known = (running === 1'b0) || (running === 1'b1 && (read_enable === 1'b0 || read_enable === 1'b1));
    expected = running === 1'b1 && read_enable === 1'b1;
  end

endmodule

// The windows of make power-ratios: each opens a fixed number of cycles after
// the run's own phase change and lasts as long as in the power harness, so the
// counts here describe the activity that the power figures were taken from.
module btb_power_window (
  input logic   clk,
  input longint cycle,
  input int     fetch_mode,
  input bit     steady_updates,
  input logic   fq_credit,
  input logic   fq_valid,
  input logic   pf_valid,
  input logic   pf_ready
);

  int unsigned settle_cycles;

  always @(clk)
    btb_gating_pkg::core_clock = clk;

  // from the end of the first sweep to the end of the window
  initial begin
    wait (btb_clock_watch_pkg::enable_rule == 1'b1);
    @(negedge clk);
    if (!btb_gating_pkg::window_done)
      btb_gating_pkg::run_open = 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", btb_gating_pkg::run))
      btb_gating_pkg::run = "";
    case (btb_gating_pkg::run)
      "workload": begin
        wait (steady_updates == 1'b1);
        settle_cycles = 800;
        btb_gating_pkg::window_cycles = 3000;
      end
      "idle": begin
        wait (fetch_mode == 1);
        wait (fetch_mode == 0);
        settle_cycles = 400;
        btb_gating_pkg::window_cycles = 1600;
      end
      "half": begin
        wait (fetch_mode == 2);
        settle_cycles = 400;
        btb_gating_pkg::window_cycles = 2400;
      end
      default: settle_cycles = 0;
    endcase

    // the flag changes at falling edges, away from the rising edges it counts
    if (settle_cycles > 0) begin
      repeat (settle_cycles) @(posedge clk);
      btb_gating_pkg::window_first = cycle;
      @(negedge clk);
      btb_gating_pkg::window_open = 1;
      repeat (btb_gating_pkg::window_cycles) @(posedge clk);
      btb_gating_pkg::window_last = cycle;
      @(negedge clk);
      btb_gating_pkg::window_open = 0;
      btb_gating_pkg::run_open = 0;
      btb_gating_pkg::window_done = 1;
      -> btb_gating_pkg::window_closing;
      @(posedge clk);
      report();
    end
  end

  always @(posedge clk)
    if (btb_gating_pkg::window_open) begin
      if (fq_credit === 1'b1)
        btb_gating_pkg::credits++;
      if (fq_valid === 1'b1)
        btb_gating_pkg::entries++;
      if (pf_valid === 1'b1 && pf_ready === 1'b1)
        btb_gating_pkg::probes++;
    end

  task automatic report();
    string run;
    run = btb_gating_pkg::run;
    $display("GATING WINDOW %s cycles %0d to %0d, %0d cycles", run, btb_gating_pkg::window_first,
             btb_gating_pkg::window_last, btb_gating_pkg::window_cycles);
    $display("GATING WORK %s lookup %s write %s probe %s credit %s entry %s", run,
             btb_gating_pkg::fraction(btb_gating_pkg::lookups), btb_gating_pkg::fraction(btb_gating_pkg::table_writes),
             btb_gating_pkg::fraction(btb_gating_pkg::probes), btb_gating_pkg::fraction(btb_gating_pkg::credits),
             btb_gating_pkg::fraction(btb_gating_pkg::entries));
    foreach (btb_gating_pkg::macro_accesses[name])
      $display("GATING MACRO %s %s enable %s read %s write %s", run, name,
               btb_gating_pkg::fraction(btb_gating_pkg::macro_accesses[name]),
               btb_gating_pkg::fraction(btb_gating_pkg::macro_reads[name]),
               btb_gating_pkg::fraction(btb_gating_pkg::macro_writes[name]));
    foreach (btb_gating_pkg::gate_edges[name])
      judge(name);
    absent();
  endtask

  // Half and full load: a stage gate opens at most in the cycles of its stage's
  // work, a bank gate only where the bank is written, and a macro gate only
  // where the macro is enabled. Root gates keep the idle rule alone. The count
  // since the first sweep is printed and not judged, because the enables are
  // built from registered state and may open in a cycle that brings nothing.
  // The bounds are judged with +gating_work only, so that the sign-off
  // command's extra bench keeps the rules that its configuration lists.
  task automatic judge(string gate);
    string       stage;
    string       macro;
    string       rule_text;
    int unsigned edges;
    int unsigned bound;
    int unsigned run_edges;
    int unsigned run_bound;
    bit          bounded;
    edges = btb_gating_pkg::gate_edges[gate];
    stage = btb_gating_pkg::stage_of(gate);

    // Where the lookup unit has an issue gate but no stage L gate of its own,
    // the lookup root gate clocks stage L and the ways alone.
    if (gate == "u_lookup_gate" && btb_gating_pkg::gate_edges.exists("u_lookup.u_issue_gate")
        && !btb_gating_pkg::gate_edges.exists("u_lookup.u_lookup_gate"))
      stage = "lookup L";
    macro = btb_gating_pkg::macro_of(gate);
    bounded = 1;
    if (stage != "" && !btb_gating_pkg::watched.exists(btb_gating_pkg::unit_of(gate))) begin
      // In the flattened copy the work cannot be counted, so the rule is left to
      // the runs on the RTL as written. Anywhere else a missing unit fails.
      bounded = 0;
      rule_text = $sformatf("not judged, no unit %s to count its work", btb_gating_pkg::unit_of(gate));
      if (!btb_gating_pkg::hierarchical)
        rule_text = {rule_text, " in the flattened RTL"};
      if ($test$plusargs("gating_work") && btb_gating_pkg::hierarchical)
        btb_clock_watch_pkg::faults.push_back($sformatf("clock gate %s: the work of unit %s is not counted", gate,
                                                        btb_gating_pkg::unit_of(gate)));
    end
    else if (stage != "") begin
      bound = btb_gating_pkg::work.exists(stage) ? btb_gating_pkg::work[stage] : 0;
      rule_text = $sformatf("bound %s (%s)", btb_gating_pkg::fraction(bound), stage);
    end
    else if (macro != "" && btb_gating_pkg::macro_accesses.exists(macro)) begin
      // a register file whose write port has its own gate: reads and writes apart
      if (gate == {macro, ".g_write_clock.u_clock_gate"}) begin
        bound = btb_gating_pkg::macro_writes[macro];
        rule_text = $sformatf("bound %s (macro writes)", btb_gating_pkg::fraction(bound));
      end
      else if (btb_gating_pkg::gate_edges.exists({macro, ".g_write_clock.u_clock_gate"})) begin
        bound = btb_gating_pkg::macro_reads[macro];
        rule_text = $sformatf("bound %s (macro reads)", btb_gating_pkg::fraction(bound));
      end
      else begin
        bound = btb_gating_pkg::macro_accesses[macro];
        rule_text = $sformatf("bound %s (macro enables)", btb_gating_pkg::fraction(bound));
      end
    end
    else if (btb_gating_pkg::is_root(gate)) begin
      bounded = 0;
      rule_text = "root gate, idle rule only";
    end
    else begin
      bounded = 0;
      rule_text = "no rule";
      btb_clock_watch_pkg::faults.push_back($sformatf("clock gate %s has no rule", gate));
    end
    $display("GATING GATE %s %s open %s %s", btb_gating_pkg::run, gate, btb_gating_pkg::fraction(edges), rule_text);
    if (stage != "" && bounded) begin
      run_edges = btb_gating_pkg::run_gate_edges[gate];
      run_bound = btb_gating_pkg::run_work.exists(stage) ? btb_gating_pkg::run_work[stage] : 0;
      $display("GATING SINCE %s %s open %0d work %0d", btb_gating_pkg::run, gate, run_edges, run_bound);
    end
    if (bounded && btb_gating_pkg::run != "idle" && edges > bound && $test$plusargs("gating_work"))
      btb_clock_watch_pkg::faults.push_back($sformatf("clock gate %s open in %0d cycles of the %s window, its %s work needs %0d",
                                                      gate, edges, btb_gating_pkg::run, stage != "" ? stage : "macro's", bound));
  endtask

  // a rule whose gate is not in this design
  task automatic absent();
    for (int index = 0; btb_gating_pkg::rule(index) != ""; index++)
      if (!btb_gating_pkg::gate_edges.exists(btb_gating_pkg::rule_gate(index)))
        $display("GATING ABSENT %s %s", btb_gating_pkg::run, btb_gating_pkg::rule_gate(index));
  endtask

endmodule

// The flattened copy of the RTL that the sign-off command's mutant runs use
// keeps the gate cells but no btb_clock_gate and no unit to count work in.
module btb_hierarchy_flag;
  initial btb_gating_pkg::hierarchical = 1;
endmodule

bind btb_clock_gate btb_hierarchy_flag u_hierarchy_flag ();

// bound by cell and macro type, so the flattened RTL of the mutant runs gets them too
bind ICGx1_ASAP7_75t_R btb_gate_monitor u_gate_monitor (.gated_clock(GCLK), .enable(ENA | SE));
bind AND2x2_ASAP7_75t_R btb_isolation_monitor u_isolation_monitor (.isolated(Y));
bind fakeram7_256x32 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeram_256x64 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_read_clock_monitor (.clock(rclk), .enable(ren_in | wen_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_write_clock_monitor (.clock(wclk), .enable(ren_in | wen_in));
bind fakeram7_256x32 btb_macro_access_monitor u_access_monitor (.clock(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeram_256x64 btb_macro_access_monitor u_access_monitor (.clock(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeregfile_64x64 btb_regfile_access_monitor u_access_monitor (
  .read_clock  (rclk),
  .write_clock (wclk),
  .read        (ren_in),
  .write       (wen_in)
);
bind fakeram7_256x32 btb_way_access_monitor u_way_monitor (.clock(clk), .enable(ce_in), .write(we_in), .valid(wd_in[0]));
bind fakeram_256x64 btb_way_access_monitor u_way_monitor (.clock(clk), .enable(ce_in), .write(we_in), .valid(wd_in[0]));

// The units are gone in the flattened RTL, where these binds find no target
// and the work counts stay at zero.
bind btb_lookup btb_lookup_work_monitor u_work_monitor (
  .clock        (clk),
  .flush        (flush),
  .count_lookup (count_lookup),
  .issue        (write_take),
  .lookup       (redirect | cmd_loop | cmd_alt),
  .write        (cmd_write),
  .result       (lookup_valid | alt_from_reprobe)
);
bind btb_full_target btb_bank_work_monitor #(.BANK("full-target bank")) u_bank_monitor (
  .clock (clk),
  .write (flush | write_valid | clear_hit)
);
bind btb_return_stack btb_bank_work_monitor #(.BANK("return stack bank")) u_bank_monitor (
  .clock (clk),
  .write (flush | restore | (apply & (push | pop)) | reprobe_load)
);
bind btb_update btb_bank_work_monitor #(.BANK("update queue bank")) u_bank_monitor (
  .clock (update_clk),
  .write (push)
);
bind btb_update btb_update_work_monitor u_work_monitor (.clock(update_clk), .count_table_write(count_table_write));
bind btb_fetch_queue btb_queue_work_monitor u_work_monitor (
  .clock         (queue_clk),
  .flush         (flush),
  .request       (redir_valid | ovr_valid),
  .restart       (restart),
  .resend        (resend),
  .write         (write_now),
  .read_returned (read_pending),
  .bypass        (bypass),
  .credit        (credit_held),
  .commit        (commit),
  .west_state    ({redirect_held, override_held, override_phase, started, redir_ready, ovr_ready})
);
bind btb_prefetch btb_prefetch_work_monitor u_work_monitor (
  .clock       (clk),
  .running     (running),
  .rewind      (rewind),
  .read        (read_enable),
  .load_probe  (load_probe),
  .scan_state  (scan_count),
  .probe_state ({pf_valid, held_valid, count_probe})
);
bind btb_prefetch btb_read_flag_monitor u_read_flag_monitor (
  .running      (running),
  .read_enable  (read_enable),
  .read_pending (read_pending)
);
bind melanite_btb_tb btb_power_window u_power_window (
  .clk            (clk),
  .cycle          (cycle),
  .fetch_mode     (fetch_mode),
  .steady_updates (steady_updates),
  .fq_credit      (fq_credit),
  .fq_valid       (fq_valid),
  .pf_valid       (pf_valid),
  .pf_ready       (pf_ready)
);
bind melanite_btb_tb btb_way_rule u_way_rule (
  .clk        (clk),
  .cycle      (cycle),
  .mbist_mode (mbist_mode)
);
bind melanite_btb_tb btb_census u_census (.clk(clk));
