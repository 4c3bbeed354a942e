// RUNS

// clk_reg runs at 10 ns wherever the register port's bound or a power window is measured. The other runs load
// templates with clk_reg at REG_FAST_NS to save simulation time. It is not a multiple of the core period.
localparam real REG_NS = 10.0;
localparam real REG_FAST_NS = 3.137;
localparam int CORE_RESET_DELAYS = 24;
localparam int READ_RESET_CYCLES = 48;

task automatic wait_until_ready_low(input int cycles, input int max_cycles);
  longint start;
  start = bench.core_cycle;
  while (ready_low_run < cycles && bench.error_count == 0) begin
    @(core_tick);
    if (bench.core_cycle - start > max_cycles) begin
      bench.fail($sformatf("clu_ready did not stay low for %0d cycles", cycles));
      return;
    end
  end
endtask

// Write bursts of HIDDEN_BURST cycles sent into a steady stream since the last call, and the cycles of the lanes'
// round in which they began. The read-ahead must hide them at any lane count, so each run that claims it must have
// sent some.
task automatic check_write_bursts(input string what, input int least);
  int phases;
  phases = 0;
  for (int k = 0; k < SLOTS; k++)
    phases += burst_phases[k];
  $display("%s: %0d write bursts of %0d cycles into a steady stream, in %0d of the %0d phases of the lanes", what,
           write_bursts, HIDDEN_BURST, phases, SLOTS);
  if (write_bursts < least)
    bench.fail($sformatf("bench: %s sent %0d write bursts of %0d cycles into a steady stream, expected %0d or more",
                         what, write_bursts, HIDDEN_BURST, least));
  write_bursts = 0;
  for (int k = 0; k < SLOTS; k++) begin
    burst_phases_seen[k] = burst_phases[k];
    burst_phases[k] = 0;
  end
endtask

task automatic wait_access_open(input logic [7:0] addr);
  while (!(reg_active && rp_addr == addr))
    @(reg_tick);
endtask

// Every register with a reset value, read before any other access.
task automatic check_reset_values(input string what);
  bench.op_expect(ADDR_CTRL, 32'h1, {what, ", CTRL"});
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, {what, ", STATUS"});
  bench.op_config(what);
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, {what, ", PARAMS"});
  bench.op_expect(ADDR_TPL_CMD, 32'h0, {what, ", TPL_CMD"});
  bench.op_counters(what);
  reg_run();
endtask

task automatic wait_sink_idle();
  while (sink_low_cycles > 0 || sink_high_cycles > 0)
    @(core_tick);
endtask

// Loads a set's configuration and the templates of its most frequent pairs, or all of them.
task automatic prepare(input string name, input int pairs);
  bench.load_set(name);
  bench.op_load_config();
  if (pairs > 0) begin
    bench.choose_pool(pairs);
    bench.op_load_pool();
  end else begin
    bench.op_load_all_templates();
  end
  reg_run();
  bench.rebase();
endtask

// WORKLOAD
task automatic run_workload();
  int sparse;
  real spacing;
  start_run(REG_NS, 4.0e6);
  prepare("workload", 0);
  measure_on = 1;

  // SPARSE CLUSTERS FOR LATENCY
  sparse = (bench.cluster_count < 48) ? bench.cluster_count / 4 : 12;
  for (int i = 0; i < sparse; i++)
    bench.queue_cluster(bench.vec_clusters[i], 39, 0);
  for (int i = sparse; i < 2 * sparse; i++)
    bench.queue_cluster(bench.vec_clusters[i], SLOTS - 1 + i % 3, 0);
  wait_source_empty(100000);

  // DENSE STREAM
  // Bursts of up to 10 back-to-back cycles with 2 to 12 idle cycles between them give about one cluster every
  // 2.3 cycles, against one every SLOTS cycles through the lanes.
  write_bursts = 0;
  bench.queue_set_stream(2 * sparse, bench.cluster_count - 2 * sparse, HIDDEN_BURST, 2, 12);
  drain(bench.cluster_count * 12 + 2000);
  measure_on = 0;
  check_write_bursts("workload", 3);
  bench.op_counters("workload");
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "workload, STATUS after the stream");
  reg_run();

  if (best_words < 10)
    bench.fail($sformatf("workload: only %0d decision words in a window with the FIFO never empty", best_words));
  else begin
    spacing = real'(best_last_cycle - best_first_cycle) / real'(best_words - 1);
    $display("steady window: %0d words from core cycle %0d to %0d", best_words, best_first_cycle, best_last_cycle);
    $display("FIGURE cycles_per_cluster %0.3f", spacing);
    $display("FIGURE steady_start_ns %0.1f", best_first_ns);
    $display("FIGURE steady_end_ns %0.1f", best_last_ns);
  end
  if (latency_count == 0)
    bench.fail("workload: no cluster entered an empty block, so no latency was measured");
  else begin
    $display("latency measured on %0d clusters", latency_count);
    $display("FIGURE latency_cycles %0d", latency_max);
  end
endtask

// BURST INTO AN EMPTY BLOCK
task automatic run_burst_empty();
  int sizes [8] = '{4, 8, 1, 2, 3, 10, 4, 8};
  int pauses [8] = '{0, 0, 1, 2, 5, 9, 30, 3};
  int count_before;
  int timeout;
  start_run(REG_FAST_NS, 1.0e6);
  prepare("workload", 1);
  measure_on = 1;
  junk_data = 1;
  for (int k = 0; k < 8; k++) begin
    wait_block_empty(2000);
    wait_core(pauses[k]);
    count_before = latency_count;
    spacing_max = 0;
    last_transfer_cycle = -1;
    for (int i = 0; i < sizes[k]; i++)
      bench.queue_cluster(bench.pool_cluster(), 0, 0);
    wait_block_empty(2000);
    // Only the first cluster of a burst finds the block empty.
    if (latency_count != count_before + 1)
      bench.fail($sformatf("bench: burst of %0d, %0d clusters counted as entering an empty block", sizes[k],
                           latency_count - count_before));
    $display("burst of %0d, %0d cycles after the block emptied: first latency %0d cycles, word spacing %0d",
             sizes[k], pauses[k] + 1, latency_max, spacing_max);
    if (latency_max > LATENCY_LIMIT)
      bench.fail($sformatf("burst of %0d: latency of the first cluster %0d cycles, limit %0d", sizes[k], latency_max,
                           LATENCY_LIMIT));
    if (sizes[k] > 1 && spacing_max > SLOTS)
      bench.fail($sformatf("burst of %0d: decision words %0d cycles apart, the lanes take one cluster every %0d",
                           sizes[k], spacing_max, SLOTS));
    latency_max = 0;
  end
  drain(2000);
  check_counters("burst_empty");

  // STEADY STREAM
  // Bursts of up to 10 back-to-back cycles, which the read-ahead hides, keep the FIFO from running empty, so the
  // decision words must come exactly SLOTS cycles apart.
  best_words = 0;
  steady_waits = 0;
  write_bursts = 0;
  bench.queue_pool_stream(400, HIDDEN_BURST, 2, 8);
  drain(6000);
  measure_on = 0;
  $display("steady stream: %0d words, %0d waits of the lanes", best_words, steady_waits);
  check_write_bursts("steady stream", 3);
  if (best_words < 200)
    bench.fail($sformatf("bench: only %0d words in the steady stream", best_words));
  if (steady_waits > 0)
    bench.fail($sformatf("the lanes waited %0d times in a stream of bursts of up to 10 cycles", steady_waits));
  check_counters("steady stream");

  // WRITE BURSTS IN EVERY PHASE
  // A write burst of HIDDEN_BURST cycles begins in each cycle of the lanes' round of SLOTS cycles, counted from a
  // decision word, into a stream with clusters stored behind a full read-ahead. The lanes must not wait.
  best_words = 0;
  steady_waits = 0;
  measure_on = 1;
  for (int phase = 0; phase < SLOTS; phase++) begin
    bench.queue_pool_stream(16, 3, 1, 2);
    wait_source_empty(2000);
    timeout = 0;
    while (!(run_open && bench.expect_queue.size() > CREDITS + READ_AHEAD_DEPTH + 1 &&
             last_transfer_cycle == bench.core_cycle) && timeout < 2000) begin
      @(core_tick);
      timeout++;
    end
    if (timeout >= 2000)
      bench.fail($sformatf("bench: no decision word with %0d clusters between the ports before the burst of phase %0d",
                           CREDITS + READ_AHEAD_DEPTH + 2, phase));
    for (int i = 0; i < HIDDEN_BURST; i++)
      bench.queue_cluster(bench.pool_cluster(), 0, bench.core_cycle + 1 + phase);
    drain(2000);
  end
  measure_on = 0;
  check_write_bursts("bursts in every phase", SLOTS);
  for (int phase = 0; phase < SLOTS; phase++)
    if (!burst_phases_seen[phase])
      bench.fail($sformatf("bench: no write burst of %0d cycles began %0d cycles after a decision word", HIDDEN_BURST,
                           phase));
  if (steady_waits > 0)
    bench.fail($sformatf("the lanes waited %0d times after write bursts of %0d cycles", steady_waits, HIDDEN_BURST));
  check_counters("bursts in every phase");
endtask

// LONG BURSTS
task automatic run_long_burst();
  int sizes [6] = '{11, 16, 24, 40, 64, 100};
  int lane;
  int word;
  bit fetch;
  logic [191:0] data;
  start_run(REG_FAST_NS, 1.0e6);
  prepare("workload", 2);
  junk_data = 1;
  for (int k = 0; k < 6; k++) begin
    for (int i = 0; i < sizes[k]; i++)
      bench.queue_cluster(bench.pool_cluster(), (i == 0) ? 15 : 0, 0);
    wait_source_empty(5000);
  end
  drain(10000);
  check_counters("long bursts");

  // FIFO FILLS
  ready_falls = 0;
  for (int i = 0; i < 320; i++)
    bench.queue_cluster(bench.pool_cluster(), 0, 0);
  wait_source_empty(10000);
  if (ready_falls == 0)
    bench.fail("clu_ready never fell during a burst of 320 clusters");
  $display("burst of 320: clu_ready fell %0d times", ready_falls);

  // LONG STREAM
  bench.queue_pool_stream(800, 30, 0, 8);
  drain(20000);
  check_counters("long stream");

  // REGISTER-PORT RESETS DURING COMMITS IN THE STREAM
  // With clk_reg at REG_FAST_NS the reg side drops the request while the core still waits for a lane cycle to run
  // the command. The same word is committed again, so the stream must not change.
  bench.queue_pool_stream(600, 10, 0, 6);
  wait_core(50);
  for (int k = 0; k < 8; k++) begin
    bench.op_commit(k % LANES, bench.pool_pairs[0] * SLOTS + k % SLOTS,
                    bench.hw_tpl[k % LANES][bench.pool_pairs[0] * SLOTS + k % SLOTS], 0);
    fork
      reg_run();
      begin
        wait_access_open(ADDR_TPL_CMD);
        wait_reg(k % 3);
        reg_reset_pulse(2, k % 2);
      end
    join
    bench.op_fetch_check(k % LANES, bench.pool_pairs[0] * SLOTS + k % SLOTS);
    reg_run();
  end
  drain(20000);
  check_counters("register-port resets during the stream");

  // CORE RESETS DURING COMMITS AND FETCHES IN THE STREAM
  // A template command is acknowledged only after it has run, so a core reset that meets it either finds it done
  // or leaves the request open to run again. The reset delays step through the cycles between the core taking the
  // request and the lane cycle in which a busy lane runs the command, with the pin low for 5 cycles and then for
  // 1, the shortest reset, which leaves the command pipeline one cycle to clear. The commits go to words that no
  // cluster reads, and every command is checked by a fetch or a staging read.
  for (int k = 0; k < 4 * CORE_RESET_DELAYS; k++) begin
    lane = k % LANES;
    word = WORDS - 1 - k % 16;
    fetch = (k / CORE_RESET_DELAYS) % 2 == 1;
    bench.queue_pool_stream(40, 10, 0, 3);
    wait_core(30);
    if (!fetch) begin
      data = bench.random_template_word();
      bench.op_commit(lane, word, data, 0);
    end else begin
      // The word is committed first, so that the fetch reads a known value and not the macro's power-up contents.
      bench.op_commit(lane, word, bench.random_template_word(), 0);
      reg_run();
      bench.op_staging(bench.random_template_word());
      bench.op_write(ADDR_TPL_CMD, bench.tpl_command(0, lane, word));
    end
    fork
      reg_run();
      begin
        wait_access_open(ADDR_TPL_CMD);
        wait_core(4 + k % CORE_RESET_DELAYS);
        core_reset_pulse((k < 2 * CORE_RESET_DELAYS) ? 5 : 1);
      end
    join
    bench.rebase();
    if (!fetch)
      bench.op_fetch_check(lane, word);
    else
      bench.op_staging_check(bench.hw_tpl[lane][word], 1,
                             $sformatf("fetch of lane %0d word %0d open across a core reset", lane, word));
    reg_run();
  end
  drain(20000);
  check_counters("core resets during the stream");
endtask

// TURNAROUND
task automatic run_turnaround();
  logic [31:0] drops_before;
  start_run(REG_FAST_NS, 1.0e6);
  prepare("workload", 1);
  bench.op_write(ADDR_CTRL, 32'h0);
  reg_run();
  drops_when_full = 1;

  // FILL WITH NOTHING LEAVING
  // READ_AHEAD clusters reach the read-ahead and free their entries, so ready falls on the transfer that leaves
  // TURNAROUND of the FIFO_ENTRIES entries free, and TURNAROUND more clusters fill it.
  turnaround = TURNAROUND;
  ready_falls = 0;
  for (int i = 0; i < 300; i++)
    bench.queue_cluster(bench.pool_cluster(), 0, 0);
  wait_until_ready_low(20, 2000);
  bench.source_queue.delete();
  if (taken_at_fall != FIFO_ENTRIES - TURNAROUND + READ_AHEAD)
    bench.fail($sformatf("clu_ready fell after %0d clusters, expected %0d", taken_at_fall,
                         FIFO_ENTRIES - TURNAROUND + READ_AHEAD));
  if (bench.count_in != FIFO_ENTRIES + READ_AHEAD)
    bench.fail($sformatf("bench: %0d clusters sent into a full block, expected %0d", bench.count_in,
                         FIFO_ENTRIES + READ_AHEAD));
  bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_BUSY | 32'(FIFO_ENTRIES), "full FIFO, STATUS");
  bench.op_counters("full FIFO");
  reg_run();

  // DRAIN A FEW, REFILL AT A TURNAROUND OF 4 AND THEN 5
  for (int trial = 0; trial < 5; trial++) begin
    turnaround = (trial < 2) ? TURNAROUND : TURNAROUND + 1;
    bench.op_write(ADDR_CTRL, 32'h1);
    reg_run();
    wait_core(20 + 10 * trial);
    bench.op_write(ADDR_CTRL, 32'h0);
    reg_run();
    wait_core(40);
    if (clu_ready !== 1'b1)
      bench.fail("clu_ready still low after clusters left the FIFO");
    drops_before = bench.count_drop;
    for (int i = 0; i < 100; i++)
      bench.queue_cluster(bench.pool_cluster(), 0, 0);
    wait_until_ready_low(20, 2000);
    bench.source_queue.delete();
    if (bench.count_drop - drops_before != ((turnaround > TURNAROUND) ? 1 : 0))
      bench.fail($sformatf("bench: turnaround %0d gave %0d drops", turnaround, bench.count_drop - drops_before));
    bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_BUSY | 32'(FIFO_ENTRIES), "refilled FIFO, STATUS");
    bench.op_counters($sformatf("turnaround %0d", turnaround));
    reg_run();
  end

  // DRAIN
  bench.op_write(ADDR_CTRL, 32'h1);
  reg_run();
  drain(20000);
  bench.op_counters("turnaround, drained");
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "drained, STATUS");
  bench.op_write(ADDR_CTRL, 32'h3);
  bench.clear_counts();
  bench.op_counters("after counter clear");
  reg_run();
endtask

// DECISION BACK-PRESSURE
task automatic run_dec_backpressure();
  int stretches [5] = '{40, 45, 64, 100, 61};
  start_run(REG_FAST_NS, 1.0e6);
  prepare("workload", 2);
  junk_data = 1;

  // STREAM WITH STRETCHES OF dec_ready LOW
  bench.queue_pool_stream(260, 10, 1, 10);
  sink_random_percent = 30;
  for (int k = 0; k < 5; k++) begin
    wait_core(bench.random_range(40, 120));
    sink_low_cycles = stretches[k];
    wait_sink_idle();
  end
  wait_source_empty(20000);

  // LONG STRETCH: THE FIFO FILLS
  sink_random_percent = 0;
  ready_falls = 0;
  sink_low_cycles = 450;
  for (int i = 0; i < 320; i++)
    bench.queue_cluster(bench.pool_cluster(), (i % 10 == 0) ? 2 : 0, 0);
  wait_sink_idle();
  if (ready_falls == 0)
    bench.fail("clu_ready never fell while decision words were held back");
  sink_random_percent = 20;
  drain(20000);
  sink_random_percent = 0;
  check_counters("decision back-pressure");
  if (release_checks < 3)
    bench.fail($sformatf("bench: only %0d releases of dec_ready checked for %0d waiting words", release_checks,
                         CREDITS));
endtask

// REGISTER MAP
task automatic run_regmap();
  logic [31:0] patterns [5];
  logic [7:0] unmapped [34] = '{8'h0F, 8'h17, 8'h18, 8'h1A, 8'h1C, 8'h1F, 8'h24, 8'h25, 8'h27, 8'h2B, 8'h2F, 8'h30,
                                8'h31, 8'h3E, 8'h40, 8'h42, 8'h4D, 8'h50, 8'h56, 8'h60, 8'h61, 8'h80, 8'h81, 8'h82,
                                8'h8E, 8'h90, 8'h96, 8'hA0, 8'hA3, 8'hC0, 8'hC1, 8'hD6, 8'hE2, 8'hFF};
  int extra_words [5] = '{0, 179, 180, 200, 255};
  logic [31:0] value;
  logic [191:0] data;
  int word_known;
  logic [31:0] drops_before;
  logic [31:0] drops_after;
  logic [31:0] drops_total;
  start_run(REG_NS, 2.0e6);

  // CORE-RESET FLAG
  bench.op_write(ADDR_STATUS, STATUS_FLAG);
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "flag written 1 before any read");
  bench.op_write(ADDR_STATUS, STATUS_FLAG);
  bench.op_expect(ADDR_STATUS, 32'h0, "flag written 1 after a read returned it");
  bench.op_write(ADDR_STATUS, STATUS_FLAG);
  bench.op_expect(ADDR_STATUS, 32'h0, "flag written 1 while clear");

  // RESET VALUES
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
  bench.op_config("reset value");
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS");
  bench.op_expect(ADDR_TPL_CMD, 32'h0, "TPL_CMD read");
  bench.op_counters("reset value");
  reg_run();

  // READ AND WRITE
  patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, bench.random_word()};
  for (int i = 0; i < bench.config_count; i++) begin
    foreach (patterns[p]) begin
      bench.op_write(ADDR_RATIO + 8'(i), patterns[p]);
      bench.op_expect(ADDR_RATIO + 8'(i), patterns[p] & bench.cfg_mask(i), "read after write");
    end
    bench.op_write(ADDR_RATIO + 8'(i), bench.cfg_shadow[i]);
    reg_run();
  end
  bench.op_write(ADDR_CTRL, 32'h0);
  bench.op_expect(ADDR_CTRL, 32'h0, "CTRL enable written 0");
  bench.op_write(ADDR_CTRL, 32'hFFFF_FFFD);
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL written FFFFFFFD");
  bench.op_write(ADDR_CTRL, 32'hFFFF_FFFE);
  bench.op_expect(ADDR_CTRL, 32'h0, "CTRL written FFFFFFFE");
  bench.op_write(ADDR_CTRL, 32'h1);
  bench.op_write(ADDR_STATUS, 32'hFFFF_FBFF);
  bench.op_expect(ADDR_STATUS, 32'h0, "STATUS read-only bits");
  bench.op_write(ADDR_PARAMS, 32'h0);
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS written 0");
  bench.op_write(ADDR_PARAMS, 32'hFFFF_FFFF);
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS written FFFFFFFF");
  reg_run();
  for (int part = 0; part < 6; part++) begin
    value = bench.random_word();
    bench.op_write(ADDR_TPL_DATA + 8'(part), value);
    bench.op_expect(ADDR_TPL_DATA + 8'(part), value, "TPL_DATA read after write");
    bench.staging_shadow[32*part +: 32] = value;
  end
  bench.staging_known = 1;
  bench.op_expect(ADDR_TPL_CMD, 32'h0, "TPL_CMD read");
  reg_run();

  // TEMPLATES
  // Every word of the set, and words across the address range with the unused bits set, are committed and
  // fetched back.
  bench.load_set("regmap");
  bench.op_load_all_templates();
  reg_run();
  for (int lane = 0; lane < bench.lane_count; lane++)
    foreach (extra_words[k])
      if (!bench.set_tpl_valid[lane][extra_words[k]]) begin
        bench.op_commit(lane, extra_words[k], bench.random_template_word(), 0);
        reg_run();
      end
  for (int lane = 0; lane < bench.lane_count; lane++)
    for (int word = 0; word < bench.word_count; word++)
      if (bench.hw_tpl_valid[lane][word]) begin
        bench.op_fetch_check(lane, word);
        reg_run();
      end
  bench.rebase();

  // LANES AT OR ABOVE LANES
  word_known = 255;
  for (int lane = LANES; lane < 8; lane++) begin
    bench.op_commit(lane, word_known, bench.random_template_word(), 0);
    reg_run();
  end
  for (int lane = 0; lane < bench.lane_count; lane++) begin
    bench.op_fetch_check(lane, word_known);
    reg_run();
  end
  bench.op_staging(bench.random_template_word());
  bench.op_fetch_check(LANES + 1, word_known);
  bench.op_fetch_check(7, 0);
  reg_run();

  // COMMAND WITH UNUSED BITS SET
  data = bench.random_template_word();
  bench.op_staging(data);
  bench.op_write(ADDR_TPL_CMD, 32'hFFFE_F800 | bench.tpl_command(1, 2, 200));
  bench.hw_tpl[2][200] = data;
  bench.hw_tpl_valid[2][200] = 1;
  bench.op_fetch_check(2, 200);
  bench.op_write(ADDR_TPL_CMD, 32'hFFFE_F800 | bench.tpl_command(0, 1, 180));
  bench.op_staging_check(bench.hw_tpl[1][180], 1, "fetch with unused command bits set");
  reg_run();

  // TRAFFIC AND COUNTERS
  bench.op_load_config();
  reg_run();
  bench.rebase();
  bench.queue_set_stream(0, bench.cluster_count, 4, 0, 10);
  drain(5000);
  bench.op_counters("regmap clusters");
  for (int k = 0; k < 4; k++)
    bench.op_write(ADDR_COUNT_IN + 8'(k), 32'hFFFF_FFFF);
  bench.op_counters("counters written");
  reg_run();

  // UNMAPPED ADDRESSES
  // Each unmapped address is written with values that would show as a change of CTRL, a configuration register,
  // the staging register or a template commit to lane 0 if the address aliased a mapped one.
  data = bench.random_template_word();
  bench.op_staging(data);
  foreach (unmapped[k]) begin
    bench.op_write(unmapped[k], 32'hFFFF_FFFE);
    bench.op_write(unmapped[k], bench.tpl_command(1, 0, word_known));
    bench.op_expect(unmapped[k], 32'h0, "unmapped address");
    reg_run();
  end
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
  bench.op_expect(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
  bench.op_config("after unmapped writes");
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS after unmapped writes");
  bench.op_counters("after unmapped writes");
  bench.op_staging_check(data, 1, "staging after unmapped writes");
  reg_run();
  for (int lane = 0; lane < bench.lane_count; lane++) begin
    bench.op_fetch_check(lane, word_known);
    reg_run();
  end

  // LEVEL AND BUSY
  bench.choose_pool(2);
  bench.op_write(ADDR_CTRL, 32'h0);
  reg_run();
  for (int i = 0; i < 7; i++)
    bench.queue_cluster(bench.pool_cluster(), 0, 0);
  wait_core(40);
  bench.op_expect(ADDR_STATUS, STATUS_BUSY | 32'(7 - READ_AHEAD_DEPTH), "STATUS with 7 clusters held");
  bench.op_write(ADDR_CTRL, 32'h1);
  reg_run();
  drain(2000);
  bench.op_expect(ADDR_STATUS, 32'h0, "STATUS after draining");
  reg_run();
  sink_low_cycles = 100000;
  for (int i = 0; i < 3; i++)
    bench.queue_cluster(bench.pool_cluster(), 0, 0);
  wait_core(80);
  bench.op_expect(ADDR_STATUS, STATUS_BUSY, "STATUS with words waiting");
  reg_run();
  sink_low_cycles = 0;
  drain(2000);
  bench.op_expect(ADDR_STATUS, 32'h0, "STATUS after the words left");
  bench.op_counters("before clear");

  // COUNTER CLEAR
  bench.op_write(ADDR_CTRL, 32'h3);
  reg_run();
  bench.clear_counts();
  bench.op_counters("after clear");
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL after clear");
  reg_run();

  // COUNTER CLEAR AGAINST A DROP IN EVERY CYCLE
  // The clear acts in one core cycle between the request and its acknowledge. A neighbor that ignores clu_ready
  // loses a cluster in every cycle, so the clear meets an event, and COUNT_DROP must lie between the drops after
  // the acknowledge and the drops after the request.
  bench.op_write(ADDR_CTRL, 32'h0);
  reg_run();
  // Below 8 slots only a read fills the read-ahead's third entry, in a cycle with no cluster in the port register,
  // as the first drop leaves one. Filled then, it would free a FIFO entry for one more cluster. Clusters sent ahead
  // with a pause fill it first, so that the FIFO takes exactly those sent up to TURNAROUND cycles after ready falls.
  if (READ_AHEAD_DEPTH > READ_AHEAD) begin
    for (int i = 0; i < READ_AHEAD_DEPTH; i++)
      bench.queue_cluster(bench.pool_cluster(), 0, 0);
    wait_source_empty(100);
    wait_core(20);
    bench.op_expect(ADDR_STATUS, STATUS_BUSY, "STATUS with a full read-ahead");
    reg_run();
  end
  drops_when_full = 1;
  turnaround = -1;
  for (int i = 0; i < FIFO_ENTRIES + READ_AHEAD + 400; i++)
    bench.queue_cluster(bench.pool_cluster(), 0, 0);
  while (bench.count_drop < 40)
    @(core_tick);
  drops_before = bench.count_drop;
  bench.op_write(ADDR_CTRL, 32'h2);
  reg_run();
  drops_after = bench.count_drop;
  wait_core(20);
  bench.source_queue.delete();
  wait_core(4);
  drops_total = bench.count_drop;
  bench.op_read(ADDR_COUNT_DROP);
  reg_run();
  value = bench.read_value();
  if (value < drops_total - drops_after || value > drops_total - drops_before)
    bench.fail($sformatf("COUNT_DROP %0d after a clear during drops, expected %0d to %0d", value,
                         drops_total - drops_after, drops_total - drops_before));
  bench.count_drop = value;
  bench.count_in = 0;
  bench.count_out = 0;
  bench.count_pi0 = 0;
  check_counters("after clear against drops");
  turnaround = TURNAROUND;
  drops_when_full = 0;
  bench.op_write(ADDR_CTRL, 32'h1);
  reg_run();
  drain(5000);
  check_counters("drained after clear against drops");
endtask

// TEMPLATE ACCESS DURING THE STREAM
// The bench picks the template change and the ratio that alter most decision words of the bench.pool, so that each
// change shows in the stream.
task automatic run_tpl_stream();
  change_t candidate;
  change_t best;
  int best_count;
  int count;
  int word;
  logic [31:0] ratios [8] = '{32'h0, 32'h80, 32'h100, 32'h180, 32'h300, 32'h400, 32'h800, 32'hFFFF};
  logic [31:0] ratio_new;
  logic [31:0] ratio_old;
  int commands;
  int ratio_count;
  start_run(REG_NS, 4.0e6);
  prepare("workload", 2);

  // CHOICE OF CHANGES
  best_count = -1;
  for (int hyp = 0; hyp < bench.hyp_count; hyp++) begin
    word = bench.pool_pairs[0] * SLOTS + hyp / LANES;
    candidate.is_template = 1;
    candidate.index = 0;
    candidate.lane = hyp % LANES;
    candidate.word = word;
    candidate.old_value = bench.hw_tpl[hyp % LANES][word];
    candidate.old_valid = 1;
    candidate.must_show = 1;
    candidate.shown = 0;
    for (int source = 0; source <= LANES; source++) begin
      if (source == LANES)
        candidate.new_value = '0;
      else
        candidate.new_value = bench.hw_tpl[source][bench.pool_pairs[0] * SLOTS];
      count = bench.changed_words(candidate);
      if (count > best_count) begin
        best_count = count;
        best = candidate;
      end
    end
  end
  ratio_old = bench.cfg_shadow[0];
  ratio_new = ratio_old;
  ratio_count = -1;
  foreach (ratios[k]) begin
    candidate.is_template = 0;
    candidate.index = 0;
    candidate.old_value = {160'h0, ratio_old};
    candidate.new_value = {160'h0, ratios[k]};
    count = bench.changed_words(candidate);
    if (count > ratio_count) begin
      ratio_count = count;
      ratio_new = ratios[k];
    end
  end
  $display("template change at lane %0d word %0d alters %0d of %0d pool words, ratio %h alters %0d", best.lane,
           best.word, best_count, bench.pool.size(), ratio_new, ratio_count);
  if (best_count <= 0)
    bench.fail("bench: no template change alters a decision word of the pool");

  // STREAM WITH COMMITS, FETCHES AND A RATIO WRITE
  // About one cluster every 5.5 cycles keeps clusters in the FIFO through every access. Each template command
  // takes the place of one admission, so the lanes wait one cycle for each command and for nothing else.
  write_bursts = 0;
  bench.queue_pool_stream(1600, HIDDEN_BURST, 20, 30);
  measure_on = 1;
  steady_waits = 0;
  steady_excess = 0;
  commands = 0;
  wait_core(300);
  for (int k = 0; k < 6; k++) begin
    bench.op_commit(best.lane, best.word, (k % 2 == 0) ? best.new_value : best.old_value, 1);
    reg_run();
    wait_core(150);
    bench.op_fetch_check(best.lane, best.word);
    reg_run();
    commands += 2;
    wait_core(100);
    if (k == 2) begin
      bench.op_cfg_write(0, ratio_new, ratio_count > 0);
      reg_run();
      wait_core(200);
      bench.op_cfg_write(0, ratio_old, ratio_count > 0);
      reg_run();
      wait_core(100);
    end
  end
  if (bench.source_queue.size() == 0)
    bench.fail("bench: the stream ended before the last template access");
  drain(30000);
  measure_on = 0;
  $display("template commands in the stream: %0d, lanes waited %0d cycles", commands, steady_excess);
  check_write_bursts("template access during the stream", 3);
  if (steady_excess > commands)
    bench.fail($sformatf("the lanes waited %0d cycles in the stream, expected at most %0d, one per command",
                         steady_excess, commands));
  check_counters("template access during the stream");
endtask

// VECTOR SETS
task automatic run_vector_set(input string name);
  prepare(name, 0);
  bench.queue_set_stream(0, bench.cluster_count, 10, 0, 12);
  drain(bench.cluster_count * 12 + 2000);
  check_counters(name);
endtask

// ORIENTATION TIES
// Copies of the set's clusters whose negative side sum minus positive side sum is -1, 0 or 1 on one axis. The
// template is turned only when the negative side is strictly heavier, so only the last of the three turns it.
task automatic orientation_ties();
  logic [319:0] cluster;
  int made;
  made = 0;
  for (int i = 0; i < bench.cluster_count; i++)
    for (int axis = 0; axis < 4; axis++)
      for (int target = -1; target <= 1; target++)
        if (bench.orientation_tie(bench.vec_clusters[i], axis, target, cluster)) begin
          bench.queue_cluster(cluster, (made % 7 == 0) ? 3 : 0, 0);
          made++;
        end
  $display("orientation ties from set %s: %0d clusters", bench.set_name, made);
  if (made < bench.cluster_count * 2)
    bench.fail($sformatf("bench: only %0d orientation ties made from %0d clusters", made, bench.cluster_count));
  drain(made * 12 + 2000);
  check_counters({"orientation ties from set ", bench.set_name});
endtask

task automatic run_ties();
  start_run(REG_FAST_NS, 1.0e6);
  run_vector_set("ties");
  bench.check_slot_ties("ties set");
  orientation_ties();
  run_vector_set("rounding");
  run_vector_set("sides");
endtask

task automatic run_physics_edges();
  logic [319:0] cluster;
  logic [319:0] edge_cluster;
  int made;
  int edge_made;
  start_run(REG_FAST_NS, 2.0e6);
  run_vector_set("physics");
  orientation_ties();
  run_vector_set("edges");
  run_vector_set("overfit");
  bench.check_numbering("physics, edges and overfit sets");

  // RANDOM WINDOWS
  // Checked against the bench's own arithmetic, which agrees with every expected word of the sets. Each window is
  // also sent with its side sums tied on one axis.
  made = 0;
  for (int k = 0; k < 8000 && made < 1000; k++)
    if (bench.random_window(cluster)) begin
      bench.queue_cluster(cluster, bench.random_range(0, 3), 0);
      made++;
      if (bench.orientation_tie(cluster, k % 4, bench.random_range(-1, 1), cluster)) begin
        bench.queue_cluster(cluster, 0, 0);
        made++;
      end
    end
  $display("random windows: %0d clusters", made);
  if (made < 200)
    bench.fail($sformatf("bench: only %0d random windows fall on loaded templates", made));
  drain(made * 12 + 2000);
  check_counters("random windows");

  // RANDOM CONFIGURATIONS
  // Random ratio, bin edges and fractions, with random windows and windows whose energy sum lies on a bin edge or
  // one count to either side of it.
  for (int round = 0; round < 3; round++) begin
    for (int i = 0; i < bench.config_count; i++)
      bench.op_cfg_write(i, (i >= 1 && i <= 9) ? bench.random_range(0, 40000) : bench.random_word(), 0);
    reg_run();
    bench.op_config("random configuration");
    reg_run();
    bench.rebase();
    made = 0;
    edge_made = 0;
    for (int k = 0; k < 8000 && made < 200; k++)
      if (bench.random_window(cluster)) begin
        bench.queue_cluster(cluster, bench.random_range(0, 3), 0);
        made++;
        if (bench.energy_sum_window(cluster, int'(bench.cfg_shadow[bench.random_range(1, 9)]) +
                                    bench.random_range(-1, 1), edge_cluster)) begin
          bench.queue_cluster(edge_cluster, 0, 0);
          edge_made++;
        end
      end
    $display("random configuration %0d: %0d windows, %0d on a bin edge", round, made, edge_made);
    if (made < 100 || edge_made < 50)
      bench.fail($sformatf("bench: only %0d windows and %0d on an edge fall on loaded templates", made,
                           edge_made));
    drain((made + edge_made) * 12 + 2000);
    check_counters("random configuration");
  end
endtask

// CORE RESET
task automatic core_reset_during_access(input logic [7:0] addr, input int delay);
  wait_access_open(addr);
  wait_core(delay);
  core_reset_pulse(5);
endtask

task automatic run_reset_core();
  int delays [6] = '{0, 3, 6, 10, 16, 26};
  longint release_cycle;
  int lane;
  int word;
  int index;
  logic [191:0] data;
  logic [31:0] written;
  logic [31:0] value;
  int before_reset;
  int after_reset;
  start_power_up(REG_NS, 3.0e6, 0);
  check_reset_values("power-up with both pins released together");
  prepare("workload", 1);
  turnaround = -1;

  // MID-TRAFFIC WITH A WORD HELD AT THE PIN FALL
  bench.queue_pool_stream(150, 10, 0, 4);
  wait_core(200);
  while (!(dec_valid === 1'b1 && sink_low_cycles >= 4 && sink_low_cycles <= 8)) begin
    if (sink_low_cycles == 0)
      sink_low_cycles = 12;
    @(core_tick);
  end
  @(core_tick);
  rst_core_n = 0;
  core_fall_cycle = bench.core_cycle;
  core_rise_cycle = -1;

  // The ratio write waits on the reg side through the reset and runs in the first cycle of operation.
  bench.op_cfg_write(0, 32'h0123, 0);
  wait_core(40);
  bench.source_queue.delete();
  rst_core_n = 1;
  core_rise_cycle = bench.core_cycle;
  release_cycle = bench.core_cycle;
  bench.queue_cluster(bench.pool_cluster(), 0, release_cycle + 2);
  bench.queue_pool_stream(40, 5, 3, 8);
  wait_core(3);
  if (last_send_cycle != release_cycle + 2)
    bench.fail($sformatf("bench: the first cluster after release went in cycle %0d, not %0d", last_send_cycle,
                         release_cycle + 2));
  reg_run();
  drain(5000);
  bench.op_counters("after a core reset in mid-traffic");
  bench.op_config("after a core reset with a ratio write open");
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "STATUS after a core reset");
  reg_run();
  if (sent_lost == 0)
    bench.fail("bench: no cluster was sent while the core was in reset");

  // TEMPLATE COMMIT OPEN ACROSS A CORE RESET
  for (int k = 0; k < 6; k++) begin
    lane = k % LANES;
    word = bench.pool_pairs[0] * SLOTS + k;
    data = bench.hw_tpl[(lane + 1) % LANES][bench.pool_pairs[0] * SLOTS + (k + 2) % SLOTS];
    bench.op_staging(data);
    reg_run();
    bench.op_commit(lane, word, data, 0);
    fork
      reg_run();
      core_reset_during_access(ADDR_TPL_CMD, delays[k]);
    join
    bench.rebase();
  end
  for (int hyp = 0; hyp < bench.hyp_count; hyp++) begin
    bench.op_fetch_check(hyp % LANES, bench.pool_pairs[0] * SLOTS + hyp / LANES);
    reg_run();
  end

  // FETCH OPEN ACROSS A CORE RESET
  for (int k = 0; k < 3; k++) begin
    lane = (k + 1) % LANES;
    word = bench.pool_pairs[0] * SLOTS + k + 1;
    bench.op_staging(bench.random_template_word());
    reg_run();
    bench.op_fetch_check(lane, word);
    fork
      reg_run();
      core_reset_during_access(ADDR_TPL_CMD, delays[k * 2 + 1]);
    join
  end

  // CLEARING WRITE OF THE CORE-RESET FLAG OPEN ACROSS A CORE RESET
  // Each read returns the flag as 1, so a clearing write that ran before the reset would clear it. Run again after
  // the reset, it must leave the new flag set.
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "flag before a clearing write");
  reg_run();
  for (int k = 0; k < 5; k++) begin
    bench.op_write(ADDR_STATUS, STATUS_FLAG);
    fork
      reg_run();
      core_reset_during_access(ADDR_STATUS, delays[k]);
    join
    bench.op_expect(ADDR_STATUS, STATUS_FLAG, "flag after a clearing write open across a core reset");
    reg_run();
  end
  bench.op_write(ADDR_STATUS, STATUS_FLAG);
  bench.op_expect(ADDR_STATUS, 32'h0, "flag cleared after it was read");
  bench.op_write(ADDR_STATUS, STATUS_FLAG);
  bench.op_expect(ADDR_STATUS, 32'h0, "flag written while clear");
  reg_run();

  // THRESHOLD WRITES OPEN ACROSS A CORE RESET
  for (int k = 0; k < 4; k++) begin
    index = (k == 0) ? 0 : 1 + 3 * k;
    bench.op_cfg_write(index, 32'h0155 + 32'(k * 77), 0);
    fork
      reg_run();
      core_reset_during_access(ADDR_RATIO + 8'(index), delays[k]);
    join
    bench.op_config("threshold write open across a core reset");
    reg_run();
  end
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "flag after the threshold writes");
  reg_run();

  // CORE RESET ACROSS A READ'S ACKNOWLEDGE
  // The reset falls in each core cycle from the request to beyond the acknowledge. The read returns the ratio
  // written before the reset or its default, read again after it. reg_port asserts that read_hold_q holds while
  // the reg side copies it.
  before_reset = 0;
  after_reset = 0;
  for (int k = 0; k < READ_RESET_CYCLES; k++) begin
    written = 32'h1000 + 32'(k * 37);
    bench.op_cfg_write(0, written, 0);
    reg_run();
    bench.op_read(ADDR_RATIO);
    fork
      reg_run();
      core_reset_during_access(ADDR_RATIO, k);
    join
    bench.rebase();
    value = bench.read_value();
    if (value === written)
      before_reset++;
    else if (value === bench.cfg_default(0))
      after_reset++;
    else
      bench.fail($sformatf("read of RATIO across a core reset %0d cycles in returned %h, not %h or %h", k, value,
                           written, bench.cfg_default(0)));
  end
  $display("core reset across a read: %0d returned the word before the reset, %0d the word after it", before_reset,
           after_reset);
  if (before_reset == 0 || after_reset == 0)
    bench.fail("bench: the core resets did not reach both sides of the read's acknowledge");
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "flag after the resets across a read");
  reg_run();

  // CORE RESET WHILE IDLE
  bench.op_load_config();
  reg_run();
  bench.rebase();
  bench.queue_pool_stream(12, 4, 0, 5);
  drain(3000);
  bench.op_counters("before the idle reset");
  bench.op_cfg_write(0, 32'h0345, 0);
  bench.op_cfg_write(5, 32'h1ABCD, 0);
  bench.op_cfg_write(11, 32'h21, 0);
  bench.op_write(ADDR_CTRL, 32'h0);
  reg_run();
  bench.rebase();
  wait_core(50);
  core_reset_pulse(8);
  wait_core(10);
  bench.op_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset while idle");
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "STATUS after a core reset while idle");
  bench.op_config("after a core reset while idle");
  bench.op_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS after a core reset while idle");
  bench.op_counters("after a core reset while idle");
  reg_run();
  for (int l = 0; l < bench.lane_count; l++) begin
    bench.op_fetch_check(l, bench.pool_pairs[0] * SLOTS + SLOTS - 1);
    reg_run();
  end
  bench.op_load_config();
  reg_run();
  bench.rebase();
  bench.queue_pool_stream(12, 4, 0, 5);
  drain(3000);
  check_counters("after the idle reset");
endtask

// REGISTER-PORT RESET
task automatic reg_reset_during_access(input logic [7:0] addr, input int delay, input bit probe);
  wait_access_open(addr);
  wait_reg(delay);
  reg_reset_pulse(3, probe);
endtask

// The first access after a release that dropped one must go out in the first cycle of operation.
function automatic void check_repeat_after_release();
  if (!reg_dropped)
    return;
  mid_access_resets++;
  if (first_after_release != reg_rise_cycle + 2)
    bench.fail($sformatf("bench: the first access after the release went in reg cycle %0d, release in %0d",
                         first_after_release, reg_rise_cycle));
endfunction

task automatic run_reset_reg();
  int delays [6] = '{0, 1, 2, 0, 1, 2};
  int lane;
  int word;
  logic [191:0] data;
  start_power_up(REG_NS, 3.0e6, 1);
  check_reset_values("power-up with the core pin released first");
  prepare("workload", 1);

  // MID-ACCESS
  for (int k = 0; k < 6; k++) begin
    bench.op_cfg_write(0, 32'h0300 + 32'(k), 0);
    fork
      reg_run();
      reg_reset_during_access(ADDR_RATIO, delays[k], k >= 3);
    join
    check_repeat_after_release();
    bench.op_config("write repeated after a register-port reset");
    reg_run();
  end
  for (int k = 0; k < 4; k++) begin
    lane = k % LANES;
    word = bench.pool_pairs[0] * SLOTS + k;
    data = bench.hw_tpl[(lane + 2) % LANES][bench.pool_pairs[0] * SLOTS + (k + 1) % SLOTS];
    bench.op_staging(data);
    reg_run();
    bench.op_commit(lane, word, data, 0);
    fork
      reg_run();
      reg_reset_during_access(ADDR_TPL_CMD, delays[k], k % 2);
    join
    check_repeat_after_release();
    bench.op_fetch_check(lane, word);
    reg_run();
  end
  for (int k = 0; k < 3; k++) begin
    bench.op_expect(ADDR_RATIO, bench.cfg_shadow[0], "read repeated after a register-port reset");
    fork
      reg_run();
      reg_reset_during_access(ADDR_RATIO, delays[k], k == 1);
    join
    check_repeat_after_release();
  end
  bench.op_load_config();
  reg_run();
  bench.rebase();

  // MID-TRAFFIC
  bench.queue_pool_stream(1200, 10, 4, 20);
  wait_core(100);
  for (int k = 0; k < 6; k++) begin
    bench.op_read(ADDR_COUNT_IN);
    fork
      reg_run();
      reg_reset_during_access(ADDR_COUNT_IN, delays[k], k % 2);
    join
    void'(bench.read_value());
    check_repeat_after_release();
    wait_core(bench.random_range(20, 200));
    if (k == 3) begin
      reg_reset_pulse(4, 0);
      wait_reg(1);
      bench.op_read(ADDR_STATUS);
      reg_run();
      void'(bench.read_value());
      if (first_after_release != reg_rise_cycle + 2)
        bench.fail("bench: the access after an idle register-port reset missed the first cycle of operation");
    end
  end
  if (bench.source_queue.size() == 0)
    bench.fail("bench: the stream ended before the last register-port reset");
  if (mid_access_resets < 12)
    bench.fail($sformatf("bench: only %0d register-port resets fell inside an access", mid_access_resets));
  drain(20000);
  bench.op_counters("after register-port resets in mid-traffic");
  bench.op_config("after register-port resets");
  reg_run();
endtask

// IDLE
task automatic run_idle();
  real idle_start;
  real idle_end;
  start_run(REG_NS, 1.0e6);
  prepare("workload", 1);
  bench.queue_pool_stream(8, 4, 0, 5);
  drain(3000);
  check_counters("before the idle window");

  // IDLE WINDOW
  wait_core(20);
  idle_start = $realtime;
  wait_core(3000);
  idle_end = $realtime;
  $display("FIGURE idle_start_ns %0.1f", idle_start);
  $display("FIGURE idle_end_ns %0.1f", idle_end);

  // FIRST CLUSTER AFTER THE IDLE WINDOW
  bench.queue_cluster(bench.pool_cluster(), 0, bench.core_cycle + 1);
  wait_core(2);
  if (last_send_cycle != bench.core_cycle - 1)
    bench.fail("bench: the cluster after the idle window was not sent in the first cycle");
  drain(2000);
  check_counters("cluster after the idle window");

  // ACCESS ON THE IDLE BLOCK
  wait_core(1000);
  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "STATUS on the idle block");
  bench.op_cfg_write(0, 32'h0280, 0);
  bench.op_expect(ADDR_RATIO, 32'h0280, "RATIO written on the idle block");
  bench.op_fetch_check(2, bench.pool_pairs[0] * SLOTS + 3);
  reg_run();
  bench.rebase();
  wait_core(500);
  bench.queue_pool_stream(6, 3, 0, 5);
  drain(2000);
  check_counters("after the accesses on the idle block");
endtask
