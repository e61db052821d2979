module btb_gate_monitor (
  input logic gated_clock
);

  initial btb_clock_watch_pkg::gates++;

  always @(posedge gated_clock)
    if (btb_clock_watch_pkg::idle_window)
      btb_clock_watch_pkg::faults.push_back($sformatf("clock edge in the idle window at %m"));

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

// bound by cell and macro type, so the flattened RTL of the mutant runs gets them too
bind ICGx1_ASAP7_75t_R btb_gate_monitor u_gate_monitor (.gated_clock(GCLK));
bind AND2x2_ASAP7_75t_R btb_isolation_monitor u_isolation_monitor (.isolated(Y));
bind fakeram7_256x32 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeram_256x64 btb_macro_clock_monitor u_clock_monitor (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_read_clock_monitor (.clock(rclk), .enable(ren_in | wen_in));
bind fakeregfile_64x64 btb_macro_clock_monitor u_write_clock_monitor (.clock(wclk), .enable(ren_in | wen_in));
