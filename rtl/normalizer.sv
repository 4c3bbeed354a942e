// Cluster normalization, admission and the slot schedule of the lanes.
module normalizer #(
  parameter int LANES = 4,
  parameter int SLOTS = (24 + LANES - 1) / LANES
) (
  input  logic               clk_norm,
  input  logic               reset,

  input  logic               ra_valid,
  input  logic [319:0]       ra_data,
  output logic               ra_take,
  input  logic               credit_available,

  input  logic               cfg_enable,
  input  logic [152:0]       cfg_bin_edges,
  input  logic [7:0]         cfg_frac_center,
  input  logic [7:0]         cfg_frac_edge,

  input  logic               tpl_request,
  input  logic               tpl_commit,
  input  logic [2:0]         tpl_lane,
  input  logic [7:0]         tpl_word,
  output logic               tpl_done,

  output logic [199:0]       window,
  output logic [20:0]        sum_squares,
  output logic [2:0]         residual_shift,

  output logic [LANES-1:0]   issue_read,
  output logic [LANES-1:0]   issue_access,
  output logic               issue_write,
  output logic [7:0]         issue_address,
  output logic [LANES-1:0]   issue_flip,
  output logic [2:0]         issue_slot,
  output logic               issue_first,
  output logic               issue_last,

  output logic               meta_write,
  output logic [25:0]        meta_data,     // bunch crossing, seed address, bin, class
  output logic               norm_active
);

  localparam int SEED = 12;

  function automatic logic [11:0] energy_of(logic [299:0] cluster, int i);
    return cluster[12*i +: 12];
  endfunction

  // Side of crystal i for an axis: 1 positive, -1 negative, 0 on the axis.
  function automatic int side_of(int axis, int i);
    int row;
    int column;
    int projection;
    row = i / 5 - 2;
    column = i % 5 - 2;
    case (axis)
      0: projection = column;
      1: projection = row;
      2: projection = row + column;
      default: projection = row - column;
    endcase
    return (projection > 0) ? 1 : (projection < 0) ? -1 : 0;
  endfunction

  function automatic bit in_core(int i);
    return (i / 5 >= 1) && (i / 5 <= 3) && (i % 5 >= 1) && (i % 5 <= 3);
  endfunction

  // SEQUENCING
  // All lane timing is set here. A cluster admitted in cycle a is in stage k
  // of this unit in cycle a + 1 + k, its slot s command goes out in cycle
  // a + 4 + s and the macros read it in cycle a + 5 + s. The hold counter
  // keeps admissions SLOTS cycles apart. A waiting template access takes
  // one admission opportunity instead (admission holds for that cycle) and
  // follows the same delay, so its macro cycle is the one the held
  // admission leaves free and it is ordered among the clusters. tpl_done
  // comes three cycles after the access command, when a fetched word sits
  // in the lane template register.
  logic [2:0] hold_q;
  logic [3:0] stage_q;           // cluster in stage 0 to 3
  logic [3:0] access_stage_q;    // reserved access in stage 0 to 3
  logic [2:0] access_done_q;
  logic       access_pending_q;  // reserved, not yet done
  logic       access_finished_q; // done, request not yet lowered
  logic       issuing_q;
  logic [2:0] slot_q;
  logic [7:0] word_q;

  logic       opportunity;
  logic       access_waiting;
  logic       reserve;

  assign opportunity = hold_q == 3'd0;
  assign access_waiting = tpl_request & ~access_pending_q & ~access_finished_q;
  assign reserve = opportunity & access_waiting & ~reset;
  assign ra_take = opportunity & ~access_waiting & ra_valid & cfg_enable & credit_available & ~reset;

  always_ff @(posedge clk_norm) begin
    if (reset) begin
      hold_q <= '0;
      stage_q <= '0;
      access_stage_q <= '0;
      access_done_q <= '0;
      access_pending_q <= 1'b0;
      access_finished_q <= 1'b0;
    end else begin
      if (ra_take) begin
        hold_q <= 3'(SLOTS - 1);
      end else if (hold_q != 3'd0) begin
        hold_q <= hold_q - 3'd1;
      end
      stage_q <= {stage_q[2:0], ra_take};
      access_stage_q <= {access_stage_q[2:0], reserve};
      access_done_q <= {access_done_q[1:0], access_stage_q[3]};
      if (reserve) begin
        access_pending_q <= 1'b1;
      end else if (access_done_q[2]) begin
        access_pending_q <= 1'b0;
      end
      if (access_done_q[2]) begin
        access_finished_q <= 1'b1;
      end else if (~tpl_request) begin
        access_finished_q <= 1'b0;
      end
    end
  end

  assign tpl_done = access_done_q[2];

  // STAGE 0: LEADING ONE, SATURATION, ENERGY SUMS
  logic [299:0]     cluster_q;
  logic [3:0]       seed_high;
  logic [2:0]       shift;
  logic [199:0]     normalized;
  logic [199:0]     window_q;
  logic [16:0]      energy_rows [25];
  logic [16:0]      energy_pair [2];
  logic [1:0][16:0] energy_pair_q;
  logic [15:0]      core_rows [9];
  logic [15:0]      core_pair [2];
  logic [15:0]      core_pair_q [2];

  logic [11:0]  seed_q;
  logic [19:0]  label_q;           // bunch crossing and seed address

  // The energies are used in the cycle after admission only, so their
  // register loads in every active cycle. Seed and labels are held.
  always_ff @(posedge clk_norm) begin
    cluster_q <= ra_data[299:0];
    if (ra_take) begin
      seed_q <= energy_of(ra_data[299:0], SEED);
      label_q <= ra_data[319:300];
    end
  end

  assign seed_high = cluster_q[12*SEED+8 +: 4];

  always_comb begin
    if (seed_high[3]) begin
      shift = 3'd4;
    end else if (seed_high[2]) begin
      shift = 3'd3;
    end else if (seed_high[1]) begin
      shift = 3'd2;
    end else if (seed_high[0]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      logic [11:0] scaled;
      scaled = energy_of(cluster_q, i) >> shift;
      normalized[8*i +: 8] = (scaled[11:8] != 4'd0) ? 8'hFF : scaled[7:0];
    end
  end

  always_comb begin
    int count;
    count = 0;
    for (int i = 0; i < 25; i++) begin
      energy_rows[i] = 17'(energy_of(cluster_q, i));
      if (in_core(i)) begin
        core_rows[count] = 16'(energy_of(cluster_q, i));
        count++;
      end
    end
  end

  carry_save_tree #(
    .ROWS    (25),
    .WIDTH   (17),
    .OUTPUTS (2)
  ) u_energy (
    .rows    (energy_rows),
    .reduced (energy_pair)
  );

  carry_save_tree #(
    .ROWS    (9),
    .WIDTH   (16),
    .OUTPUTS (2)
  ) u_core (
    .rows    (core_rows),
    .reduced (core_pair)
  );

  always_ff @(posedge clk_norm) begin
    if (stage_q[0]) begin
      window_q <= normalized;
    end
    for (int r = 0; r < 2; r++) begin
      energy_pair_q[r] <= energy_pair[r];
      core_pair_q[r] <= core_pair[r];
    end
  end

  assign window = window_q;

  // STAGE 1: SQUARES, SIDES, BIN EDGES, CLASS PRODUCTS
  logic [4:0][2:0][18:0] square_part;
  logic [4:0][2:0][18:0] square_part_q;
  logic [8:0]            reached;
  logic [8:0]            reached_q;
  logic [24:0]           center_part [3];
  logic [24:0]           edge_part [3];
  logic [2:0][24:0]      center_part_q;
  logic [2:0][24:0]      edge_part_q;
  logic [3:0][1:0][12:0] side_pair;
  logic [3:0][1:0][12:0] side_pair_q;

  for (genvar p = 0; p < 5; p++) begin : g_square
    logic [18:0] rows [40];
    logic [18:0] part [3];

    for (genvar q = 0; q < 5; q++) begin : g_crystal
      localparam int I = 5 * p + q;
      logic [7:0] value;

      assign value = window_q[8*I +: 8];

      // n^2 = sum over j of n[j] * (4^j + 2^(2j+2) * (n >> (j+1)))
      for (genvar j = 0; j < 8; j++) begin : g_row
        assign rows[8*q + j] = value[j] ? ((19'(value >> (j + 1)) << (2 * j + 2)) | (19'd1 << (2 * j)))
                                        : 19'd0;
      end
    end

    carry_save_tree #(
      .ROWS    (40),
      .WIDTH   (19),
      .OUTPUTS (3)
    ) u_tree (
      .rows    (rows),
      .reduced (part)
    );

    for (genvar r = 0; r < 3; r++) begin : g_part
      assign square_part[p][r] = part[r];
    end
  end

  // Positive side minus negative side is the positive values plus the
  // complemented negative values (255 - n) minus 2550, taken modulo 2^13.
  for (genvar a = 0; a < 4; a++) begin : g_axis
    logic [12:0] rows [21];
    logic [12:0] pair [2];

    always_comb begin
      int count;
      count = 0;
      for (int i = 0; i < 25; i++) begin
        if (side_of(a, i) > 0) begin
          rows[count] = 13'(window_q[8*i +: 8]);
          count++;
        end else if (side_of(a, i) < 0) begin
          rows[count] = {5'd0, ~window_q[8*i +: 8]};
          count++;
        end
      end
      rows[20] = 13'(8192 - 2550);
    end

    carry_save_tree #(
      .ROWS    (21),
      .WIDTH   (13),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (rows),
      .reduced (pair)
    );

    for (genvar r = 0; r < 2; r++) begin : g_pair
      assign side_pair[a][r] = pair[r];
    end
  end

  // Bin edges are compared on the carry-save energy. E - edge is the sum,
  // the carry row and the complemented edge plus one, on 18 bits.
  for (genvar j = 0; j < 9; j++) begin : g_edge
    logic [17:0] sum_row;
    logic [17:0] carry_row;
    logic [17:0] edge_row;
    logic [16:0] majority;
    logic [17:0] difference;

    assign sum_row = 18'(energy_pair_q[0]);
    assign carry_row = 18'(energy_pair_q[1]);
    assign edge_row = ~18'(cfg_bin_edges[17*j +: 17]);
    assign majority = (sum_row[16:0] & carry_row[16:0]) | (sum_row[16:0] & edge_row[16:0])
                    | (carry_row[16:0] & edge_row[16:0]);
    assign difference = (sum_row ^ carry_row ^ edge_row) + {majority, 1'b1};
    assign reached[j] = ~difference[17];
  end

  // Class: f * E3 - 256 * e12 - 1 is negative exactly when the seed holds
  // at least the fraction f of the 3x3 sum. E3 is still in carry-save form,
  // so the fraction multiplies both rows; the result is taken modulo 2^25.
  class_tree u_center (
    .fraction (cfg_frac_center),
    .core     (core_pair_q),
    .seed     (seed_q),
    .reduced  (center_part)
  );

  class_tree u_edge (
    .fraction (cfg_frac_edge),
    .core     (core_pair_q),
    .seed     (seed_q),
    .reduced  (edge_part)
  );

  always_ff @(posedge clk_norm) begin
    square_part_q <= square_part;
    reached_q <= reached;
    for (int r = 0; r < 3; r++) begin
      center_part_q[r] <= center_part[r];
      edge_part_q[r] <= edge_part[r];
    end
    side_pair_q <= side_pair;
  end

  // STAGE 2: SQUARE MERGE, BIN, CLASS, BASE ADDRESS, ORIENTATION
  logic [20:0]      merge_rows [15];
  logic [20:0]      merge_pair [2];
  logic [1:0][20:0] merge_pair_q;
  logic [24:0]      center_difference;
  logic [24:0]      edge_difference;
  logic [3:0]       bin;
  logic [1:0]       position;
  logic [7:0]       base;
  logic [3:0]       side_negative;
  logic [3:0]       bin_q;
  logic [1:0]       position_q;
  logic [7:0]       base_q;
  logic [3:0]       flip_q;

  for (genvar p = 0; p < 5; p++) begin : g_merge
    for (genvar r = 0; r < 3; r++) begin : g_row
      assign merge_rows[3*p + r] = 21'(square_part_q[p][r]);
    end
  end

  carry_save_tree #(
    .ROWS    (15),
    .WIDTH   (21),
    .OUTPUTS (2)
  ) u_merge (
    .rows    (merge_rows),
    .reduced (merge_pair)
  );

  always_comb begin
    bin = '0;
    for (int j = 0; j < 9; j++) begin
      bin = bin + 4'(reached_q[j]);
    end
  end

  assign center_difference = center_part_q[0] + center_part_q[1] + center_part_q[2];
  assign edge_difference = edge_part_q[0] + edge_part_q[1] + edge_part_q[2];

  always_comb begin
    if (center_difference[24]) begin
      position = 2'd0;
    end else if (edge_difference[24]) begin
      position = 2'd1;
    end else begin
      position = 2'd2;
    end
  end

  assign base = 8'((8'(bin) * 8'd3 + 8'(position)) * 8'(SLOTS));

  for (genvar a = 0; a < 4; a++) begin : g_flip
    logic [12:0] difference;

    assign difference = side_pair_q[a][0] + side_pair_q[a][1];
    assign side_negative[a] = difference[12];
  end

  always_ff @(posedge clk_norm) begin
    for (int r = 0; r < 2; r++) begin
      merge_pair_q[r] <= merge_pair[r];
    end
    bin_q <= bin;
    position_q <= position;
    base_q <= base;
    if (stage_q[2]) begin
      flip_q <= side_negative;
    end
  end

  // STAGE 3: SUM OF SQUARES, RESIDUAL SHIFT
  logic [20:0] squares;
  logic [2:0]  shift_of_sum;
  logic [20:0] sum_squares_q;
  logic [2:0]  residual_shift_q;

  assign squares = merge_pair_q[0] + merge_pair_q[1];

  always_comb begin
    if (squares[20]) begin
      shift_of_sum = 3'd4;
    end else if (squares[19]) begin
      shift_of_sum = 3'd3;
    end else if (squares[18]) begin
      shift_of_sum = 3'd2;
    end else if (squares[17]) begin
      shift_of_sum = 3'd1;
    end else begin
      shift_of_sum = 3'd0;
    end
  end

  always_ff @(posedge clk_norm) begin
    if (stage_q[3]) begin
      sum_squares_q <= squares;
      residual_shift_q <= shift_of_sum;
    end
  end

  assign sum_squares = sum_squares_q;
  assign residual_shift = residual_shift_q;

  assign meta_write = stage_q[3];
  assign meta_data = {label_q[11:0], label_q[19:12], bin_q, position_q};

  // SLOT COMMANDS
  logic       issue_slot_zero;
  logic       issue_any;
  logic [2:0] slot;
  logic [7:0] slot_word;

  assign issue_slot_zero = stage_q[3];
  assign issue_any = issue_slot_zero | issuing_q;
  assign slot = issue_slot_zero ? 3'd0 : slot_q;
  assign slot_word = issue_slot_zero ? base_q : word_q;

  always_ff @(posedge clk_norm) begin
    if (reset) begin
      issuing_q <= 1'b0;
    end else if (issue_slot_zero) begin
      issuing_q <= SLOTS > 1;
    end else if (issuing_q & (slot_q == 3'(SLOTS - 1))) begin
      issuing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_norm) begin
    if (issue_any) begin
      slot_q <= slot + 3'd1;
      word_q <= slot_word + 8'd1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_issue
    logic [4:0] hypothesis;

    assign hypothesis = 5'(slot * LANES + l);
    assign issue_read[l] = issue_any & (hypothesis < 5'd24);
    assign issue_flip[l] = flip_q[hypothesis[1:0]];
    assign issue_access[l] = access_stage_q[3] & (tpl_lane == 3'(l));
  end

  assign issue_address = access_stage_q[3] ? tpl_word : slot_word;
  assign issue_write = tpl_commit;
  assign issue_slot = slot;
  assign issue_first = issue_slot_zero;
  assign issue_last = slot == 3'(SLOTS - 1);

  // CHECKS
  always_ff @(posedge clk_norm) begin
    if (!reset) begin
      assert (!(access_stage_q[3] && issue_any));
      assert (!(ra_take && reserve));
    end
  end

  // ACTIVITY
  assign norm_active = ra_take | reserve | tpl_request | access_pending_q | access_finished_q
                     | (stage_q != 4'd0) | (access_stage_q != 4'd0) | (access_done_q != 3'd0)
                     | issuing_q | (hold_q != 3'd0);

endmodule
