// Carry-save form of f * E3 - 256 * e12 - 1 for the position class, modulo 2^25.
module class_tree (
  input  logic [7:0]  fraction,
  input  logic [15:0] core [2],       // 3x3 sum in carry-save form
  input  logic [11:0] seed,
  output logic [24:0] reduced [3]
);

  logic [24:0] rows [17];

  for (genvar k = 0; k < 8; k++) begin : g_bit
    assign rows[2*k] = fraction[k] ? 25'(core[0]) << k : 25'd0;
    assign rows[2*k+1] = fraction[k] ? 25'(core[1]) << k : 25'd0;
  end

  // The complement is -256 * e12 - 1.
  assign rows[16] = ~25'({seed, 8'd0});

  carry_save_tree #(
    .ROWS    (17),
    .WIDTH   (25),
    .OUTPUTS (3)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
