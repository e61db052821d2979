module btb_return_stack (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        flush,

  // stage R operation
  input  logic        pending,
  input  logic        apply,
  input  logic        push,
  input  logic        pop,
  input  logic [45:0] pred_return,

  // restore from a queue entry
  input  logic        restore,
  input  logic [4:0]  restore_pointer,
  input  logic [5:0]  restore_depth,

  // override lookup
  input  logic        reprobe_load,
  input  logic        lookup_reprobe,
  input  logic [4:0]  reprobe_pointer,
  input  logic [5:0]  reprobe_depth,

  output logic [45:0] return_address,
  output logic        return_empty,
  output logic [4:0]  pointer,
  output logic [5:0]  depth
);

  logic [31:0][45:0] stack;

  // the top two entries and the override's entry are kept in registers, so
  // that the lookup loop reads them without a 32-way multiplexer
  logic [45:0] top;
  logic [45:0] second;
  logic [45:0] reprobe_top;

  // top as the next lookup sees it
  always_comb begin
    if (lookup_reprobe) begin
      return_address = reprobe_top;
      return_empty = reprobe_depth == 6'd0;
    end else if (pending & push) begin
      return_address = pred_return;
      return_empty = 1'b0;
    end else if (pending & pop) begin
      return_address = second;
      return_empty = depth == 6'd1;
    end else begin
      return_address = top;
      return_empty = depth == 6'd0;
    end
  end

  // move
  logic [4:0] base_pointer;
  logic [5:0] base_depth;
  logic [4:0] new_pointer;
  logic [5:0] new_depth;
  logic       moved;

  assign base_pointer = restore ? restore_pointer : pointer;
  assign base_depth = restore ? restore_depth : depth;
  assign moved = restore | (apply & (push | pop));

  always_comb begin
    new_pointer = base_pointer;
    new_depth = base_depth;
    if (apply & push) begin
      new_pointer = base_pointer + 5'd1;
      new_depth = base_depth == 6'd32 ? 6'd32 : base_depth + 6'd1;
    end else if (apply & pop) begin
      new_pointer = base_pointer - 5'd1;
      new_depth = base_depth - 6'd1;
    end
  end

  // stack clock
  // every register of the stack changes only on a flush, a move or an override
  // load, which the gate's enable lists
  logic stack_enable;
  logic stack_clk;

  assign stack_enable = flush | moved | reprobe_load;

  btb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stack_enable),
    .test_enable (test_enable),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (flush) begin
      pointer <= 5'd0;
      depth <= 6'd0;
    end else begin
      pointer <= new_pointer;
      depth <= new_depth;
    end
    if (~flush & apply & push) begin
      stack[new_pointer] <= pred_return;
    end
    if (moved) begin
      top <= (apply & push) ? pred_return : stack[new_pointer];
      second <= stack[new_pointer - 5'd1];
    end
    if (reprobe_load) begin
      reprobe_top <= stack[reprobe_pointer];
    end
  end

endmodule
