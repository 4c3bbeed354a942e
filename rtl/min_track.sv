// Running minimum of one track across the slots of a cluster.
module min_track (
  input  logic        clk_min,
  input  logic        reset,
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        candidate_valid,
  input  logic [16:0] candidate_residual,
  input  logic [4:0]  candidate_hypothesis,
  output logic [16:0] kept_residual,
  output logic [4:0]  kept_hypothesis
);

  logic        kept_valid_q;
  logic [16:0] kept_residual_q;
  logic [4:0]  kept_hypothesis_q;
  logic        replace;

  residual_compare u_compare (
    .incumbent_valid       (kept_valid_q),
    .incumbent_residual    (kept_residual_q),
    .incumbent_hypothesis  (kept_hypothesis_q),
    .challenger_valid      (candidate_valid),
    .challenger_residual   (candidate_residual),
    .challenger_hypothesis (candidate_hypothesis),
    .challenger_wins       (replace)
  );

  // Slot 0 loads its result, valid or not, so nothing of the previous
  // cluster survives.
  always_ff @(posedge clk_min) begin
    if (reset) begin
      kept_valid_q <= 1'b0;
    end else if (slot_valid & (slot_first | replace)) begin
      kept_valid_q <= candidate_valid;
    end
  end

  always_ff @(posedge clk_min) begin
    if (slot_valid & (slot_first | replace)) begin
      kept_residual_q <= candidate_residual;
      kept_hypothesis_q <= candidate_hypothesis;
    end
  end

  assign kept_residual = kept_residual_q;
  assign kept_hypothesis = kept_hypothesis_q;

endmodule
