module btb_input_gate #(
  parameter int WIDTH = 1
) (
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] gated
);

  // one kept cell a bit, since synthesis would fold a plain and into the
  // enables of the registers behind it
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data[index]),
      .B (valid),
      .Y (gated[index])
    );
  end

endmodule
