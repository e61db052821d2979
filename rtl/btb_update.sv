module btb_update
  import btb_pkg::*;
(
  input  logic             update_clk,
  input  logic             test_enable,
  input  logic             core_reset,
  input  logic             bist_mode,
  output logic             running,

  // retire update
  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic [45:0]      upd_pc,
  input  logic [45:0]      upd_target,
  input  logic [1:0]       upd_type,
  input  logic             upd_taken,

  // table writes
  output logic             write_request,
  output logic [7:0]       write_set,
  output logic [7:0]       write_ways,
  output logic [7:0]       write_reads,
  output logic [42:0]      write_data,
  input  logic             write_take,
  input  logic             write_cancel,
  input  logic [5:0][31:0] narrow_read_data,
  input  logic [1:0][63:0] wide_read_data,

  // lru macro
  output logic             lru_enable,
  output logic             lru_write,
  output logic [7:0]       lru_address,
  output logic [31:0]      lru_write_data,
  input  logic [31:0]      lru_read_data,

  // full-target table
  output logic             target_write,
  output logic [45:0]      target_write_pc,
  output logic [45:0]      target_write_target,
  output logic [1:0]       target_write_type,
  output logic             target_clear,
  output logic [7:0]       target_clear_set,
  output logic [14:0]      target_clear_branch,

  // predicted-taken way hits
  input  logic [7:0]       hit_ways,
  input  logic [7:0]       hit_set,

  output logic             count_table_write,
  output logic             count_hit_recorded,
  output logic             busy
);

  function automatic logic [23:0] make_youngest(input logic [23:0] ages, input logic [7:0] way);
    logic [2:0] way_age;
    way_age = 3'd0;
    for (int index = 0; index < 8; index++) begin
      way_age = way_age | (ages[3*index +: 3] & {3{way[index]}});
    end
    for (int index = 0; index < 8; index++) begin
      if (way[index]) begin
        make_youngest[3*index +: 3] = 3'd0;
      end else if (ages[3*index +: 3] < way_age) begin
        make_youngest[3*index +: 3] = ages[3*index +: 3] + 3'd1;
      end else begin
        make_youngest[3*index +: 3] = ages[3*index +: 3];
      end
    end
  endfunction

  // sweep and run state
  logic       sweeping;
  logic [7:0] sweep_set;

  always_ff @(posedge update_clk) begin
    if (core_reset | bist_mode) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
    end else if (sweeping & write_take) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
    running <= ~core_reset & ~bist_mode & ~sweeping;
  end

  // update queue
  logic [7:0][45:0] queue_pc;
  logic [7:0][45:0] queue_target;
  logic [7:0][1:0]  queue_type;
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic             push;
  logic             pop;
  logic [3:0]       queue_count_next;

  assign push = upd_valid & upd_ready & upd_taken;
  assign queue_count_next = queue_count + 4'(push) - 4'(pop);

  always_ff @(posedge update_clk) begin
    if (~running) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      upd_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
      upd_ready <= queue_count_next != 4'd8;
    end
  end

  // queue entries
  // written only on a push, so the gates that synthesis infers for each entry
  // hang below one gate that stays closed while no update is taken
  logic entry_clk;

  btb_clock_gate u_write_gate (
    .clk         (update_clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      queue_pc[queue_tail] <= upd_pc;
      queue_target[queue_tail] <= upd_target;
      queue_type[queue_tail] <= upd_type;
    end
  end

  // head classification
  // the class of the head is registered a cycle after the head moves, and a
  // way update copies what it needs from the head and pops it at once, so that
  // the next head is classified while the victim is written.
  logic [45:0] head_pc;
  logic [45:0] head_target;
  logic [1:0]  head_type;
  logic [45:0] difference;
  logic        head_return;
  logic [7:0]  head_eligible;
  logic        class_valid;
  logic        class_full;
  logic [7:0]  class_eligible;

  assign head_pc = queue_pc[queue_head];
  assign head_target = queue_target[queue_head];
  assign head_type = queue_type[queue_head];
  assign difference = head_pc ^ head_target;
  assign head_return = head_type == TYPE_RETURN;

  always_comb begin
    head_eligible[0] = head_return;
    for (int way = 1; way < 8; way++) begin
      head_eligible[way] = head_return | ~(|(difference >> OFFSET_WIDTH[way]));
    end
  end

  always_ff @(posedge update_clk) begin
    class_valid <= running & (queue_count != 4'd0) & ~pop;
    class_full <= ~head_return & (|difference[45:25]);
    class_eligible <= head_eligible;
  end

  // update being applied
  logic [42:0] work_entry;
  logic [7:0]  work_set;
  logic [7:0]  work_eligible;

  // way update steps
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_WORD = 3'd1;
  localparam logic [2:0] STEP_WRITE_WAIT = 3'd2;
  localparam logic [2:0] STEP_WRITE = 3'd3;
  localparam logic [2:0] STEP_CHECK = 3'd4;
  localparam logic [2:0] STEP_INVALIDATE_WAIT = 3'd5;
  localparam logic [2:0] STEP_INVALIDATE = 3'd6;

  logic [2:0]  step;
  logic [2:0]  step_next;
  logic [7:0]  victim;
  logic [23:0] ages;
  logic [7:0]  valids;
  logic [7:0]  duplicates_q;

  // hit register
  logic        hit_held;
  logic [7:0]  hit_held_set;
  logic [7:0]  hit_held_way;
  logic        hit_reading;
  logic [7:0]  hit_read_set;
  logic [7:0]  hit_read_way;

  // victim from the lru word
  logic [23:0] word_ages;
  logic [7:0]  word_valids;
  logic [7:0]  invalid_eligible;
  logic [7:0]  first_invalid;
  logic [7:0]  oldest;
  logic [7:0]  victim_now;

  assign word_ages = lru_read_data[23:0];
  assign word_valids = lru_read_data[31:24];
  assign invalid_eligible = work_eligible & ~word_valids;
  assign first_invalid = invalid_eligible & ~(invalid_eligible - 8'd1);

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      oldest[way] = work_eligible[way];
      for (int other = 0; other < 8; other++) begin
        if (work_eligible[other] && (word_ages[3*other +: 3] > word_ages[3*way +: 3])) begin
          oldest[way] = 1'b0;
        end
      end
    end
  end

  assign victim_now = (|invalid_eligible) ? first_invalid : oldest;

  // duplicates found by the victim write
  logic [7:0] duplicates;
  logic [7:0][42:0] entry;

  always_comb begin
    for (int way = 0; way < 6; way++) begin
      entry[way] = {11'd0, narrow_read_data[way]};
    end
    entry[6] = wide_read_data[0][42:0];
    entry[7] = wide_read_data[1][42:0];
    for (int way = 0; way < 8; way++) begin
      duplicates[way] = (step == STEP_CHECK) & ~victim[way] & entry[way][ENTRY_VALID]
                        & (entry[way][ENTRY_TAG +: 15] == work_entry[ENTRY_TAG +: 15]);
    end
  end

  // lru port
  logic start_word;
  logic hit_merge;
  logic start_hit_read;
  logic update_in_flight;

  assign start_word = running & (step == STEP_IDLE) & class_valid & ~class_full & ~hit_reading;
  assign update_in_flight = (step == STEP_WORD) | (step == STEP_WRITE_WAIT) | (step == STEP_WRITE) | (step == STEP_CHECK);
  assign hit_merge = (step == STEP_CHECK) & hit_held & (hit_held_set == work_set);
  assign start_hit_read = running & hit_held & ~hit_reading & ~start_word
                        & (step != STEP_WRITE) & (step != STEP_CHECK)
                        & ~(update_in_flight & (hit_held_set == work_set));

  logic [23:0] merged_ages;

  assign merged_ages = make_youngest(hit_merge ? make_youngest(ages, hit_held_way) : ages, victim);

  always_comb begin
    lru_enable = 1'b0;
    lru_write = 1'b0;
    lru_address = hit_read_set;
    lru_write_data = {word_valids, make_youngest(word_ages, hit_read_way)};
    if (sweeping) begin
      lru_enable = ~core_reset & ~bist_mode;
      lru_write = 1'b1;
      lru_address = sweep_set;
      lru_write_data = {8'd0, 3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    end else if (step == STEP_CHECK) begin
      lru_enable = 1'b1;
      lru_write = 1'b1;
      lru_address = work_set;
      lru_write_data = {(valids | victim) & ~duplicates, merged_ages};
    end else if (hit_reading) begin
      lru_enable = 1'b1;
      lru_write = 1'b1;
    end else if (start_word) begin
      lru_enable = 1'b1;
      lru_address = head_pc[10:3];
    end else if (start_hit_read) begin
      lru_enable = 1'b1;
      lru_address = hit_held_set;
    end
  end

  // table write requests
  always_comb begin
    write_request = 1'b0;
    write_set = work_set;
    write_ways = victim;
    write_reads = 8'hff;
    write_data = work_entry;
    if (sweeping) begin
      write_request = ~core_reset & ~bist_mode;
      write_set = sweep_set;
      write_ways = 8'hff;
      write_data = '0;
    end else if (step == STEP_WORD) begin
      write_request = 1'b1;
      write_ways = victim_now;
    end else if (step == STEP_WRITE_WAIT) begin
      write_request = 1'b1;
    end else if (step == STEP_CHECK) begin
      write_request = |duplicates;
      write_ways = duplicates;
      write_reads = duplicates;
      write_data = '0;
    end else if (step == STEP_INVALIDATE_WAIT) begin
      write_request = 1'b1;
      write_ways = duplicates_q;
      write_reads = duplicates_q;
      write_data = '0;
    end
  end

  // steps
  always_comb begin
    step_next = step;
    pop = 1'b0;
    case (step)
      STEP_IDLE: begin
        if (start_word) begin
          step_next = STEP_WORD;
          pop = 1'b1;
        end else if (running & class_valid & class_full) begin
          pop = 1'b1;
        end
      end
      STEP_WORD: begin
        step_next = write_take ? STEP_WRITE : STEP_WRITE_WAIT;
      end
      STEP_WRITE_WAIT: begin
        if (write_take) begin
          step_next = STEP_WRITE;
        end
      end
      STEP_WRITE: begin
        step_next = write_cancel ? STEP_WRITE_WAIT : STEP_CHECK;
      end
      STEP_CHECK: begin
        if (|duplicates) begin
          step_next = write_take ? STEP_INVALIDATE : STEP_INVALIDATE_WAIT;
        end else begin
          step_next = STEP_IDLE;
        end
      end
      STEP_INVALIDATE_WAIT: begin
        if (write_take) begin
          step_next = STEP_INVALIDATE;
        end
      end
      STEP_INVALIDATE: begin
        step_next = write_cancel ? STEP_INVALIDATE_WAIT : STEP_IDLE;
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  assign target_write = running & (step == STEP_IDLE) & class_valid & class_full;
  assign target_write_pc = head_pc;
  assign target_write_target = head_target;
  assign target_write_type = head_type;
  assign target_clear = (step == STEP_WRITE) & ~write_cancel;
  assign target_clear_set = work_set;
  assign target_clear_branch = work_entry[ENTRY_TAG +: 15];

  always_ff @(posedge update_clk) begin
    if (~running) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
    if (start_word) begin
      work_entry <= {head_target[24:0] & {25{~head_return}}, head_type, head_pc[2:0], partial_tag(head_pc), 1'b1};
      work_set <= head_pc[10:3];
      work_eligible <= class_eligible;
    end
    if (step == STEP_WORD) begin
      victim <= victim_now;
      ages <= word_ages;
      valids <= word_valids;
    end
    if (step == STEP_CHECK) begin
      duplicates_q <= duplicates;
    end
    count_table_write <= running & ((step == STEP_WRITE) | (step == STEP_INVALIDATE)) & ~write_cancel;
    count_hit_recorded <= running & (hit_reading | hit_merge);
  end

  // hit register
  always_ff @(posedge update_clk) begin
    if (~running) begin
      hit_held <= 1'b0;
      hit_reading <= 1'b0;
    end else begin
      hit_reading <= start_hit_read;
      if (|hit_ways) begin
        hit_held <= 1'b1;
      end else if (start_hit_read | hit_merge) begin
        hit_held <= 1'b0;
      end
    end
    if (|hit_ways) begin
      hit_held_set <= hit_set;
      hit_held_way <= hit_ways;
    end
    if (start_hit_read) begin
      hit_read_set <= hit_held_set;
      hit_read_way <= hit_held_way;
    end
  end

  assign busy = (step != STEP_IDLE) | (queue_count != 4'd0) | hit_held | hit_reading | (|hit_ways)
              | count_table_write | count_hit_recorded | (upd_ready ^ (running & (queue_count_next != 4'd8)));

endmodule
