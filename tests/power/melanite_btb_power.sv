`timescale 1ns/1ps

module melanite_btb_power;

  melanite_btb_tb bench ();

  string  test_name;
  string  dump_file;
  int     settle_cycles;
  int     window_cycles;
  realtime window_start;
  longint start_cycle;
  int unsigned errors;
  bit     whole_run;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER FAIL no +power_vcd file given");
      $fatal(1, "power harness");
    end

    // steady state of each run, counted from the bench's own phase change
    case (test_name)
      "workload": begin
        wait (bench.steady_updates == 1'b1);
        settle_cycles = 800;
        window_cycles = 3000;
      end
      // The queue is full 200 cycles after fetch stalls. The window opens
      // once the bench's first LOOKUP_COUNT read is over and closes before
      // its second read.
      "idle": begin
        wait (bench.fetch_mode == 1);
        wait (bench.fetch_mode == 0);
        settle_cycles = 400;
        window_cycles = 1600;
      end
      "half": begin
        wait (bench.fetch_mode == 2);
        settle_cycles = 400;
        window_cycles = 2400;
      end
      // Every other run is measured whole, from the release of the first
      // core reset to the bench's own end.
      default: begin
        whole_run = 1'b1;
        @(posedge bench.rst_n);
        settle_cycles = 0;
        window_cycles = 0;
      end
    endcase

    repeat (settle_cycles) @(posedge bench.clk);
    window_start = $realtime;
    start_cycle = bench.cycle;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    if (whole_run)
      forever @(posedge bench.clk);

    // end the run with the window, because $dumpoff has no effect in this
    // simulator and the dump would otherwise run on to the end of the test
    repeat (window_cycles) @(posedge bench.clk);
    errors = bench.bench_errors + bench.board.errors;
    $display("POWER WINDOW %s %0.3f %0.3f ns cycles %0d to %0d", test_name, window_start, $realtime,
             start_cycle, bench.cycle);
    if (errors != 0) begin
      $display("POWER FAIL %0d bench errors before the end of the window", errors);
      $fatal(1, "power harness");
    end
    $display("POWER RUN DONE");
    $finish;
  end

  // A whole run ends with the bench's $finish, after its own verdict.
  final begin
    if (whole_run) begin
      errors = bench.bench_errors + bench.board.errors;
      $display("POWER WINDOW %s %0.3f %0.3f ns cycles %0d to %0d", test_name, window_start, $realtime,
               start_cycle, bench.cycle);
      if (errors != 0)
        $display("POWER FAIL %0d bench errors in the run", errors);
      else
        $display("POWER RUN DONE");
    end
  end

endmodule
