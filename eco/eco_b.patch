diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -37,8 +37,8 @@
      - Ready computed from the macro occupancy lags the port by two clusters. With a 4-cycle turnaround, 6 or 7
        clusters meet 4 free entries and 2 or 3 are dropped at every fall of ready.
      - Free count kept at the handshake; ready loaded from the next-state count (threshold 4, 6 after ECO B).
-     - bench run ``turnaround`` (4 cycles: no drop; 5 cycles: one drop per fall)
-     - closed: bench at e320676
+     - bench run ``turnaround`` (6 cycles: no drop; 7 cycles: one drop per fall)
+     - closed: bench at e320676 (threshold 4), and with ECO B on 9f53ba2 (threshold 6)
    * - DR-4
      - serious
      - With ``dec_ready`` low for 40 cycles mid-stream, the next decision word overwrites the held one, because
@@ -107,9 +107,11 @@
      - minor
      - ECO B's sticky flag would be set on a FIFO leaf and cleared from the register file, and each gate is closed
        when the other event happens.
-     - Set and clear both in the always-enabled group.
-     - ECO B bench run (set and clear in idle, in traffic and in one cycle)
-     - open: ECO B not started
+     - Set and clear both in the always-enabled group, with no new term in any gate enable. A fall of ready in the
+       cycle of a clearing write leaves the flag set.
+     - bench run ``turnaround`` (set with the register port idle, cleared on the idle block and during a stream,
+       set and clear in one core cycle, across each reset)
+     - closed: bench with ECO B on 9f53ba2
    * - DR-13
      - serious
      - Rounded templates do not have a norm of 2048. A single template of 44 and four 5s (norm 2036) and a two-photon
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -173,11 +173,11 @@
 The cluster port is a valid/ready port whose ready has a turnaround at the neighbor.
 
 - A cluster transfers in every cycle in which ``clu_valid`` is high and the core is out of reset. ``clu_ready`` does
-  not qualify the transfer. It asks the neighbor to stop, and the neighbor stops within 4 cycles of seeing it low.
+  not qualify the transfer. It asks the neighbor to stop, and the neighbor stops within 6 cycles of seeing it low.
 - The block takes the cluster if an entry is free, and otherwise drops it and increments the drop counter. A cluster
   that is taken increments the input counter.
-- ``clu_ready`` is high in a cycle when more than 4 entries were free after the previous cycle's transfers. With 4
-  entries left it falls, and the neighbor's 4 further clusters fit. A 5-cycle turnaround loses exactly one cluster
+- ``clu_ready`` is high in a cycle when more than 6 entries were free after the previous cycle's transfers. With 6
+  entries left it falls, and the neighbor's 6 further clusters fit. A 7-cycle turnaround loses exactly one cluster
   when nothing leaves the FIFO in the meantime.
 - Clusters leave the block in the order they were taken. One decision word leaves for every cluster taken.
 
@@ -230,11 +230,11 @@
        counters, and ``[1]`` reads 0
    * - 0x01
      - ``STATUS``
-     - ``[8:0]`` FIFO level, ``[9]`` busy, ``[10]`` core-reset flag, ``[11]`` spare
-     - RO, ``[10]`` write 1 to clear
+     - ``[8:0]`` FIFO level, ``[9]`` busy, ``[10]`` core-reset flag, ``[11]`` high-water flag
+     - RO, ``[10]`` and ``[11]`` write 1 to clear
      - 0x400
      - level: used entries as counted for ``clu_ready`` (0 to 256). busy: a cluster anywhere in the block (port
-       register to decision queue). spare reads 0
+       register to decision queue). high-water: ``clu_ready`` has fallen since the flag was last cleared
    * - 0x02
      - ``RATIO``
      - ``[15:0]``
@@ -314,6 +314,14 @@
 since the latest core reset. A read that a register-port reset dropped counts once the core has run it. A clearing
 write that was open across a core reset, and is executed again after it, therefore leaves the new flag set.
 
+High-water flag
+~~~~~~~~~~~~~~~
+
+``STATUS[11]`` is set at the edge at which ``clu_ready`` falls for want of free entries. A read of ``STATUS`` that
+returns a level of 250 after a lower one therefore returns the flag set. The flag stays set while ready rises and
+falls again, until a write of 1 to ``STATUS[11]`` clears it. A core reset clears it, and the fall of ``clu_ready`` at a
+core reset does not set it. A register-port reset leaves it unchanged.
+
 Concurrent events
 -----------------
 
@@ -342,6 +350,11 @@
      - the counter reads 1 after the cycle (the clear acts first, then the event counts)
    * - core-reset flag set and cleared in one cycle
      - cannot happen: no access runs while the core is in reset
+   * - high-water flag set and cleared in one cycle (a clearing write that runs in the cycle of the transfer that
+       leaves 6 entries free, where a read would return a level of 249)
+     - the flag stays set (the clear acts first, then the fall of ``clu_ready`` sets it)
+   * - clearing write of the high-water flag executed twice (open across a register-port reset)
+     - each execution clears the flag, so a fall of ``clu_ready`` between the two is not kept
    * - core reset in mid-access
      - the access may already have run. A write runs again after the reset if its request is still open when the
        reset ends, and is then acknowledged. A read that the core had answered before the reset is acknowledged
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -264,10 +264,12 @@
 - The free count is kept at the handshake: the port register, the write stage and the stored words all count as used,
   and a transfer on the pins counts in the cycle in which it happens. A cluster that reaches the read-ahead, through the
   bypass or from a read, frees its entry. There are 256 entries.
-- ``clu_ready`` is a register loaded from the next-state free count. It is high when more than 4 entries are free
-  after the cycle's transfers, so it is low in the cycle after the transfer that leaves 4 entries free. The neighbor
-  may send for up to 4 cycles after it sees ready low, and exactly those 4 fit. A cluster that arrives with no free
+- ``clu_ready`` is a register loaded from the next-state free count. It is high when more than 6 entries are free
+  after the cycle's transfers, so it is low in the cycle after the transfer that leaves 6 entries free. The neighbor
+  may send for up to 6 cycles after it sees ready low, and exactly those 6 fit. A cluster that arrives with no free
   entry is dropped and counted.
+- A sticky high-water flag in ``STATUS`` is set at the edge at which ``clu_ready`` falls. A register write of 1 or a
+  core reset clears it.
 
 Admission, credits and the decision queue
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -323,10 +325,10 @@
 not others at the edge it arrives, for example the write enable of a template macro and not its address.
 
 - ``rst_core_n`` alone: the core domain returns to its reset state. Stored clusters, clusters in flight and queued
-  decisions are lost, the counters read 0, the thresholds return to their defaults and the core-reset flag is set.
-  Template macros and the staging register keep their contents. The reg side keeps its state. An access that is open
-  across the reset is executed after it, possibly a second time, except a read that the core had already answered
-  (section Register port).
+  decisions are lost, the counters read 0, the thresholds return to their defaults, the high-water flag is cleared
+  and the core-reset flag is set. Template macros and the staging register keep their contents. The reg side keeps
+  its state. An access that is open across the reset is executed after it, possibly a second time, except a read
+  that the core had already answered (section Register port).
 - ``rst_reg_n`` alone: the reg side returns to its reset state and drops an open access without acknowledging it.
   The core keeps running, and may still execute the dropped access.
 
@@ -375,7 +377,7 @@
    * - always
      - ``u_gate_always``
      - synchronizers, handshake with the core copy of the request and the read-data holding register, ready, FIFO
-       pointers and valid bits, credits, status flags
+       pointers and valid bits, credits, core-reset and high-water flags
      - functionally always (the inverted ``scan_en``)
    * - register port
      - ``u_gate_reg_port``
@@ -386,6 +388,11 @@
   treats an integrated clock gate with its enable tied high as a stopped clock.
 - The reset term lets the synchronous reset reach every flop of an idle block. The port gate opens on ``clu_valid``,
   so the first cluster after idle is captured.
+- The high-water flag is set from the cluster handshake and cleared by a register write. It sits in the always
+  group, whose enable is on in every functional cycle, so both events see a clock edge and no group's enable takes a
+  new term. In the FIFO group a clearing write on an idle block would find the gate closed. In the register group a
+  fall of ready caused by a cluster that follows an idle cycle would be lost, because a taken cluster opens that
+  gate only in the cycle after its transfer.
 - Each group with macros has a second root gate, a copy of its own gate (ICGx4, an ICGx8DC in the four-lane
   derivative) with the same clock, enable and test
   enable, placed beside its macros. The copy is a sink of the top tree like the group's gate, so it sees the same
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -4,14 +4,15 @@
 The testbench drives ``pi0_rejector`` through its ports only. It is written from the interface specification and the
 design plan, and takes its expected decision words from the reference model's vectors in ``tests/cases/``. It is
 built by Verilator (``--binary --timing``) from ``tb/pi0_rejector_bench_pkg.sv`` and ``tb/pi0_rejector_tb.sv``, which
-includes the runs from ``tb/pi0_rejector_runs.svh``. Each run is one ``+test=NAME`` entry of ``design.json`` and ends
-with ``BENCH PASS`` or ``BENCH FAIL``.
+includes the runs from ``tb/pi0_rejector_runs.svh`` and the high-water flag checks from
+``tb/pi0_rejector_high_water.svh``. Each run is one ``+test=NAME`` entry of ``design.json`` and ends with
+``BENCH PASS`` or ``BENCH FAIL``.
 
 Testbench
 ---------
 
 - A neighbor model sends clusters from a queue, in bursts with idle gaps. It goes on sending for a set number of
-  cycles after it sees ``clu_ready`` low, counting the first low cycle (4 by default, 5 in the turnaround run, or
+  cycles after it sees ``clu_ready`` low, counting the first low cycle (6 by default, 7 in the turnaround run, or
   ignoring ready).
 - A decision sink drives ``dec_ready`` high, low for set stretches, or low at random.
 - A register master runs a queue of accesses with the four-phase protocol of the specification and repeats an access
@@ -78,7 +79,7 @@
 - Every decision word, in order, with no word missing, added or repeated.
 - ``dec_valid`` and ``dec_data`` hold while ``dec_ready`` is low, and ``dec_valid`` is low with no cluster in the
   block.
-- ``clu_ready`` is high while fewer than 252 clusters are between the ports.
+- ``clu_ready`` is high while fewer than 250 clusters are between the ports.
 - ``rp_ack`` is high for one cycle, only for an open access, within the bound of the interface specification
   (section Register port) with ``clk_reg`` at 10 ns. The bench allows 12 cycles to every access that starts within
   12 cycles of the previous acknowledge or 14 of a register-port release, and 8 to the rest. ``rp_rdata`` is 0 with a
@@ -123,12 +124,16 @@
        the pin low for 5 cycles and for 1, each command checked by a fetch or a staging read.
      - DR-3, DR-7, DR-11
    * - ``turnaround``
-     - 3.137 ns
-     - With ``CTRL`` enable 0, ``clu_ready`` falls after exactly 254 clusters (252 entries used, 2 in the
-       read-ahead) and 258 fit. A neighbor that stops 4 cycles after ready falls loses nothing, one that stops after
-       5 loses exactly one cluster per fall. ``STATUS`` level 256, ``COUNT_IN`` and ``COUNT_DROP`` after each fall,
-       then every word after enable, then a counter clear.
-     - DR-3
+     - 3.137 ns, 9.43 ns
+     - With ``CTRL`` enable 0, ``clu_ready`` falls after exactly 252 clusters (250 entries used, 2 in the
+       read-ahead) and 258 fit. A neighbor that stops 6 cycles after ready falls loses nothing, one that stops after
+       7 loses exactly one cluster per fall. ``STATUS`` level 256 and the high-water flag, ``COUNT_IN`` and
+       ``COUNT_DROP`` after each fall, the flag cleared before each refill, then every word after enable, then a
+       counter clear. Then the high-water flag: kept on the drained block, cleared there, set and cleared during a
+       stream, kept across a register-port reset, cleared by a write repeated after one, cleared by a core reset (read
+       in the first cycle of operation), and six reads and six clearing writes placed from 3 cycles before to 2
+       cycles after the fall of ready (below).
+     - DR-3, DR-12
    * - ``dec_backpressure``
      - 3.137 ns
      - ``dec_ready`` low for stretches of 40 to 100 cycles and at random, then for 450 cycles under a dense stream
@@ -226,8 +231,8 @@
      - long bursts
      - ``long_burst``, steady stream of ``burst_empty``, ``cycles_per_cluster`` of ``workload``
    * - DR-12
-     - ECO B sticky flag
-     - none, ECO B is not in the design
+     - high-water flag set and cleared on the idle block, during a stream and in one cycle, and across each reset
+     - ``turnaround``
    * - DR-13
      - norm scaling
      - ``physics_edges``, ``workload``
@@ -260,6 +265,20 @@
 
 The idle run prints ``idle_start_ns`` and ``idle_end_ns`` around its idle window.
 
+High-water flag in one cycle
+----------------------------
+
+The cycle in which a register access runs in the core is not visible at the ports, so the turnaround run finds it
+from the FIFO level. For this part ``clk_reg`` runs at exactly ten core periods (9.43 ns), so every access meets the
+core clock at the same phase. Each try starts from a core reset with admission off and sends 258 clusters back to
+back from a fixed point after a ``clk_reg`` tick, so the level rises by one every cycle and ``clu_ready`` falls where
+the level reaches 250. A read of ``STATUS`` that goes out a set number of ticks into the fill returns the level, and
+so its cycle relative to the fall. A clearing write placed at the same point of an identical fill runs in the same
+cycle. The bench moves the start of the fill one cycle at a time so that the access runs from 3 cycles before the
+first cycle with ready low to 2 cycles after it. The flag must read set with every level from 250 on, and the
+clearing write must leave it set when its read partner returned 249 or less. The try at 249 is the set and the clear
+in one cycle. The run also checks that ready falls in the same cycle of the fill with the read and with the write.
+
 Netlist simulation
 ------------------
 
@@ -351,6 +370,8 @@
   drops lies between the drops after the acknowledge and those after the request.
 - Scan ports are held at 0 and ``scan_out`` is not checked.
 - The 4- and 5-lane builds are not simulated. The bench reads ``PARAMS`` and expects 3 lanes.
+- The one-cycle case of the high-water flag rests on a read and a write issued at the same point taking the same
+  number of core cycles to run. The ports show the cycle of the read, through the level, and not that of the write.
 - A register access acknowledged one core cycle late is not detected, because the acknowledge bound has several
   ``clk_reg`` cycles of margin. A template command acknowledged before it has run is caught by the core resets
   during commits of ``long_burst``.
diff -ruN a/rtl/cluster_fifo.sv b/rtl/cluster_fifo.sv
--- a/rtl/cluster_fifo.sv
+++ b/rtl/cluster_fifo.sv
@@ -14,11 +14,13 @@
   output logic [8:0]   level,
   output logic         busy,
   output logic         taken,
-  output logic         dropped
+  output logic         dropped,
+  input  logic         flag_clear,
+  output logic         high_water
 );
 
   localparam int ENTRIES = 256;
-  localparam int READY_LIMIT = ENTRIES - 4;
+  localparam int READY_LIMIT = ENTRIES - 6;
 
   // PORT REGISTER
   logic [319:0] port_data_q;
@@ -43,6 +45,7 @@
   // FREE COUNT
   logic [8:0]   used_q;
   logic         dropped_q;
+  logic         high_water_q;
 
   logic         take;
   logic         full;
@@ -192,12 +195,26 @@
     end
   end
 
+  // HIGH-WATER FLAG
+  // Set from the cluster handshake and cleared by a register write, the flag
+  // stays on the always-enabled clock. Under the FIFO or the register gate
+  // one of the two events could find its clock stopped. A fall of ready in
+  // the cycle of a clearing write leaves the flag set.
+  always_ff @(posedge clk_always) begin
+    if (reset) begin
+      high_water_q <= 1'b0;
+    end else begin
+      high_water_q <= (high_water_q & ~flag_clear) | (clu_ready_q & ~ready_next);
+    end
+  end
+
   // STATUS
   assign level = used_q;
   assign busy = port_valid_q | stored | reading | head_valid_q;
   assign fifo_active = busy;
   assign taken = port_valid_q;
   assign dropped = dropped_q;
+  assign high_water = high_water_q;
 
   // CHECKS
   always_ff @(posedge clk_always) begin
diff -ruN a/rtl/pi0_rejector.sv b/rtl/pi0_rejector.sv
--- a/rtl/pi0_rejector.sv
+++ b/rtl/pi0_rejector.sv
@@ -119,6 +119,8 @@
   logic         fifo_busy;
   logic         cluster_taken;
   logic         cluster_dropped;
+  logic         fifo_high_water;
+  logic         high_water_clear;
 
   cluster_fifo #(.SLOTS (SLOTS)) u_fifo (
     .clk_port    (clk_port),
@@ -135,7 +137,9 @@
     .level       (fifo_level),
     .busy        (fifo_busy),
     .taken       (cluster_taken),
-    .dropped     (cluster_dropped)
+    .dropped     (cluster_dropped),
+    .flag_clear  (high_water_clear),
+    .high_water  (fifo_high_water)
   );
 
   assign clu_ready = clu_ready_q & ~core_reset;
@@ -212,11 +216,13 @@
     .tpl_read_data     (tpl_read_data),
     .fifo_level        (fifo_level),
     .fifo_busy         (fifo_busy),
+    .fifo_high_water   (fifo_high_water),
     .datapath_busy     (datapath_busy),
     .cluster_taken     (cluster_taken),
     .cluster_dropped   (cluster_dropped),
     .dec_taken         (dec_taken),
     .dec_taken_flag    (dec_taken_flag),
+    .high_water_clear  (high_water_clear),
     .regs_active       (regs_active)
   );
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,11 +25,13 @@
   input  logic [191:0] tpl_read_data,
   input  logic [8:0]   fifo_level,
   input  logic         fifo_busy,
+  input  logic         fifo_high_water,
   input  logic         datapath_busy,
   input  logic         cluster_taken,
   input  logic         cluster_dropped,
   input  logic         dec_taken,
   input  logic         dec_taken_flag,
+  output logic         high_water_clear,
   output logic         regs_active
 );
 
@@ -172,6 +174,9 @@
     end
   end
 
+  // HIGH-WATER FLAG
+  assign high_water_clear = write_access & (access_address == ADDRESS_STATUS) & access_write_data[11];
+
   // COUNTERS
   // Decision events are registered first so that dec_ready reaches no
   // clock-gate enable.
@@ -200,7 +205,7 @@
   end
 
   // READ DATA
-  assign status_word = {20'd0, 1'b0, core_reset_flag_q, fifo_busy | datapath_busy, fifo_level};
+  assign status_word = {20'd0, fifo_high_water, core_reset_flag_q, fifo_busy | datapath_busy, fifo_level};
 
   always_comb begin
     access_read_data = '0;
diff -ruN a/tb/pi0_rejector_bench_pkg.sv b/tb/pi0_rejector_bench_pkg.sv
--- a/tb/pi0_rejector_bench_pkg.sv
+++ b/tb/pi0_rejector_bench_pkg.sv
@@ -9,7 +9,7 @@
   localparam int WORDS = 256;
   localparam int PAIRS = 30;
   localparam int FIFO_ENTRIES = 256;
-  localparam int TURNAROUND = 4;
+  localparam int TURNAROUND = 6;
   localparam int READ_AHEAD = 2;
   localparam int CREDITS = 5;
   localparam int LATENCY_LIMIT = 19 + SLOTS;   // 25 at 6 slots, one cycle per slot more or less
@@ -41,6 +41,7 @@
   localparam logic [31:0] PARAMS_VALUE = 32'(SLOTS * 16 + LANES);
   localparam logic [31:0] STATUS_FLAG = 32'h400;
   localparam logic [31:0] STATUS_BUSY = 32'h200;
+  localparam logic [31:0] STATUS_HIGH_WATER = 32'h800;
 
   typedef struct {
     bit is_template;
diff -ruN a/tb/pi0_rejector_high_water.svh b/tb/pi0_rejector_high_water.svh
--- a/tb/pi0_rejector_high_water.svh
+++ b/tb/pi0_rejector_high_water.svh
@@ -0,0 +1,243 @@
+// HIGH-WATER FLAG
+
+// clk_reg at exactly LOCKED_RATIO core periods meets every core edge at the same phase. A STATUS read that goes out
+// LOCKED_TICKS ticks into a fill runs some 10 cycles before ready falls.
+localparam int LOCKED_RATIO = 10;
+localparam int LOCKED_TICKS = 22;
+
+task automatic expect_high_water(input bit expected, input string what);
+  logic [31:0] value;
+  bench.op_read(ADDR_STATUS);
+  reg_run();
+  value = bench.read_value();
+  if (value[11] !== expected)
+    bench.fail($sformatf("%s: high-water flag %b, expected %b (STATUS %h)", what, value[11], expected, value));
+endtask
+
+task automatic clear_high_water(input string what);
+  bench.op_write(ADDR_STATUS, STATUS_HIGH_WATER);
+  expect_high_water(0, what);
+endtask
+
+// Lets clusters leave until ready has been high for a while, then stops admission.
+task automatic reopen_fifo();
+  longint start;
+  bench.op_write(ADDR_CTRL, 32'h1);
+  reg_run();
+  start = bench.core_cycle;
+  while (clu_ready !== 1'b1 && bench.core_cycle - start < 500)
+    @(core_tick);
+  wait_core(16);
+  bench.op_write(ADDR_CTRL, 32'h0);
+  reg_run();
+  wait_core(40);
+  if (clu_ready !== 1'b1)
+    bench.fail("clu_ready still low after clusters left the FIFO");
+endtask
+
+// Sends until ready falls again. The neighbor stops TURNAROUND cycles after the fall.
+task automatic refill_fifo();
+  for (int i = 0; i < 20; i++)
+    bench.queue_cluster(bench.pool_cluster(), 0, 0);
+  wait_until_ready_low(TURNAROUND + 2, 3000);
+  bench.source_queue.delete();
+endtask
+
+// Fills the FIFO with admission off and a neighbor that stops TURNAROUND cycles after ready falls.
+task automatic fill_fifo();
+  bench.op_write(ADDR_CTRL, 32'h0);
+  reg_run();
+  for (int i = 0; i < FIFO_ENTRIES + READ_AHEAD; i++)
+    bench.queue_cluster(bench.pool_cluster(), 0, 0);
+  wait_until_ready_low(TURNAROUND + 2, 3000);
+  if (bench.source_queue.size() != 0)
+    bench.fail($sformatf("%0d clusters not sent into the filling FIFO", bench.source_queue.size()));
+  bench.source_queue.delete();
+endtask
+
+task automatic set_reg_period(input real period_ns);
+  int reg_ps;
+  reg_run();
+  reg_period_ns = period_ns;
+  reg_ps = $rtoi(period_ns * 1000.0 + 0.5);
+  reg_high_ns = (reg_ps / 2) / 1000.0;
+  reg_low_ns = (reg_ps - reg_ps / 2) / 1000.0;
+  reg_quarter_ns = (reg_ps / 4) / 1000.0;
+  wait_reg(2);
+endtask
+
+// One fill after a core reset, with admission off and clk_reg locked to the core clock. The first cluster goes
+// out delay cycles after a clk_reg tick, and the access (a STATUS read or a clearing write) ticks + 1 ticks after
+// it. Returns the read's value, STATUS after the fill and the cycle in which ready was first seen low, counted from
+// that tick.
+task automatic locked_fill(input bit clear, input int ticks, input int delay, output logic [31:0] during,
+                           output logic [31:0] after, output int fall);
+  longint start;
+  core_reset_pulse(2);
+  wait_core(8);
+  bench.op_write(ADDR_CTRL, 32'h0);
+  reg_run();
+  @(reg_tick);
+  start = bench.core_cycle;
+  for (int i = 0; i < FIFO_ENTRIES + READ_AHEAD; i++)
+    bench.queue_cluster(bench.pool_cluster(), 0, start + 1 + delay);
+  fall = -1;
+  fork
+    begin
+      wait_reg(ticks);
+      if (clear)
+        bench.op_write(ADDR_STATUS, STATUS_HIGH_WATER);
+      else
+        bench.op_read(ADDR_STATUS);
+    end
+    begin
+      while (ready_low_run != 1 && bench.core_cycle - start < 2000)
+        @(core_tick);
+      fall = int'(bench.core_cycle - start);
+    end
+  join
+  wait_until_ready_low(TURNAROUND + 2, 1000);
+  bench.op_read(ADDR_STATUS);
+  reg_run();
+  during = clear ? 32'h0 : bench.read_value();
+  after = bench.read_value();
+endtask
+
+// SET AND CLEAR IN ONE CYCLE
+// An access that goes out a set number of ticks into a locked fill runs in the same core cycle of every such fill,
+// because reads and writes take the same path through the register port. A read gives the level there, and so
+// the cycle relative to the fall of ready, and a clearing write at the same point runs in that cycle. The set and
+// the clear meet when the read returns FIFO_ENTRIES - TURNAROUND - 1, one below the level at which ready falls.
+task automatic high_water_same_cycle();
+  logic [31:0] during;
+  logic [31:0] after;
+  logic [31:0] expected;
+  int first_fall;
+  int read_fall;
+  int write_fall;
+  int offset;
+  int need;
+  int ticks;
+  int delay;
+  int level;
+  real saved_period;
+  saved_period = reg_period_ns;
+  set_reg_period(real'(LOCKED_RATIO * $rtoi(core_period_ns * 1000.0 + 0.5)) / 1000.0);
+
+  // CALIBRATION
+  locked_fill(0, LOCKED_TICKS, 0, during, after, first_fall);
+  level = int'(during[8:0]);
+  if (level < 16 || level > FIFO_ENTRIES - TURNAROUND - 4) begin
+    bench.fail($sformatf("bench: the calibration read returned level %0d, outside the fill", level));
+    set_reg_period(saved_period);
+    return;
+  end
+  offset = level - (FIFO_ENTRIES - TURNAROUND);
+
+  // SWEEP
+  // target is the cycle of the access counted from the first cycle with ready low.
+  for (int target = -3; target <= 2; target++) begin
+    need = target - offset;
+    ticks = LOCKED_TICKS + (need + LOCKED_RATIO - 1) / LOCKED_RATIO;
+    delay = LOCKED_RATIO * (ticks - LOCKED_TICKS) - need;
+
+    locked_fill(0, ticks, delay, during, after, read_fall);
+    if (read_fall != first_fall + delay)
+      bench.fail($sformatf("bench: ready fell in cycle %0d of a fill delayed by %0d, and in cycle %0d undelayed",
+                           read_fall, delay, first_fall));
+    expected = STATUS_FLAG | STATUS_BUSY | 32'(FIFO_ENTRIES - TURNAROUND + target);
+    if (target >= 0)
+      expected |= STATUS_HIGH_WATER;
+    if (during !== expected)
+      bench.fail($sformatf("read %0d cycles from the fall of ready: STATUS %h, expected %h", target, during,
+                           expected));
+    if (after !== (STATUS_FLAG | STATUS_HIGH_WATER | STATUS_BUSY | 32'(FILLED_LEVEL)))
+      bench.fail($sformatf("STATUS %h after a fill", after));
+
+    locked_fill(1, ticks, delay, during, after, write_fall);
+    if (write_fall != read_fall)
+      bench.fail($sformatf("bench: ready fell in cycle %0d with the write and in cycle %0d with the read", write_fall,
+                           read_fall));
+    expected = STATUS_FLAG | STATUS_BUSY | 32'(FILLED_LEVEL);
+    if (target < 0)
+      expected |= STATUS_HIGH_WATER;
+    if (after !== expected)
+      bench.fail($sformatf("clearing write %0d cycles from the fall of ready: STATUS %h after the fill, expected %h",
+                           target, after, expected));
+  end
+  set_reg_period(saved_period);
+endtask
+
+// Runs from an idle block with templates and the set's configuration loaded, admission on and the flag set.
+task automatic run_high_water();
+
+  // CLEAR ON THE IDLE BLOCK
+  // The block is empty, so the FIFO gate is closed.
+  wait_core(200);
+  bench.op_write(ADDR_STATUS, 32'h0);
+  expect_high_water(1, "flag written 0 on the idle block");
+  clear_high_water("clearing write on the idle block");
+  bench.op_write(ADDR_STATUS, STATUS_HIGH_WATER);
+  expect_high_water(0, "clearing write while clear");
+
+  // SET AND CLEAR IN TRAFFIC
+  // A dense stream fills the FIFO while the lanes run. A sparse stream then keeps clusters moving with ready high,
+  // so that nothing sets the flag again after it is cleared.
+  for (int i = 0; i < 400; i++)
+    bench.queue_cluster(bench.pool_cluster(), 0, 0);
+  wait_until_ready_low(1, 5000);
+  expect_high_water(1, "ready fell during a stream");
+  wait_source_empty(5000);
+  wait_core(400);
+  bench.queue_pool_stream(80, 1, 12, 14);
+  wait_core(100);
+  clear_high_water("clearing write during a stream");
+  wait_core(400);
+  expect_high_water(0, "stream with ready high after the clear");
+  drain(20000);
+  check_counters("high-water streams");
+
+  // REGISTER-PORT RESET
+  // The flag lives in the core, so a register-port reset leaves it. A clearing write that the reset dropped runs
+  // again after the release.
+  fill_fifo();
+  reg_reset_pulse(3, 0);
+  expect_high_water(1, "first access after a register-port reset");
+  if (first_after_release != reg_rise_cycle + 2)
+    bench.fail("bench: the read after the register-port reset missed the first cycle of operation");
+  for (int k = 0; k < 3; k++) begin
+    bench.op_write(ADDR_STATUS, STATUS_HIGH_WATER);
+    fork
+      reg_run();
+      reg_reset_during_access(ADDR_STATUS, k, 0);
+    join
+    expect_high_water(0, "clearing write repeated after a register-port reset");
+    reopen_fifo();
+    refill_fifo();
+    expect_high_water(1, "refill after a clear");
+  end
+
+  // CORE RESET
+  // The read waits on the reg side through the reset and runs in the first cycle of operation.
+  fork
+    core_reset_pulse(20);
+    begin
+      wait_core(6);
+      bench.op_expect(ADDR_STATUS, STATUS_FLAG, "first access after a core reset with the high-water flag set");
+    end
+  join
+  reg_run();
+
+  high_water_same_cycle();
+
+  // TRAFFIC AFTER THE FILLS
+  core_reset_pulse(2);
+  wait_core(8);
+  bench.op_load_config();
+  reg_run();
+  bench.rebase();
+  bench.queue_pool_stream(12, 4, 0, 5);
+  drain(3000);
+  expect_high_water(0, "flag after the last core reset");
+  check_counters("after the high-water checks");
+endtask
diff -ruN a/tb/pi0_rejector_runs.svh b/tb/pi0_rejector_runs.svh
--- a/tb/pi0_rejector_runs.svh
+++ b/tb/pi0_rejector_runs.svh
@@ -325,21 +325,23 @@
   if (bench.count_in != FIFO_ENTRIES + READ_AHEAD)
     bench.fail($sformatf("bench: %0d clusters sent into a full block, expected %0d", bench.count_in,
                          FIFO_ENTRIES + READ_AHEAD));
-  bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_BUSY | 32'(FIFO_ENTRIES), "full FIFO, STATUS");
+  bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_HIGH_WATER | STATUS_BUSY | 32'(FILLED_LEVEL),
+                  "full FIFO, STATUS");
   bench.op_counters("full FIFO");
   reg_run();
 
-  // DRAIN A FEW, REFILL AT A TURNAROUND OF 4 AND THEN 5
+  // DRAIN A FEW, CLEAR THE FLAG, REFILL AT A TURNAROUND OF 6 AND THEN 7
   for (int trial = 0; trial < 5; trial++) begin
     turnaround = (trial < 2) ? TURNAROUND : TURNAROUND + 1;
     bench.op_write(ADDR_CTRL, 32'h1);
     reg_run();
-    wait_core(20 + 10 * trial);
+    wait_core(40 + 10 * trial);
     bench.op_write(ADDR_CTRL, 32'h0);
     reg_run();
     wait_core(40);
     if (clu_ready !== 1'b1)
       bench.fail("clu_ready still low after clusters left the FIFO");
+    clear_high_water("clearing write before a refill");
     drops_before = bench.count_drop;
     for (int i = 0; i < 100; i++)
       bench.queue_cluster(bench.pool_cluster(), 0, 0);
@@ -347,7 +349,8 @@
     bench.source_queue.delete();
     if (bench.count_drop - drops_before != ((turnaround > TURNAROUND) ? 1 : 0))
       bench.fail($sformatf("bench: turnaround %0d gave %0d drops", turnaround, bench.count_drop - drops_before));
-    bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_BUSY | 32'(FIFO_ENTRIES), "refilled FIFO, STATUS");
+    bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_HIGH_WATER | STATUS_BUSY | 32'(FIFO_ENTRIES),
+                    "refilled FIFO, STATUS");
     bench.op_counters($sformatf("turnaround %0d", turnaround));
     reg_run();
   end
@@ -357,11 +360,12 @@
   reg_run();
   drain(20000);
   bench.op_counters("turnaround, drained");
-  bench.op_expect(ADDR_STATUS, STATUS_FLAG, "drained, STATUS");
+  bench.op_expect(ADDR_STATUS, STATUS_FLAG | STATUS_HIGH_WATER, "drained, STATUS");
   bench.op_write(ADDR_CTRL, 32'h3);
   bench.clear_counts();
   bench.op_counters("after counter clear");
   reg_run();
+  run_high_water();
 endtask
 
 // DECISION BACK-PRESSURE
diff -ruN a/tb/pi0_rejector_tb.sv b/tb/pi0_rejector_tb.sv
--- a/tb/pi0_rejector_tb.sv
+++ b/tb/pi0_rejector_tb.sv
@@ -653,6 +653,7 @@
   endtask
 
   `include "pi0_rejector_runs.svh"
+  `include "pi0_rejector_high_water.svh"
 
   // MAIN
   initial begin : main
