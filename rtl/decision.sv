// Pi0 flag, decision word, decision queue and admission credits.
module decision (
  input  logic        clk_min,
  input  logic        clk_always,
  input  logic        reset,

  input  logic        result_valid,
  input  logic [16:0] single_residual,
  input  logic [16:0] pair_residual,
  input  logic [4:0]  pair_hypothesis,
  input  logic [15:0] cfg_ratio,

  input  logic        meta_write,
  input  logic [25:0] meta_data,       // bunch crossing, seed address, bin, class
  input  logic        admit,

  input  logic        dec_ready,
  output logic        dec_valid_q,
  output logic [31:0] dec_data,
  output logic        dec_taken,
  output logic        dec_taken_flag,
  output logic        datapath_busy,
  output logic        credit_available,
  output logic        decision_active
);

  localparam int CREDITS = 5;
  localparam int META_DEPTH = 4;     // clusters past the normalizer and not yet decided
  localparam int QUEUE_DEPTH = CREDITS - 1;

  // CLUSTER FIELDS
  logic [25:0] meta_q [META_DEPTH];
  logic [1:0]  meta_write_pointer_q;
  logic [1:0]  meta_read_pointer_q;
  logic [2:0]  meta_count_q;

  always_ff @(posedge clk_min) begin
    if (reset) begin
      meta_write_pointer_q <= '0;
      meta_read_pointer_q <= '0;
      meta_count_q <= '0;
    end else begin
      meta_write_pointer_q <= meta_write_pointer_q + 2'(meta_write);
      meta_read_pointer_q <= meta_read_pointer_q + 2'(result_valid);
      meta_count_q <= meta_count_q + 3'(meta_write) - 3'(result_valid);
    end
  end

  always_ff @(posedge clk_min) begin
    if (meta_write) begin
      meta_q[meta_write_pointer_q] <= meta_data;
    end
  end

  // RATIO PRODUCT
  // k * R2 - 256 * R1 is the sixteen rows of k * R2, the complement of
  // 256 * R1 and a carry-in of one. Its sign is the flag.
  logic [33:0]      ratio_rows [17];
  logic [33:0]      ratio_pair [2];
  logic [1:0][33:0] ratio_pair_q;
  logic             compare_valid_q;
  logic [4:0]       hypothesis_q;
  logic [25:0]      fields_q;

  for (genvar j = 0; j < 16; j++) begin : g_ratio
    assign ratio_rows[j] = cfg_ratio[j] ? 34'(pair_residual) << j : 34'd0;
  end

  assign ratio_rows[16] = ~34'({single_residual, 8'd0});

  carry_save_tree #(
    .ROWS    (17),
    .WIDTH   (34),
    .OUTPUTS (2)
  ) u_ratio (
    .rows    (ratio_rows),
    .reduced (ratio_pair)
  );

  always_ff @(posedge clk_min) begin
    if (reset) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk_min) begin
    for (int r = 0; r < 2; r++) begin
      ratio_pair_q[r] <= ratio_pair[r];
    end
    if (result_valid) begin
      hypothesis_q <= pair_hypothesis;
      fields_q <= meta_q[meta_read_pointer_q];
    end
  end

  // DECISION WORD
  logic [33:0] balance;
  logic        flag;
  logic [31:0] word;

  assign balance = ratio_pair_q[0] + ratio_pair_q[1] + 34'd1;
  assign flag = balance[33];
  assign word = {flag, fields_q[25:6], hypothesis_q[1:0], hypothesis_q[4:2] - 3'd1, fields_q[5:0]};

  // QUEUE
  // The head of the queue is the port register. A word goes straight into
  // it when nothing is stored behind it.
  logic [31:0] queue_q [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer_q;
  logic [1:0]  queue_read_pointer_q;
  logic [2:0]  queue_count_q;
  logic [31:0] dec_data_q;
  logic        transfer;
  logic        advance;
  logic        from_queue;
  logic        bypass;
  logic        store;

  assign transfer = dec_valid_q & dec_ready & ~reset;
  assign advance = ~dec_valid_q | transfer;
  assign from_queue = advance & (queue_count_q != 3'd0);
  assign bypass = advance & (queue_count_q == 3'd0) & compare_valid_q;
  assign store = compare_valid_q & ~bypass;

  always_ff @(posedge clk_min) begin
    if (reset) begin
      dec_valid_q <= 1'b0;
      queue_write_pointer_q <= '0;
      queue_read_pointer_q <= '0;
      queue_count_q <= '0;
    end else begin
      dec_valid_q <= from_queue | bypass | (dec_valid_q & ~transfer);
      queue_write_pointer_q <= queue_write_pointer_q + 2'(store);
      queue_read_pointer_q <= queue_read_pointer_q + 2'(from_queue);
      queue_count_q <= queue_count_q + 3'(store) - 3'(from_queue);
    end
  end

  always_ff @(posedge clk_min) begin
    if (store) begin
      queue_q[queue_write_pointer_q] <= word;
    end
  end

  // The port register is reset although dec_valid qualifies it, so that
  // dec_data reads 0 rather than X until the first decision word.
  always_ff @(posedge clk_min) begin
    if (reset) begin
      dec_data_q <= '0;
    end else if (from_queue) begin
      dec_data_q <= queue_q[queue_read_pointer_q];
    end else if (bypass) begin
      dec_data_q <= word;
    end
  end

  assign dec_data = dec_data_q;
  assign dec_taken = transfer;
  assign dec_taken_flag = dec_data_q[31];

  // CREDITS
  logic [2:0] credit_q;

  always_ff @(posedge clk_always) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + 3'(admit) - 3'(transfer);
    end
  end

  assign credit_available = credit_q < 3'(CREDITS);
  assign datapath_busy = credit_q != 3'd0;

  // ACTIVITY
  assign decision_active = meta_write | (meta_count_q != 3'd0) | result_valid | compare_valid_q
                         | dec_valid_q | (queue_count_q != 3'd0);

  // CHECKS
  always_ff @(posedge clk_min) begin
    if (!reset) begin
      assert (!(meta_write && meta_count_q == 3'(META_DEPTH) && !result_valid));
      assert (!(result_valid && meta_count_q == 3'd0));
      assert (!(store && queue_count_q == 3'(QUEUE_DEPTH) && !from_queue));
    end
  end

endmodule
