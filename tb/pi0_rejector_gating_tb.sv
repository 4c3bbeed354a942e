// Clock gate and macro enable monitor around the port-level testbench.
`timescale 1ns/1ps

module pi0_rejector_gating_tb;

  import pi0_rejector_bench_pkg::*;

  localparam int GATES = 5 + LANES;
  localparam int MACROS = 5 + 3 * LANES;
  localparam int SETTLE = 8;         // core cycles from the last port activity to the first checked cycle
  localparam int MAX_REPORTS = 10;

  pi0_rejector_tb tb ();

  // OBSERVED NETS
  logic [GATES-1:0]  gate_enable;
  logic [GATES-1:0]  gate_clock;
  logic [MACROS-1:0] macro_enable;
  logic              core_reset;
  string gate_names [GATES];
  string macro_names [MACROS];

  assign core_reset = tb.dut.core_reset;

  assign gate_enable[0] = tb.dut.u_gate_port.enable;
  assign gate_enable[1] = tb.dut.u_gate_fifo.enable;
  assign gate_enable[2] = tb.dut.u_gate_norm.enable;
  assign gate_enable[GATES-2] = tb.dut.u_gate_min.enable;
  assign gate_enable[GATES-1] = tb.dut.u_gate_regs.enable;

  assign gate_clock[0] = tb.dut.u_gate_port.gated_clk;
  assign gate_clock[1] = tb.dut.u_gate_fifo.gated_clk;
  assign gate_clock[2] = tb.dut.u_gate_norm.gated_clk;
  assign gate_clock[GATES-2] = tb.dut.u_gate_min.gated_clk;
  assign gate_clock[GATES-1] = tb.dut.u_gate_regs.gated_clk;

  assign macro_enable[0] = tb.dut.u_fifo.g_slice[0].u_ram.chip_enable;
  assign macro_enable[1] = tb.dut.u_fifo.g_slice[1].u_ram.chip_enable;
  assign macro_enable[2] = tb.dut.u_fifo.g_slice[2].u_ram.chip_enable;
  assign macro_enable[3] = tb.dut.u_fifo.g_slice[3].u_ram.chip_enable;
  assign macro_enable[4] = tb.dut.u_fifo.g_slice[4].u_ram.chip_enable;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign gate_enable[3+l] = tb.dut.g_lane[l].u_gate_lane.enable;
    assign gate_clock[3+l] = tb.dut.g_lane[l].u_gate_lane.gated_clk;
    for (genvar p = 0; p < 3; p++) begin : g_part
      assign macro_enable[5+3*l+p] = tb.dut.g_lane[l].u_lane.g_part[p].u_ram.chip_enable;
    end
  end

  initial begin
    gate_names[0] = "u_gate_port";
    gate_names[1] = "u_gate_fifo";
    gate_names[2] = "u_gate_norm";
    gate_names[GATES-2] = "u_gate_min";
    gate_names[GATES-1] = "u_gate_regs";
    for (int slice = 0; slice < 5; slice++)
      macro_names[slice] = $sformatf("u_fifo.g_slice[%0d]", slice);
    for (int lane = 0; lane < LANES; lane++) begin
      gate_names[3+lane] = $sformatf("g_lane[%0d].u_gate_lane", lane);
      for (int part = 0; part < 3; part++)
        macro_names[5+3*lane+part] = $sformatf("g_lane[%0d].u_lane.g_part[%0d]", lane, part);
    end
    $display("GATING watches %0d lanes", LANES);
  end

  // IDLE STRETCHES
  // Each gate opens only for its group's activity (design plan, section Clocks, gating and scan). Once the ports
  // have been quiet for SETTLE cycles (both resets released, nothing sent, no register request, no cluster between
  // the ports), no gate may pass an edge and no macro may be enabled. A gated clock sampled high with the bench,
  // 1/4 period after the rising edge, means that this cycle's edge passed its gate.
  int quiet_cycles = 0;
  int stretch_cycles = 0;
  real stretch_start_ns = 0.0;
  real stretch_end_ns = 0.0;
  int longest_cycles = 0;
  real longest_start_ns = 0.0;
  real longest_end_ns = 0.0;
  longint checked_cycles = 0;
  int errors = 0;
  longint gate_open_cycles [GATES] = '{default: 0};
  longint macro_cycles [MACROS] = '{default: 0};

  function automatic void report(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("GATING ERROR at %0.3f ns, core cycle %0d: %s", $realtime, tb.bench.core_cycle, message);
  endfunction

  function automatic void close_stretch();
    if (stretch_cycles > longest_cycles) begin
      longest_cycles = stretch_cycles;
      longest_start_ns = stretch_start_ns;
      longest_end_ns = stretch_end_ns;
    end
    stretch_cycles = 0;
  endfunction

  always @(tb.core_tick) begin
    bit active;
    active = !tb.core_monitor_on || tb.rst_core_n !== 1'b1 || tb.rst_reg_n !== 1'b1 || tb.clu_valid !== 1'b0 ||
             tb.dec_valid !== 1'b0 || tb.rp_req !== 1'b0 || tb.bench.expect_queue.size() != 0;
    quiet_cycles = active ? 0 : quiet_cycles + 1;

    // OPENINGS
    if (tb.core_monitor_on && core_reset === 1'b0) begin
      for (int i = 0; i < GATES; i++)
        if (gate_enable[i] === 1'b1)
          gate_open_cycles[i]++;
      for (int i = 0; i < MACROS; i++)
        if (macro_enable[i] === 1'b1)
          macro_cycles[i]++;
    end

    // IDLE CHECK
    if (quiet_cycles > SETTLE) begin
      if (stretch_cycles == 0)
        stretch_start_ns = $realtime;
      stretch_cycles++;
      stretch_end_ns = $realtime;
      checked_cycles++;
      for (int i = 0; i < GATES; i++) begin
        if (gate_enable[i] !== 1'b0)
          report($sformatf("%s enable high on the idle block", gate_names[i]));
        if (gate_clock[i] !== 1'b0)
          report($sformatf("%s clock ran on the idle block", gate_names[i]));
      end
      for (int i = 0; i < MACROS; i++)
        if (macro_enable[i] !== 1'b0)
          report($sformatf("%s chip enable high on the idle block", macro_names[i]));
    end else if (stretch_cycles > 0) begin
      close_stretch();
    end
  end

  // VERDICT
  // The workload must open every group's gate and enable every macro at least once outside reset.
  final begin
    close_stretch();
    $display("GATING checked %0d idle cycles, longest stretch %0d cycles from %0.1f to %0.1f ns", checked_cycles,
             longest_cycles, longest_start_ns, longest_end_ns);
    for (int i = 0; i < GATES; i++) begin
      $display("GATING gate %s open in %0d cycles", gate_names[i], gate_open_cycles[i]);
      if (tb.bench.test_name == "workload" && gate_open_cycles[i] == 0) begin
        errors++;
        $display("GATING ERROR: %s never opened in the workload", gate_names[i]);
      end
    end
    for (int i = 0; i < MACROS; i++) begin
      $display("GATING macro %s enabled in %0d cycles", macro_names[i], macro_cycles[i]);
      if (tb.bench.test_name == "workload" && macro_cycles[i] == 0) begin
        errors++;
        $display("GATING ERROR: %s never enabled in the workload", macro_names[i]);
      end
    end
    if (errors == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL: %0d errors", errors);
  end

endmodule
