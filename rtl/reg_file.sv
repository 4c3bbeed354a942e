// Configuration, status, counter and template staging registers.
module reg_file #(
  parameter int LANES = 4
) (
  input  logic         clk_regs,
  input  logic         clk_always,
  input  logic         reset,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic         cfg_enable,
  output logic [15:0]  cfg_ratio,
  output logic [152:0] cfg_bin_edges,
  output logic [7:0]   cfg_frac_center,
  output logic [7:0]   cfg_frac_edge,
  output logic         tpl_request,
  output logic         tpl_commit,
  output logic [2:0]   tpl_lane,
  output logic [7:0]   tpl_word,
  output logic [191:0] tpl_write_data,
  input  logic         tpl_done,
  input  logic [191:0] tpl_read_data,
  input  logic [8:0]   fifo_level,
  input  logic         fifo_busy,
  input  logic         datapath_busy,
  input  logic         cluster_taken,
  input  logic         cluster_dropped,
  input  logic         dec_taken,
  input  logic         dec_taken_flag,
  output logic         regs_active
);

  localparam int SLOTS = (24 + LANES - 1) / LANES;

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_CTRL        = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h01;
  localparam logic [7:0] ADDRESS_RATIO       = 8'h02;
  localparam logic [7:0] ADDRESS_BIN_EDGE    = 8'h03;
  localparam logic [7:0] ADDRESS_FRAC_CENTER = 8'h0C;
  localparam logic [7:0] ADDRESS_FRAC_EDGE   = 8'h0D;
  localparam logic [7:0] ADDRESS_PARAMS      = 8'h0E;
  localparam logic [7:0] ADDRESS_TPL_DATA    = 8'h10;
  localparam logic [7:0] ADDRESS_TPL_CMD     = 8'h16;
  localparam logic [7:0] ADDRESS_COUNT_IN    = 8'h20;
  localparam logic [7:0] ADDRESS_COUNT_OUT   = 8'h21;
  localparam logic [7:0] ADDRESS_COUNT_PI0   = 8'h22;
  localparam logic [7:0] ADDRESS_COUNT_DROP  = 8'h23;

  localparam logic [152:0] BIN_EDGE_RESET = {
    17'd24576, 17'd16384, 17'd12288, 17'd8192, 17'd6144, 17'd4096, 17'd3072, 17'd2048, 17'd1024
  };

  // CONFIGURATION
  logic        enable_q;
  logic [15:0] ratio_q;
  logic [16:0] bin_edge_q [9];
  logic [7:0]  frac_center_q;
  logic [7:0]  frac_edge_q;

  // TEMPLATE COMMAND AND STAGING
  logic [31:0] staging_q [6];
  logic        command_q;
  logic        commit_q;
  logic [2:0]  lane_q;
  logic [7:0]  word_q;

  // STATUS FLAG
  logic        core_reset_flag_q;
  logic        flag_seen_q;

  // COUNTERS
  logic        out_event_q;
  logic        pi0_event_q;
  logic [31:0] count_in_q;
  logic [31:0] count_out_q;
  logic [31:0] count_pi0_q;
  logic [31:0] count_drop_q;

  logic        write_access;
  logic        read_access;
  logic        command_write;
  logic        counter_clear;
  logic        command_done;
  logic        lane_present;
  logic [31:0] status_word;

  assign write_access = access_start & access_write;
  assign read_access = access_start & ~access_write;
  assign command_write = write_access & (access_address == ADDRESS_TPL_CMD);
  assign counter_clear = write_access & (access_address == ADDRESS_CTRL) & access_write_data[1];
  assign command_done = command_q & tpl_done;
  assign lane_present = {1'b0, lane_q} < 4'(LANES);

  // REGISTER WRITES
  always_ff @(posedge clk_regs) begin
    if (reset) begin
      enable_q <= 1'b1;
      ratio_q <= 16'h0200;
      frac_center_q <= 8'hAE;
      frac_edge_q <= 8'h6C;
      for (int j = 0; j < 9; j++) begin
        bin_edge_q[j] <= BIN_EDGE_RESET[17*j +: 17];
      end
    end else if (write_access) begin
      if (access_address == ADDRESS_CTRL) begin
        enable_q <= access_write_data[0];
      end
      if (access_address == ADDRESS_RATIO) begin
        ratio_q <= access_write_data[15:0];
      end
      if (access_address == ADDRESS_FRAC_CENTER) begin
        frac_center_q <= access_write_data[7:0];
      end
      if (access_address == ADDRESS_FRAC_EDGE) begin
        frac_edge_q <= access_write_data[7:0];
      end
      for (int j = 0; j < 9; j++) begin
        if (access_address == ADDRESS_BIN_EDGE + 8'(j)) begin
          bin_edge_q[j] <= access_write_data[16:0];
        end
      end
    end
  end

  // TEMPLATE COMMAND
  always_ff @(posedge clk_regs) begin
    if (reset) begin
      command_q <= 1'b0;
    end else if (command_write) begin
      command_q <= 1'b1;
    end else if (command_done) begin
      command_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_regs) begin
    if (command_write) begin
      word_q <= access_write_data[7:0];
      lane_q <= access_write_data[10:8];
      commit_q <= access_write_data[16];
    end
  end

  // Staging has no reset, so a commit repeated after a core reset writes
  // the same data.
  always_ff @(posedge clk_regs) begin
    for (int m = 0; m < 6; m++) begin
      if (write_access & (access_address == ADDRESS_TPL_DATA + 8'(m))) begin
        staging_q[m] <= access_write_data;
      end else if (command_done & ~commit_q & lane_present) begin
        staging_q[m] <= tpl_read_data[32*m+31 -: 32];
      end
    end
  end

  // CORE-RESET FLAG
  always_ff @(posedge clk_always) begin
    if (reset) begin
      core_reset_flag_q <= 1'b1;
      flag_seen_q <= 1'b0;
    end else begin
      if (read_access & (access_address == ADDRESS_STATUS) & core_reset_flag_q) begin
        flag_seen_q <= 1'b1;
      end
      if (write_access & (access_address == ADDRESS_STATUS) & access_write_data[10] & flag_seen_q) begin
        core_reset_flag_q <= 1'b0;
      end
    end
  end

  // COUNTERS
  // Decision events are registered first so that dec_ready reaches no
  // clock-gate enable.
  always_ff @(posedge clk_always) begin
    if (reset) begin
      out_event_q <= 1'b0;
      pi0_event_q <= 1'b0;
    end else begin
      out_event_q <= dec_taken;
      pi0_event_q <= dec_taken & dec_taken_flag;
    end
  end

  always_ff @(posedge clk_regs) begin
    if (reset) begin
      count_in_q <= '0;
      count_out_q <= '0;
      count_pi0_q <= '0;
      count_drop_q <= '0;
    end else begin
      count_in_q <= (counter_clear ? 32'd0 : count_in_q) + {31'd0, cluster_taken};
      count_out_q <= (counter_clear ? 32'd0 : count_out_q) + {31'd0, out_event_q};
      count_pi0_q <= (counter_clear ? 32'd0 : count_pi0_q) + {31'd0, pi0_event_q};
      count_drop_q <= (counter_clear ? 32'd0 : count_drop_q) + {31'd0, cluster_dropped};
    end
  end

  // READ DATA
  assign status_word = {20'd0, 1'b0, core_reset_flag_q, fifo_busy | datapath_busy, fifo_level};

  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDRESS_CTRL:        access_read_data = {31'd0, enable_q};
      ADDRESS_STATUS:      access_read_data = status_word;
      ADDRESS_RATIO:       access_read_data = {16'd0, ratio_q};
      ADDRESS_FRAC_CENTER: access_read_data = {24'd0, frac_center_q};
      ADDRESS_FRAC_EDGE:   access_read_data = {24'd0, frac_edge_q};
      ADDRESS_PARAMS:      access_read_data = {24'd0, 4'(SLOTS), 4'(LANES)};
      ADDRESS_COUNT_IN:    access_read_data = count_in_q;
      ADDRESS_COUNT_OUT:   access_read_data = count_out_q;
      ADDRESS_COUNT_PI0:   access_read_data = count_pi0_q;
      ADDRESS_COUNT_DROP:  access_read_data = count_drop_q;
      default: begin
        for (int j = 0; j < 9; j++) begin
          if (access_address == ADDRESS_BIN_EDGE + 8'(j)) begin
            access_read_data = {15'd0, bin_edge_q[j]};
          end
        end
        for (int m = 0; m < 6; m++) begin
          if (access_address == ADDRESS_TPL_DATA + 8'(m)) begin
            access_read_data = staging_q[m];
          end
        end
      end
    endcase
  end

  // A template command is acknowledged once the lane reports it done, every
  // other access in its start cycle.
  assign access_done = (access_start & ~command_write) | command_done;

  // OUTPUTS
  assign cfg_enable = enable_q;
  assign cfg_ratio = ratio_q;
  assign cfg_frac_center = frac_center_q;
  assign cfg_frac_edge = frac_edge_q;

  for (genvar j = 0; j < 9; j++) begin : g_edge
    assign cfg_bin_edges[17*j+16:17*j] = bin_edge_q[j];
  end

  for (genvar m = 0; m < 6; m++) begin : g_staging
    assign tpl_write_data[32*m+31:32*m] = staging_q[m];
  end

  assign tpl_request = command_q;
  assign tpl_commit = commit_q;
  assign tpl_lane = lane_q;
  assign tpl_word = word_q;

  assign regs_active = access_start | command_q | cluster_taken | cluster_dropped | out_event_q | pi0_event_q;

endmodule
