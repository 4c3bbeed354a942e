// One hypothesis lane: template macros, correlation with the window and residual of each slot.
module hyp_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk_lane,
  input  logic         reset,

  input  logic         issue_read,      // slot read in the next cycle
  input  logic         issue_access,    // template access in the next cycle
  input  logic         issue_write,
  input  logic [7:0]   issue_address,
  input  logic         issue_flip,
  input  logic [2:0]   issue_slot,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [191:0] tpl_write_data,

  input  logic [199:0] window,
  input  logic [20:0]  sum_squares,
  input  logic [2:0]   residual_shift,

  output logic         result_valid,
  output logic         result_first,
  output logic         result_last,
  output logic [16:0]  result_residual,
  output logic [4:0]   result_hypothesis,
  output logic         result_two_photon,
  output logic [191:0] template_word,
  output logic         lane_active
);

  localparam int STAGES = 10;           // command stage to result
  localparam int SPLIT = 14;            // product rows kept after the first compression

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] slot;
  } tag_t;

  function automatic int weight_base(int i);
    if (i < 9) begin
      return 6 * i;
    end else if (i < 17) begin
      return 64 + 6 * (i - 9);
    end
    return 128 + 6 * (i - 17);
  endfunction

  // COMMAND AT THE MACRO PINS
  logic              chip_enable_q;
  logic              write_enable_q;
  logic [7:0]        address_q;
  logic              flip_q;
  logic              fetch_q;
  tag_t [STAGES-1:0] tag_q;

  always_ff @(posedge clk_lane) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      fetch_q <= 1'b0;
    end else begin
      chip_enable_q <= issue_read | issue_access;
      write_enable_q <= issue_access & issue_write;
      fetch_q <= issue_access & ~issue_write;
    end
  end

  always_ff @(posedge clk_lane) begin
    address_q <= issue_address;
    flip_q <= issue_flip & issue_read;
  end

  // SLOT TAGS
  // Each stage is written in its own generate block, because Icarus does
  // not take a member of a variably indexed struct as a target. Only the
  // valid bits are reset.
  tag_t [STAGES-1:0] tag_next;

  assign tag_next = {tag_q[STAGES-2:0], issue_read, issue_first, issue_last, issue_slot};

  for (genvar k = 0; k < STAGES; k++) begin : g_tag
    always_ff @(posedge clk_lane) begin
      if (reset) begin
        tag_q[k].valid <= 1'b0;
      end else begin
        tag_q[k].valid <= tag_next[k].valid;
      end
      tag_q[k].first <= tag_next[k].first;
      tag_q[k].last <= tag_next[k].last;
      tag_q[k].slot <= tag_next[k].slot;
    end
  end

  // MACROS
  logic [191:0] read_data;

  for (genvar m = 0; m < 3; m++) begin : g_part
    sram_256x64 u_ram (
      .clk          (clk_lane),
      .chip_enable  (chip_enable_q),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   (tpl_write_data[64*m+63:64*m]),
      .read_data    (read_data[64*m+63:64*m])
    );
  end

  // ORIENTED TEMPLATE
  // The macro outputs arrive late in the cycle, so nothing but the
  // orientation mux sits between them and the template register.
  logic         orient_q;
  logic         fetch_data_q;
  logic [191:0] oriented;
  logic [191:0] template_q;

  always_ff @(posedge clk_lane) begin
    if (reset) begin
      fetch_data_q <= 1'b0;
    end else begin
      fetch_data_q <= fetch_q;
    end
  end

  always_ff @(posedge clk_lane) begin
    orient_q <= flip_q;
  end

  always_comb begin
    oriented = read_data;
    for (int i = 0; i < 25; i++) begin
      oriented[weight_base(i) +: 6] = orient_q ? read_data[weight_base(24 - i) +: 6]
                                               : read_data[weight_base(i) +: 6];
    end
  end

  // Loaded in every active cycle. A fetched word is held for one cycle, the
  // cycle of tpl_done.
  always_ff @(posedge clk_lane) begin
    template_q <= oriented;
  end

  assign template_word = template_q;

  // WINDOW COPY
  logic [199:0] window_q;

  always_ff @(posedge clk_lane) begin
    if (tag_q[1].valid & tag_q[1].first) begin
      window_q <= window;
    end
  end

  // PRODUCTS
  // The 25 products of 8 x 6 bits are 150 partial-product rows. The first
  // six carry-save levels run here, the other six in the next stage.
  logic [18:0] product_rows [150];
  logic [18:0] product_part [SPLIT];
  logic [18:0] product_part_q [SPLIT];

  for (genvar i = 0; i < 25; i++) begin : g_product
    logic [7:0] energy;
    logic [5:0] weight;

    assign energy = window_q[8*i +: 8];
    assign weight = template_q[weight_base(i) +: 6];

    for (genvar j = 0; j < 6; j++) begin : g_row
      assign product_rows[6*i + j] = weight[j] ? 19'(energy) << j : 19'd0;
    end
  end

  carry_save_tree #(
    .ROWS    (150),
    .WIDTH   (19),
    .OUTPUTS (SPLIT)
  ) u_products (
    .rows    (product_rows),
    .reduced (product_part)
  );

  always_ff @(posedge clk_lane) begin
    for (int r = 0; r < SPLIT; r++) begin
      product_part_q[r] <= product_part[r];
    end
  end

  logic [18:0]      product_pair [2];
  logic [1:0][18:0] product_pair_q;

  carry_save_tree #(
    .ROWS    (SPLIT),
    .WIDTH   (19),
    .OUTPUTS (2)
  ) u_product_merge (
    .rows    (product_part_q),
    .reduced (product_pair)
  );

  always_ff @(posedge clk_lane) begin
    for (int r = 0; r < 2; r++) begin
      product_pair_q[r] <= product_pair[r];
    end
  end

  // CORRELATION
  logic [18:0] total;
  logic [15:0] correlation_q;

  assign total = product_pair_q[0] + product_pair_q[1];

  always_ff @(posedge clk_lane) begin
    correlation_q <= (total[18:16] != 3'd0) ? 16'hFFFF : total[15:0];
  end

  // SQUARE
  // C^2 = sum over j of C[j] * (4^j + 2^(2j+2) * (C >> (j+1))).
  logic [31:0]      square_rows [16];
  logic [31:0]      square_pair [2];
  logic [1:0][31:0] square_pair_q;
  logic [31:0]      square;
  logic [20:0]      square_q;

  for (genvar j = 0; j < 16; j++) begin : g_square
    logic [31:0] cross_products;

    if (j < 15) begin : g_cross
      assign cross_products = 32'(correlation_q >> (j + 1)) << (2 * j + 2);
    end else begin : g_top
      assign cross_products = '0;
    end

    assign square_rows[j] = correlation_q[j] ? (cross_products | (32'd1 << (2 * j))) : 32'd0;
  end

  carry_save_tree #(
    .ROWS    (16),
    .WIDTH   (32),
    .OUTPUTS (2)
  ) u_square (
    .rows    (square_rows),
    .reduced (square_pair)
  );

  always_ff @(posedge clk_lane) begin
    for (int r = 0; r < 2; r++) begin
      square_pair_q[r] <= square_pair[r];
    end
  end

  assign square = square_pair_q[0] + square_pair_q[1];

  always_ff @(posedge clk_lane) begin
    square_q <= square[31:11];
  end

  // NORM SCALING
  // The reciprocal norm and the sum of squares travel beside the slot until
  // they are used.
  logic [15:0]      norm_q [5];
  logic [36:0]      scale_rows [16];
  logic [36:0]      scale_pair [2];
  logic [1:0][36:0] scale_pair_q;
  logic [20:0]      cluster_sum_q;
  logic [2:0]       cluster_shift_q;
  logic [20:0]      residual_sum_q;
  logic [2:0]       residual_shift_q;

  always_ff @(posedge clk_lane) begin
    norm_q[0] <= template_q[127:112];
    for (int k = 1; k < 5; k++) begin
      norm_q[k] <= norm_q[k-1];
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_scale
    assign scale_rows[j] = norm_q[4][j] ? 37'(square_q) << j : 37'd0;
  end

  carry_save_tree #(
    .ROWS    (16),
    .WIDTH   (37),
    .OUTPUTS (2)
  ) u_scale (
    .rows    (scale_rows),
    .reduced (scale_pair)
  );

  always_ff @(posedge clk_lane) begin
    for (int r = 0; r < 2; r++) begin
      scale_pair_q[r] <= scale_pair[r];
    end
  end

  // The normalizer holds the sum of squares only until the next cluster
  // reaches its last stage, so it is copied when slot 0 is in the
  // correlation stage and again when slot 0 is in the scaling stage.
  always_ff @(posedge clk_lane) begin
    if (tag_q[4].valid & tag_q[4].first) begin
      cluster_sum_q <= sum_squares;
      cluster_shift_q <= residual_shift;
    end
    if (tag_q[7].valid & tag_q[7].first) begin
      residual_sum_q <= cluster_sum_q;
      residual_shift_q <= cluster_shift_q;
    end
  end

  // RESIDUAL
  // S - floor(X / 2^15) equals floor((S * 2^15 + 2^15 - 1 - X) / 2^15), so
  // one subtraction gives the clamp (its sign) and the residual.
  logic [37:0] difference;
  logic [20:0] unshifted;
  logic [20:0] shifted;
  logic [16:0] residual_q;

  assign difference = {2'b00, residual_sum_q, 15'h7FFF} - {1'b0, scale_pair_q[0]} - {1'b0, scale_pair_q[1]};
  assign unshifted = difference[37] ? 21'd0 : difference[35:15];
  assign shifted = unshifted >> residual_shift_q;

  always_ff @(posedge clk_lane) begin
    residual_q <= shifted[16:0];
  end

  // RESULT
  assign result_valid = tag_q[STAGES-1].valid;
  assign result_first = tag_q[STAGES-1].first;
  assign result_last = tag_q[STAGES-1].last;
  assign result_hypothesis = 5'(tag_q[STAGES-1].slot * LANES + LANE);
  assign result_two_photon = result_hypothesis >= 5'd4;
  assign result_residual = residual_q;

  // ACTIVITY
  logic tags_busy;

  always_comb begin
    tags_busy = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      tags_busy = tags_busy | tag_q[k].valid;
    end
  end

  assign lane_active = issue_read | issue_access | chip_enable_q | fetch_data_q | tags_busy;

endmodule
