module btb_fetch_queue
  import btb_pkg::*;
(
  input  logic        queue_clk,
  input  logic        test_enable,
  input  logic        core_reset,
  input  logic        running,

  // redirect
  input  logic        redir_valid,
  output logic        redir_ready,
  input  logic [45:0] redir_target,
  input  logic [5:0]  redir_id,

  // direction override
  input  logic        ovr_valid,
  output logic        ovr_ready,
  input  logic [5:0]  ovr_id,
  input  logic [2:0]  ovr_slot,
  input  logic        ovr_taken,

  // east link
  output logic        fq_valid,
  output logic [45:0] fq_start,
  output logic [2:0]  fq_end_slot,
  output logic        fq_taken,
  output logic [5:0]  fq_id,
  input  logic        fq_credit,

  // lookup
  output logic        redirect,
  output logic [45:0] redirect_target,
  output logic        reprobe_start,
  output logic [45:0] reprobe_pc,
  output logic [7:0]  reprobe_slots,
  output logic        override_accept,
  output logic        reprobe_done,
  output logic        space,
  input  logic [1:0]  lookups_in_flight,
  input  logic        pred_valid,
  input  logic        pred_reprobe,
  input  logic [45:0] pred_start,
  input  logic [2:0]  pred_end_slot,
  input  logic        pred_taken,

  // return stack
  output logic        stack_apply,
  output logic        stack_restore,
  output logic [4:0]  restore_pointer,
  output logic [5:0]  restore_depth,
  output logic [4:0]  reprobe_pointer,
  output logic [5:0]  reprobe_depth,
  input  logic [4:0]  stack_pointer,
  input  logic [5:0]  stack_depth,

  // queue macros
  output logic        fetch_read_enable,
  output logic [5:0]  fetch_read_address,
  input  logic [63:0] fetch_read_data,
  output logic        override_read,
  output logic [5:0]  override_read_address,
  input  logic [63:0] prefetch_read_data,
  output logic        queue_write_enable,
  output logic [5:0]  queue_write_address,
  output logic [63:0] queue_write_data,

  // prefetcher
  output logic [6:0]  write_count,
  output logic [6:0]  oldest_count,
  output logic        rewind,
  output logic [6:0]  rewind_count,

  output logic        restart_pending,
  output logic        busy
);

  logic flush;

  assign flush = ~running;

  // west input registers
  logic        redirect_held;
  logic [45:0] redirect_held_target;
  logic [5:0]  redirect_held_id;
  logic        override_held;
  logic [5:0]  override_held_id;
  logic [2:0]  override_held_slot;
  logic        override_held_taken;
  logic        credit_held;

  // queue state
  logic        started;
  logic [6:0]  send_count;
  logic [5:0]  live_count;
  logic        read_pending;
  logic        stage_valid;
  logic        reserve;
  logic        resend_pending;
  logic [2:0]  credits;
  logic [63:0][4:0] checkpoint_pointer;
  logic [63:0][5:0] checkpoint_depth;

  // override state
  localparam logic [1:0] OVERRIDE_IDLE = 2'd0;
  localparam logic [1:0] OVERRIDE_READ = 2'd1;
  localparam logic [1:0] OVERRIDE_WAIT = 2'd2;

  logic [1:0]  override_phase;
  logic [5:0]  override_id;
  logic [2:0]  override_slot;
  logic        override_taken;
  logic [2:0]  entry_end_slot;
  logic        entry_taken;

  // ages within the live window
  logic [5:0] send_pointer;
  logic [5:0] write_pointer;
  logic [6:0] newest_count;
  logic [5:0] newest;
  logic [5:0] redirect_distance;
  logic [5:0] override_distance;
  logic       redirect_live;
  logic       override_live;

  assign send_pointer = send_count[5:0];
  assign write_pointer = write_count[5:0];
  assign newest_count = send_count - 7'd1 + 7'(resend_pending);
  assign newest = newest_count[5:0];
  assign redirect_distance = newest - redirect_held_id;
  assign override_distance = newest - override_held_id;
  assign redirect_live = redirect_held & (~started | (redirect_distance < live_count));
  assign override_live = override_held & started & (override_distance < live_count);
  assign oldest_count = newest_count + 7'd1 - 7'(live_count);

  // requests taken at the last edge
  // the older id wins and the redirect wins a tie. the loser, and any request
  // that names an id which is not live, is dropped. a request that takes
  // effect ends an override in progress, whose younger entries are gone.
  logic       override_active;
  logic       verdict;
  logic       agree;
  logic       resend;
  logic       restart;
  logic [5:0] named_distance;
  logic       keeps_resend;
  logic [6:0] resume_count;
  logic [6:0] override_count;

  assign redirect = running & redirect_live & ~(override_live & (override_distance > redirect_distance));
  assign override_accept = running & override_live & ~redirect;
  assign redirect_target = redirect_held_target;
  assign override_active = override_phase != OVERRIDE_IDLE;

  assign verdict = running & ~redirect & ~override_accept & (override_phase == OVERRIDE_WAIT) & pred_valid & pred_reprobe;
  assign agree = (pred_end_slot == entry_end_slot) & (pred_taken == entry_taken);
  assign reprobe_done = verdict;
  assign resend = verdict & ~agree;

  assign restart = redirect | override_accept;
  assign named_distance = redirect ? redirect_distance : override_distance;
  assign keeps_resend = resend_pending & (named_distance == 6'd0);
  assign resume_count = started ? newest_count + 7'd1 - 7'(named_distance) : {1'b0, redirect_held_id + 6'd1};
  assign override_count = newest_count;

  assign override_read = override_accept;
  assign override_read_address = override_held_id;

  // override lookup from the prefetch copy
  logic [45:0] entry_start;

  assign entry_start = prefetch_read_data[45:0];
  assign reprobe_start = running & ~restart & (override_phase == OVERRIDE_READ);
  assign reprobe_pc = entry_start;
  assign reprobe_slots = slots_from(entry_start[2:0]) & slots_from(override_slot)
                       & ~(slot_decode(override_slot) & {8{~override_taken}});

  // room for one more lookup
  logic [6:0] unsent;
  logic [7:0] used;

  assign unsent = write_count - send_count;
  assign used = 8'(live_count) + 8'(unsent) + 8'(lookups_in_flight) - 8'(resend_pending);
  assign space = used < 8'd64;

  // sending
  logic        write_now;
  logic        credit_ok;
  logic        bypass;
  logic        read_issue;
  logic [6:0]  unread;
  logic        send_read;
  logic        send_stage;
  logic        to_stage;
  logic        resend_bypass;
  logic        commit;
  logic        hold_sends;
  logic [3:0]  credits_available;

  assign write_now = running & pred_valid & ~pred_reprobe & ~restart;
  assign credits_available = 4'(credits) + 4'(credit_held);
  assign credit_ok = credits_available >= (reserve ? 4'd1 : 4'd2);
  assign hold_sends = ~running | restart | resend;

  // reads run one entry ahead of the credits. a word that cannot be sent at
  // once waits in the stage register and no further read is made until the
  // stage has room, so an entry is committed only when it is sent.
  assign unread = unsent - 7'(read_pending) - 7'(stage_valid);
  assign send_stage = ~hold_sends & stage_valid & credit_ok;
  assign send_read = ~hold_sends & ~stage_valid & read_pending & credit_ok;
  assign to_stage = read_pending & ~send_read & ~hold_sends;
  assign bypass = write_now & (unsent == 7'd0) & credit_ok;
  assign read_issue = ~hold_sends & (unread != 7'd0)
                    & ~(stage_valid & ~send_stage) & ~(read_pending & ~send_read);
  assign resend_bypass = resend & (credits_available != 4'd0);
  assign commit = bypass | send_stage | send_read | resend_bypass;

  assign fetch_read_enable = read_issue;
  assign fetch_read_address = send_pointer + 6'(read_pending) + 6'(stage_valid);

  // entry writes
  assign queue_write_enable = write_now | resend;
  assign queue_write_address = resend ? override_id : write_pointer;
  assign queue_write_data = {14'd0, pred_taken, pred_end_slot, pred_start};

  // return stack moves
  assign stack_apply = write_now | verdict;
  assign stack_restore = redirect | verdict;
  assign restore_pointer = ~started ? 5'd0 : redirect ? checkpoint_pointer[redirect_held_id] : reprobe_pointer;
  assign restore_depth = ~started ? 6'd0 : redirect ? checkpoint_depth[redirect_held_id] : reprobe_depth;

  // the prefetcher moves back over discarded entries
  assign rewind = restart | resend;
  assign rewind_count = restart ? resume_count : override_count;

  // west input registers and readies
  logic redirect_taken;
  logic override_taken_now;

  assign redirect_taken = redir_valid & redir_ready;
  assign override_taken_now = ovr_valid & ovr_ready;

  // east sources
  // The east start, end slot and taken bit also serve as the stage. A word read
  // ahead of its credit is loaded there while fq_valid is low, and is sent by
  // raising fq_valid alone, so an entry from the queue macro is loaded once,
  // as one that passes by the bypass is.
  logic        load_read;
  logic        load_bypass;
  logic        load_word;
  logic        word_from_read;

  assign load_read = send_stage | send_read;
  assign load_bypass = bypass | resend_bypass;
  assign load_word = flush | read_pending | (pred_valid & (~stage_valid | resend));
  assign word_from_read = read_pending & ~resend;

  // stage clock gates
  // Each enable is taken from registered state where it can be, so that it sets
  // up ahead of the gate, and may open more often than its registers change.
  logic west_clk;
  logic write_clk;
  logic checkpoint_clk;
  logic word_clk;
  logic send_clk;
  logic west_clock_enable;
  logic write_clock_enable;
  logic checkpoint_clock_enable;
  logic send_clock_enable;
  logic request_held;

  assign request_held = redirect_held | override_held | override_active;
  assign west_clock_enable = core_reset | flush | redir_valid | ovr_valid | request_held
                           | (redir_ready ^ running) | (ovr_ready ^ running);
  assign write_clock_enable = flush | pred_valid | request_held;
  assign checkpoint_clock_enable = running & pred_valid & ~pred_reprobe;
  assign send_clock_enable = core_reset | flush | credit_held | request_held
                           | (credit_ok & (stage_valid | read_pending | pred_valid));

  btb_clock_gate u_west_gate (
    .clk         (queue_clk),
    .enable      (west_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  btb_clock_gate u_write_gate (
    .clk         (queue_clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  btb_clock_gate u_checkpoint_gate (
    .clk         (queue_clk),
    .enable      (checkpoint_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (checkpoint_clk)
  );

  btb_clock_gate u_word_gate (
    .clk         (queue_clk),
    .enable      (load_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  btb_clock_gate u_send_gate (
    .clk         (queue_clk),
    .enable      (send_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  // credit and east valid, on the unit clock
  always_ff @(posedge queue_clk) begin
    if (core_reset) begin
      credit_held <= 1'b0;
    end else begin
      credit_held <= fq_credit;
    end
    if (flush) begin
      fq_valid <= 1'b0;
    end else begin
      fq_valid <= load_read | load_bypass;
    end
  end

  always_ff @(posedge west_clk) begin
    if (core_reset) begin
      redirect_held <= 1'b0;
      override_held <= 1'b0;
      redir_ready <= 1'b0;
      ovr_ready <= 1'b0;
    end else begin
      redirect_held <= redirect_taken;
      override_held <= override_taken_now;
      redir_ready <= running;
      ovr_ready <= running;
    end
    if (redirect_taken) begin
      redirect_held_target <= redir_target;
      redirect_held_id <= redir_id;
    end
    if (override_taken_now) begin
      override_held_id <= ovr_id;
      override_held_slot <= ovr_slot;
      override_held_taken <= ovr_taken;
    end
  end

  // credits
  always_ff @(posedge send_clk) begin
    if (core_reset) begin
      credits <= 3'd5;
    end else begin
      credits <= credits + 3'(credit_held) - 3'(commit);
    end
  end

  // override phases
  always_ff @(posedge west_clk) begin
    if (flush) begin
      started <= 1'b0;
    end else if (restart) begin
      started <= 1'b1;
    end
    if (flush | redirect) begin
      override_phase <= OVERRIDE_IDLE;
    end else if (override_accept) begin
      override_phase <= OVERRIDE_READ;
    end else if (override_phase == OVERRIDE_READ) begin
      override_phase <= OVERRIDE_WAIT;
    end else if (verdict) begin
      override_phase <= OVERRIDE_IDLE;
    end
    if (override_accept) begin
      override_id <= override_held_id;
      override_slot <= override_held_slot;
      override_taken <= override_held_taken;
      reprobe_pointer <= checkpoint_pointer[override_held_id];
      reprobe_depth <= checkpoint_depth[override_held_id];
    end
    if (override_phase == OVERRIDE_READ) begin
      entry_end_slot <= prefetch_read_data[48:46];
      entry_taken <= prefetch_read_data[49];
    end
  end

  // pointers and window
  // a restart keeps only a read in flight of an entry that waits to be sent
  // again and is named by the request, since that entry is not discarded
  always_ff @(posedge write_clk) begin
    if (flush) begin
      write_count <= 7'd0;
    end else if (restart) begin
      write_count <= resume_count;
    end else if (resend) begin
      write_count <= override_count + 7'd1;
    end else if (write_now) begin
      write_count <= write_count + 7'd1;
    end
  end

  always_ff @(posedge send_clk) begin
    if (flush) begin
      live_count <= 6'd0;
      reserve <= 1'b1;
      resend_pending <= 1'b0;
      send_count <= 7'd0;
    end else if (restart) begin
      live_count <= started ? live_count - named_distance : 6'd0;
      reserve <= 1'b1;
      resend_pending <= keeps_resend;
      send_count <= keeps_resend ? send_count : resume_count;
    end else if (resend) begin
      reserve <= ~resend_bypass;
      resend_pending <= ~resend_bypass;
      send_count <= resend_bypass ? override_count + 7'd1 : override_count;
    end else if (commit) begin
      reserve <= 1'b0;
      send_count <= send_count + 7'd1;
      resend_pending <= 1'b0;
      if (~resend_pending) begin
        live_count <= live_count == 6'd32 ? 6'd32 : live_count + 6'd1;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (flush) begin
      read_pending <= 1'b0;
      stage_valid <= 1'b0;
    end else if (restart) begin
      read_pending <= 1'b0;
      stage_valid <= keeps_resend & (stage_valid | read_pending);
    end else if (resend) begin
      read_pending <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      stage_valid <= to_stage | (stage_valid & ~send_stage);
    end
  end

  always_ff @(posedge checkpoint_clk) begin
    if (write_now) begin
      checkpoint_pointer[write_pointer] <= stack_pointer;
      checkpoint_depth[write_pointer] <= stack_depth;
    end
  end

  // east output registers
  always_ff @(posedge send_clk) begin
    if (flush) begin
      fq_id <= 6'd0;
    end else if (load_read) begin
      fq_id <= send_pointer;
    end else if (load_bypass) begin
      fq_id <= resend ? override_id : write_pointer;
    end
  end

  always_ff @(posedge word_clk) begin
    if (flush) begin
      fq_end_slot <= 3'd0;
      fq_taken <= 1'b0;
    end else if (word_from_read) begin
      fq_end_slot <= fetch_read_data[48:46];
      fq_taken <= fetch_read_data[49];
    end else begin
      fq_end_slot <= pred_end_slot;
      fq_taken <= pred_taken;
    end
    fq_start <= word_from_read ? fetch_read_data[45:0] : pred_start;
  end

  assign restart_pending = redirect_held | override_held | override_active;

  // An override waiting for its lookup changes nothing here until the result
  // arrives with pred_valid, so only the read of its entry counts.
  assign busy = pred_valid | read_pending | fq_valid | (override_phase == OVERRIDE_READ) | override_held
              | redirect_held | credit_held | (redir_ready ^ running) | ((write_count != send_count) & ~stage_valid);

endmodule
