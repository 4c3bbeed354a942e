// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic reset_n_sync;

  // Assertion and release both pass the two flops, so every flop of the
  // domain sees the reset change at the same edge.
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (reset_n_pin),
    .data_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
