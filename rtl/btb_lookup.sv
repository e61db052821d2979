module btb_lookup
  import btb_pkg::*;
(
  input  logic             clk,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             bist_mode,
  input  logic             predict_enable,

  // ways
  output logic             way_clk,
  output logic [7:0]       way_enable,
  output logic [7:0]       way_write,
  output logic [7:0]       way_address,
  output logic [42:0]      way_write_data,
  input  logic [5:0][31:0] narrow_read_data,
  input  logic [1:0][63:0] wide_read_data,

  // full-target table
  output logic [45:0]      lookup_pc,
  input  logic             target_match,
  input  logic [2:0]       target_slot,
  input  logic [1:0]       target_type,
  input  logic [45:0]      target_address,

  // return stack
  output logic             lookup_valid,
  output logic             lookup_reprobe,
  input  logic [45:0]      return_address,
  input  logic             return_empty,

  // restarts and override lookups from the queue
  input  logic             redirect,
  input  logic [45:0]      redirect_target,
  input  logic             reprobe_start,
  input  logic [45:0]      reprobe_pc,
  input  logic [7:0]       reprobe_slots,
  input  logic             override_accept,
  input  logic             reprobe_done,
  input  logic             space,
  output logic [1:0]       lookups_in_flight,

  // table writes
  input  logic             write_request,
  input  logic [7:0]       write_set,
  input  logic [7:0]       write_ways,
  input  logic [7:0]       write_reads,
  input  logic [42:0]      write_data,
  output logic             write_take,
  output logic             write_cancel,

  // stage R
  output logic             pred_valid,
  output logic             pred_reprobe,
  output logic [45:0]      pred_start,
  output logic [2:0]       pred_end_slot,
  output logic             pred_taken,
  output logic             pred_push,
  output logic             pred_pop,
  output logic [45:0]      pred_return,
  output logic [7:0]       pred_hit_ways,

  output logic             count_lookup,
  output logic             count_hit,
  output logic             busy
);

  // command for the ways in this cycle
  logic        cmd_loop;
  logic        cmd_alt;
  logic        cmd_write;
  logic        alt_stream;
  logic [7:0]  write_set_q;
  logic [7:0]  write_ways_q;
  logic [7:0]  write_reads_q;
  logic [42:0] write_data_q;

  // stage L
  logic        lookup_read;
  logic [7:0]  lookup_slots;

  // stream and override state
  logic        resume_valid;
  logic [45:0] alt_pc;
  logic [7:0]  alt_slots;
  logic [1:0]  hold;

  // way read data
  logic [7:0][42:0] entry;

  always_comb begin
    for (int way = 0; way < 6; way++) begin
      entry[way] = {11'd0, narrow_read_data[way]};
    end
    entry[6] = wide_read_data[0][42:0];
    entry[7] = wide_read_data[1][42:0];
  end

  // compare
  // way data of a cycle without a read is unknown in simulation, so every use
  // of it is and-ed with the registered lookup_read.
  logic [11:0]     lookup_tag;
  logic [45:0]     sequential_pc;
  logic [8:0]      source_hit;
  logic [8:0][2:0] source_slot;

  assign lookup_tag = partial_tag(lookup_pc);
  assign sequential_pc = {lookup_pc[45:3] + 43'd1, 3'b000};
  always_comb begin
    source_slot[0] = target_slot;
    source_hit[0] = target_match & lookup_read & lookup_slots[target_slot];
    for (int way = 0; way < 8; way++) begin
      source_slot[way+1] = entry[way][ENTRY_SLOT +: 3];
      source_hit[way+1] = entry[way][ENTRY_VALID] & lookup_read & lookup_slots[source_slot[way+1]]
                          & (entry[way][ENTRY_TAG +: 12] == lookup_tag);
    end
  end

  // first hit by slot
  // the slots of all sources are compared pairwise beside the tag compare, so
  // that only the two levels of the winner terms follow the hits. source 0 is
  // the full-target table and a lower source wins a tie.
  logic [8:0][8:0] beaten_by;
  logic [8:0]      source_wins;
  logic [7:0]      way_wins;
  logic            target_wins;
  logic            hit;
  logic [2:0]      end_slot;

  always_comb begin
    for (int source = 0; source < 9; source++) begin
      for (int other = 0; other < 9; other++) begin
        if (other < source) begin
          beaten_by[source][other] = source_slot[other] <= source_slot[source];
        end else if (other > source) begin
          beaten_by[source][other] = source_slot[other] < source_slot[source];
        end else begin
          beaten_by[source][other] = 1'b0;
        end
      end
      source_wins[source] = source_hit[source] & ~(|(source_hit & beaten_by[source]));
    end
  end

  assert property (@(posedge clk) (lookup_read === 1'b1) |-> $onehot0(source_wins));

  assign target_wins = source_wins[0];
  assign way_wins = source_wins[8:1];
  assign hit = |source_hit;

  always_comb begin
    end_slot = {3{~hit}};
    for (int source = 0; source < 9; source++) begin
      end_slot = end_slot | (source_slot[source] & {3{source_wins[source]}});
    end
  end

  // targets
  logic [7:0][45:0] way_target;
  logic [7:0][1:0]  way_type;
  logic [45:0]      return_target;

  assign return_target = return_empty ? sequential_pc : return_address;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      way_type[way] = entry[way][ENTRY_TYPE +: 2];
    end
  end

  assign way_target[0] = way_type[0] == TYPE_RETURN ? return_target : {lookup_pc[45:3], entry[0][ENTRY_SLOT +: 3]};

  for (genvar way = 1; way < 8; way++) begin : g_way_target
    localparam int WIDTH = int'(OFFSET_WIDTH[way]);
    assign way_target[way] = way_type[way] == TYPE_RETURN ? return_target
                             : {lookup_pc[45:WIDTH], entry[way][ENTRY_OFFSET +: WIDTH]};
  end

  // next address, an and-or over one-hot selects
  logic [45:0] next_pc;
  logic [1:0]  hit_type;

  always_comb begin
    next_pc = (target_address & {46{target_wins}}) | (sequential_pc & {46{~hit}});
    hit_type = target_type & {2{target_wins}};
    for (int way = 0; way < 8; way++) begin
      next_pc = next_pc | (way_target[way] & {46{way_wins[way]}});
      hit_type = hit_type | (way_type[way] & {2{way_wins[way]}});
    end
  end

  logic push;
  logic pop;

  assign push = hit & (hit_type == TYPE_CALL);
  assign pop = hit & ~target_wins & (hit_type == TYPE_RETURN) & ~return_empty;

  // macro pins
  // a redirect reaches the address pins straight from the queue's input
  // register, one mux level from the macros, which keeps its latency at four
  // cycles. a table write due in that cycle is cancelled and asked for again.
  logic       select_loop;
  logic       select_held;
  logic       lookup_issue;
  logic       write_now;
  logic [7:0] held_index;

  assign select_loop = cmd_loop & ~redirect;
  assign select_held = ~cmd_loop & ~redirect;
  assign lookup_issue = cmd_loop | cmd_alt | redirect;
  assign write_now = cmd_write & ~redirect;
  assign write_cancel = cmd_write & redirect;

  // a resumed or override lookup is issued straight from alt_pc, which also
  // drives the pins between commands so that they hold still
  assign held_index = cmd_write ? write_set_q : alt_pc[10:3];

  assign way_address = (next_pc[10:3] & {8{select_loop}})
                     | (redirect_target[10:3] & {8{redirect}})
                     | (held_index & {8{select_held}});
  assign way_enable = ({8{lookup_issue & predict_enable}}) | (write_reads_q & {8{write_now}});
  assign way_write = write_ways_q & {8{write_now}};
  assign way_write_data = write_data_q;

  // stream bookkeeping
  logic        stream_in_lookup;
  logic        loop_continues;
  logic        stream_ends;
  logic        stream_issue;
  logic        pending_valid;

  assign stream_in_lookup = lookup_valid & ~lookup_reprobe;
  assign loop_continues = cmd_loop & ~redirect & ~override_accept;
  assign stream_ends = stream_in_lookup & ~loop_continues & ~redirect & ~override_accept;
  assign stream_issue = redirect | loop_continues | (cmd_alt & alt_stream & ~redirect & ~override_accept);
  assign pending_valid = stream_ends | resume_valid;
  assign lookups_in_flight = {1'b0, pred_valid & ~pred_reprobe} + 2'(stream_in_lookup) + 2'(stream_issue);

  // next command
  logic        cmd_loop_next;
  logic        cmd_alt_next;
  logic        cmd_write_next;
  logic        alt_from_pending;
  logic        alt_from_reprobe;
  logic        hold_set;
  logic [1:0]  hold_value;

  always_comb begin
    cmd_loop_next = 1'b0;
    cmd_alt_next = 1'b0;
    cmd_write_next = 1'b0;
    alt_from_pending = 1'b0;
    alt_from_reprobe = 1'b0;
    hold_set = 1'b0;
    hold_value = 2'd3;
    if (flush) begin
      hold_set = 1'b1;
      hold_value = 2'd0;
      cmd_write_next = write_request;
    end else if (redirect) begin
      cmd_loop_next = 1'b1;
      hold_set = 1'b1;
      hold_value = 2'd2;
    end else if (override_accept) begin
      cmd_alt_next = 1'b0;
    end else if (reprobe_done) begin
      cmd_alt_next = 1'b1;
      hold_set = 1'b1;
    end else if (reprobe_start) begin
      cmd_alt_next = 1'b1;
      alt_from_reprobe = 1'b1;
      hold_set = 1'b1;
    end else if (write_request & (hold == 2'd0)) begin
      cmd_write_next = 1'b1;
    end else if (stream_issue & space) begin
      cmd_loop_next = 1'b1;
    end else if (pending_valid & ~stream_issue & space & ~(lookup_valid & lookup_reprobe)) begin
      // not while the override lookup ends, whose next address takes alt_pc
      cmd_alt_next = 1'b1;
      alt_from_pending = 1'b1;
    end
  end

  assign write_take = cmd_write_next;

  // alternative address
  // alt_pc holds the address at which a stream resumes, loaded when the stream
  // ends, and the address of an override lookup and of the stream after it.
  // the override sequence starts only once the stream state is cleared, so the
  // three never overlap.
  logic alt_load;

  assign alt_load = stream_ends | (lookup_valid & lookup_reprobe) | alt_from_reprobe;

  assert property (@(posedge clk) disable iff (flush)
    (alt_from_reprobe | (lookup_valid & lookup_reprobe)) |-> ~resume_valid & ~stream_ends);

  // stage clock gates
  // each enable is the OR of every condition under which a register behind the
  // gate may change. the command, valid and count bits change with every
  // lookup and run on the unit clock, so that each gate opens only when its
  // data registers load. the ways take their clock from the stage L gate, so
  // that the macros and lookup_pc sit on one gated net and the loop keeps its
  // skew.
  logic issue_enable;
  logic lookup_stage_enable;
  logic result_enable;
  logic issue_clk;
  logic result_clk;

  assign issue_enable = cmd_write_next;
  assign lookup_stage_enable = flush | bist_mode | lookup_issue | cmd_write;
  assign result_enable = lookup_valid | alt_from_reprobe;

  btb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  btb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_stage_enable),
    .test_enable (test_enable),
    .gated_clk   (way_clk)
  );

  btb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // commands
  always_ff @(posedge clk) begin
    cmd_loop <= cmd_loop_next;
    cmd_alt <= cmd_alt_next;
    cmd_write <= cmd_write_next;

    if (hold_set) begin
      hold <= hold_value;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end

    if (cmd_alt_next) begin
      alt_stream <= ~alt_from_reprobe;
    end
  end

  // table write operands
  always_ff @(posedge issue_clk) begin
    write_set_q <= write_set;
    write_ways_q <= write_ways;
    write_reads_q <= write_reads;
    write_data_q <= write_data;
  end

  // stage L operands
  // these load only when the ways are read or written. lookup_read keeps its
  // value after a lookup has left stage L, so a hit also needs lookup_valid
  // wherever it is used. lookup_pc loads in every cycle that its gate opens,
  // so that it needs no gate of its own below it, and counts only with
  // lookup_valid. outside a lookup it takes alt_pc, which after a resumed
  // lookup is its own value.
  always_ff @(posedge way_clk) begin
    if (flush) begin
      lookup_read <= 1'b0;
    end else begin
      lookup_read <= (redirect | ((cmd_loop | cmd_alt) & ~override_accept & ~reprobe_done)) & predict_enable;
    end
    lookup_pc <= (next_pc & {46{select_loop}})
               | (redirect_target & {46{redirect}})
               | (alt_pc & {46{select_held}});
    if (redirect) begin
      lookup_slots <= slots_from(redirect_target[2:0]);
    end else if (cmd_loop) begin
      lookup_slots <= slots_from(next_pc[2:0]);
    end else begin
      lookup_slots <= alt_stream ? slots_from(alt_pc[2:0]) : alt_slots;
    end
  end

  // stage L valid bits and stream state
  always_ff @(posedge clk) begin
    if (flush) begin
      lookup_valid <= 1'b0;
      lookup_reprobe <= 1'b0;
    end else begin
      lookup_valid <= redirect | ((cmd_loop | cmd_alt) & ~override_accept & ~reprobe_done);
      lookup_reprobe <= cmd_alt & ~alt_stream & ~redirect & ~override_accept;
    end
    if (flush | redirect | override_accept | reprobe_done) begin
      resume_valid <= 1'b0;
    end else if (alt_from_pending) begin
      resume_valid <= 1'b0;
    end else if (stream_ends) begin
      resume_valid <= 1'b1;
    end
  end

  // stage R valid and count bits
  always_ff @(posedge clk) begin
    pred_valid <= ~flush & lookup_valid & ~redirect & ~override_accept & ~reprobe_done;
    pred_hit_ways <= way_wins & {8{lookup_valid & ~lookup_reprobe & ~flush}};
    count_lookup <= ~flush & lookup_issue & predict_enable;
    count_hit <= ~flush & lookup_valid & hit;
  end

  // stage R and alternative address
  always_ff @(posedge result_clk) begin
    if (lookup_valid) begin
      pred_reprobe <= lookup_reprobe;
      pred_start <= lookup_pc;
      pred_end_slot <= end_slot;
      pred_taken <= hit;
      pred_push <= push;
      pred_pop <= pop;
      pred_return <= end_slot == 3'd7 ? sequential_pc : {lookup_pc[45:3], end_slot + 3'd1};
    end
    if (alt_load) begin
      alt_pc <= alt_from_reprobe ? reprobe_pc : next_pc;
    end
    if (alt_from_reprobe) begin
      alt_slots <= reprobe_slots;
    end
  end

  assign busy = lookup_valid | pred_valid | cmd_loop | cmd_alt | cmd_write
              | (hold != 2'd0) | (resume_valid & space) | count_lookup | count_hit;

endmodule
