// counts of the power runs' windows
package btb_gating_pkg;

  string       run;
  bit          window_open;
  bit          window_done;
  int unsigned window_cycles;
  longint      window_first;
  longint      window_last;

  // work at the ports and in the units
  int unsigned credits;
  int unsigned entries;
  int unsigned probes;
  int unsigned lookups;
  int unsigned table_writes;

  // rising edges at each clock gate output, and accesses at each macro
  int unsigned gate_edges [string];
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

  function automatic string fraction(int unsigned count);
    return $sformatf("%0.4f", real'(count) / real'(window_cycles));
  endfunction

endpackage

module btb_gate_monitor (
  input logic gated_clock
);

  string name;

  initial begin
    btb_clock_watch_pkg::gates++;
    name = btb_gating_pkg::instance_name($sformatf("%m"), ".u_icg.u_gate_monitor");
    btb_gating_pkg::gate_edges[name] = 0;
  end

  always @(posedge gated_clock) begin
    if (btb_clock_watch_pkg::idle_window)
      btb_clock_watch_pkg::faults.push_back($sformatf("clock edge in the idle window at %m"));
    if (btb_gating_pkg::window_open)
      btb_gating_pkg::gate_edges[name]++;
  end

endmodule

module btb_macro_clock_monitor (
  input logic clock,
  input logic enable
);

  initial btb_clock_watch_pkg::macro_clock_pins++;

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

  initial btb_clock_watch_pkg::isolation_cells++;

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

module btb_lookup_work_monitor (
  input logic clock,
  input logic count_lookup
);

  always @(posedge clock)
    if (btb_gating_pkg::window_open && count_lookup === 1'b1)
      btb_gating_pkg::lookups++;

endmodule

module btb_update_work_monitor (
  input logic clock,
  input logic count_table_write
);

  always @(posedge clock)
    if (btb_gating_pkg::window_open && count_table_write === 1'b1)
      btb_gating_pkg::table_writes++;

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
      btb_gating_pkg::window_done = 1;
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
      $display("GATING GATE %s %s open %s", run, name, btb_gating_pkg::fraction(btb_gating_pkg::gate_edges[name]));
  endtask

endmodule

// bound by cell and macro type, so the flattened RTL of the mutant runs gets them too
bind ICGx1_ASAP7_75t_R btb_gate_monitor u_gate_monitor (.gated_clock(GCLK));
bind AND2x2_ASAP7_75t_R btb_isolation_monitor u_isolation_monitor (.isolated(Y));
bind fakeram7_256x32 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeram_256x64 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_read_clock_monitor (.clock(rclk), .enable(ren_in | wen_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_write_clock_monitor (.clock(wclk), .enable(ren_in | wen_in));
bind fakeram7_256x32 btb_macro_access_monitor u_access_monitor (.clock(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeram_256x64 btb_macro_access_monitor u_access_monitor (.clock(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeregfile_64x64 btb_macro_access_monitor u_access_monitor (.clock(rclk), .read(ren_in), .write(wen_in));

// The units are gone in the flattened RTL, where these binds find no target
// and the work counts stay at zero.
bind btb_lookup btb_lookup_work_monitor u_work_monitor (.clock(clk), .count_lookup(count_lookup));
bind btb_update btb_update_work_monitor u_work_monitor (.clock(update_clk), .count_table_write(count_table_write));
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
