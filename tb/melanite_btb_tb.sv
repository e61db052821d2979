`timescale 1ns/1ps

// clock monitors, bound only in the RTL build with tests/clock_gating/clock_monitors.sv
package btb_clock_watch_pkg;
  bit    idle_window;
  bit    enable_rule;
  bit    census_done;
  string faults [$];
endpackage

// The runs behind and resume, which the window and ring runs also make, time
// their requests from the ports alone. Where the probes of
// read_position_probes.sv are bound, they read the prefetcher's rewind, read
// offset, window and enable, the queue's request and send count, and the first
// stage of the CONTROL write's request synchronizer; the runs then check the
// ports' timing against them and fail when a case was not reached. Without
// them, as in a netlist, bound stays low and the cases follow from the same
// stimulus.
package btb_read_position_pkg;
  bit       bound;
  bit       running;
  bit       enabled;
  bit       rewind;
  bit       behind;
  bit       offered;
  bit [6:0] rewind_count;
  bit [6:0] oldest_count;
  bit       redirect;
  bit       override_accept;
  bit [6:0] send_count;
  bit       control_due;
endpackage

module melanite_btb_tb;

  import btb_ref_pkg::*;

  localparam bit [6:0] NODE_ID = 7'h15;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 264;
  localparam int BIST_LIMIT = 4000;
  localparam int NAMING_WINDOW = 28;

  localparam bit [8:0] REG_CONTROL = 9'h000;
  localparam bit [8:0] REG_BIST_STATUS = 9'h001;
  localparam bit [8:0] REG_LOOKUP_COUNT = 9'h002;
  localparam bit [8:0] REG_HIT_COUNT = 9'h003;
  localparam bit [8:0] REG_TABLE_WRITE_COUNT = 9'h004;
  localparam bit [8:0] REG_PROBE_COUNT = 9'h005;
  localparam bit [8:0] REG_HIT_RECORD_COUNT = 9'h006;

  // tag regions: code that runs, code that only fills the table, and a parking area
  localparam bit [11:0] TAG_CODE = 12'h5a6;
  localparam bit [11:0] TAG_FILL = 12'h300;
  localparam bit [11:0] TAG_PARK = 12'h800;
  localparam bit [11:0] TAG_FAR = 12'h0f0;
  localparam bit [11:0] TAG_CHAIN = 12'h9c0;
  localparam int CHAIN_BLOCKS = 128;

  // The request synchronizer's first stage rises at the first core edge after
  // the ring port takes a write for the node. The ring clock is eight core
  // clocks with a fixed phase, so the count holds for every write.
  localparam int CONTROL_DUE_CYCLES = 1;

  // clocks

  real clk_period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ring_clk gets an odd phase so that its edges never meet those of clk
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design

  logic        rst_n;
  logic        ring_rst_n;
  logic        redir_valid;
  logic        redir_ready;
  logic [45:0] redir_target;
  logic [5:0]  redir_id;
  logic        upd_valid;
  logic        upd_ready;
  logic [45:0] upd_pc;
  logic [45:0] upd_target;
  logic [1:0]  upd_type;
  logic        upd_taken;
  logic        ovr_valid;
  logic        ovr_ready;
  logic [5:0]  ovr_id;
  logic [2:0]  ovr_slot;
  logic        ovr_taken;
  logic        fq_valid;
  logic [45:0] fq_start;
  logic [2:0]  fq_end_slot;
  logic        fq_taken;
  logic [5:0]  fq_id;
  logic        fq_credit;
  logic        pf_valid;
  logic        pf_ready;
  logic [39:0] pf_line;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic        ring_in_write;
  logic        ring_in_status;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic        ring_out_write;
  logic        ring_out_status;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [6:0]  ring_node_id;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        mbist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  melanite_btb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .redir_valid     (redir_valid),
    .redir_ready     (redir_ready),
    .redir_target    (redir_target),
    .redir_id        (redir_id),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_pc          (upd_pc),
    .upd_target      (upd_target),
    .upd_type        (upd_type),
    .upd_taken       (upd_taken),
    .ovr_valid       (ovr_valid),
    .ovr_ready       (ovr_ready),
    .ovr_id          (ovr_id),
    .ovr_slot        (ovr_slot),
    .ovr_taken       (ovr_taken),
    .fq_valid        (fq_valid),
    .fq_start        (fq_start),
    .fq_end_slot     (fq_end_slot),
    .fq_taken        (fq_taken),
    .fq_id           (fq_id),
    .fq_credit       (fq_credit),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_line         (pf_line),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_write   (ring_in_write),
    .ring_in_status  (ring_in_status),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_write  (ring_out_write),
    .ring_out_status (ring_out_status),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (ring_node_id),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );


  // input values decided at a clock edge, applied at the next falling edge
  logic         next_fq_credit;
  logic         next_redir_valid;
  logic [5:0]   next_redir_id;
  logic [45:0]  next_redir_target;
  logic         next_ovr_valid;
  logic [5:0]   next_ovr_id;
  logic [2:0]   next_ovr_slot;
  logic         next_ovr_taken;
  logic         next_upd_valid;
  logic [45:0]  next_upd_pc;
  logic [45:0]  next_upd_target;
  logic [1:0]   next_upd_type;
  logic         next_upd_taken;
  logic         next_pf_ready;
  logic         next_ring_in_valid;
  logic         next_ring_in_write;
  logic         next_ring_in_status;
  logic [15:0]  next_ring_in_addr;
  logic [31:0]  next_ring_in_data;
  logic         next_ring_out_ready;

  // bench state

  btb_scoreboard board;
  string         test_name;
  longint        cycle;
  longint        ring_cycle;
  int unsigned   bench_errors;
  bit            trace;
  bit            quiet_inputs;

  typedef struct {
    bit [5:0] id;
    address_t target;
  } redirect_request_t;

  typedef struct {
    bit [5:0] id;
    bit [2:0] slot;
    bit       taken;
  } override_request_t;

  typedef struct {
    address_t     pc;
    address_t     target;
    branch_kind_t kind;
    bit           taken;
  } update_request_t;

  typedef struct {
    bit [5:0] id;
    address_t start;
    longint   passed;
  } fetch_entry_t;

  typedef struct {
    bit        write;
    bit        status;
    bit [15:0] addr;
    bit [31:0] data;
    int        number;
    longint    taken_cycle;
    bit        core_reset_at_take;
  } ring_packet_t;

  typedef struct {
    int        number;
    bit        status;
    bit [31:0] data;
  } ring_answer_t;

  redirect_request_t redirect_queue [$];
  override_request_t override_queue [$];
  update_request_t   update_queue [$];
  bit                hold_requests;
  bit                overlap;
  int                update_spacing;
  longint            last_update_transfer;
  int unsigned       updates_accepted;
  int unsigned       redirects_accepted;
  int unsigned       overrides_accepted;
  longint            last_redirect_cycle;
  longint            last_override_cycle;

  // fetch model, and the entries the requesters may name
  fetch_entry_t fetch_buffer [$];
  fetch_entry_t received [$];
  bit [5:0]     flush_ids [$];
  longint       flush_cycle;
  int           fetch_mode;
  int           credits_owed;
  bit           credits_kept;
  longint       entries_sent;
  longint       credits_returned;
  longint       last_entry_cycle;
  int           entry_gap_max;
  bit           track_gaps;
  int unsigned  entries_in_window;
  bit           watch_progress;

  // the queue's send count after the last entry sent
  bit [6:0]     sent_count;

  // probe receiver
  int           probe_ready_mode;
  int unsigned  probes_seen;

  // steady update traffic for the full-load run
  bit           steady_updates;
  int unsigned  steady_count;

  // reset and mode tracking
  longint       core_reset_cycle;
  longint       core_release_cycle;
  longint       mbist_entry_cycle;
  longint       mbist_exit_cycle;
  bit           core_in_reset;
  bit           in_mbist;
  bit           awaiting_ready;
  bit           xcheck_armed;
  longint       ready_rise_cycle;
  longint       core_reset_change_ring_cycle;
  longint       node_write_cycle;

  // inputs change half a cycle after the edge that decided them. Flops behind
  // the design's clock gates see the gated edge a little later than clk, and
  // an input changed at the clk edge itself would race them.
  always @(negedge clk) begin
    fq_credit = next_fq_credit;
    redir_valid = next_redir_valid;
    redir_id = next_redir_id;
    redir_target = next_redir_target;
    ovr_valid = next_ovr_valid;
    ovr_id = next_ovr_id;
    ovr_slot = next_ovr_slot;
    ovr_taken = next_ovr_taken;
    upd_valid = next_upd_valid;
    upd_pc = next_upd_pc;
    upd_target = next_upd_target;
    upd_type = next_upd_type;
    upd_taken = next_upd_taken;
    pf_ready = next_pf_ready;
  end

  always @(negedge ring_clk) begin
    ring_in_valid = next_ring_in_valid;
    ring_in_write = next_ring_in_write;
    ring_in_status = next_ring_in_status;
    ring_in_addr = next_ring_in_addr;
    ring_in_data = next_ring_in_data;
    ring_out_ready = next_ring_out_ready;
  end

  // ring master
  ring_packet_t ring_send_queue [$];
  ring_packet_t ring_flight [$];
  ring_answer_t ring_answers [$];
  int           ring_packet_number;
  int           ring_ready_mode;
  int           ring_head_wait;
  longint       ring_reset_cycle;
  longint       ring_release_cycle;
  int unsigned  ring_packets_out;

`ifdef XCHECK_PROBE_UNKNOWN
  logic         never_driven;
`endif

  function void error(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function address_t code_address(bit [11:0] tag, int set, int slot);
    return {23'd0, tag, 8'(set), 3'(slot)};
  endfunction

  // an address with the given upper bits A[45:23] whose partial tag is tag
  function address_t pattern_address(bit [22:0] upper, bit [11:0] tag, int set, int slot);
    return {upper, tag ^ upper[11:0] ^ {1'b0, upper[22:12]}, 8'(set), 3'(slot)};
  endfunction

  // With +quiet_inputs an input whose valid is low keeps its value. The random
  // value is still drawn, so the rest of the run's random sequence is unchanged.
  function automatic logic [63:0] idle_input(logic [63:0] held, logic [63:0] fresh);
    return quiet_inputs ? held : fresh;
  endfunction

  function bit younger(bit [5:0] id, bit [5:0] named);
    return 6'(id - named) != 6'd0 && 6'(id - named) < 6'd32;
  endfunction

  function int credits_held_view();
    return 5 - int'(entries_sent - credits_returned);
  endfunction

  // core clock agents

  always @(posedge clk) begin : core_agents
    bit       redirect_transfer;
    bit       override_transfer;
    bit       update_transfer;
    bit       first;
    bit       any_ready;
    bit       quiet;
    bit [5:0] held_id;
    int       discarded;

    cycle++;

    // faults seen by the clock monitors
    while (btb_clock_watch_pkg::faults.size() > 0)
      error(btb_clock_watch_pkg::faults.pop_front());

    // inputs the design saw at this edge
    redirect_transfer = redir_valid && redir_ready === 1'b1;
    override_transfer = ovr_valid && ovr_ready === 1'b1;
    update_transfer = upd_valid && upd_ready === 1'b1;

    // four-state check of control outputs once the first sweep is over
    if (xcheck_armed) begin
      if ($isunknown({redir_ready, upd_ready, ovr_ready, fq_valid, pf_valid, ring_in_ready, ring_out_valid,
                      bist_done, bist_fail, fq_id, fq_taken, fq_end_slot}))
        error($sformatf("unknown control output: ready %b%b%b fq_valid %b pf_valid %b ring %b%b bist %b%b fq_id %b fq_taken %b fq_end_slot %b",
                        redir_ready, upd_ready, ovr_ready, fq_valid, pf_valid, ring_in_ready, ring_out_valid,
                        bist_done, bist_fail, fq_id, fq_taken, fq_end_slot));
`ifdef XCHECK_PROBE_UNKNOWN
      if ($isunknown(never_driven))
        error("unknown control output: never_driven");
`endif
    end

    // outputs held quiet in reset, during the sweep and in mbist mode
    quiet = (core_in_reset && cycle > core_reset_cycle + 4)
            || (!core_in_reset && cycle <= core_release_cycle + SWEEP_CYCLES)
            || (in_mbist && cycle > mbist_entry_cycle + 4)
            || (!in_mbist && mbist_exit_cycle > 0 && cycle <= mbist_exit_cycle + SWEEP_CYCLES);
    if (quiet && (redir_ready === 1'b1 || upd_ready === 1'b1 || ovr_ready === 1'b1 || fq_valid === 1'b1 || pf_valid === 1'b1))
      error($sformatf("ready or valid high during reset, sweep or mbist: ready %b%b%b fq_valid %b pf_valid %b",
                      redir_ready, upd_ready, ovr_ready, fq_valid, pf_valid));

    // redirect and override ready outside reset, the sweep and mbist mode
    if (!quiet && !core_in_reset && !in_mbist && !awaiting_ready && ready_rise_cycle > 0
        && (redir_ready !== 1'b1 || ovr_ready !== 1'b1))
      error($sformatf("redir_ready %b ovr_ready %b outside reset, sweep and mbist mode", redir_ready, ovr_ready));

    // end of the sweep: the three ready outputs rise together
    any_ready = redir_ready === 1'b1 || upd_ready === 1'b1 || ovr_ready === 1'b1;
    if (awaiting_ready && !core_in_reset && !in_mbist) begin
      longint since;
      since = cycle - (mbist_exit_cycle > core_release_cycle ? mbist_exit_cycle : core_release_cycle);
      if (any_ready) begin
        awaiting_ready = 0;
        ready_rise_cycle = cycle;
        xcheck_armed = 1;
        btb_clock_watch_pkg::enable_rule = 1;
        if (!(redir_ready === 1'b1 && upd_ready === 1'b1 && ovr_ready === 1'b1))
          error($sformatf("ready outputs did not rise together after the sweep: %b%b%b", redir_ready, upd_ready, ovr_ready));
        if (since > SWEEP_LIMIT + 1)
          error($sformatf("ready rose %0d cycles after the sweep began (limit %0d)", since - 1, SWEEP_LIMIT));
      end
      else if (since > SWEEP_LIMIT + 1) begin
        error($sformatf("ready outputs still low %0d cycles after reset or mbist exit", since));
        awaiting_ready = 0;
      end
    end

    // queue entry, flushed at once when it arrives as mbist mode begins
    if (fq_valid === 1'b1 && !core_in_reset && in_mbist) begin
      entries_sent++;
      credits_owed++;
    end
    else if (fq_valid === 1'b1 && !core_in_reset) begin
      int held_view;
      sent_count = queue_count();
      held_view = credits_held_view();
      if (trace)
        $display("trace %0d: entry id %0d start %h end %0d taken %0d, credits %0d, fetch holds %0d",
                 cycle, fq_id, fq_start, fq_end_slot, fq_taken, held_view, fetch_buffer.size());
      board.entry_observed(cycle, fq_start, fq_end_slot, fq_taken, fq_id, first);
      board.probe_entry_sent(cycle, fq_start, fq_id);
      if (held_view < 1)
        error($sformatf("entry id %0d sent with no credit held", fq_id));
      else if (held_view < 2 && !first)
        error($sformatf("ordinary entry id %0d sent while the block held one credit", fq_id));
      entries_sent++;
      if (track_gaps) begin
        if (cycle - last_entry_cycle > entry_gap_max)
          entry_gap_max = int'(cycle - last_entry_cycle);
        entries_in_window++;
      end
      last_entry_cycle = cycle;

      // fetch drops what it holds from this id on, then takes the entry
      discarded = 0;
      for (int index = fetch_buffer.size() - 1; index >= 0; index--) begin
        held_id = fetch_buffer[index].id;
        if (6'(held_id - fq_id) < 6'd32) begin
          fetch_buffer.delete(index);
          discarded++;
        end
      end
      credits_owed += discarded;
      fetch_buffer.push_back('{id: fq_id, start: fq_start, passed: 0});
      if (fetch_buffer.size() > FETCH_BUFFER)
        error($sformatf("fetch buffer overrun by entry id %0d", fq_id));

      // an entry in the cycle after a request is dropped when younger than the named id
      if (cycle == flush_cycle + 1) begin
        foreach (flush_ids[index])
          if (younger(fq_id, flush_ids[index]) && fetch_buffer.size() > 0) begin
            void'(fetch_buffer.pop_back());
            credits_owed++;
            break;
          end
      end
    end

    if (fq_credit === 1'b1) begin
      credits_returned++;
      board.credit_returned(cycle);
    end
    if (trace && (redirect_transfer || override_transfer || fq_credit === 1'b1))
      $display("trace %0d: credit %b redirect %b id %0d target %h override %b id %0d slot %0d taken %b",
               cycle, fq_credit, redirect_transfer, redir_id, redir_target, override_transfer, ovr_id, ovr_slot, ovr_taken);

    // redirect and override, with the flush on accept at fetch and the requesters
    if (redirect_transfer || override_transfer) begin
      board.requests_accepted(cycle,
                              redirect_transfer, redir_id, redir_target,
                              override_transfer, ovr_id, ovr_slot, ovr_taken);
      board.probe_restart(cycle);
      flush_ids.delete();
      if (redirect_transfer)
        flush_ids.push_back(redir_id);
      if (override_transfer)
        flush_ids.push_back(ovr_id);
      flush_cycle = cycle;
      foreach (flush_ids[named]) begin
        for (int index = fetch_buffer.size() - 1; index >= 0; index--)
          if (younger(fetch_buffer[index].id, flush_ids[named])) begin
            fetch_buffer.delete(index);
            credits_owed++;
          end
        for (int index = received.size() - 1; index >= 0; index--)
          if (younger(received[index].id, flush_ids[named]))
            received.delete(index);
      end
      if (redirect_transfer) begin
        void'(redirect_queue.pop_front());
        redirects_accepted++;
        last_redirect_cycle = cycle;
      end
      if (override_transfer) begin
        void'(override_queue.pop_front());
        overrides_accepted++;
        last_override_cycle = cycle;
      end
    end

    // update
    if (update_transfer) begin
      update_request_t request;
      request = update_queue.pop_front();
      board.update_accepted(cycle, request.pc, request.target, request.kind, request.taken);
      if (trace)
        $display("trace %0d: update pc %h target %h type %0d taken %b", cycle, request.pc, request.target, request.kind, request.taken);
      updates_accepted++;
      last_update_transfer = cycle;
    end

    // probe
    if (pf_valid === 1'b1 && pf_ready && !core_in_reset && !in_mbist) begin
      board.probe_observed(cycle, pf_line);
      if (trace)
        $display("trace %0d: probe %h", cycle, pf_line);
      probes_seen++;
    end
    board.probe_edge(cycle, !core_in_reset && !in_mbist && !awaiting_ready,
                     pf_valid === 1'b1 && !core_in_reset && !in_mbist, pf_ready === 1'b1, pf_line);

    // progress: a running fetch must keep receiving entries
    if (watch_progress && fetch_mode != 0 && cycle - last_entry_cycle > 200) begin
      error("no queue entry for 200 cycles while fetch is running");
      last_entry_cycle = cycle;
    end

    // fetch passes the oldest entry on to the back end and the predictor
    if (core_in_reset || in_mbist)
      sent_count = '0;
    if (core_in_reset) begin
      fetch_buffer.delete();
      received.delete();
      credits_owed = 0;
    end
    else if (fetch_buffer.size() > 0 && (fetch_mode == 1 || (fetch_mode == 2 && cycle[0]))) begin
      fetch_entry_t passed;
      passed = fetch_buffer.pop_front();
      passed.passed = cycle;
      credits_owed++;
      if (received.size() > 0 && passed.id != received[received.size() - 1].id + 6'd1)
        for (int index = received.size() - 1; index >= 0; index--)
          if (6'(received[index].id - passed.id) < 6'd32)
            received.delete(index);
      received.push_back(passed);
      if (received.size() > NAMING_WINDOW)
        void'(received.pop_front());
    end

    // steady update traffic
    if (steady_updates && update_queue.size() == 0) begin
      address_t pc;
      pc = code_address(TAG_FILL + 12'(steady_count % 64), 150 + (steady_count % 100), steady_count % 8);
      update_queue.push_back('{pc: pc, target: pc ^ (46'd1 << 22) ^ 46'(steady_count % 1024) * 8,
                               kind: KIND_JUMP, taken: 1'b1});
      steady_count++;
    end

    // drive
    if (credits_owed > 0 && !core_in_reset && !credits_kept) begin
      next_fq_credit = 1'b1;
      credits_owed--;
    end
    else begin
      next_fq_credit = 1'b0;
    end

    if (redirect_queue.size() > 0 && !hold_requests) begin
      next_redir_valid = 1'b1;
      next_redir_id = redirect_queue[0].id;
      next_redir_target = redirect_queue[0].target;
    end
    else begin
      next_redir_valid = 1'b0;
      next_redir_id = idle_input(next_redir_id, 6'($urandom));
      next_redir_target = idle_input(next_redir_target, {$urandom, $urandom});
    end

    if (override_queue.size() > 0 && !hold_requests) begin
      next_ovr_valid = 1'b1;
      next_ovr_id = override_queue[0].id;
      next_ovr_slot = override_queue[0].slot;
      next_ovr_taken = override_queue[0].taken;
    end
    else begin
      next_ovr_valid = 1'b0;
      next_ovr_id = idle_input(next_ovr_id, 6'($urandom));
      next_ovr_slot = idle_input(next_ovr_slot, 3'($urandom));
      next_ovr_taken = idle_input(next_ovr_taken, 1'($urandom));
    end

    if (update_queue.size() > 0 && !hold_requests && cycle + 1 >= last_update_transfer + update_spacing) begin
      next_upd_valid = 1'b1;
      next_upd_pc = update_queue[0].pc;
      next_upd_target = update_queue[0].target;
      next_upd_type = update_queue[0].kind;
      next_upd_taken = update_queue[0].taken;
    end
    else begin
      next_upd_valid = 1'b0;
      next_upd_pc = idle_input(next_upd_pc, {$urandom, $urandom});
      next_upd_target = idle_input(next_upd_target, {$urandom, $urandom});
      next_upd_type = idle_input(next_upd_type, 2'($urandom));
      next_upd_taken = idle_input(next_upd_taken, 1'($urandom));
    end

    case (probe_ready_mode)
      0: next_pf_ready = 1'b0;
      1: next_pf_ready = 1'b1;
      default: next_pf_ready = 1'($urandom);
    endcase
  end

  // ring master

  always @(posedge ring_clk) begin : ring_agent
    bit in_transfer;
    bit out_transfer;

    ring_cycle++;
    in_transfer = ring_in_valid && ring_in_ready === 1'b1;
    // nothing leaving the node is judged before the first ring reset has acted or during a reset
    out_transfer = ring_out_valid === 1'b1 && ring_out_ready && ring_rst_n && ring_cycle > 6;

    if (!ring_rst_n) begin
      ring_flight.delete();
      ring_head_wait = 0;
    end

    if (!ring_rst_n && ring_cycle > ring_reset_cycle + 3 && (ring_in_ready === 1'b1 || ring_out_valid === 1'b1))
      error($sformatf("ring_in_ready %b ring_out_valid %b during ring reset", ring_in_ready, ring_out_valid));

    // ring_in_ready returns within 4 ring cycles of the end of the reset
    if (ring_rst_n && ring_release_cycle >= 0) begin
      if (ring_in_ready === 1'b1)
        ring_release_cycle = -1;
      else if (ring_cycle > ring_release_cycle + 4 + 1) begin
        error("ring_in_ready still low 4 ring cycles after the ring reset");
        ring_release_cycle = -1;
      end
    end

    if (out_transfer) begin
      if (ring_flight.size() == 0) begin
        error($sformatf("ring packet addr %h left with none in flight", ring_out_addr));
      end
      else begin
        ring_packet_t sent;
        bit           for_node;
        bit           either;
        bit           blocked_answer;
        bit           normal_answer;
        sent = ring_flight.pop_front();
        ring_packets_out++;
        for_node = sent.addr[15:9] == NODE_ID;
        either = (ring_cycle - core_reset_change_ring_cycle) <= (ring_cycle - sent.taken_cycle) + 3;
        if (ring_out_write !== sent.write || ring_out_addr !== sent.addr)
          error($sformatf("ring packet %0d left as write %b addr %h, taken as write %b addr %h",
                          sent.number, ring_out_write, ring_out_addr, sent.write, sent.addr));
        if (!for_node) begin
          if (ring_out_status !== sent.status || ring_out_data !== sent.data)
            error($sformatf("ring packet %0d for node %h changed: status %b data %h, sent %b %h",
                            sent.number, sent.addr[15:9], ring_out_status, ring_out_data, sent.status, sent.data));
        end
        else begin
          blocked_answer = ring_out_status === 1'b1 && ring_out_data === 32'd0;
          normal_answer = ring_out_status === sent.status && (!sent.write || ring_out_data === sent.data);
          if (either ? !(blocked_answer || normal_answer) : (sent.core_reset_at_take ? !blocked_answer : !normal_answer))
            error($sformatf("ring packet %0d (%s %h) answered status %b data %h, core %s",
                            sent.number, sent.write ? "write" : "read", sent.addr, ring_out_status, ring_out_data,
                            sent.core_reset_at_take ? "in reset" : "running"));
        end
        ring_answers.push_back('{number: sent.number, status: ring_out_status, data: ring_out_data});
        if (trace)
          $display("trace %0d: ring packet %0d %s addr %h data %h status %b answered %h status %b",
                   cycle, sent.number, sent.write ? "write" : "read", sent.addr, sent.data, sent.status,
                   ring_out_data, ring_out_status);
      end
      ring_head_wait = 0;
    end

    // answer time with ring_out_ready high
    if (ring_flight.size() > 0 && ring_out_ready) begin
      ring_head_wait++;
      if (ring_head_wait > 8 + 2) begin
        error($sformatf("ring packet %0d not answered within 8 ring cycles", ring_flight[0].number));
        ring_head_wait = -1000;
      end
    end

    if (in_transfer) begin
      ring_packet_t taken;
      taken = ring_send_queue.pop_front();
      taken.taken_cycle = ring_cycle;
      taken.core_reset_at_take = core_in_reset;
      if (taken.write && taken.addr[15:9] == NODE_ID)
        node_write_cycle = cycle;
      ring_flight.push_back(taken);
    end

    if (ring_send_queue.size() > 0) begin
      next_ring_in_valid = 1'b1;
      next_ring_in_write = ring_send_queue[0].write;
      next_ring_in_status = ring_send_queue[0].status;
      next_ring_in_addr = ring_send_queue[0].addr;
      next_ring_in_data = ring_send_queue[0].data;
    end
    else begin
      next_ring_in_valid = 1'b0;
      next_ring_in_write = idle_input(next_ring_in_write, 1'($urandom));
      next_ring_in_status = idle_input(next_ring_in_status, 1'($urandom));
      next_ring_in_addr = idle_input(next_ring_in_addr, 16'($urandom));
      next_ring_in_data = idle_input(next_ring_in_data, $urandom);
    end

    case (ring_ready_mode)
      0: next_ring_out_ready = 1'b0;
      1: next_ring_out_ready = 1'b1;
      default: ring_out_ready <= 1'($urandom);
    endcase
  end

  // cases of the prefetcher's read position, with the cycle before the edge that took the rewind
  longint behind_cases [string];
  longint resume_cases [string];
  bit     rewind_disabled;
  string  rewind_case;

  function string rewind_kind();
    if (btb_read_position_pkg::redirect)
      return "redirect";
    if (btb_read_position_pkg::override_accept)
      return "override";
    return "corrected entry";
  endfunction

  always @(negedge clk) begin : read_position_cases
    bit [6:0] last_kept;
    string    name;
    string    offer;
    if (rewind_disabled && btb_read_position_pkg::enabled && !resume_cases.exists(rewind_case))
      resume_cases[rewind_case] = cycle;
    rewind_disabled = 0;
    if (btb_read_position_pkg::running && btb_read_position_pkg::rewind) begin
      if (!btb_read_position_pkg::enabled) begin
        rewind_disabled = 1;
        offer = "no probe";
        if (btb_read_position_pkg::offered)
          offer = "a probe";
        rewind_case = {rewind_kind(), " with ", offer, " offered"};
      end
      else if (btb_read_position_pkg::behind) begin
        last_kept = btb_read_position_pkg::rewind_count - 7'd1;
        if (last_kept < btb_read_position_pkg::oldest_count)
          name = {rewind_kind(), " across the count wrap"};
        else if (last_kept[5:0] < btb_read_position_pkg::oldest_count[5:0])
          name = {rewind_kind(), " across the id wrap"};
        else
          name = {rewind_kind(), " within the ids"};
        if (!behind_cases.exists(name))
          behind_cases[name] = cycle;
      end
    end
  end

  // each case once, with the edge that took the rewind
  task automatic require_cases(longint reached [string], string wanted [$], string what);
    if (!btb_read_position_pkg::bound) begin
      $display("bench: read position probes not bound; the cases follow from the stimulus, which the RTL run confirmed");
      return;
    end
    foreach (wanted[index]) begin
      if (reached.exists(wanted[index]))
        $display("bench: %s, %s, rewind at edge %0d", what, wanted[index], reached[wanted[index]] + 1);
      else
        error($sformatf("case not reached: %s, %s", what, wanted[index]));
    end
  endtask

  // sequencer helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, bit status,
                             output bit [31:0] answer, output bit answer_status);
    int number;
    int found;
    ring_packet_number++;
    number = ring_packet_number;
    ring_send_queue.push_back('{write: write, status: status, addr: address, data: data, number: number,
                                taken_cycle: 0, core_reset_at_take: 0});
    found = -1;
    for (int waited = 0; waited < 300 && found < 0; waited++) begin
      @(negedge ring_clk);
      foreach (ring_answers[index])
        if (ring_answers[index].number == number)
          found = index;
    end
    if (found < 0) begin
      error($sformatf("ring packet %0d to %h got no answer", number, address));
      answer = 32'd0;
      answer_status = 1'b0;
      return;
    end
    answer = ring_answers[found].data;
    answer_status = ring_answers[found].status;
    ring_answers.delete(found);
  endtask

  task automatic ring_read(bit [8:0] word, output bit [31:0] value);
    bit status;
    ring_access(1'b0, {NODE_ID, word}, $urandom, 1'b0, value, status);
  endtask

  task automatic ring_write(bit [8:0] word, bit [31:0] value);
    bit [31:0] answer;
    bit        status;
    ring_access(1'b1, {NODE_ID, word}, value, 1'b0, answer, status);
  endtask

  task automatic ring_expect(bit [8:0] word, bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(word, value);
    if (value !== expected)
      error($sformatf("%s: register %h reads %h, expected %h", what, word, value, expected));
  endtask

  task automatic set_control(bit predict, bit prefetch);
    board.control_sent(cycle, predict, prefetch);
    ring_write(REG_CONTROL, {30'd0, prefetch, predict});
    board.set_control(cycle, predict, prefetch);
    wait_cycles(8);
  endtask

  task automatic hold_reset_cycles(int count);
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    core_reset_change_ring_cycle = ring_cycle;
    redirect_queue.delete();
    override_queue.delete();
    update_queue.delete();
    steady_updates = 0;
    watch(0);
    wait_cycles(count);
    board.core_reset(cycle);
    entries_sent = 0;
    credits_returned = 0;
    fetch_buffer.delete();
    received.delete();
    credits_owed = 0;
    rst_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    core_reset_change_ring_cycle = ring_cycle;
    awaiting_ready = 1;
  endtask

  // the first redirect is offered while the sweep runs, so it is taken in the first ready cycle
  task automatic first_redirect(address_t target, bit [5:0] id);
    bit offered_early;
    offered_early = awaiting_ready;
    redirect_queue.push_back('{id: id, target: target});
    wait_redirects();
    if (offered_early && ready_rise_cycle != last_redirect_cycle)
      error($sformatf("first redirect taken at cycle %0d, ready rose at %0d", last_redirect_cycle, ready_rise_cycle));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = 0;
    ring_reset_cycle = 0;
    wait_ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    @(negedge clk);
    board.core_reset(cycle);
    rst_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    core_reset_change_ring_cycle = ring_cycle;
    awaiting_ready = 1;
  endtask

  task automatic watch(bit on);
    last_entry_cycle = cycle;
    watch_progress = on;
  endtask

  task automatic ring_reset_cycles(int count);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    wait_ring_cycles(count);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic wait_redirects();
    for (int waited = 0; redirect_queue.size() > 0 || override_queue.size() > 0; waited++) begin
      if (waited > 2000) begin
        error("redirect or override not accepted within 2000 cycles");
        redirect_queue.delete();
        override_queue.delete();
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_updates();
    for (int waited = 0; update_queue.size() > 0; waited++) begin
      if (waited > 20000) begin
        error("updates not accepted within 20000 cycles");
        update_queue.delete();
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic settle();
    wait_updates();
    wait_cycles(UPDATE_SETTLE_CYCLES + 8);
  endtask

  task automatic wait_entry_count(int count);
    int unsigned target;
    target = board.entries + count;
    for (int waited = 0; board.entries < target; waited++) begin
      if (waited > 4000) begin
        error($sformatf("waited 4000 cycles for %0d entries", count));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_restart_done();
    for (int waited = 0; board.restart != RESTART_NONE; waited++) begin
      if (waited > 2000) begin
        error("restart not seen at fq within 2000 cycles");
        return;
      end
      @(negedge clk);
    end
  endtask


  // restart prediction at an address, naming the newest received entry
  task automatic restart_at(address_t target);
    for (int waited = 0; received.size() == 0; waited++) begin
      if (waited > 2000) begin
        error("no received entry to name in a redirect");
        return;
      end
      @(negedge clk);
    end
    redirect_queue.push_back('{id: newest_received_id(), target: target});
    wait_redirects();
  endtask

  task automatic install(address_t pc, address_t target, branch_kind_t kind);
    update_queue.push_back('{pc: pc, target: target, kind: kind, taken: 1'b1});
  endtask

  // fill every way of a set with branches of other tags
  task automatic fill_set(int set);
    int filler;
    filler = 0;
    if (!board.tables.ways[set][0].valid)
      install(code_address(TAG_FILL + 12'h0ff, set, 7), '0, KIND_RETURN);
    for (int way = 1; way < WAYS; way++) begin
      if (!board.tables.ways[set][way].valid) begin
        address_t pc;
        pc = code_address(TAG_FILL + 12'(filler + 1), set, 7);
        install(pc, pc ^ 46'd5, KIND_CONDITIONAL);
        filler++;
      end
    end
  endtask

  task automatic finish_test();
    hold_requests = 0;
    steady_updates = 0;
    fetch_mode = 1;
    probe_ready_mode = 1;
    wait_updates();
    wait_cycles(320);
    board.check_probes(cycle, 200);
    board.probe_report();
    if (board.redirect_latency_max > 0)
      $display("FIGURE redirect_latency_cycles %0d", board.redirect_latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d entries (%0d checked against the model), %0d probes, %0d updates, %0d redirects (%0d dropped), %0d overrides (%0d agreed, %0d corrected, %0d dropped), %0d ring packets",
             board.entries, board.exact_checks, probes_seen, updates_accepted, redirects_accepted,
             board.redirects_dropped, overrides_accepted, board.overrides_agreed, board.overrides_corrected,
             board.overrides_dropped, ring_packets_out);
    if (board.override_latency_max > 0)
      $display("bench: corrected entries reached fq at most %0d cycles after their override", board.override_latency_max);

    // the monitors check their own counts, so a clock gating run needs only their census
    if ($test$plusargs("clock_gating") && !btb_clock_watch_pkg::census_done)
      error("clock gating run without the clock monitors' census");
    if (bench_errors + board.errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_errors + board.errors);
      $fatal(1, "testbench errors");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // test programs

  // main loop of 40 blocks at sets 0 to 39 with a call at set 9 to a two-block
  // function at sets 100 and 101, a short forward branch at set 20, a jump
  // through the full-target table at set 30 and the loop-back jump at set 39.
  task automatic install_loop_program();
    address_t far;
    far = code_address(TAG_CODE, 31, 0) ^ (46'd1 << 27);
    install(code_address(TAG_CODE, 9, 5), code_address(TAG_CODE, 100, 0), KIND_CALL);
    install(code_address(TAG_CODE, 101, 2), '0, KIND_RETURN);
    install(code_address(TAG_CODE, 20, 3), code_address(TAG_CODE, 22, 1), KIND_CONDITIONAL);
    install(code_address(TAG_CODE, 30, 6), far, KIND_JUMP);
    install(far, code_address(TAG_CODE, 31, 0), KIND_JUMP);
    install(code_address(TAG_CODE, 39, 7), code_address(TAG_CODE, 0, 0), KIND_JUMP);
  endtask

  function address_t loop_start();
    return code_address(TAG_CODE, 0, 0);
  endfunction

  // a chain of 48 jumps that each leave at slot 7 for another set, closing on
  // itself, for the loop latency measurement.
  task automatic install_jump_chain();
    for (int step = 0; step < 48; step++) begin
      int set;
      int next_set;
      set = 160 + ((step * 5) % 48);
      next_set = 160 + (((step + 1) * 5) % 48);
      install(code_address(TAG_CODE, set, 7), code_address(TAG_CODE, next_set, 0), KIND_JUMP);
    end
  endtask

  function address_t chain_start();
    return code_address(TAG_CODE, 160, 0);
  endfunction

  function address_t park_address();
    return code_address(TAG_PARK, 0, 0);
  endfunction

  // runs

  task automatic run_workload();
    bit [31:0] lookups_start;
    bit [31:0] lookups_end;
    bit [31:0] writes_start;
    bit [31:0] writes_end;
    bit [31:0] hits_start;
    bit [31:0] hits_end;
    bit [31:0] records_start;
    bit [31:0] records_end;
    longint    window_start;
    longint    window_end;
    int unsigned entries_start;
    real       rate;
    real       recorded;

    power_up();
    first_redirect(park_address(), 6'd63);
    fetch_mode = 1;
    install_loop_program();
    wait_updates();
    for (int set = 0; set < 40; set++)
      fill_set(set);
    fill_set(100);
    fill_set(101);
    settle();
    for (int set = 0; set < 40; set++)
      for (int way = 0; way < WAYS; way++)
        if (!board.tables.ways[set][way].valid)
          error($sformatf("model: set %0d way %0d not filled", set, way));

    restart_at(loop_start());
    watch(1);
    update_spacing = 4;
    steady_updates = 1;
    wait_cycles(400);

    ring_read(REG_LOOKUP_COUNT, lookups_start);
    window_start = cycle;
    ring_read(REG_TABLE_WRITE_COUNT, writes_start);
    ring_read(REG_HIT_COUNT, hits_start);
    ring_read(REG_HIT_RECORD_COUNT, records_start);
    entries_start = board.entries;
    wait_cycles(4000);
    ring_read(REG_LOOKUP_COUNT, lookups_end);
    window_end = cycle;
    ring_read(REG_TABLE_WRITE_COUNT, writes_end);
    ring_read(REG_HIT_COUNT, hits_end);
    ring_read(REG_HIT_RECORD_COUNT, records_end);

    rate = 100.0 * real'(lookups_end - lookups_start) / real'((window_end - window_start) - longint'(writes_end - writes_start));
    recorded = (hits_end == hits_start) ? 0.0 : 100.0 * real'(records_end - records_start) / real'(hits_end - hits_start);
    $display("bench: window %0d cycles, %0d lookups, %0d table writes, %0d entries, %0d hits, %0d recorded",
             window_end - window_start, lookups_end - lookups_start, writes_end - writes_start,
             board.entries - entries_start, hits_end - hits_start, records_end - records_start);
    $display("FIGURE prediction_rate_pct %0.2f", rate);
    $display("FIGURE hit_record_share_pct %0.1f", recorded);
    if (rate < 99.0)
      error($sformatf("prediction rate %0.2f%% below 99%%", rate));
    if (writes_end - writes_start < 900)
      error($sformatf("only %0d table writes in the window, an update every fourth cycle gives about 1000", writes_end - writes_start));
    if (records_end - records_start > hits_end - hits_start)
      error("more hits recorded than hits");
    steady_updates = 0;
    watch(0);
    settle();
  endtask

  task automatic run_idle();
    bit [31:0] lookups_first;
    bit [31:0] lookups_second;
    int unsigned probes_before;
    int unsigned entries_before;

    power_up();
    first_redirect(park_address(), 6'd10);
    fetch_mode = 1;
    install_loop_program();
    settle();
    restart_at(loop_start());
    wait_cycles(300);

    // stall fetch and let the queue fill
    fetch_mode = 0;
    wait_cycles(200);
    if (credits_held_view() != 1)
      error($sformatf("stalled fetch: the block should hold exactly the reserve credit, holds %0d", credits_held_view()));
    ring_read(REG_LOOKUP_COUNT, lookups_first);
    probes_before = probes_seen;
    entries_before = board.entries;
    btb_clock_watch_pkg::idle_window = 1;
    wait_cycles(2000);
    btb_clock_watch_pkg::idle_window = 0;
    ring_read(REG_LOOKUP_COUNT, lookups_second);
    if (lookups_second != lookups_first)
      error($sformatf("LOOKUP_COUNT moved from %0d to %0d while the queue was full", lookups_first, lookups_second));
    if (probes_seen != probes_before)
      error($sformatf("%0d probes while idle", probes_seen - probes_before));
    if (board.entries != entries_before)
      error($sformatf("%0d entries sent while fetch held four", board.entries - entries_before));

    // resume: ids and starts continue without loss or repeat
    fetch_mode = 1;
    watch(1);
    wait_entry_count(200);

    // lookups with prediction off leave every way macro disabled, and a
    // disabled way must see no clock edge. each change of the enable is
    // followed by a restart once it has settled, so that the model checks the
    // entries on both sides.
    set_control(1'b0, board.prefetch_enable);
    wait_cycles(UPDATE_SETTLE_CYCLES);
    restart_at(loop_start());
    wait_entry_count(100);
    set_control(1'b1, board.prefetch_enable);
    wait_cycles(UPDATE_SETTLE_CYCLES);
    restart_at(loop_start());
    wait_entry_count(50);
    watch(0);
  endtask

  task automatic run_half();
    int unsigned entries_start;
    longint      window_start;
    real         rate;

    probe_ready_mode = 2;
    power_up();
    first_redirect(park_address(), 6'd20);
    fetch_mode = 1;
    install_loop_program();
    settle();
    restart_at(loop_start());
    fetch_mode = 2;
    watch(1);
    wait_cycles(300);
    entries_start = board.entries;
    window_start = cycle;
    wait_cycles(3000);
    rate = real'(board.entries - entries_start) / real'(cycle - window_start);
    $display("bench: half load gives %0.3f entries per cycle", rate);
    if (rate < 0.45 || rate > 0.55)
      error($sformatf("half load gives %0.3f entries per cycle, not 0.5", rate));
    watch(0);
  endtask

  task automatic run_redirect();
    address_t block;
    address_t duplicate_pc;

    probe_ready_mode = 2;
    power_up();
    first_redirect(park_address(), 6'd30);
    fetch_mode = 1;
    install_loop_program();
    install_jump_chain();
    settle();

    // loop latency: a taken branch in every block, one entry per cycle
    restart_at(chain_start());
    wait_cycles(60);
    entry_gap_max = 0;
    last_entry_cycle = cycle;
    track_gaps = 1;
    wait_cycles(300);
    track_gaps = 0;
    $display("FIGURE loop_latency_cycles %0d", entry_gap_max);
    if (entry_gap_max != 1)
      error($sformatf("taken-branch chain gives an entry every %0d cycles at most, not every cycle", entry_gap_max));

    // redirect latency with fetch holding everything but the reserve credit
    for (int trial = 0; trial < 8; trial++) begin
      fetch_mode = 0;
      wait_cycles(40 + trial);
      if (credits_held_view() != 1)
        error($sformatf("trial %0d: the block holds %0d credits with fetch stalled", trial, credits_held_view()));
      block = code_address(TAG_CODE, 5 * trial, trial % 8);
      redirect_queue.push_back('{id: received[received.size() - 1 - (trial % 4)].id, target: block});
      wait_redirects();
      wait_restart_done();
      $display("bench: redirect trial %0d latency %0d", trial, board.last_redirect_latency);
      fetch_mode = 1;
      wait_cycles(30);
    end

    // redirect in the cycles after an update that finds a duplicate
    for (int delay = 0; delay < 8; delay++) begin
      duplicate_pc = code_address(TAG_CODE, 60 + delay, 2);
      install(duplicate_pc, duplicate_pc ^ 46'd8, KIND_JUMP);
      settle();
      install(duplicate_pc, duplicate_pc ^ 46'h48, KIND_JUMP);
      fetch_mode = 0;
      wait_updates();
      wait_cycles(delay);
      redirect_queue.push_back('{id: newest_received_id(), target: code_address(TAG_CODE, 60 + delay, 0)});
      wait_redirects();
      wait_restart_done();
      $display("bench: redirect %0d cycles after a duplicate update, latency %0d", delay, board.last_redirect_latency);
      fetch_mode = 1;
      wait_cycles(40);
    end
    // redirects naming the call's block and the first block of the function
    // restore the stack depth from before and after the push
    for (int target_block = 0; target_block < 2; target_block++) begin
      address_t named_start;
      int       found;
      named_start = (target_block == 0) ? code_address(TAG_CODE, 100, 0) : code_address(TAG_CODE, 9, 0);
      fetch_mode = 1;
      restart_at(loop_start());
      wait_restart_done();
      received_after_task(named_start, cycle, found);
      if (found < 0) begin
        error($sformatf("no received entry at %h to name", named_start));
      end
      else begin
        redirect_queue.push_back('{id: received[found].id, target: code_address(TAG_CODE, 101, 0)});
        wait_redirects();
        wait_restart_done();
        wait_cycles(10);
      end
    end
    restart_at(loop_start());
    wait_cycles(200);
  endtask

  task automatic run_override();
    address_t two_branch_block;
    address_t even_block;
    bit [5:0] named;
    int       position;
    int       agreed_before;
    int       corrected_before;

    power_up();
    first_redirect(park_address(), 6'd40);
    fetch_mode = 1;
    two_branch_block = code_address(TAG_CODE, 50, 0);
    install(code_address(TAG_CODE, 50, 2), code_address(TAG_CODE, 70, 0), KIND_CONDITIONAL);
    install(code_address(TAG_CODE, 50, 5), code_address(TAG_CODE, 80, 0), KIND_CONDITIONAL);
    even_block = code_address(TAG_CODE, 52, 0);
    install(code_address(TAG_CODE, 52, 0), code_address(TAG_CODE, 53, 0), KIND_CONDITIONAL);
    install(code_address(TAG_CODE, 52, 2), code_address(TAG_CODE, 54, 0), KIND_CONDITIONAL);
    install(code_address(TAG_CODE, 52, 4), code_address(TAG_CODE, 55, 0), KIND_CONDITIONAL);
    install(code_address(TAG_CODE, 52, 6), code_address(TAG_CODE, 54, 4), KIND_CONDITIONAL);
    install_loop_program();
    settle();

    // override in the called function, then its return
    // this runs first, while the stack pointer is low, so that a wrongly
    // restored pointer finds an entry that no call has written
    restart_at(loop_start());
    wait_restart_done();
    received_after_task(code_address(TAG_CODE, 100, 0), cycle, position);
    if (position < 0) begin
      error("no entry for the called function to override");
    end else begin
      override_queue.push_back('{id: received[position].id, slot: 3'd7, taken: 1'b0});
      wait_redirects();
      wait_restart_done();
      received_after_task(code_address(TAG_CODE, 9, 6), cycle, position);
      if (position < 0)
        error("return after the override did not come back to the caller");
    end
    wait_cycles(40);

    // every slot of a block with branches at the even slots, taken and not taken
    for (int slot = 0; slot < 8; slot++) begin
      for (int taken = 1; taken >= 0; taken--) begin
        restart_and_name(even_block, named);
        override_queue.push_back('{id: named, slot: 3'(slot), taken: 1'(taken)});
        wait_redirects();
        wait_restart_done();
        wait_cycles(8);
        if (!board.first_entry_exact)
          error($sformatf("override at slot %0d taken %0d: the model could not check the entry", slot, taken));
      end
    end
    wait_cycles(40);
    agreed_before = board.overrides_agreed;
    corrected_before = board.overrides_corrected;

    // agreeing override: branch at slot 2 taken as predicted, the younger entries come again
    restart_and_name(two_branch_block, named);
    override_queue.push_back('{id: named, slot: 3'd2, taken: 1'b1});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);
    if (board.overrides_agreed != agreed_before + 1)
      error($sformatf("agreeing override not seen as agreeing (%0d agreed)", board.overrides_agreed - agreed_before));

    // two not-taken branches in one block, then a repeat that agrees
    restart_and_name(two_branch_block, named);
    override_queue.push_back('{id: named, slot: 3'd2, taken: 1'b0});
    wait_redirects();
    wait_restart_done();
    wait_named(named, two_branch_block);
    override_queue.push_back('{id: named, slot: 3'd5, taken: 1'b0});
    wait_redirects();
    wait_restart_done();
    wait_named(named, two_branch_block);
    override_queue.push_back('{id: named, slot: 3'd5, taken: 1'b0});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);
    if (board.overrides_corrected != corrected_before + 2)
      error($sformatf("expected 2 corrected overrides, saw %0d", board.overrides_corrected - corrected_before));

    // taken override at a slot with no branch: the next branch in the block wins
    restart_and_name(two_branch_block, named);
    override_queue.push_back('{id: named, slot: 3'd3, taken: 1'b1});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);

    // not-taken override at a slot after the entry's end: every hit up to it is ignored
    restart_and_name(two_branch_block, named);
    override_queue.push_back('{id: named, slot: 3'd6, taken: 1'b0});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);

    // not-taken override past a return: the return is ignored and the stack stays
    restart_and_name(code_address(TAG_CODE, 101, 0), named);
    override_queue.push_back('{id: named, slot: 3'd6, taken: 1'b0});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);

    // override naming an id the redirect has just discarded
    wait_cycles(30);
    position = received.size() - 3;
    named = received[position + 2].id;
    redirect_queue.push_back('{id: received[position].id, target: loop_start()});
    wait_redirects();
    override_queue.push_back('{id: named, slot: 3'd0, taken: 1'b1});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);

    // a redirect naming an entry just after an override of it: the corrected
    // copy goes first unless the override's lookup was still running
    restart_and_name(two_branch_block, named);
    override_queue.push_back('{id: named, slot: 3'd2, taken: 1'b0});
    wait_redirects();
    wait_cycles(1);
    redirect_queue.push_back('{id: named, target: loop_start()});
    wait_redirects();
    wait_restart_done();
    wait_cycles(40);

    // override naming an id that was never sent
    wait_cycles(30);
    override_queue.push_back('{id: received[received.size() - 1].id + 6'd20, slot: 3'd1, taken: 1'b0});
    wait_redirects();
    wait_cycles(40);

    // redirect and override in one cycle: the older id wins, a redirect wins a tie
    for (int pairing = 0; pairing < 4; pairing++) begin
      bit [5:0] older;
      bit [5:0] younger;
      restart_and_name(two_branch_block, older);
      while (received.size() < 3 || received[received.size() - 1].id == older)
        @(negedge clk);
      younger = received[received.size() - 1].id;
      hold_requests = 1;
      case (pairing)
        0: begin
          redirect_queue.push_back('{id: older, target: loop_start()});
          override_queue.push_back('{id: younger, slot: 3'd0, taken: 1'b0});
        end
        1: begin
          redirect_queue.push_back('{id: younger, target: loop_start()});
          override_queue.push_back('{id: older, slot: 3'd2, taken: 1'b0});
        end
        2: begin
          redirect_queue.push_back('{id: older, target: loop_start()});
          override_queue.push_back('{id: older, slot: 3'd2, taken: 1'b0});
        end
        default: begin
          redirect_queue.push_back('{id: younger, target: loop_start()});
          override_queue.push_back('{id: older, slot: 3'd2, taken: 1'b1});
        end
      endcase
      @(negedge clk);
      hold_requests = 0;
      wait_redirects();
      if (last_redirect_cycle != last_override_cycle)
        error($sformatf("pairing %0d: redirect taken at %0d, override at %0d", pairing, last_redirect_cycle, last_override_cycle));
      wait_restart_done();
      wait_cycles(60);
    end
    if (board.redirects_dropped != 2 || board.overrides_dropped != 4)
      error($sformatf("%0d redirects and %0d overrides dropped, expected 2 and 4", board.redirects_dropped, board.overrides_dropped));

    override_waiting_copy(two_branch_block);
    restart_at(loop_start());
    wait_cycles(200);
  endtask

  // Fetch keeps the credits it owes here, against its obligations, because a
  // corrected copy can wait for a credit in no other way. The copy's queue read
  // is issued 5 cycles after the override, so a redirect 6 or more cycles
  // after it finds the read begun.
  task automatic override_waiting_copy(address_t block);
    localparam int TRIALS = 16;
    bit [5:0] named;
    longint   override_edge;
    longint   redirect_edge;
    longint   sent_edge;
    bit       held_none;
    bit       copy_sent;
    int       reached;
    int       read_begun;

    reached = 0;
    read_begun = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int distance;
      int credit_delay;
      distance = 5 + trial / 4;
      credit_delay = trial % 4;

      // fetch stops with the block at the reserve credit
      restart_and_name(block, named);
      fetch_mode = 0;
      credits_kept = 1;
      wait_cycles(16);
      if (credits_held_view() != 1)
        error($sformatf("waiting copy trial %0d: the block holds %0d credits, not the reserve", trial, credits_held_view()));

      // the first correction takes the last credit
      override_queue.push_back('{id: named, slot: 3'd2, taken: 1'b0});
      wait_redirects();
      wait_restart_done();
      wait_cycles(2);
      if (credits_held_view() != 0)
        error($sformatf("waiting copy trial %0d: the block holds %0d credits after the first copy", trial, credits_held_view()));

      // the second correction finds none
      override_queue.push_back('{id: named, slot: 3'd5, taken: 1'b0});
      wait_redirects();
      override_edge = last_override_cycle;
      held_none = 1;
      for (longint now = override_edge + 1; now < override_edge + distance + credit_delay; now++) begin
        @(negedge clk);
        if (now < override_edge + distance && credits_held_view() != 0)
          held_none = 0;
        if (now == override_edge + distance - 2)
          redirect_queue.push_back('{id: named, target: loop_start()});
        if (now == override_edge + distance + credit_delay - 2)
          credits_kept = 0;
      end
      wait_redirects();
      redirect_edge = last_redirect_cycle;
      if (redirect_edge != override_edge + distance)
        error($sformatf("waiting copy trial %0d: redirect taken %0d cycles after the override, not %0d",
                        trial, redirect_edge - override_edge, distance));
      if (!board.resend_pending)
        error($sformatf("waiting copy trial %0d: no corrected copy due after the redirect", trial));

      // the copy comes first, then the redirect's entries
      for (int waited = 0; board.resend_pending && waited < 100; waited++)
        @(negedge clk);
      copy_sent = board.resend_sent;
      sent_edge = cycle;
      wait_restart_done();
      if (held_none && copy_sent) begin
        reached++;
        if (distance >= 6)
          read_begun++;
      end
      if (copy_sent)
        $display("bench: waiting copy, redirect %0d cycles after the override, credit %0d after the redirect, copy %0d after the redirect",
                 distance, credit_delay, sent_edge - redirect_edge);
      else
        $display("bench: waiting copy, redirect %0d cycles after the override, credit %0d after the redirect, no copy",
                 distance, credit_delay);
      fetch_mode = 1;
      wait_cycles(30);
    end
    $display("bench: %0d redirects named a corrected entry waiting to be sent (%0d with its read begun)", reached, read_begun);
    if (reached != TRIALS)
      error($sformatf("only %0d of %0d redirects found the corrected entry waiting", reached, TRIALS));
  endtask

  // wait until the requesters have received an entry with this id and start
  task automatic wait_named(bit [5:0] id, address_t start);
    bit found;
    found = 0;
    for (int waited = 0; waited < 400 && !found; waited++) begin
      @(negedge clk);
      foreach (received[index])
        if (received[index].id == id && received[index].start == start)
          found = 1;
    end
    if (!found)
      error($sformatf("entry id %0d at %h never reached the requesters", id, start));
  endtask

  // restart at a block with fetch running and name its entry once received
  task automatic restart_and_name(address_t start, output bit [5:0] id);
    int found;
    fetch_mode = 1;
    restart_at(start);
    wait_restart_done();
    found = -1;
    for (int waited = 0; waited < 400 && found < 0; waited++) begin
      @(negedge clk);
      for (int index = received.size() - 1; index >= 0 && found < 0; index--)
        if (received[index].start == start)
          found = index;
    end
    if (found < 0) begin
      error($sformatf("no received entry at %h to name", start));
      id = 6'd0;
      return;
    end
    id = received[found].id;
  endtask

  // wait for an entry at a start to reach the requesters after a given cycle
  task automatic received_after_task(address_t start, longint since, output int found);
    found = -1;
    for (int waited = 0; waited < 400 && found < 0; waited++) begin
      @(negedge clk);
      for (int index = received.size() - 1; index >= 0 && found < 0; index--)
        if (received[index].start == start && received[index].passed > since)
          found = index;
    end
  endtask

  // the newest entry the requesters may name
  function bit [5:0] newest_received_id();
    return received[received.size() - 1].id;
  endfunction

  task automatic check_prediction(address_t start, string what);
    restart_at(start);
    wait_restart_done();
    wait_cycles(4);
    if (!board.first_entry_exact)
      error($sformatf("%s: the model could not check the entry at %h", what, start));
  endtask

  task automatic run_update();
    address_t  first_pc;
    address_t  wide_pc;
    address_t  third_pc;
    address_t  moving_pc;
    address_t  near_target;
    address_t  far_target;
    bit [31:0] writes_before;
    bit [31:0] writes_after;
    int unsigned model_writes;
    int unsigned checks_before;

    power_up();
    first_redirect(park_address(), 6'd50);
    fetch_mode = 1;
    wait_cycles(20);
    ring_write(REG_TABLE_WRITE_COUNT, 32'd0);
    model_writes = board.tables.way_writes;

    // narrowest eligible way, invalid ways first, duplicate then allocation
    first_pc = code_address(TAG_CODE, 120, 1);
    wide_pc = code_address(TAG_CODE, 120, 4);
    third_pc = code_address(TAG_CODE, 120, 6);
    install(first_pc, first_pc ^ 46'h5, KIND_JUMP);
    wait_updates();
    if (board.tables.last_way != 1)
      error("model: first branch not in way 1");
    install(wide_pc, wide_pc ^ (46'd1 << 24), KIND_JUMP);
    wait_updates();
    if (board.tables.last_way != 7)
      error("model: 25-bit branch not in way 7");
    settle();
    check_prediction(code_address(TAG_CODE, 120, 0), "narrow branch in way 1");
    check_prediction(code_address(TAG_CODE, 120, 2), "25-bit branch in way 7");
    install(first_pc, first_pc ^ 46'h5, KIND_JUMP);
    install(third_pc, third_pc ^ 46'h3, KIND_JUMP);
    settle();
    if (board.tables.last_way != 1)
      error($sformatf("model: branch after the duplicate went to way %0d", board.tables.last_way));
    check_prediction(code_address(TAG_CODE, 120, 0), "duplicate moved to way 2");
    check_prediction(code_address(TAG_CODE, 120, 2), "25-bit branch kept");
    check_prediction(code_address(TAG_CODE, 120, 5), "allocation into the invalidated way");
    ring_read(REG_TABLE_WRITE_COUNT, writes_after);
    if (writes_after != board.tables.way_writes - model_writes)
      error($sformatf("TABLE_WRITE_COUNT %0d, the model counts %0d", writes_after, board.tables.way_writes - model_writes));

    // target moves from 7 to 28 bits and back
    moving_pc = code_address(TAG_CODE, 130, 3);
    near_target = moving_pc ^ 46'h48;
    far_target = moving_pc ^ (46'd1 << 27) ^ 46'h8;
    install(moving_pc, near_target, KIND_JUMP);
    settle();
    check_prediction(code_address(TAG_CODE, 130, 0), "7-bit target");
    install(moving_pc, far_target, KIND_JUMP);
    settle();
    check_prediction(code_address(TAG_CODE, 130, 0), "28-bit target over a stale way copy");
    install(moving_pc, near_target ^ 46'h10, KIND_JUMP);
    settle();
    check_prediction(code_address(TAG_CODE, 130, 0), "back to a 7-bit target");
    install(moving_pc, far_target ^ 46'h8, KIND_JUMP);
    settle();
    check_prediction(code_address(TAG_CODE, 130, 1), "28-bit target again");

    // full-target table: two branches on one index, the second replaces the first
    install(code_address(TAG_CODE, 8'h43, 2), code_address(TAG_CODE, 8'h43, 2) ^ (46'd1 << 30), KIND_JUMP);
    install(code_address(TAG_CODE, 8'h63, 2), code_address(TAG_CODE, 8'h63, 2) ^ (46'd1 << 31), KIND_JUMP);
    settle();
    check_prediction(code_address(TAG_CODE, 8'h43, 0), "full-target entry replaced");
    check_prediction(code_address(TAG_CODE, 8'h63, 0), "full-target entry");

    // calls and returns: a call whose target returns at once, then two returns in a row
    install(code_address(TAG_CODE, 140, 3), code_address(TAG_CODE, 141, 0), KIND_CALL);
    install(code_address(TAG_CODE, 141, 1), code_address(TAG_CODE, 150, 0), KIND_CALL);
    install(code_address(TAG_CODE, 150, 0), '0, KIND_RETURN);
    install(code_address(TAG_CODE, 141, 5), '0, KIND_RETURN);
    install(code_address(TAG_CODE, 140, 6), code_address(TAG_CODE, 140, 0), KIND_JUMP);
    install(code_address(TAG_CODE, 142, 4), code_address(TAG_CODE, 144, 0) ^ (46'd1 << 29), KIND_CALL);
    install(code_address(TAG_CODE, 144, 0) ^ (46'd1 << 29), '0, KIND_RETURN);
    settle();
    check_prediction(code_address(TAG_CODE, 140, 0), "call followed by return");
    wait_cycles(100);
    check_prediction(code_address(TAG_CODE, 142, 0), "call through the full-target table");
    wait_cycles(100);
    // second return in one set goes to way 1
    install(code_address(TAG_CODE, 150, 3), '0, KIND_RETURN);
    settle();
    if (board.tables.last_way != 1)
      error($sformatf("model: second return in a set went to way %0d", board.tables.last_way));
    check_prediction(code_address(TAG_CODE, 150, 1), "return in way 1");

    // return stack past 32 calls deep, then returns until it is empty
    install(code_address(TAG_CODE, 210, 1), code_address(TAG_CODE, 210, 0), KIND_CALL);
    install(code_address(TAG_CODE, 210, 3), '0, KIND_RETURN);
    settle();
    restart_at(code_address(TAG_CODE, 210, 0));
    wait_entry_count(45);
    checks_before = board.exact_checks;
    restart_at(code_address(TAG_CODE, 210, 2));
    wait_entry_count(45);
    if (board.exact_checks < checks_before + 40)
      error("returns from a full return stack were not checked");

    // an update not taken is dropped
    update_queue.push_back('{pc: code_address(TAG_CODE, 122, 0), target: code_address(TAG_CODE, 125, 0), kind: KIND_JUMP, taken: 1'b0});
    settle();
    check_prediction(code_address(TAG_CODE, 122, 0), "update not taken");

    // least recently used victim, exact with no hits recorded
    set_control(1'b0, 1'b1);
    install(code_address(TAG_CODE, 200, 1), code_address(TAG_CODE, 200, 1) ^ (46'd1 << 18), KIND_JUMP);
    install(code_address(TAG_CODE, 200, 2), code_address(TAG_CODE, 200, 2) ^ (46'd1 << 17), KIND_JUMP);
    install(code_address(TAG_CODE, 200, 3), code_address(TAG_CODE, 200, 3) ^ (46'd1 << 16), KIND_JUMP);
    settle();
    if (board.tables.last_way != 6 || board.tables.holds(code_address(TAG_CODE, 200, 1), 6))
      error("model: the third 19-bit branch did not evict the oldest");
    set_control(1'b1, 1'b1);
    wait_cycles(UPDATE_SETTLE_CYCLES + 8);
    check_prediction(code_address(TAG_CODE, 200, 0), "oldest way evicted");
    check_prediction(code_address(TAG_CODE, 200, 2), "younger way kept");

    // ages over seven ways: a rewrite makes its way youngest, then the next two oldest go
    set_control(1'b0, 1'b1);
    for (int branch = 1; branch <= 9; branch++) begin
      address_t pc;
      pc = code_address(TAG_CODE ^ 12'(branch << 8), 236, 2);
      install(pc, pc ^ 46'd2, KIND_JUMP);
      if (branch == 7) begin
        pc = code_address(TAG_CODE ^ 12'(1 << 8), 236, 2);
        install(pc, pc ^ 46'd3, KIND_JUMP);
      end
    end
    settle();
    if (board.tables.holds(code_address(TAG_CODE ^ 12'(2 << 8), 236, 2), 2) || board.tables.holds(code_address(TAG_CODE ^ 12'(3 << 8), 236, 2), 3)
        || !board.tables.holds(code_address(TAG_CODE ^ 12'(1 << 8), 236, 2), 1))
      error("model: victims over seven ways not taken by age");
    set_control(1'b1, 1'b1);
    wait_cycles(UPDATE_SETTLE_CYCLES + 8);
    for (int branch = 1; branch <= 9; branch++)
      check_prediction(code_address(TAG_CODE ^ 12'(branch << 8), 236, 0), $sformatf("branch %0d of the seven-way age case", branch));

    // first hit by slot when the lower slots sit in the higher ways
    install(code_address(TAG_CODE, 230, 6), code_address(TAG_CODE, 230, 6) ^ 46'h4, KIND_JUMP);
    install(code_address(TAG_CODE, 230, 4), code_address(TAG_CODE, 230, 4) ^ 46'h10, KIND_JUMP);
    install(code_address(TAG_CODE, 230, 3), code_address(TAG_CODE, 230, 3) ^ 46'h40, KIND_JUMP);
    install(code_address(TAG_CODE, 230, 1), code_address(TAG_CODE, 230, 1) ^ 46'h100, KIND_JUMP);
    settle();
    if (board.tables.last_way != 4)
      error("model: the slot-1 branch is not in way 4");
    for (int slot = 0; slot < 8; slot++)
      check_prediction(code_address(TAG_CODE, 230, slot), $sformatf("four branches in one block, from slot %0d", slot));

    // lowest invalid eligible way for each width: ways below it narrow, ways above it wider
    for (int way = 2; way <= 6; way++) begin
      address_t block;
      block = code_address(TAG_CODE, 180 + way, 0);
      for (int slot = 0; slot < way - 1; slot++)
        install(block | 46'(slot), (block | 46'(slot)) ^ 46'h2, KIND_JUMP);
      install(block | 46'd7, (block | 46'd7) ^ (46'd1 << (way_bits(way) - 1)), KIND_JUMP);
      wait_updates();
      if (board.tables.last_way != way)
        error($sformatf("model: %0d-bit branch not in way %0d", way_bits(way), way));
      for (int slot = way - 1; slot < 6; slot++)
        install(block | 46'(slot), (block | 46'(slot)) ^ (46'd1 << (way_bits(way + 1) - 1)), KIND_JUMP);
      settle();
      for (int slot = 0; slot < 8; slot++)
        check_prediction(block | 46'(slot), $sformatf("set filled around way %0d, from slot %0d", way, slot));
    end

    // full-target and way hits in one block: the lower slot wins either way
    install(code_address(TAG_CODE, 190, 1), code_address(TAG_CODE, 190, 1) ^ (46'd1 << 28), KIND_JUMP);
    install(code_address(TAG_CODE, 190, 3), code_address(TAG_CODE, 190, 3) ^ 46'h20, KIND_JUMP);
    install(code_address(TAG_CODE, 191, 5), code_address(TAG_CODE, 191, 5) ^ (46'd1 << 29), KIND_JUMP);
    install(code_address(TAG_CODE, 191, 2), code_address(TAG_CODE, 191, 2) ^ 46'h20, KIND_JUMP);
    settle();
    for (int slot = 0; slot < 8; slot++) begin
      check_prediction(code_address(TAG_CODE, 190, slot), $sformatf("full-target slot 1, way slot 3, from slot %0d", slot));
      check_prediction(code_address(TAG_CODE, 191, slot), $sformatf("way slot 2, full-target slot 5, from slot %0d", slot));
    end

    // calls and returns at addresses with most bits set in turn
    begin
      address_t caller [2];
      address_t callee [2];
      caller[0] = pattern_address(23'h555555, 12'haaa, 220, 2);
      callee[0] = pattern_address(23'h555555, 12'haaa, 222, 0);
      caller[1] = pattern_address(23'h2aaaaa, 12'h555, 221, 5);
      callee[1] = pattern_address(23'h2aaaaa, 12'h555, 223, 0);
      for (int pair = 0; pair < 2; pair++) begin
        install(caller[pair], callee[pair], KIND_CALL);
        install(callee[pair] | 46'd1, '0, KIND_RETURN);
      end
      settle();
      for (int pair = 0; pair < 2; pair++) begin
        check_prediction(caller[pair] & ~46'd7, $sformatf("call and return at pattern %0d", pair));
        wait_cycles(20);
      end
    end

    // nested call from an address with bit 39 set: the outer return takes the
    // address that the inner return uncovers on the stack, two blocks later so
    // that the pop has reached the top register
    begin
      address_t    outer;
      address_t    middle;
      address_t    inner;
      int unsigned checks_before;
      outer = pattern_address(23'h555555, 12'h3c3, 212, 2);
      middle = pattern_address(23'h2aaaaa, 12'hc3c, 214, 0);
      inner = pattern_address(23'h2aaaaa, 12'hc3c, 218, 0);
      install(outer, middle, KIND_CALL);
      install(middle | 46'd1, inner, KIND_CALL);
      install(inner, '0, KIND_RETURN);
      install(middle + 46'd16 + 46'd1, '0, KIND_RETURN);
      settle();
      checks_before = board.exact_checks;
      check_prediction(outer & ~46'd7, "nested call and return at pattern 0");
      wait_cycles(20);
      if (board.exact_checks < checks_before + 6)
        error($sformatf("nested call and return: only %0d entries checked", board.exact_checks - checks_before));
    end

    // full-target chains over every index, both values of every stored bit.
    // the last two passes take the complement slot, so that every index also
    // stores both values of each slot bit.
    for (int pass = 0; pass < 4; pass++) begin
      address_t    block [16];
      int unsigned checks_before;
      for (int step = 0; step < 16; step++) begin
        bit [22:0] upper;
        bit [11:0] tag;
        upper = 23'((step + 1) << 3) ^ ((pass >= 2) ? 23'h7f_0000 : 23'h0);
        tag = 12'ha5a ^ 12'(step * 12'h111);
        if (pass >= 2)
          tag = ~tag;
        block[step] = pattern_address(upper, tag, ((pass >= 2) ? 224 : 0) + (pass % 2) * 16 + step, 0);
      end
      for (int step = 0; step < 16; step++)
        install(block[step] | 46'((pass >= 2) ? 7 - step % 8 : step % 8), block[(step + 1) % 16], KIND_JUMP);
      settle();
      checks_before = board.exact_checks;
      restart_at(block[0]);
      wait_entry_count(48);
      if (board.exact_checks < checks_before + 40)
        error($sformatf("full-target chain %0d not checked", pass));
    end

    restart_at(park_address());
    wait_cycles(100);
  endtask

  task automatic run_reset();
    bit [31:0] value;
    bit [31:0] answer;
    bit        status;

    value = 0;
    power_up();
    first_redirect(park_address(), 6'd5);
    fetch_mode = 1;
    install_loop_program();
    update_spacing = 4;
    steady_updates = 1;
    watch(1);
    wait_cycles(200);

    // ring reset alone while the parked stream gives a new line every eight blocks
    begin
      int unsigned probes_before;
      int unsigned entries_before;
      probes_before = probes_seen;
      entries_before = board.entries;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_reset_cycle = ring_cycle;
      wait_ring_cycles(2);
      ring_send_queue.push_back('{write: 1'b0, status: 1'b0, addr: {NODE_ID, REG_CONTROL}, data: 32'd0, number: 1000,
                                  taken_cycle: 0, core_reset_at_take: 0});
      wait_ring_cycles(4);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      wait_cycles(100);
      if (probes_seen == probes_before)
        error("no probes during the ring reset with prefetch on");
      if (board.entries - entries_before < 60)
        error("prediction slowed during the ring reset");
      // the packet offered during the reset is taken in the first ring cycles after it
      foreach (ring_answers[index])
        if (ring_answers[index].number == 1000) begin
          if (ring_answers[index].data != 32'd3)
            error($sformatf("CONTROL read after the ring reset gives %h", ring_answers[index].data));
          ring_answers.delete(index);
          value = 1;
        end
      if (value != 1)
        error("ring packet offered during the ring reset was not answered");
    end

    // the registers keep their values over a ring reset
    set_control(1'b1, 1'b0);
    ring_reset_cycles(5);
    ring_expect(REG_CONTROL, 32'd1, "CONTROL after a ring reset");
    set_control(1'b1, 1'b1);

    // a write caught by a ring reset takes effect once or not at all
    board.control_sent(cycle, 1'b1, 1'b0);
    ring_send_queue.push_back('{write: 1'b1, status: 1'b0, addr: {NODE_ID, REG_CONTROL}, data: 32'd1, number: 1001,
                                taken_cycle: 0, core_reset_at_take: 0});
    wait_ring_cycles(2);
    ring_reset_cycles(5);
    ring_read(REG_CONTROL, value);
    if (value != 32'd1 && value != 32'd3)
      error($sformatf("CONTROL reads %h after a write caught by a ring reset", value));
    board.set_control(cycle, value[0], value[1]);
    set_control(1'b1, 1'b1);
    restart_at(loop_start());
    wait_cycles(100);

    // core reset alone in mid-traffic, with a ring read while it is held
    fork
      hold_reset_cycles(200);
      begin
        wait_cycles(40);
        ring_access(1'b0, {NODE_ID, REG_CONTROL}, 32'h1234, 1'b0, answer, status);
        if (!(status && answer == 32'd0))
          error($sformatf("read during core reset answered status %b data %h", status, answer));
        ring_access(1'b1, {NODE_ID, REG_CONTROL}, 32'd0, 1'b0, answer, status);
        if (!(status && answer == 32'd0))
          error($sformatf("write during core reset answered status %b data %h", status, answer));
      end
    join
    // an access within 3 ring cycles of the reset edge may get either answer
    wait_ring_cycles(4);
    ring_expect(REG_CONTROL, 32'd3, "CONTROL after core reset");
    ring_expect(REG_LOOKUP_COUNT, 32'd0, "LOOKUP_COUNT after core reset");

    // a redirect and an update offered before ready rises are taken in its first cycle
    install(code_address(TAG_CODE, 9, 5), code_address(TAG_CODE, 100, 0), KIND_CALL);
    first_redirect(park_address(), 6'd33);
    if (last_update_transfer != ready_rise_cycle)
      error($sformatf("update taken at %0d, ready rose at %0d", last_update_transfer, ready_rise_cycle));
    install_loop_program();
    settle();
    restart_at(loop_start());
    watch(1);
    wait_cycles(300);

    // core reset during a ring read: either answer is allowed near the edge
    fork
      begin
        ring_access(1'b0, {NODE_ID, REG_CONTROL}, 32'h5a5a_0000, 1'b0, answer, status);
        if (!((status && answer == 32'd0) || (!status && answer == 32'd3)))
          error($sformatf("read caught by a core reset answered status %b data %h", status, answer));
      end
      begin
        wait_cycles(6);
        hold_reset_cycles(12);
      end
    join
    first_redirect(loop_start(), 6'd0);
    watch(0);
    wait_cycles(200);
  endtask

  task automatic start_bist(int expect_fail_bits, string what);
    bit [31:0] status_value;
    int        waited;
    @(negedge clk);
    bist_start = 1'b1;
    wait_cycles(4);
    bist_start = 1'b0;
    wait_cycles(4);
    if (bist_done !== 1'b0)
      error($sformatf("%s: bist_done still high after the start", what));
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (bist_done !== 1'b1)
      error($sformatf("%s: BIST not done within %0d cycles", what, BIST_LIMIT));
    $display("bench: %s BIST done after %0d cycles, fail %b", what, waited + 8, bist_fail);
    if (bist_fail !== (expect_fail_bits != 0))
      error($sformatf("%s: bist_fail %b", what, bist_fail));
    ring_read(REG_BIST_STATUS, status_value);
    if (status_value !== (32'(expect_fail_bits) << 2 | 32'(expect_fail_bits != 0) << 1 | 32'd1))
      error($sformatf("%s: BIST_STATUS %h, expected %h", what, status_value,
                      32'(expect_fail_bits) << 2 | 32'(expect_fail_bits != 0) << 1 | 32'd1));
  endtask

  task automatic enter_mbist();
    @(negedge clk);
    mbist_mode = 1'b1;
    in_mbist = 1;
    mbist_entry_cycle = cycle;
    board.mbist_entry(cycle);
    // fetch flushes and hands back its credits
    credits_owed += fetch_buffer.size();
    fetch_buffer.delete();
    received.delete();
    redirect_queue.delete();
    override_queue.delete();
    update_queue.delete();
    steady_updates = 0;
    watch(0);
    wait_cycles(8);
  endtask

  task automatic leave_mbist();
    @(negedge clk);
    mbist_mode = 1'b0;
    in_mbist = 0;
    mbist_exit_cycle = cycle;
    board.mbist_exit(cycle);
    awaiting_ready = 1;
  endtask

  task automatic run_mbist();
    int unsigned checks_before;
    power_up();
    first_redirect(park_address(), 6'd12);
    fetch_mode = 1;
    install_loop_program();
    settle();
    restart_at(loop_start());
    update_spacing = 4;
    steady_updates = 1;
    wait_cycles(200);

    enter_mbist();
    start_bist(0, "clean");

    // register-file fault: both queue copies read one bit as 0
    btb_macro_fault_pkg::stuck_bit = 37;
    btb_macro_fault_pkg::stuck_enable = 1'b1;
    start_bist(11'b110_0000_0000, "queue register files with a stuck bit");
    btb_macro_fault_pkg::stuck_enable = 1'b0;
    start_bist(0, "clean again");

    // back to func without a reset: the sweep runs and a redirect restarts prediction
    leave_mbist();
    first_redirect(loop_start(), 6'd44);
    watch(1);
    checks_before = board.exact_checks;
    wait_cycles(200);
    if (board.exact_checks < checks_before + 100)
      error("entries after mbist exit were not checked against the swept table");
    install_loop_program();
    settle();
    restart_at(loop_start());
    wait_cycles(300);
    watch(0);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      error("BIST result lost on leaving mbist mode");
  endtask

  task automatic run_ring();
    bit [31:0] value;
    bit [31:0] answer;
    bit        status;

    probe_ready_mode = 2;
    power_up();

    // reset values, read during the sweep
    ring_expect(REG_CONTROL, 32'd3, "CONTROL reset value");
    ring_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset value");
    ring_expect(REG_LOOKUP_COUNT, 32'd0, "LOOKUP_COUNT reset value");
    ring_expect(REG_PROBE_COUNT, 32'd0, "PROBE_COUNT reset value");
    first_redirect(park_address(), 6'd60);
    fetch_mode = 1;
    wait_cycles(40);

    // quiet block: no lookups, no probes, no updates
    set_control(1'b0, 1'b0);
    wait_cycles(100);
    set_control(1'b0, 1'b0);
    ring_write(REG_CONTROL, 32'hffff_fffc);
    ring_expect(REG_CONTROL, 32'd0, "CONTROL upper bits");
    ring_write(REG_BIST_STATUS, 32'hffff_ffff);
    ring_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS is read only");
    for (int word = 2; word <= 6; word++) begin
      value = {$urandom} | 32'h8000_0001;
      ring_write(9'(word), value);
      ring_expect(9'(word), value, $sformatf("counter %0d write and read back", word));
    end
    foreach (value[bit_index]) begin
      if (bit_index % 4 == 0) begin
        ring_write(REG_HIT_COUNT, 32'd1 << bit_index);
        ring_expect(REG_HIT_COUNT, 32'd1 << bit_index, "HIT_COUNT walking one");
      end
    end
    for (int word = 7; word < 512; word += 73) begin
      ring_write(9'(word), 32'hdead_beef);
      ring_expect(9'(word), 32'd0, $sformatf("unused address %h", word));
    end

    // packets for other nodes pass unchanged, under back-pressure
    ring_ready_mode = 2;
    for (int packet = 0; packet < 24; packet++) begin
      bit [6:0] other;
      other = 7'($urandom);
      if (other == NODE_ID)
        other = other + 7'd1;
      ring_access(1'($urandom), {other, 9'($urandom)}, $urandom, 1'($urandom), answer, status);
    end
    // a burst for this node and others mixed
    for (int packet = 0; packet < 12; packet++) begin
      ring_packet_number++;
      ring_send_queue.push_back('{write: 1'b0, status: 1'($urandom), addr: {(packet % 3 == 0) ? NODE_ID : 7'h02, 9'd0},
                                  data: $urandom, number: ring_packet_number, taken_cycle: 0, core_reset_at_take: 0});
    end
    wait_ring_cycles(150);
    if (ring_send_queue.size() != 0 || ring_flight.size() != 0)
      error("ring burst not drained under back-pressure");
    ring_answers.delete();
    ring_ready_mode = 1;

    // counters follow events: probes and table writes counted exactly
    ring_write(REG_PROBE_COUNT, 32'h0000_fff8);
    ring_write(REG_TABLE_WRITE_COUNT, 32'h0000_fffc);
    ring_write(REG_LOOKUP_COUNT, 32'hffff_fff0);
    ring_write(REG_HIT_COUNT, 32'h0000_fff0);
    ring_write(REG_HIT_RECORD_COUNT, 32'h0000_fff0);
    begin
      int unsigned probes_before;
      int unsigned model_writes;
      bit [31:0]   lookups;
      bit [31:0]   hits;
      bit [31:0]   records;
      probes_before = probes_seen;
      model_writes = board.tables.way_writes;
      set_control(1'b1, 1'b1);
      install_loop_program();
      settle();
      restart_at(loop_start());
      wait_cycles(600);
      restart_at(park_address());
      wait_cycles(300);
      set_control(1'b0, 1'b0);
      wait_cycles(150);
      ring_expect(REG_PROBE_COUNT, 32'h0000_fff8 + probes_seen - probes_before, "PROBE_COUNT against probes seen");
      ring_expect(REG_TABLE_WRITE_COUNT, 32'h0000_fffc + board.tables.way_writes - model_writes, "TABLE_WRITE_COUNT against the model");
      ring_read(REG_LOOKUP_COUNT, lookups);
      ring_read(REG_HIT_COUNT, hits);
      ring_read(REG_HIT_RECORD_COUNT, records);
      if (lookups < 600 || lookups > 3000)
        error($sformatf("LOOKUP_COUNT did not wrap as expected: %h", lookups));
      if (hits < 32'h0001_0000 || hits > 32'h0000_fff0 + lookups + 16)
        error($sformatf("HIT_COUNT %h after counting from fff0", hits));
      if (records < 32'h0001_0000 || records > hits)
        error($sformatf("HIT_RECORD_COUNT %h after counting from fff0, HIT_COUNT %h", records, hits));
    end
    set_control(1'b1, 1'b1);

    // core in reset: this node answers at once with zero and status
    fork
      hold_reset_cycles(300);
      begin
        wait_cycles(40);
        for (int packet = 0; packet < 4; packet++) begin
          ring_access(1'(packet), {NODE_ID, 9'(packet)}, 32'h5555_0000 + packet, 1'b0, answer, status);
          if (!(status && answer == 32'd0))
            error($sformatf("access %0d during core reset answered status %b data %h", packet, status, answer));
        end
        ring_access(1'b1, {7'h01, 9'h3}, 32'h7777_0000, 1'b1, answer, status);
      end
    join
    first_redirect(park_address(), 6'd1);
    ring_expect(REG_CONTROL, 32'd3, "CONTROL after core reset");
    wait_cycles(100);
  endtask

  task automatic run_window();
    bit [5:0]  oldest;
    bit [31:0] lookups_first;
    bit [31:0] lookups_second;

    probe_ready_mode = 2;
    power_up();
    first_redirect(park_address(), 6'd62);
    fetch_mode = 1;
    install_loop_program();
    settle();
    restart_at(loop_start());
    watch(1);
    wait_cycles(100);

    // queue full with 32 live entries: the oldest live id is named
    watch(0);
    fetch_mode = 0;
    wait_cycles(200);
    if (board.live.size() != LIVE_WINDOW || received.size() != NAMING_WINDOW)
      error($sformatf("%0d live entries and %0d nameable ones after a long run, expected %0d and %0d",
                      board.live.size(), received.size(), LIVE_WINDOW, NAMING_WINDOW));
    ring_read(REG_LOOKUP_COUNT, lookups_first);
    wait_cycles(100);
    ring_read(REG_LOOKUP_COUNT, lookups_second);
    if (lookups_first != lookups_second)
      error("lookups go on with the queue full");
    oldest = received[0].id;
    if (oldest != board.live[0].id)
      error($sformatf("oldest nameable id %0d is not the oldest live id %0d", oldest, board.live[0].id));
    redirect_queue.push_back('{id: oldest, target: code_address(TAG_CODE, 20, 0)});
    wait_redirects();
    wait_restart_done();
    $display("bench: redirect to the oldest live id %0d, latency %0d", oldest, board.last_redirect_latency);
    fetch_mode = 1;
    wait_cycles(100);

    // fetch holds younger entries when the redirect's next id arrives
    for (int trial = 0; trial < 4; trial++) begin
      int back;
      fetch_mode = 0;
      wait_cycles(50);
      back = (trial == 3) ? 8 : trial + 1;
      redirect_queue.push_back('{id: received[received.size() - 1 - back].id, target: code_address(TAG_CODE, 25 + trial, 0)});
      wait_redirects();
      wait_restart_done();
      $display("bench: fetch held %0d entries after the redirect's entry arrived", fetch_buffer.size());
      fetch_mode = 1;
      wait_cycles(50);
    end

    // fetch has consumed the named id: it still drops the younger ones
    fetch_mode = 1;
    wait_cycles(50);
    fetch_mode = 0;
    wait_cycles(50);
    redirect_queue.push_back('{id: received[received.size() - 6].id, target: code_address(TAG_CODE, 33, 0)});
    wait_redirects();
    wait_restart_done();

    // an entry pushed out of the window by entries that an override then
    // discards does not come back: a redirect naming it is dropped
    begin
      bit [5:0] first_id;
      bit [5:0] branch_id;
      int       found;
      int unsigned dropped_before;
      longint   since;
      since = cycle;
      restart_and_name(loop_start(), first_id);
      received_after_task(code_address(TAG_CODE, 20, 0), since, found);
      branch_id = received[found].id;
      wait_cycles(20);
      override_queue.push_back('{id: branch_id, slot: 3'd3, taken: 1'b0});
      wait_redirects();
      wait_restart_done();
      wait_cycles(3);
      dropped_before = board.redirects_dropped;
      redirect_queue.push_back('{id: first_id, target: code_address(TAG_CODE, 35, 0)});
      wait_redirects();
      if (board.redirects_dropped != dropped_before + 1)
        error($sformatf("id %0d came back into the live window after a discard", first_id));
      wait_cycles(40);
    end

    // an override naming the oldest nameable entry with fetch at full rate
    begin
      int found;
      int unsigned corrected_before;
      bit [5:0] named;
      longint   since;
      since = cycle;
      restart_and_name(loop_start(), named);
      received_after_task(code_address(TAG_CODE, 20, 0), since, found);
      named = received[found].id;
      while (received.size() > 0 && received[0].id != named)
        @(negedge clk);
      corrected_before = board.overrides_corrected;
      $display("bench: override naming id %0d with %0d newer entries sent", named,
               board.live.size() - 1 - board.live_position(named));
      override_queue.push_back('{id: named, slot: 3'd3, taken: 1'b0});
      wait_redirects();
      wait_restart_done();
      if (board.overrides_corrected == corrected_before)
        error("override of the oldest nameable entry not seen as disagreeing by the model");
      wait_cycles(40);
    end

    // full rate again: no credit was lost
    fetch_mode = 1;
    wait_cycles(60);
    entry_gap_max = 0;
    last_entry_cycle = cycle;
    entries_in_window = 0;
    track_gaps = 1;
    wait_cycles(200);
    track_gaps = 0;
    if (entries_in_window < 190)
      error($sformatf("only %0d entries in 200 cycles after the credit cases", entries_in_window));
  endtask

  // random branch in sets 40 to 89 of the code region: jumps of every width, far
  // jumps through the full-target table, and calls to four small functions
  task automatic install_random_branch();
    address_t pc;
    address_t target;
    int       choice;
    pc = code_address(TAG_CODE, 40 + $urandom % 50, $urandom % 8);
    choice = $urandom % 10;
    if (choice < 6) begin
      target = code_address(TAG_CODE, $urandom % 90, $urandom % 8);
      install(pc, target, ($urandom % 2) ? KIND_JUMP : KIND_CONDITIONAL);
    end
    else if (choice < 8) begin
      install(pc, far_block($urandom % 4), KIND_JUMP);
    end
    else begin
      install(pc, code_address(TAG_CODE, 92 + 2 * ($urandom % 4), 0), KIND_CALL);
    end
  endtask

  function address_t far_block(int number);
    return pattern_address(23'h1c0 + 23'(number), TAG_FAR + 12'(number), 16 * number + 3, 0);
  endfunction

  // with +overlap a request may follow the last one before its restart is seen
  function bit requests_quiet();
    return redirect_queue.size() == 0 && override_queue.size() == 0 && received.size() > 8
           && (overlap || (board.restart == RESTART_NONE && !board.resend_pending));
  endfunction

  task automatic run_mixed();
    longint redirected [bit [5:0]];
    overlap = $test$plusargs("overlap");
    power_up();
    first_redirect(park_address(), 6'($urandom));
    fetch_mode = 1;
    probe_ready_mode = 2;
    install_loop_program();

    // functions with a return at slot 3, and far blocks that jump back to the loop
    for (int number = 0; number < 4; number++) begin
      install(code_address(TAG_CODE, 92 + 2 * number, 3), '0, KIND_RETURN);
      install(far_block(number) | 46'd5, code_address(TAG_CODE, 10 * number, 0), KIND_JUMP);
    end
    for (int branch = 0; branch < 40; branch++)
      install_random_branch();
    settle();
    restart_at(loop_start());
    watch(1);

    for (int step = 0; step < 400; step++) begin
      int choice;
      wait_cycles(overlap ? 1 + $urandom % 4 : 2 + $urandom % 12);
      choice = $urandom % 100;
      if (choice < 8) begin
        fetch_mode = $urandom % 3;
        watch(1);
      end
      else if (choice < 30 && requests_quiet()) begin
        bit [5:0] id;
        if ($urandom % 10 == 0)
          id = newest_received_id() + 6'(10 + $urandom % 10);
        else
          id = received[received.size() - 1 - $urandom % (received.size() < 20 ? received.size() : 20)].id;
        redirect_queue.push_back('{id: id, target: code_address(TAG_CODE, $urandom % 90, $urandom % 8)});
        redirected[id] = cycle;
      end
      else if (choice < 55 && requests_quiet()) begin
        bit [5:0] id;
        if ($urandom % 10 == 0)
          id = newest_received_id() + 6'(10 + $urandom % 10);
        else
          id = received[received.size() - 1 - $urandom % (received.size() < 20 ? received.size() : 20)].id;
        // the predictor sends no override for an entry that a redirect has named
        foreach (received[index])
          if (received[index].id == id && redirected.exists(id) && received[index].passed <= redirected[id])
            id = newest_received_id() + 6'd12;
        override_queue.push_back('{id: id, slot: 3'($urandom), taken: 1'($urandom)});
      end
      else if (choice < 75) begin
        install_random_branch();
      end
    end
    fetch_mode = 1;
    watch(1);
    wait_redirects();
    settle();
    watch(0);
  endtask

  // 128 blocks that each leave at slot 7 for the next, every block in a line
  // of its own, so that the prefetcher has a line to offer for every entry
  function address_t chain_block(int step);
    int position;
    position = step % CHAIN_BLOCKS;
    return code_address(TAG_CHAIN + 12'(position / 32), 8 * (position % 32) + 1 + position / 32, 0);
  endfunction

  task automatic install_line_chain();
    for (int step = 0; step < CHAIN_BLOCKS; step++)
      install(chain_block(step) | 46'd7, chain_block(step + 1), KIND_JUMP);
  endtask

  // The queue's send count between two edges, from the entries on the east
  // port. An entry shown there has advanced it already. A restart moves it at
  // the next entry sent, whose id lies within 32 of the count.
  function bit [6:0] queue_count();
    bit [6:0] entry;
    if (fq_valid !== 1'b1 || core_in_reset || in_mbist)
      return sent_count;
    entry = sent_count + 7'(signed'(6'(fq_id - sent_count[5:0])));
    return entry + 7'd1;
  endfunction

  // the send count times a request to the window's position
  task automatic wait_send_count(bit [6:0] count);
    for (int waited = 0; queue_count() != count; waited++) begin
      if (waited > 1000) begin
        error($sformatf("queue count %0d not reached", count));
        return;
      end
      if (btb_read_position_pkg::bound && btb_read_position_pkg::send_count == count)
        error($sformatf("queue count %0d reached at cycle %0d, ahead of the east port's count", count, cycle));
      @(negedge clk);
    end
    if (btb_read_position_pkg::bound && btb_read_position_pkg::send_count != count)
      error($sformatf("queue count %0d at the east port, %0d in the queue", count, btb_read_position_pkg::send_count));
  endtask

  function int received_position(bit [5:0] id);
    for (int index = received.size() - 1; index >= 0; index--)
      if (received[index].id == id)
        return index;
    return -1;
  endfunction

  // A redirect or override taken while the prefetcher is behind the window.
  // The probe link is held until the entry at the read position has left the
  // window, and the request names the entry two counts past count 64 or 128,
  // so that the kept entries lie on both sides of a wrap of the ids, or of the
  // ids and the counts. Fetch then stops, so that no kept entry leaves the
  // window before it is probed.
  task automatic run_behind(bit fresh = 1);
    string wanted [$];

    // after another run, a core reset in place of the power-up
    if (fresh)
      power_up();
    else
      hold_reset_cycles(8);
    first_redirect(park_address(), 6'd7);
    fetch_mode = 1;
    install_line_chain();
    settle();

    for (int trial = 0; trial < 4; trial++) begin
      string       request;
      bit          override;
      int          wrap;
      int          position;
      bit [5:0]    named;
      int unsigned errors_before;
      override = trial % 2;
      request = override ? "override" : "redirect";
      wrap = trial < 2 ? 64 : 128;
      fetch_mode = 1;
      probe_ready_mode = 1;
      restart_at(chain_block(32 * trial + 5));
      errors_before = bench_errors + board.errors;
      wait_cycles(80);
      wait_send_count(7'(wrap - 48));
      probe_ready_mode = 0;
      wait_send_count(7'(wrap + 6));
      named = 6'(wrap + 2);
      position = received_position(named);
      if (position < 0) begin
        error($sformatf("behind trial %0d: id %0d not received", trial, named));
        continue;
      end
      if (override)
        override_queue.push_back('{id: named, slot: 3'd7, taken: 1'b0});
      else
        redirect_queue.push_back('{id: named, target: park_address() + 46'(trial * 4096)});
      wait_redirects();
      fetch_mode = 0;
      wait_cycles(4);
      probe_ready_mode = 1;
      wait_cycles(160);
      $display("bench: behind trial %0d, %s across count %0d: %0d errors", trial, request, wrap,
               bench_errors + board.errors - errors_before);
    end
    fetch_mode = 1;
    restart_at(chain_block(0));
    wait_cycles(100);

    wanted = '{"redirect across the id wrap", "override across the id wrap",
               "redirect across the count wrap", "override across the count wrap"};
    require_cases(behind_cases, wanted, "restart with the prefetcher behind the window");
  endtask

  // prefetch_enable rises in the cycle after a redirect or an override taken
  // while it was low. The live entries were all written while it was low, each
  // in a line of its own. The ports do not give the edge of the change, so the
  // request is timed from the edge at which the ring port took the CONTROL
  // write, which the request synchronizer confirms where it is bound.
  task automatic run_resume(bit fresh = 1);
    string wanted [$];

    // after another run, a core reset in place of the power-up
    if (fresh)
      power_up();
    else
      hold_reset_cycles(8);
    first_redirect(park_address(), 6'd9);
    fetch_mode = 1;
    install_line_chain();
    settle();

    for (int trial = 0; trial < 4; trial++) begin
      string       request;
      string       offer;
      bit          override;
      bit          offered;
      int unsigned errors_before;
      override = trial % 2;
      offered = trial >= 2;
      request = override ? "override" : "redirect";
      offer = "no probe";
      if (offered)
        offer = "a probe";
      fetch_mode = 1;
      probe_ready_mode = 1;
      restart_at(chain_block(32 * trial + 9));
      errors_before = bench_errors + board.errors;
      wait_cycles(60);

      // an offer that waits on the probe link through the fall and the rise
      if (offered)
        probe_ready_mode = 0;
      set_control(1'b1, 1'b0);
      wait_cycles(60);
      fetch_mode = 0;
      wait_cycles(30);

      node_write_cycle = -1;
      fork
        set_control(1'b1, 1'b1);
        begin
          bit [5:0] named;
          for (int waited = 0; node_write_cycle < 0; waited++) begin
            if (waited > 400) begin
              error($sformatf("resume trial %0d: the ring port never took the CONTROL write", trial));
              break;
            end
            @(negedge clk);
          end
          while (cycle < node_write_cycle + CONTROL_DUE_CYCLES)
            @(negedge clk);
          if (btb_read_position_pkg::bound && !btb_read_position_pkg::control_due)
            error($sformatf("resume trial %0d: the CONTROL write is not due %0d cycles after the ring port took it",
                            trial, CONTROL_DUE_CYCLES));
          named = received[received.size() - 3].id;
          if (override)
            override_queue.push_back('{id: named, slot: 3'd7, taken: 1'b0});
          else
            redirect_queue.push_back('{id: named, target: park_address() + 46'(trial * 4096 + 2048)});
          wait_redirects();
        end
      join
      probe_ready_mode = 1;
      fetch_mode = 1;

      // a queue's worth of entries, after which every entry is required
      wait_cycles(250);
      $display("bench: resume trial %0d, %s with %s offered: %0d errors", trial, request, offer,
               bench_errors + board.errors - errors_before);
    end

    wanted = '{"redirect with no probe offered", "override with no probe offered",
               "redirect with a probe offered", "override with a probe offered"};
    require_cases(resume_cases, wanted, "enable rising after a rewind taken while it was low");
  endtask

  task automatic run_xcheck();
    power_up();
    first_redirect(park_address(), 6'd3);
    fetch_mode = 1;
    install_loop_program();
    update_spacing = 4;
    steady_updates = 1;
    wait_cycles(200);
    restart_at(loop_start());
    probe_ready_mode = 2;
    wait_cycles(600);
    fetch_mode = 2;
    ring_expect(REG_CONTROL, 32'd3, "CONTROL");
    wait_cycles(400);
    fetch_mode = 0;
    wait_cycles(300);
    if (!xcheck_armed)
      error("four-state check never armed");
  endtask

  // main

  initial begin : sequencer
    int seed;
    int unsigned watchdog_cycles;

    board = new();
    cycle = 0;
    ring_cycle = 0;
    bench_errors = 0;
    hold_requests = 0;
    update_spacing = 1;
    last_update_transfer = 0;
    updates_accepted = 0;
    redirects_accepted = 0;
    overrides_accepted = 0;
    last_redirect_cycle = 0;
    last_override_cycle = 0;
    fetch_mode = 1;
    flush_cycle = -10;
    credits_owed = 0;
    entries_sent = 0;
    credits_returned = 0;
    last_entry_cycle = 0;
    entry_gap_max = 0;
    track_gaps = 0;
    entries_in_window = 0;
    watch(0);
    probe_ready_mode = 1;
    probes_seen = 0;
    steady_updates = 0;
    steady_count = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    mbist_entry_cycle = 0;
    mbist_exit_cycle = 0;
    core_in_reset = 1;
    in_mbist = 0;
    awaiting_ready = 0;
    xcheck_armed = 0;
    ready_rise_cycle = 0;
    core_reset_change_ring_cycle = 0;
    ring_packet_number = 0;
    ring_ready_mode = 1;
    ring_head_wait = 0;
    ring_reset_cycle = 0;
    ring_release_cycle = -1;
    ring_packets_out = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    redir_valid = 1'b0;
    redir_target = '0;
    redir_id = '0;
    upd_valid = 1'b0;
    upd_pc = '0;
    upd_target = '0;
    upd_type = '0;
    upd_taken = 1'b0;
    ovr_valid = 1'b0;
    ovr_id = '0;
    ovr_slot = '0;
    ovr_taken = 1'b0;
    fq_credit = 1'b0;
    pf_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_status = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    ring_node_id = NODE_ID;
    next_fq_credit = fq_credit;
    next_redir_valid = redir_valid;
    next_redir_id = redir_id;
    next_redir_target = redir_target;
    next_ovr_valid = ovr_valid;
    next_ovr_id = ovr_id;
    next_ovr_slot = ovr_slot;
    next_ovr_taken = ovr_taken;
    next_upd_valid = upd_valid;
    next_upd_pc = upd_pc;
    next_upd_target = upd_target;
    next_upd_type = upd_type;
    next_upd_taken = upd_taken;
    next_pf_ready = pf_ready;
    next_ring_in_valid = ring_in_valid;
    next_ring_in_write = ring_in_write;
    next_ring_in_status = ring_in_status;
    next_ring_in_addr = ring_in_addr;
    next_ring_in_data = ring_in_data;
    next_ring_out_ready = ring_out_ready;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    bist_start = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    quiet_inputs = $test$plusargs("quiet_inputs");
    if ($value$plusargs("full_target_depth=%d", board.tables.full_depth))
      $display("bench: model full-target table of %0d entries", board.tables.full_depth);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "half": run_half();
      "redirect": run_redirect();
      "override": run_override();
      "update": run_update();
      "reset": run_reset();
      "mbist": run_mbist();
      "ring": begin
        run_ring();
        run_resume(0);
      end
      "window": begin
        run_window();
        run_behind(0);
      end
      "mixed": run_mixed();
      "behind": run_behind();
      "resume": run_resume();
      "xcheck": run_xcheck();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin : watchdog
    int unsigned limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 40000;
    #(limit * 1.25);
    $display("BENCH FAIL watchdog: %s still running after %0d ns", test_name, limit * 1.25);
    $fatal(1, "watchdog");
  end

endmodule
