`timescale 1ns/1ps

module pi0_rejector_tb;

  import pi0_rejector_bench_pkg::*;

  // PORTS
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic clu_valid;
  logic clu_ready;
  logic [319:0] clu_data;
  logic dec_valid;
  logic dec_ready;
  logic [31:0] dec_data;
  logic rp_req;
  logic rp_we;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pi0_rejector dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .clu_valid (clu_valid),
    .clu_ready (clu_ready),
    .clu_data  (clu_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bench_state bench;

  // CLOCKS
  real core_period_ns;
  real reg_period_ns;
  real core_high_ns;
  real core_low_ns;
  real core_quarter_ns;
  real reg_high_ns;
  real reg_low_ns;
  real reg_quarter_ns;
  real watchdog_ns;
  bit clocks_on;
  event core_tick;
  event reg_tick;

  // CLUSTER SOURCE
  int source_idle;
  int turnaround;
  int ready_low_run;
  bit drops_when_full;
  bit junk_data;
  longint sent_lost;
  longint ready_falls;
  logic [31:0] taken_at_fall;
  longint last_send_cycle;
  int burst_cycles;                  // back-to-back cycles of the burst being sent
  bit burst_stored;                  // the burst began in a steady stretch with clusters stored behind the read-ahead
  int write_bursts;                  // bursts of HIDDEN_BURST cycles or more that began so
  int burst_phase;                   // cycles from the last decision word to the burst's first cycle, modulo SLOTS
  bit burst_phases [SLOTS];          // phases of the write bursts counted
  bit burst_phases_seen [SLOTS];     // the phases that the last check_write_bursts found

  // DECISION SINK
  int sink_low_cycles;
  int sink_high_cycles;
  int sink_random_percent;
  int sink_low_run;
  int sink_backlog_mid;
  longint sink_release_cycle;
  int sink_release_words;
  bit sink_release_check;
  int release_checks;

  // CORE MONITOR
  bit core_monitor_on;
  longint core_fall_cycle;
  longint core_rise_cycle;
  bit hold_armed;
  bit dec_zero_armed;                // no decision word since the core reset acted
  logic [31:0] held_word;
  bit prev_dec_valid;
  bit prev_transfer;
  longint head_first_cycle;
  longint last_transfer_cycle;
  int spacing_max;

  // FIGURES
  bit measure_on;
  bit last_alone;
  int latency_max;
  int latency_count;
  bit run_open;
  longint run_start_cycle;
  longint run_first_cycle;
  longint run_last_cycle;
  real run_first_ns;
  real run_last_ns;
  int run_words;
  longint best_first_cycle;
  longint best_last_cycle;
  real best_first_ns;
  real best_last_ns;
  int best_words;
  int steady_waits;
  int steady_excess;                 // cycles that the lanes waited, over all waits

  // REGISTER MASTER
  bit reg_active;
  bit reg_cur_we;
  longint reg_start_cycle;
  longint reg_last_ack_cycle;
  longint reg_block_until;
  longint reg_fall_cycle;
  longint reg_rise_cycle;
  int reg_bound;
  int reg_timeout;
  bit reg_check_bound;
  bit reg_monitor_on;
  bit reg_prev_ack;
  logic [31:0] reg_prev_rdata;
  bit rdata_hold_armed;
  bit rdata_zero;
  int reg_worst_idle;
  int reg_worst_follow;
  int reg_accesses;
  bit reg_dropped;
  longint first_after_release;
  int mid_access_resets;

  // CORE RESET WINDOWS
  // The pin is driven in cycle e, so edge e+1 is edge 1 and the core is in reset from the cycle after edge e+2.
  function automatic bit core_in_reset(input longint cycle);
    return core_fall_cycle >= 0 && cycle >= core_fall_cycle + 2 &&
           (core_rise_cycle < 0 || cycle <= core_rise_cycle + 1);
  endfunction

  function automatic bit core_send_lost(input longint cycle);
    return core_fall_cycle >= 0 && cycle >= core_fall_cycle + 1 &&
           (core_rise_cycle < 0 || cycle <= core_rise_cycle + 1);
  endfunction

  // CORE CYCLE
  // Every core cycle the bench looks at the outputs 1/4 period after the rising edge, then drives the inputs of
  // the same cycle, then counts the transfers that these inputs complete at the next edge.
  function automatic void core_observe();
    if (core_fall_cycle >= 0 && bench.core_cycle == core_fall_cycle + 2) begin
      bench.core_reset_acts();
      hold_armed = 0;
      last_alone = 0;
    end
    if (core_fall_cycle >= 0 && bench.core_cycle == core_fall_cycle + 3)
      dec_zero_armed = 1;
    if (dec_zero_armed && dec_valid === 1'b1)
      dec_zero_armed = 0;
    if (dec_zero_armed && dec_data !== 32'h0 && core_monitor_on)
      bench.fail($sformatf("dec_data %h before the first decision word after a core reset", dec_data));
    if (!core_monitor_on)
      return;
    if (core_in_reset(bench.core_cycle)) begin
      if (clu_ready !== 1'b0)
        bench.fail($sformatf("clu_ready high in core reset (pin fell in cycle %0d)", core_fall_cycle));
      if (dec_valid !== 1'b0)
        bench.fail($sformatf("dec_valid high in core reset (pin fell in cycle %0d)", core_fall_cycle));
      hold_armed = 0;
      return;
    end
    if (core_rise_cycle >= 0 && bench.core_cycle == core_rise_cycle + 2 && dec_valid !== 1'b0)
      bench.fail("dec_valid high in the first cycle of operation");
    if (core_rise_cycle >= 0 && bench.core_cycle == core_rise_cycle + 3) begin
      if (clu_ready !== 1'b1)
        bench.fail("clu_ready not high from edge 3 after the core reset release");
      core_fall_cycle = -1;
      core_rise_cycle = -1;
    end
    if (clu_ready !== 1'b1 && bench.expect_queue.size() < FIFO_ENTRIES - TURNAROUND && core_rise_cycle < 0)
      bench.fail($sformatf("clu_ready low with only %0d clusters in the block", bench.expect_queue.size()));
    if (hold_armed && (dec_valid !== 1'b1 || dec_data !== held_word))
      bench.fail($sformatf("decision word %h not held while dec_ready was low (now valid %b, %h)", held_word,
                           dec_valid, dec_data));
    if (dec_valid === 1'b1 && bench.expect_queue.size() == 0)
      bench.fail($sformatf("dec_valid high with word %h and no cluster in the block", dec_data));
  endfunction

  function automatic void core_drive();
    send_t item;
    expect_t entry;
    bit allowed;

    // NEIGHBOR
    if (clu_ready === 1'b1)
      ready_low_run = 0;
    else begin
      ready_low_run++;
      if (ready_low_run == 1 && core_monitor_on && !core_in_reset(bench.core_cycle)) begin
        ready_falls++;
        if (ready_falls == 1)
          taken_at_fall = bench.count_in;
      end
    end
    allowed = turnaround < 0 || ready_low_run <= turnaround;
    if (bench.source_queue.size() > 0 && allowed && source_idle >= bench.source_queue[0].gap &&
        bench.core_cycle >= bench.source_queue[0].not_before) begin
      item = bench.source_queue.pop_front();
      clu_valid = 1;
      clu_data = item.data;
      source_idle = 0;

      // WRITE BURSTS
      // With more than CREDITS + READ_AHEAD_DEPTH clusters between the ports, some are stored behind a full
      // read-ahead, so every cluster of the burst goes through the write stage into the macros.
      if (burst_cycles == 0) begin
        burst_stored = measure_on && run_open && bench.expect_queue.size() > CREDITS + READ_AHEAD_DEPTH &&
                       last_transfer_cycle >= 0;
        burst_phase = int'((bench.core_cycle - last_transfer_cycle) % SLOTS);
      end
      burst_cycles++;
      if (core_send_lost(bench.core_cycle)) begin
        sent_lost++;
      end else if (drops_when_full && ready_low_run > TURNAROUND) begin
        bench.count_drop++;
      end else begin
        // A cluster waits behind no earlier one when every earlier word has left the block, or when it comes SLOTS
        // or more cycles after such a cluster, because the lanes take one cluster every SLOTS cycles. Its latency
        // counts for the figure.
        entry.data = item.data;
        entry.version_low = bench.changes_acked;
        entry.send_cycle = bench.core_cycle;
        entry.alone = measure_on && (bench.expect_queue.size() == 0 ||
                                     (last_alone && bench.core_cycle - last_send_cycle >= SLOTS));
        last_alone = entry.alone;
        last_send_cycle = bench.core_cycle;
        bench.expect_queue.push_back(entry);
        bench.count_in++;
      end
    end else begin
      clu_valid = 0;
      if (junk_data)
        clu_data = bench.random_data();
      source_idle++;
      if (burst_cycles >= HIDDEN_BURST && burst_stored) begin
        write_bursts++;
        burst_phases[burst_phase] = 1;
      end
      burst_cycles = 0;
    end

    // SINK
    if (sink_low_cycles > 0) begin
      dec_ready = 0;
      sink_low_cycles--;
      if (sink_low_cycles == 0)
        sink_high_cycles = 20;
    end else if (sink_high_cycles > 0) begin
      dec_ready = 1;
      sink_high_cycles--;
    end else if (sink_random_percent > 0) begin
      dec_ready = (bench.random_word() % 100) >= 32'(sink_random_percent);
    end else begin
      dec_ready = 1;
    end
  endfunction

  function automatic void core_transfer();
    bit transfer;
    expect_t entry;
    int latency;
    if (!core_monitor_on || core_in_reset(bench.core_cycle)) begin
      prev_dec_valid = 0;
      prev_transfer = 0;
      sink_low_run = 0;
      return;
    end
    if (dec_valid === 1'b1 && (!prev_dec_valid || prev_transfer))
      head_first_cycle = bench.core_cycle;
    transfer = dec_valid === 1'b1 && dec_ready === 1'b1;

    // FIVE WORDS WAIT UNDER BACK-PRESSURE
    // After dec_ready has been low for 60 cycles with CREDITS clusters in the block 30 cycles into the stretch,
    // exactly CREDITS words must leave in the 17 cycles after its release, because no admission made after the
    // release can reach the decision port that soon.
    if (dec_ready === 1'b0) begin
      sink_low_run++;
      if (sink_low_run == 30)
        sink_backlog_mid = bench.expect_queue.size();
    end else begin
      if (sink_low_run >= 60 && sink_backlog_mid >= CREDITS) begin
        sink_release_check = 1;
        sink_release_cycle = bench.core_cycle;
        sink_release_words = 0;
      end
      sink_low_run = 0;
    end
    if (sink_release_check && transfer)
      sink_release_words++;
    if (sink_release_check && bench.core_cycle == sink_release_cycle + 16) begin
      sink_release_check = 0;
      release_checks++;
      if (sink_release_words != CREDITS)
        bench.fail($sformatf("%0d words left in the 17 cycles after a long stretch of dec_ready low, expected %0d",
                             sink_release_words, CREDITS));
    end

    if (transfer) begin
      if (bench.expect_queue.size() == 0) begin
        bench.fail($sformatf("decision word %h with no cluster in the block", dec_data));
      end else begin
        entry = bench.expect_queue.pop_front();
        bench.check_word(entry, dec_data);
        bench.count_out++;
        if (dec_data[31])
          bench.count_pi0++;
        latency = int'(head_first_cycle - (entry.send_cycle + 1));
        if (entry.alone) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (last_transfer_cycle >= 0 && int'(bench.core_cycle - last_transfer_cycle) > spacing_max)
          spacing_max = int'(bench.core_cycle - last_transfer_cycle);
        last_transfer_cycle = bench.core_cycle;
      end
    end
    hold_armed = dec_valid === 1'b1 && dec_ready === 1'b0;
    held_word = dec_data;
    prev_dec_valid = dec_valid === 1'b1;
    prev_transfer = transfer;

    // STEADY WINDOW
    // More than CREDITS clusters between the ports means that one at least is still in the FIFO, because no more
    // than CREDITS are admitted without their word having left. Decision spacing is taken from 30 cycles into
    // such a stretch, so that the admissions behind the words measured also saw a cluster in the FIFO.
    if (measure_on && bench.expect_queue.size() > CREDITS) begin
      if (!run_open) begin
        run_open = 1;
        run_start_cycle = bench.core_cycle;
        run_words = 0;
      end
      if (transfer && bench.core_cycle >= run_start_cycle + 30) begin
        if (run_words > 0 && bench.core_cycle - run_last_cycle > SLOTS) begin
          steady_waits++;
          steady_excess += int'(bench.core_cycle - run_last_cycle) - SLOTS;
          if (steady_waits <= 3)
            $display("lanes waited: decision word %0d cycles after the previous one, in core cycle %0d",
                     bench.core_cycle - run_last_cycle, bench.core_cycle);
        end
        if (run_words == 0) begin
          run_first_cycle = bench.core_cycle;
          run_first_ns = $realtime;
        end
        run_last_cycle = bench.core_cycle;
        run_last_ns = $realtime;
        run_words++;
      end
    end else if (run_open) begin
      run_open = 0;
      if (run_words > best_words) begin
        best_words = run_words;
        best_first_cycle = run_first_cycle;
        best_last_cycle = run_last_cycle;
        best_first_ns = run_first_ns;
        best_last_ns = run_last_ns;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (clocks_on) begin
      #(core_quarter_ns);
      bench.core_cycle++;
      core_observe();
      core_drive();
      core_transfer();
      ->core_tick;
    end
  end

  // REGISTER CYCLE
  function automatic void reg_step();
    bit ack;
    logic [31:0] rdata;
    bit resetting;
    bit excused;
    int took;
    ack = rp_ack === 1'b1;
    rdata = rp_rdata;
    resetting = reg_fall_cycle >= 0 && bench.reg_cycle >= reg_fall_cycle + 2 &&
                (reg_rise_cycle < 0 || bench.reg_cycle <= reg_rise_cycle + 1);
    excused = reg_fall_cycle >= 0 && bench.reg_cycle < reg_fall_cycle + 2;
    if (reg_monitor_on) begin
      if (resetting && ack)
        bench.fail("rp_ack high in register-port reset");
      if (ack && reg_prev_ack)
        bench.fail("rp_ack high for more than one cycle");
      if (ack && !reg_active && !excused)
        bench.fail("rp_ack high with no access open");
      if (!ack && rdata_hold_armed && rdata !== reg_prev_rdata)
        bench.fail($sformatf("rp_rdata changed from %h to %h between acknowledges", reg_prev_rdata, rdata));
    end
    if (reg_monitor_on && rdata_zero && !ack && rdata !== 32'h0)
      bench.fail($sformatf("rp_rdata %h after a register-port reset, before any acknowledge", rdata));
    if (resetting || excused)
      rdata_hold_armed = 0;
    if (resetting)
      rdata_zero = 1;
    if (reg_active && ack) begin
      took = int'(bench.reg_cycle - reg_start_cycle);
      if (reg_cur_we && rdata !== 32'h0)
        bench.fail($sformatf("rp_rdata %h, not 0, with the acknowledge of a write", rdata));
      if (reg_check_bound && took > reg_bound)
        bench.fail($sformatf("acknowledge in cycle %0d after the request to %h, bound %0d", took, rp_addr,
                             reg_bound));
      if (reg_bound == 8 && took > reg_worst_idle)
        reg_worst_idle = took;
      if (reg_bound == 12 && took > reg_worst_follow)
        reg_worst_follow = took;
      reg_active = 0;
      reg_last_ack_cycle = bench.reg_cycle;
      rdata_hold_armed = 1;
      rdata_zero = 0;
      bench.reg_complete(rdata);
    end else if (reg_active && bench.reg_cycle - reg_start_cycle > reg_timeout) begin
      bench.fail($sformatf("no acknowledge for the access to %h in %0d cycles", rp_addr, reg_timeout));
      reg_active = 0;
      void'(bench.reg_ops.pop_front());
    end
    reg_prev_ack = ack;
    reg_prev_rdata = rdata;

    // MASTER
    // The bound is 8 cycles on an idle port and 12 for an access that follows another or a reset release.
    if (!reg_active && bench.reg_ops.size() > 0 && bench.reg_cycle >= reg_block_until) begin
      rp_req = 1;
      rp_we = bench.reg_ops[0].write;
      rp_addr = bench.reg_ops[0].addr;
      rp_wdata = bench.reg_ops[0].data;
      reg_cur_we = bench.reg_ops[0].write;
      reg_active = 1;
      reg_accesses++;
      reg_bound = (bench.reg_cycle - reg_last_ack_cycle <= 12 ||
                   (reg_rise_cycle >= 0 && bench.reg_cycle <= reg_rise_cycle + 14)) ? 12 : 8;
      reg_start_cycle = bench.reg_cycle;
      if (first_after_release < 0)
        first_after_release = bench.reg_cycle;
    end else if (!reg_active) begin
      rp_req = 0;
    end
  endfunction

  always @(posedge clk_reg) begin
    if (clocks_on) begin
      #(reg_quarter_ns);
      bench.reg_cycle++;
      reg_step();
      ->reg_tick;
    end
  end

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(reg_tick);
  endtask

  task automatic reg_run();
    while ((bench.reg_ops.size() > 0 || reg_active) && bench.error_count < MAX_ERRORS)
      @(reg_tick);
  endtask

  task automatic check_counters(input string what);
    bench.op_counters(what);
    reg_run();
  endtask

  task automatic wait_source_empty(input int max_cycles);
    longint start;
    start = bench.core_cycle;
    while (bench.source_queue.size() > 0) begin
      @(core_tick);
      if (bench.core_cycle - start > max_cycles) begin
        bench.fail($sformatf("source still holds %0d clusters after %0d cycles", bench.source_queue.size(),
                             max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_block_empty(input int max_cycles);
    longint start;
    start = bench.core_cycle;
    wait_source_empty(max_cycles);
    while (bench.expect_queue.size() > 0) begin
      @(core_tick);
      if (bench.core_cycle - start > max_cycles) begin
        bench.fail($sformatf("%0d decision words missing after %0d cycles", bench.expect_queue.size(), max_cycles));
        return;
      end
    end
  endtask

  task automatic drain(input int max_cycles);
    wait_block_empty(max_cycles);
    wait_core(40);
    if (!bench.change_pending)
      bench.rebase();
  endtask

  // CLOCKS AND RESETS
  task automatic start_clocks();
    int core_ps;
    int reg_ps;
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    reg_ps = $rtoi(reg_period_ns * 1000.0 + 0.5);
    core_high_ns = (core_ps / 2) / 1000.0;
    core_low_ns = (core_ps - core_ps / 2) / 1000.0;
    core_quarter_ns = (core_ps / 4) / 1000.0;
    reg_high_ns = (reg_ps / 2) / 1000.0;
    reg_low_ns = (reg_ps - reg_ps / 2) / 1000.0;
    reg_quarter_ns = (reg_ps / 4) / 1000.0;
    reg_timeout = $rtoi(3000.0 / reg_period_ns) + 40;
    clocks_on = 1;
    fork
      forever begin
        #(core_low_ns) clk_core = 1;
        #(core_high_ns) clk_core = 0;
      end
      begin
        // clk_reg starts off any multiple of the core period
        #(1.237);
        forever begin
          #(reg_low_ns) clk_reg = 1;
          #(reg_high_ns) clk_reg = 0;
        end
      end
      begin
        #(watchdog_ns);
        bench.fail($sformatf("watchdog: test %s still running at %0.0f ns", bench.test_name, watchdog_ns));
        bench.finish();
      end
    join_none
  endtask

  // Both pins low from time 0, with the clocks running.
  task automatic begin_power_up(input real reg_period, input real watchdog);
    reg_period_ns = reg_period;
    watchdog_ns = watchdog;
    reg_check_bound = reg_period >= 9.99 && reg_period <= 10.01;
    rst_core_n = 0;
    rst_reg_n = 0;
    core_fall_cycle = 0;
    reg_fall_cycle = 0;
    start_clocks();
  endtask

  task automatic start_run(input real reg_period, input real watchdog);
    begin_power_up(reg_period, watchdog);
    wait_reg(6);
    while (bench.core_cycle < 24)
      wait_core(1);
    @(reg_tick);
    rst_reg_n = 1;
    reg_rise_cycle = bench.reg_cycle;
    reg_block_until = bench.reg_cycle + 2;
    reg_monitor_on = 1;
    @(core_tick);
    rst_core_n = 1;
    core_rise_cycle = bench.core_cycle;
    core_monitor_on = 1;
    wait_core(4);
    $asserton;
  endtask

  // Power-up in the other orders that the integration notes allow: the core pin released after 3 core cycles and
  // the reg pin after 6 reg cycles, or both pins released together after 2 reg cycles.
  task automatic start_power_up(input real reg_period, input real watchdog, input bit core_first);
    begin_power_up(reg_period, watchdog);
    if (core_first) begin
      wait_core(3);
      rst_core_n = 1;
      core_rise_cycle = bench.core_cycle;
      core_monitor_on = 1;
      while (bench.reg_cycle < 6)
        @(reg_tick);
      rst_reg_n = 1;
    end else begin
      wait_reg(2);
      rst_reg_n = 1;
      rst_core_n = 1;
      core_rise_cycle = bench.core_cycle;
      core_monitor_on = 1;
    end
    reg_rise_cycle = bench.reg_cycle;
    reg_block_until = bench.reg_cycle + 2;
    reg_monitor_on = 1;
    wait_core(4);
    wait_reg(2);
    $asserton;
  endtask

  // Drives rst_core_n low in the current core cycle, so edge 1 follows, and releases it after low_cycles.
  task automatic core_reset_pulse(input int low_cycles);
    @(core_tick);
    rst_core_n = 0;
    core_fall_cycle = bench.core_cycle;
    core_rise_cycle = -1;
    repeat (low_cycles) @(core_tick);
    rst_core_n = 1;
    core_rise_cycle = bench.core_cycle;
  endtask

  // A register-port reset drops the open access without an acknowledge. It stays at the head of the queue and
  // the master repeats it from the first cycle of operation. With probe set, a read of PARAMS goes out first, so
  // that a late acknowledge of the dropped access would show as a wrong value.
  task automatic reg_reset_pulse(input int low_cycles, input bit probe);
    @(reg_tick);
    rst_reg_n = 0;
    rp_req = 0;
    reg_fall_cycle = bench.reg_cycle;
    reg_rise_cycle = -1;
    reg_block_until = 64'h7FFF_FFFF_FFFF;
    first_after_release = -1;
    rdata_hold_armed = 0;
    reg_dropped = reg_active;
    reg_active = 0;
    if (probe && reg_dropped)
      bench.op_probe(ADDR_PARAMS, PARAMS_VALUE, "first access after a register-port reset");
    repeat (low_cycles) @(reg_tick);
    rst_reg_n = 1;
    reg_rise_cycle = bench.reg_cycle;
    reg_block_until = bench.reg_cycle + 2;
  endtask

  `include "pi0_rejector_runs.svh"

  // MAIN
  initial begin : main
    string test_name;
    // The design's assertions hold once each domain has been reset, and a run may start from random flops.
    $assertoff;
    clk_core = 0;
    clk_reg = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    clu_valid = 0;
    clu_data = '0;
    dec_ready = 1;
    rp_req = 0;
    rp_we = 0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    clocks_on = 0;
    source_idle = 0;
    turnaround = TURNAROUND;
    ready_low_run = 0;
    drops_when_full = 0;
    junk_data = 0;
    sent_lost = 0;
    ready_falls = 0;
    taken_at_fall = 0;
    last_send_cycle = 0;
    burst_cycles = 0;
    burst_stored = 0;
    write_bursts = 0;
    burst_phase = 0;
    for (int k = 0; k < SLOTS; k++) begin
      burst_phases[k] = 0;
      burst_phases_seen[k] = 0;
    end
    sink_low_cycles = 0;
    sink_high_cycles = 0;
    sink_random_percent = 0;
    sink_low_run = 0;
    sink_backlog_mid = 0;
    sink_release_cycle = 0;
    sink_release_words = 0;
    sink_release_check = 0;
    release_checks = 0;
    core_monitor_on = 0;
    core_fall_cycle = -1;
    core_rise_cycle = -1;
    hold_armed = 0;
    dec_zero_armed = 0;
    held_word = '0;
    prev_dec_valid = 0;
    prev_transfer = 0;
    head_first_cycle = 0;
    last_transfer_cycle = -1;
    spacing_max = 0;
    measure_on = 0;
    last_alone = 0;
    latency_max = 0;
    latency_count = 0;
    run_open = 0;
    run_start_cycle = 0;
    run_first_cycle = 0;
    run_last_cycle = 0;
    run_first_ns = 0.0;
    run_last_ns = 0.0;
    run_words = 0;
    best_first_cycle = 0;
    best_last_cycle = 0;
    best_first_ns = 0.0;
    best_last_ns = 0.0;
    best_words = 0;
    steady_waits = 0;
    steady_excess = 0;
    reg_active = 0;
    reg_cur_we = 0;
    reg_start_cycle = 0;
    reg_last_ack_cycle = -100;
    reg_block_until = 64'h7FFF_FFFF_FFFF;
    reg_fall_cycle = -1;
    reg_rise_cycle = -1;
    reg_bound = 8;
    reg_timeout = 400;
    reg_check_bound = 0;
    reg_monitor_on = 0;
    reg_prev_ack = 0;
    reg_prev_rdata = '0;
    rdata_hold_armed = 0;
    rdata_zero = 0;
    reg_worst_idle = 0;
    reg_worst_follow = 0;
    reg_accesses = 0;
    reg_dropped = 0;
    first_after_release = 0;
    mid_access_resets = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    bench = new(test_name);
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.0;
    $display("test %s, clk_core %0.3f ns", test_name, core_period_ns);
    if (core_period_ns <= 0.0)
      bench.fail("no +period_ns");
    else
      case (test_name)
        "workload": run_workload();
        "burst_empty": run_burst_empty();
        "long_burst": run_long_burst();
        "turnaround": run_turnaround();
        "dec_backpressure": run_dec_backpressure();
        "regmap": run_regmap();
        "tpl_stream": run_tpl_stream();
        "ties": run_ties();
        "physics_edges": run_physics_edges();
        "reset_core": run_reset_core();
        "reset_reg": run_reset_reg();
        "idle": run_idle();
        default: bench.fail($sformatf("unknown test '%s'", test_name));
      endcase
    $display("register port: %0d accesses, worst acknowledge %0d cycles idle, %0d following another",
             reg_accesses, reg_worst_idle, reg_worst_follow);
    bench.finish();
  end

endmodule
