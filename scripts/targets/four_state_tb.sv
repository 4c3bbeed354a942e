// Four-state check of the block's outputs from the release of both resets.
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 5;      // clk_reg cycles with both resets low
  localparam int CORE_CYCLES = 200;     // checked after the core release point
  localparam int REG_CYCLES = 20;       // checked after the reg release point

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         clu_valid = 1'b0;
  logic         clu_ready;
  logic [319:0] clu_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [31:0]  dec_data;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [7:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pi0_rejector dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .clu_valid  (clu_valid),
    .clu_ready  (clu_ready),
    .clu_data   (clu_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always begin
    #0.472 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always begin
    #5.0 clk_reg = 1'b1;
    #5.0 clk_reg = 1'b0;
  end

  // RESETS
  // Both pins rise together, a quarter clk_reg period after an edge, so that
  // neither domain leaves reset while the other still holds unknown state.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #2.5;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("FOUR_STATE release_ns=%0.3f", $realtime);
  end

  // CHECKS
  int samples = 0;
  int unknown = 0;
  int unknown_of [6];
  real first_of [6];
  string names [6];

  initial begin
    names[0] = "clu_ready";
    names[1] = "dec_valid";
    names[2] = "dec_data";
    names[3] = "scan_out";
    names[4] = "rp_ack";
    names[5] = "rp_rdata";
    foreach (unknown_of[signal]) begin
      unknown_of[signal] = 0;
    end
  end

  bit core_done = 1'b0;
  bit reg_done = 1'b0;

  task automatic judge(int signal, bit is_unknown, string value);
    samples++;
    if (is_unknown) begin
      unknown++;
      if (unknown_of[signal] == 0) begin
        first_of[signal] = $realtime;
        $display("FOUR_STATE_UNKNOWN %s first at %0.3f ns: %s", names[signal], $realtime, value);
      end
      unknown_of[signal]++;
    end
  endtask

  // Edge 2 after the pin rises ends the reset, and the next cycle is the
  // first cycle of operation. Outputs are sampled a quarter period after
  // each edge, as in the self-checking testbench.
  initial begin
    @(posedge rst_core_n);
    repeat (2) @(posedge clk_core);
    $display("FOUR_STATE core_first_cycle_ns=%0.3f", $realtime);
    repeat (CORE_CYCLES) begin
      #0.236;
      judge(0, $isunknown(clu_ready), $sformatf("%b", clu_ready));
      judge(1, $isunknown(dec_valid), $sformatf("%b", dec_valid));
      judge(2, $isunknown(dec_data), $sformatf("%b", dec_data));
      judge(3, $isunknown(scan_out), $sformatf("%b", scan_out));
      @(posedge clk_core);
    end
    core_done = 1'b1;
  end

  initial begin
    @(posedge rst_reg_n);
    repeat (2) @(posedge clk_reg);
    $display("FOUR_STATE reg_first_cycle_ns=%0.3f", $realtime);
    repeat (REG_CYCLES) begin
      #2.5;
      judge(4, $isunknown(rp_ack), $sformatf("%b", rp_ack));
      judge(5, $isunknown(rp_rdata), $sformatf("%b", rp_rdata));
      @(posedge clk_reg);
    end
    reg_done = 1'b1;
  end

  initial begin
    wait (core_done && reg_done);
    foreach (unknown_of[signal]) begin
      if (unknown_of[signal] != 0) begin
        $display("FOUR_STATE_SIGNAL %s unknown in %0d samples from %0.3f ns", names[signal], unknown_of[signal],
                 first_of[signal]);
      end
    end
    $display("FOUR_STATE_RESULT samples=%0d unknown=%0d", samples, unknown);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("FOUR_STATE_TIMEOUT");
    $finish;
  end

endmodule
