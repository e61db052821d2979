module btb_regfile_64x64 #(
  parameter bit READ_CLOCK = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_check,
  output logic        bist_mismatch
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // mbist input multiplexers
  assign macro_read_enable = bist_active ? bist_read_enable : read_enable;
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = bist_active ? bist_write_enable : write_enable;
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? {64{bist_data}} : write_data;

  // macro clocks
  // With READ_CLOCK set the write port has a gate of its own and the read port's
  // gate opens for a read alone, so that the read data holds from one read to
  // the next. A write edge on the read clock would leave it undefined.
  logic read_clk;
  logic write_clk;

  btb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable | (macro_write_enable & ~READ_CLOCK)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  if (READ_CLOCK) begin : g_write_clock
    btb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (macro_write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end else begin : g_shared_clock
    assign write_clk = read_clk;
  end

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // compare against the background pattern
  assign bist_mismatch = bist_check & (read_data != {64{bist_expect}});

endmodule
