// Cluster-shape pi0 rejector: cluster FIFO, normalizer, hypothesis lanes, minimum tree and decision.
module pi0_rejector #(
  parameter int LANES = `ifdef PI0_LANES `PI0_LANES `else 3 `endif
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         clu_valid,
  output logic         clu_ready,
  input  logic [319:0] clu_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,

  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOTS = (24 + LANES - 1) / LANES;

  // CLOCKS AND RESETS
  logic clk_port;
  logic clk_fifo;
  logic clk_norm;
  logic clk_min;
  logic clk_regs;
  logic clk_always;
  logic clk_reg_port;
  logic core_reset;
  logic reg_reset;

  logic fifo_active;
  logic norm_active;
  logic min_active;
  logic regs_active;
  logic tree_active;
  logic decision_active;

  clock_gate u_gate_always (
    .clk         (clk_core),
    .enable      (~scan_en),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  clock_gate u_gate_reg_port (
    .clk         (clk_reg),
    .enable      (~scan_en),
    .test_enable (scan_en),
    .gated_clk   (clk_reg_port)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_always),
    .reset_n_pin (rst_core_n),
    .reset       (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg_port),
    .reset_n_pin (rst_reg_n),
    .reset       (reg_reset)
  );

  clock_gate u_gate_port (
    .clk         (clk_core),
    .enable      (clu_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  clock_gate u_gate_fifo (
    .clk         (clk_core),
    .enable      (fifo_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_fifo)
  );

  clock_gate u_gate_norm (
    .clk         (clk_core),
    .enable      (norm_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_norm)
  );

  assign min_active = tree_active | decision_active;

  clock_gate u_gate_min (
    .clk         (clk_core),
    .enable      (min_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_min)
  );

  clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (regs_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  // CLUSTER FIFO
  logic         clu_ready_q;
  logic         ra_valid;
  logic [319:0] ra_data;
  logic         ra_take;
  logic [8:0]   fifo_level;
  logic         fifo_busy;
  logic         cluster_taken;
  logic         cluster_dropped;

  cluster_fifo #(.SLOTS (SLOTS)) u_fifo (
    .clk_port    (clk_port),
    .clk_fifo    (clk_fifo),
    .clk_always  (clk_always),
    .reset       (core_reset),
    .clu_valid   (clu_valid),
    .clu_data    (clu_data),
    .clu_ready_q (clu_ready_q),
    .ra_valid    (ra_valid),
    .ra_data     (ra_data),
    .ra_take     (ra_take),
    .fifo_active (fifo_active),
    .level       (fifo_level),
    .busy        (fifo_busy),
    .taken       (cluster_taken),
    .dropped     (cluster_dropped)
  );

  assign clu_ready = clu_ready_q & ~core_reset;

  // REGISTER PORT AND FILE
  logic         rp_ack_q;
  logic         access_start;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;
  logic         cfg_enable;
  logic [15:0]  cfg_ratio;
  logic [152:0] cfg_bin_edges;
  logic [7:0]   cfg_frac_center;
  logic [7:0]   cfg_frac_edge;
  logic         tpl_request;
  logic         tpl_commit;
  logic [2:0]   tpl_lane;
  logic [7:0]   tpl_word;
  logic [191:0] tpl_write_data;
  logic         tpl_done;
  logic [191:0] tpl_read_data;
  logic         datapath_busy;
  logic         dec_taken;
  logic         dec_taken_flag;

  reg_port u_reg_port (
    .clk_reg_port      (clk_reg_port),
    .reg_reset         (reg_reset),
    .reg_reset_pin_n   (rst_reg_n),
    .clk_always        (clk_always),
    .core_reset        (core_reset),
    .rp_req            (rp_req),
    .rp_we             (rp_we),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_ack_q          (rp_ack_q),
    .rp_rdata          (rp_rdata),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  assign rp_ack = rp_ack_q & ~reg_reset;

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk_regs          (clk_regs),
    .clk_always        (clk_always),
    .reset             (core_reset),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .cfg_enable        (cfg_enable),
    .cfg_ratio         (cfg_ratio),
    .cfg_bin_edges     (cfg_bin_edges),
    .cfg_frac_center   (cfg_frac_center),
    .cfg_frac_edge     (cfg_frac_edge),
    .tpl_request       (tpl_request),
    .tpl_commit        (tpl_commit),
    .tpl_lane          (tpl_lane),
    .tpl_word          (tpl_word),
    .tpl_write_data    (tpl_write_data),
    .tpl_done          (tpl_done),
    .tpl_read_data     (tpl_read_data),
    .fifo_level        (fifo_level),
    .fifo_busy         (fifo_busy),
    .datapath_busy     (datapath_busy),
    .cluster_taken     (cluster_taken),
    .cluster_dropped   (cluster_dropped),
    .dec_taken         (dec_taken),
    .dec_taken_flag    (dec_taken_flag),
    .regs_active       (regs_active)
  );

  // NORMALIZER
  logic             credit_available;
  logic [199:0]     window;
  logic [20:0]      sum_squares;
  logic [2:0]       residual_shift;
  logic [LANES-1:0] issue_read;
  logic [LANES-1:0] issue_access;
  logic             issue_write;
  logic [7:0]       issue_address;
  logic [LANES-1:0] issue_flip;
  logic [2:0]       issue_slot;
  logic             issue_first;
  logic             issue_last;
  logic             meta_write;
  logic [25:0]      meta_data;

  normalizer #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_normalizer (
    .clk_norm         (clk_norm),
    .reset            (core_reset),
    .ra_valid         (ra_valid),
    .ra_data          (ra_data),
    .ra_take          (ra_take),
    .credit_available (credit_available),
    .cfg_enable       (cfg_enable),
    .cfg_bin_edges    (cfg_bin_edges),
    .cfg_frac_center  (cfg_frac_center),
    .cfg_frac_edge    (cfg_frac_edge),
    .tpl_request      (tpl_request),
    .tpl_commit       (tpl_commit),
    .tpl_lane         (tpl_lane),
    .tpl_word         (tpl_word),
    .tpl_done         (tpl_done),
    .window           (window),
    .sum_squares      (sum_squares),
    .residual_shift   (residual_shift),
    .issue_read       (issue_read),
    .issue_access     (issue_access),
    .issue_write      (issue_write),
    .issue_address    (issue_address),
    .issue_flip       (issue_flip),
    .issue_slot       (issue_slot),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .meta_write       (meta_write),
    .meta_data        (meta_data),
    .norm_active      (norm_active)
  );

  // LANES
  logic [LANES-1:0]        lane_active;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0][16:0]  lane_residual;
  logic [LANES-1:0][4:0]   lane_hypothesis;
  logic [LANES-1:0]        lane_two_photon;
  logic [LANES-1:0][191:0] lane_template;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic clk_lane;

    clock_gate u_gate_lane (
      .clk         (clk_core),
      .enable      (lane_active[l] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    hyp_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk_lane          (clk_lane),
      .reset             (core_reset),
      .issue_read        (issue_read[l]),
      .issue_access      (issue_access[l]),
      .issue_write       (issue_write),
      .issue_address     (issue_address),
      .issue_flip        (issue_flip[l]),
      .issue_slot        (issue_slot),
      .issue_first       (issue_first),
      .issue_last        (issue_last),
      .tpl_write_data    (tpl_write_data),
      .window            (window),
      .sum_squares       (sum_squares),
      .residual_shift    (residual_shift),
      .result_valid      (lane_valid[l]),
      .result_first      (lane_first[l]),
      .result_last       (lane_last[l]),
      .result_residual   (lane_residual[l]),
      .result_hypothesis (lane_hypothesis[l]),
      .result_two_photon (lane_two_photon[l]),
      .template_word     (lane_template[l]),
      .lane_active       (lane_active[l])
    );
  end

  // Fetched word of the addressed lane, held in its template register in
  // the tpl_done cycle.
  always_comb begin
    tpl_read_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (tpl_lane == 3'(l)) begin
        tpl_read_data = lane_template[l];
      end
    end
  end

  // MINIMUM AND DECISION
  logic        result_valid;
  logic [16:0] single_residual;
  logic [16:0] pair_residual;
  logic [4:0]  pair_hypothesis;
  logic        dec_valid_q;

  min_tree #(
    .LANES (LANES)
  ) u_min_tree (
    .clk_min         (clk_min),
    .reset           (core_reset),
    .lane_valid      (lane_valid),
    .lane_residual   (lane_residual),
    .lane_hypothesis (lane_hypothesis),
    .lane_two_photon (lane_two_photon),
    .slot_valid      (lane_valid[0]),
    .slot_first      (lane_first[0]),
    .slot_last       (lane_last[0]),
    .result_valid    (result_valid),
    .single_residual (single_residual),
    .pair_residual   (pair_residual),
    .pair_hypothesis (pair_hypothesis),
    .tree_active     (tree_active)
  );

  decision u_decision (
    .clk_min          (clk_min),
    .clk_always       (clk_always),
    .reset            (core_reset),
    .result_valid     (result_valid),
    .single_residual  (single_residual),
    .pair_residual    (pair_residual),
    .pair_hypothesis  (pair_hypothesis),
    .cfg_ratio        (cfg_ratio),
    .meta_write       (meta_write),
    .meta_data        (meta_data),
    .admit            (ra_take),
    .dec_ready        (dec_ready),
    .dec_valid_q      (dec_valid_q),
    .dec_data         (dec_data),
    .dec_taken        (dec_taken),
    .dec_taken_flag   (dec_taken_flag),
    .datapath_busy    (datapath_busy),
    .credit_available (credit_available),
    .decision_active  (decision_active)
  );

  assign dec_valid = dec_valid_q & ~core_reset;

  assign scan_out = 16'd0;

endmodule
