module btb_full_target
  import btb_pkg::*;
#(
  parameter int FULL_TARGET_DEPTH = 32
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        flush,

  // lookup
  input  logic [45:0] lookup_pc,
  output logic        target_match,
  output logic [2:0]  target_slot,
  output logic [1:0]  target_type,
  output logic [45:0] target_address,

  // update
  input  logic        write_valid,
  input  logic [45:0] write_pc,
  input  logic [45:0] write_target,
  input  logic [1:0]  write_type,

  // a way write of the same branch
  input  logic        clear_valid,
  input  logic [7:0]  clear_set,
  input  logic [14:0] clear_branch
);

  function automatic int index_bits(input int depth);
    index_bits = 0;
    while ((1 << index_bits) < depth) begin
      index_bits++;
    end
  endfunction

  localparam int INDEX_BITS = index_bits(FULL_TARGET_DEPTH);
  localparam int TAG_BITS = 12 + 8 - INDEX_BITS;

  logic [FULL_TARGET_DEPTH-1:0]               entry_valid;
  logic [FULL_TARGET_DEPTH-1:0][TAG_BITS-1:0] entry_tag;
  logic [FULL_TARGET_DEPTH-1:0][2:0]          entry_slot;
  logic [FULL_TARGET_DEPTH-1:0][1:0]          entry_type;
  logic [FULL_TARGET_DEPTH-1:0][45:0]         entry_target;

  function automatic logic [TAG_BITS-1:0] full_tag(input logic [45:0] address);
    full_tag = {partial_tag(address), address[10:3+INDEX_BITS]};
  endfunction

  // read
  // every entry compares its tag in parallel with the index decode, so that
  // the match is not behind the 32-way read multiplexer in the lookup loop
  logic [INDEX_BITS-1:0]        lookup_index;
  logic [TAG_BITS-1:0]          lookup_key;
  logic [FULL_TARGET_DEPTH-1:0] entry_match;

  assign lookup_index = lookup_pc[3 +: INDEX_BITS];
  assign lookup_key = full_tag(lookup_pc);

  always_comb begin
    for (int index = 0; index < FULL_TARGET_DEPTH; index++) begin
      entry_match[index] = entry_valid[index] & (entry_tag[index] == lookup_key) & (lookup_index == INDEX_BITS'(index));
    end
  end

  assign target_match = |entry_match;
  assign target_slot = entry_slot[lookup_index];
  assign target_type = entry_type[lookup_index];
  assign target_address = entry_target[lookup_index];

  // write and clear
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] clear_index;
  logic                  clear_hit;

  assign write_index = write_pc[3 +: INDEX_BITS];
  assign clear_index = clear_set[INDEX_BITS-1:0];
  logic                  clear_match;
  logic                  clear_found;

  assign clear_match = entry_valid[clear_index]
                     & (entry_tag[clear_index] == {clear_branch[11:0], clear_set[7:INDEX_BITS]})
                     & (entry_slot[clear_index] == clear_branch[14:12]);
  assign clear_hit = clear_valid & clear_match;

  // clear compare a cycle ahead
  // The update unit holds the clear's set and branch from the cycle before its
  // clear request, and no write or clear reaches the table in between, so the
  // registered compare equals the one at the clear and keeps the entry read-out
  // off the gate's enable.
  always_ff @(posedge clk) begin
    clear_found <= clear_match;
  end

  assert property (@(posedge clk) disable iff (flush) clear_valid |-> clear_found == clear_match);

  // table clock
  // the entries change only on a flush, a write or a clear that finds its
  // branch, so the gates that synthesis infers for each entry hang below one
  // gate that stays closed in every other cycle
  logic table_enable;
  logic table_clk;

  assign table_enable = flush | write_valid | (clear_valid & clear_found);

  btb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (flush) begin
      entry_valid <= '0;
    end else begin
      if (clear_hit) begin
        entry_valid[clear_index] <= 1'b0;
      end
      if (write_valid) begin
        entry_valid[write_index] <= 1'b1;
      end
    end
    if (write_valid) begin
      entry_tag[write_index] <= full_tag(write_pc);
      entry_slot[write_index] <= write_pc[2:0];
      entry_type[write_index] <= write_type;
      entry_target[write_index] <= write_target;
    end
  end

endmodule
