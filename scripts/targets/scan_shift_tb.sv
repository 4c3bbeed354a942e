// Shifts one pattern word per cycle into every scan chain of the netlist and records the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SHIFT_CYCLES;

  logic              clk_core = 1'b0;
  logic              clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                trace;

  pi0_rejector dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // clk_core rises 2 ns after clk_reg, while the clk_reg flops have already launched. A clk_reg to clk_core crossing
  // without a lockup latch then captures the new bit and the chain comes out one cycle short.
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("shift.trace", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #2 $fdisplay(trace, "%b %b", scan_in, scan_out);
      #1 clk_reg = 1'b1;
      #2 clk_core = 1'b1;
      #2 clk_reg = 1'b0;
      #2 clk_core = 1'b0;
      #1;
    end
    $fdisplay(trace, "done %0d", CYCLES);
    $fclose(trace);
    $finish;
  end

endmodule
