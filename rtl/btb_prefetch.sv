module btb_prefetch (
  input  logic        clk,
  input  logic        queue_clk,
  input  logic        test_enable,
  input  logic        running,
  input  logic        prefetch_enable,

  // queue positions
  input  logic [6:0]  write_count,
  input  logic [6:0]  oldest_count,
  input  logic        rewind,
  input  logic [6:0]  rewind_count,

  // prefetch copy of the queue
  input  logic        override_read,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,

  // probe link
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [39:0] pf_line,

  output logic        count_probe,
  output logic        read_pending,
  output logic        busy
);

  logic [6:0]        scan_count;
  logic              held_valid;
  logic [39:0]       held_line;
  logic [15:0]       filter_valid;
  logic [15:0][39:0] filter_line;
  logic [3:0]        filter_next;

  // position within the live and unsent entries
  logic [6:0] window;
  logic [6:0] scan_offset;
  logic [6:0] rewind_offset;
  logic [6:0] scan_now;
  logic       available;

  assign window = write_count - oldest_count;
  assign scan_offset = scan_count - oldest_count;
  assign rewind_offset = rewind_count - oldest_count;
  assign scan_now = scan_offset <= window ? scan_count : oldest_count;
  assign available = scan_now != write_count;

  assign read_enable = running & prefetch_enable & ~rewind & available & ~override_read
                     & ~held_valid & ~(read_pending & pf_valid);
  assign read_address = scan_now[5:0];

  // scan clock
  // no read is made and the scan position stands still while the scan has
  // reached the newest entry
  logic scan_clk;
  logic scan_clock_enable;

  assign scan_clock_enable = ~running | rewind | (scan_count != write_count);

  btb_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  // read return
  // The flag is clocked with the prefetch copy, whose branch is open in the cycle
  // of the read and, through this flag, in the next one. The prefetcher's own
  // branch then need not open only to clear it.
  always_ff @(posedge queue_clk) begin
    if (~running) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // While the enable is low the position follows the first entry written at or
  // after each edge, which after a rewind is the rewind's own. A rewind moves a
  // position that has fallen behind the window no further, so the scan goes on
  // from the oldest live entry.
  always_ff @(posedge scan_clk) begin
    if (~running | ~prefetch_enable) begin
      scan_count <= rewind ? rewind_count : write_count;
    end else if (rewind) begin
      if (scan_offset <= window && scan_offset > rewind_offset) begin
        scan_count <= rewind_count;
      end
    end else if (read_enable) begin
      scan_count <= scan_now + 7'd1;
    end else begin
      scan_count <= scan_now;
    end
  end

  // filter and probe register
  logic        candidate_valid;
  logic [39:0] candidate_line;
  logic        in_filter;
  logic        load_probe;

  assign candidate_valid = held_valid | read_pending;
  // The prefetch copy's read data holds from one read to the next, so the
  // filter compares it directly and follows only reads. A line that waits
  // behind an offer is held, because an override read may replace the read data
  // meanwhile. No read is made while a line is held, so read_pending and
  // held_valid are never set together.
  assign candidate_line = held_valid ? held_line : read_data[45:6];

  always_comb begin
    in_filter = 1'b0;
    for (int index = 0; index < 16; index++) begin
      in_filter = in_filter | (filter_valid[index] & (filter_line[index] == candidate_line));
    end
  end

  assign load_probe = candidate_valid & ~pf_valid & ~in_filter;

  // filter and probe clocks
  logic filter_clk;
  logic probe_clk;
  logic filter_clock_enable;
  logic probe_clock_enable;

  assign filter_clock_enable = ~running | load_probe;
  // a held line is released in the cycle that counts the probe ahead of it
  assign probe_clock_enable = ~running | load_probe | pf_valid | count_probe;

  btb_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (filter_clk)
  );

  btb_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (~running) begin
      filter_valid <= '0;
      filter_next <= 4'd0;
    end else if (load_probe) begin
      filter_valid[filter_next] <= 1'b1;
      filter_next <= filter_next + 4'd1;
    end
    if (load_probe) begin
      filter_line[filter_next] <= candidate_line;
    end
  end

  always_ff @(posedge probe_clk) begin
    if (~running) begin
      held_valid <= 1'b0;
      pf_valid <= 1'b0;
      count_probe <= 1'b0;
    end else begin
      held_valid <= candidate_valid & pf_valid;
      if (load_probe) begin
        pf_valid <= 1'b1;
      end else if (pf_ready) begin
        pf_valid <= 1'b0;
      end
      count_probe <= pf_valid & pf_ready;
    end
    if (read_pending & pf_valid) begin
      held_line <= candidate_line;
    end
    if (load_probe) begin
      pf_line <= candidate_line;
    end
  end

  // a returned line needs the branch only when it is loaded or held
  assign busy = (read_pending & (pf_valid | ~in_filter)) | held_valid | pf_valid | count_probe | rewind
              | (prefetch_enable & available) | (~prefetch_enable & (scan_count != write_count));

endmodule
