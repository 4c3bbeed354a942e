// Least residual of each track, across the lanes of a slot and then across the slots.
module min_tree #(
  parameter int LANES = 4
) (
  input  logic                   clk_min,
  input  logic                   reset,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][16:0] lane_residual,
  input  logic [LANES-1:0][4:0]  lane_hypothesis,
  input  logic [LANES-1:0]       lane_two_photon,
  input  logic                   slot_valid,     // lane 0 carries every slot
  input  logic                   slot_first,
  input  logic                   slot_last,

  output logic                   result_valid,
  output logic [16:0]            single_residual,
  output logic [16:0]            pair_residual,
  output logic [4:0]             pair_hypothesis,
  output logic                   tree_active
);

  typedef struct packed {
    logic        valid;
    logic [16:0] residual;
    logic [4:0]  hypothesis;
  } candidate_t;

  logic slot_valid_q;
  logic slot_first_q;
  logic slot_last_q;
  logic result_valid_q;

  always_ff @(posedge clk_min) begin
    if (reset) begin
      slot_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid;
      result_valid_q <= slot_valid_q & slot_last_q;
    end
  end

  always_ff @(posedge clk_min) begin
    slot_first_q <= slot_first;
    slot_last_q <= slot_last;
  end

  // LANE STAGE
  // Every pair of lanes is compared at once and the lane that wins all its
  // compares is selected, so the stage is one compare deep.
  candidate_t [1:0] best_q;

  for (genvar t = 0; t < 2; t++) begin : g_track
    candidate_t [LANES-1:0] candidate;
    logic [LANES-1:0]       beats [LANES];    // beats[i][j]: lane i precedes lane j
    candidate_t             best;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      // Hypothesis 24 (lane 4 of the last slot at five lanes) never wins.
      assign candidate[l].valid = lane_valid[l] & (lane_two_photon[l] == 1'(t)) & (lane_hypothesis[l] < 5'd24);
      assign candidate[l].residual = lane_residual[l];
      assign candidate[l].hypothesis = lane_hypothesis[l];
      assign beats[l][l] = 1'b1;
    end

    for (genvar i = 0; i < LANES; i++) begin : g_row
      for (genvar j = i + 1; j < LANES; j++) begin : g_column
        residual_compare u_compare (
          .incumbent_valid       (candidate[j].valid),
          .incumbent_residual    (candidate[j].residual),
          .incumbent_hypothesis  (candidate[j].hypothesis),
          .challenger_valid      (candidate[i].valid),
          .challenger_residual   (candidate[i].residual),
          .challenger_hypothesis (candidate[i].hypothesis),
          .challenger_wins       (beats[i][j])
        );

        // The order is strict, so the reverse compare follows.
        assign beats[j][i] = candidate[j].valid & ~beats[i][j];
      end
    end

    always_comb begin
      best = '0;
      for (int l = 0; l < LANES; l++) begin
        if (&beats[l]) begin
          best = best | candidate[l];
        end
      end
    end

    always_ff @(posedge clk_min) begin
      best_q[t] <= best;
    end
  end

  // RUNNING MINIMUM
  min_track u_single_track (
    .clk_min              (clk_min),
    .reset                (reset),
    .slot_valid           (slot_valid_q),
    .slot_first           (slot_first_q),
    .candidate_valid      (best_q[0].valid),
    .candidate_residual   (best_q[0].residual),
    .candidate_hypothesis (best_q[0].hypothesis),
    .kept_residual        (single_residual),
    .kept_hypothesis      ()
  );

  min_track u_pair_track (
    .clk_min              (clk_min),
    .reset                (reset),
    .slot_valid           (slot_valid_q),
    .slot_first           (slot_first_q),
    .candidate_valid      (best_q[1].valid),
    .candidate_residual   (best_q[1].residual),
    .candidate_hypothesis (best_q[1].hypothesis),
    .kept_residual        (pair_residual),
    .kept_hypothesis      (pair_hypothesis)
  );

  assign result_valid = result_valid_q;

  // ACTIVITY
  assign tree_active = slot_valid | slot_valid_q | result_valid_q;

endmodule
