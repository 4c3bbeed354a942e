diff -ruN --no-dereference a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -133,8 +133,10 @@
 
 - Each residual travels with its hypothesis number and its track (single or two-photon). ``R1`` is the least
   single-shower residual and ``R2`` the least two-photon residual. A masked lane-slot never wins.
-- Ties: the lower hypothesis number wins, in the lane stage and across slots (a later residual replaces the kept one
-  only when it is strictly less).
+- Ties: on the two-photon track the wider separation wins, and at equal separation the lower axis (the lower
+  hypothesis number). On the single-shower track the lower hypothesis number wins, and the winner does not appear in
+  the decision word. The rule holds in the lane stage and across slots. A later slot's residual therefore replaces
+  the kept one only when it is strictly less, or equal with a wider separation.
 - The flag is ``256 * R1 > k * R2``, with ``k`` an unsigned 8.8 ratio.
 - Decision word: ``[31]`` pi0 flag, ``[30:19]`` bunch-crossing ID, ``[18:11]`` seed address, ``[10:9]`` axis of the
   best two-photon hypothesis, ``[8:6]`` its separation code, ``[5:2]`` energy bin, ``[1:0]`` position class.
@@ -227,7 +229,10 @@
 cluster d cycles behind another leaves max(d, ``SLOTS``) cycles after it.
 
 The running minimum is a one-cycle loop: a 17-bit compare and select plus the hypothesis number, for each track. At
-slot 0 it loads the slot's result, and after that it replaces the kept value only on a strictly less residual.
+slot 0 it loads the slot's result, and after that it replaces the kept value when the new residual is less, or
+equal and ahead under the tie rule. A two-photon hypothesis number is 4 * (separation + 1) + axis. A tie is
+therefore decided by comparing bits [4:2] of the two numbers and then their inverted axis bits, a 5-bit compare
+beside the 17-bit one. The loop gets no deeper, and no separation code travels with the residual.
 
 Timing hazards handled in the RTL:
 
diff -ruN --no-dereference a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -20,7 +20,7 @@
 - The scoreboard holds every cluster that the block must take, in order. The bench computes each expected word with
   its own integer arithmetic from the plan (normalization, orientation, fit, decision). When a vector set is loaded,
   this arithmetic must agree with every expected word of the set, or the run fails. Clusters that the bench makes
-  itself (orientation ties, random windows, windows on a bin edge) are checked against it alone.
+  itself (orientation ties, separation ties, random windows, windows on a bin edge) are checked against it alone.
 - Configuration writes and template commits are numbered changes. A word may match any version from the last change
   acknowledged before its cluster was sent up to the newest one, and never a version older than the one the previous
   word matched. A cluster sent after an acknowledge must therefore use the new value, and the stream switches from
@@ -159,7 +159,7 @@
      - 3.137 ns
      - The ties set: equal residuals within and across slots, and ``256 * R1 == k * R2`` not flagged. Copies of its
        clusters with the side sums of one axis differing by -1, 0 or 1 (the window is turned only when the
-       negative side is strictly heavier). Then the rounding and sides sets.
+       negative side is strictly heavier). Then the rounding and sides sets, and the separation ties.
      - DR-5
    * - ``physics_edges``
      - 3.137 ns
@@ -193,6 +193,42 @@
        the idle block.
      - DR-6
 
+Separation ties
+---------------
+
+The ``ties`` run ends with 17 cases that the bench builds for the tie rule of the design plan (section Hypotheses
+and decision). A case holds one template at its tied hypotheses and a template that misses the window at every other
+hypothesis. Both are centrally symmetric, so the tied residuals are exactly equal in either orientation. Each case is
+sent twice in three windows, which leave a residual of 3600, 0 (an exact multiple of the template) and 27000 (after
+a residual shift of 1, with raw energies 16 times the normalized ones). The bench's arithmetic must keep the listed
+winner before a cluster is sent, and the bunch-crossing ID of each word carries the case number.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 10 44 46
+
+   * - cases
+     - tied hypotheses and winner
+     - where the tie is decided
+   * - 0 to 2
+     - 6 and 8, 7 and 8, 6 to 8, all won by 8
+     - lane stage of slot 2
+   * - 3 to 5
+     - 7 and 10 (10), 8 and 12 (12), 6 and 13 (13)
+     - running minimum, in the same lane and across lanes
+   * - 6 and 7
+     - 4 and 23 (23), 5 and 22 (22)
+     - first and last slot that carry two-photon hypotheses
+   * - 8 and 9
+     - 4 and 19 (19), every two-photon hypothesis (20)
+     - a wider separation on a higher axis
+   * - 10 to 14
+     - 9 to 11 (9), 8 and 11 (8), 20 and 23 (20), 21 to 23 (21), 4 and 5 (4)
+     - equal separation, in one slot and across slots
+   * - 15 and 16
+     - single offsets 1 and 3, and 0 to 3, with 14 alone as the best two-photon fit (14)
+     - single-shower track, slots 0 and 1
+
 Review findings and new cases
 -----------------------------
 
@@ -369,6 +405,8 @@
   looks the same as one that acts a cycle later, so the run checks only that ``COUNT_DROP`` after a clear during
   drops lies between the drops after the acknowledge and those after the request.
 - Scan ports are held at 0 and ``scan_out`` is not checked.
+- The single-shower winner is not in the decision word, so a tie between single offsets shows only through ``R1``,
+  which is the same whichever offset wins. The single-shower tie rule is checked by the model tests alone.
 - The 4- and 5-lane builds are not simulated. The bench reads ``PARAMS`` and expects 3 lanes.
 - The one-cycle case of the high-water flag rests on a read and a write issued at the same point taking the same
   number of core cycles to run. The ports show the cycle of the read, through the level, and not that of the write.
diff -ruN --no-dereference a/model/arithmetic.py b/model/arithmetic.py
--- a/model/arithmetic.py
+++ b/model/arithmetic.py
@@ -241,7 +241,7 @@
     hypothesis: int
 
 
-def precedes(first, second, tie_rule=BASE):
+def precedes(first, second, tie_rule=ECO_A):
     if first.residual != second.residual:
         return first.residual < second.residual
     if tie_rule == ECO_A and track(first.hypothesis) == PAIR and track(second.hypothesis) == PAIR:
@@ -253,7 +253,7 @@
     return first.hypothesis < second.hypothesis
 
 
-def select(residuals, lanes, tie_rule=BASE):
+def select(residuals, lanes, tie_rule=ECO_A):
     if tie_rule not in TIE_RULES:
         raise ValueError(f"unknown tie rule {tie_rule}")
     kept = [None, None]
@@ -306,7 +306,7 @@
     word: int
 
 
-def decide(cluster, templates, config, lanes=3, tie_rule=BASE, flips=None):
+def decide(cluster, templates, config, lanes=3, tie_rule=ECO_A, flips=None):
     """Fits one cluster. The call templates(lane, word) returns the Template stored at that lane and word.
 
     flips, when given, replaces the orientation that the window's side sums choose.
diff -ruN --no-dereference a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -9,7 +9,7 @@
 from dataclasses import dataclass, field
 
 from . import arithmetic, cases, clusters, templates
-from .arithmetic import BASE, BINS, CENTER, CLASSES, CORNER, EDGE, PAIR, SEED, SINGLE, SINGLES, TIE_RULES
+from .arithmetic import BINS, CENTER, CLASSES, CORNER, ECO_A, EDGE, PAIR, SEED, SINGLE, SINGLES, TIE_RULES
 from .arithmetic import Cluster, Config, Template
 from .shower import shower
 from .words import CLUSTER_BITS, DECISION_BITS, LINE_BITS, hex_line, memory_line, pack_cluster, pack_template
@@ -53,7 +53,7 @@
     def group(self, energies):
         return clusters.group_of(energies, self.config)
 
-    def fit(self, energies, lanes=3, tie_rule=BASE, flips=None):
+    def fit(self, energies, lanes=3, tie_rule=ECO_A, flips=None):
         lookup = template_lookup(self.templates, lanes)
         return arithmetic.decide(Cluster(tuple(energies)), lookup, self.config, lanes, tie_rule, flips)
 
@@ -877,7 +877,7 @@
     parser = argparse.ArgumentParser(description="Write the test vector sets.")
     parser.add_argument("--out", required=True, type=pathlib.Path)
     parser.add_argument("--lanes", type=int, default=3)
-    parser.add_argument("--tie-rule", choices=TIE_RULES, default=BASE)
+    parser.add_argument("--tie-rule", choices=TIE_RULES, default=ECO_A)
     parser.add_argument("--report", action="store_true", help="print N and g of every template")
     options = parser.parse_args(arguments)
     arithmetic.slot_count(options.lanes)
diff -ruN --no-dereference a/model/tests/test_slots.py b/model/tests/test_slots.py
--- a/model/tests/test_slots.py
+++ b/model/tests/test_slots.py
@@ -92,7 +92,7 @@
 class MaskTest(unittest.TestCase):
     def test_masked_lane_slot_never_read(self):
         residuals = residuals_with(500, {}) + [0]
-        _, pair = select(residuals, 5)
+        _, pair = select(residuals, 5, BASE)
         self.assertEqual(pair.hypothesis, arithmetic.SINGLES)
 
     def test_poison_at_masked_lane_slot(self):
@@ -122,13 +122,13 @@
 
     def test_lower_hypothesis_wins_across_slots(self):
         for lanes in LANE_COUNTS:
-            single, pair = select(residuals_with(900, {4: 100, 23: 100, 0: 7, 3: 7}), lanes)
+            single, pair = select(residuals_with(900, {4: 100, 23: 100, 0: 7, 3: 7}), lanes, BASE)
             self.assertEqual((single.hypothesis, pair.hypothesis), (0, 4))
 
     def test_later_slot_replaces_only_when_strictly_less(self):
         for lanes in LANE_COUNTS:
-            self.assertEqual(select(residuals_with(900, {4: 100, 23: 99}), lanes)[1].hypothesis, 23)
-            self.assertEqual(select(residuals_with(900, {4: 100, 23: 100}), lanes)[1].hypothesis, 4)
+            self.assertEqual(select(residuals_with(900, {4: 100, 23: 99}), lanes, BASE)[1].hypothesis, 23)
+            self.assertEqual(select(residuals_with(900, {4: 100, 23: 100}), lanes, BASE)[1].hypothesis, 4)
 
     def test_eco_a_wider_separation_wins(self):
         for lanes in LANE_COUNTS:
@@ -158,7 +158,7 @@
             single, pair = select(residuals, lanes)
             self.assertEqual((single.hypothesis, pair.hypothesis), (0, 4))
             residuals = [50] * 4 + [0] * 20
-            single, pair = select(residuals, lanes)
+            single, pair = select(residuals, lanes, BASE)
             self.assertEqual((single.residual, pair.hypothesis), (50, 4))
 
     def test_rules_match_a_total_order(self):
diff -ruN --no-dereference a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -1,7 +1,7 @@
 from dataclasses import dataclass
 
 from . import arithmetic
-from .arithmetic import BASE, Config
+from .arithmetic import ECO_A, Config
 from .words import CLUSTER_BITS, DECISION_BITS, LINE_BITS, split_memory_line, unpack_cluster, unpack_template
 
 FILES = ("sizes.mem", "config.mem", "templates.mem", "clusters.mem", "decisions.mem")
@@ -56,7 +56,7 @@
     return StoredSet(config, memory, clusters, values["decisions.mem"])
 
 
-def check_set(directory, lanes, tie_rule=BASE):
+def check_set(directory, lanes, tie_rule=ECO_A):
     """Mismatches between the stored decisions and the model run on the stored config, templates and clusters."""
     stored = read_set(directory)
     for lane, _ in stored.memory:
diff -ruN --no-dereference a/rtl/residual_compare.sv b/rtl/residual_compare.sv
--- a/rtl/residual_compare.sv
+++ b/rtl/residual_compare.sv
@@ -1,4 +1,4 @@
-// Order of two residuals of one track: the lower residual wins, ties go to the lower hypothesis.
+// Order of two residuals of one track: lower residual first, then wider separation, then lower hypothesis.
 module residual_compare (
   input  logic        incumbent_valid,
   input  logic [16:0] incumbent_residual,
@@ -17,7 +17,10 @@
   assign equal = challenger_residual == incumbent_residual;
 
   // TIE RULE
-  assign tie_break = challenger_hypothesis < incumbent_hypothesis;
+  // A two-photon number is 4 * (separation + 1) + axis, so bits [4:2] rank the separation and the inverted axis
+  // bits put the lower axis first. Single-shower numbers have bits [4:2] at 0 and keep the lower number.
+  assign tie_break = {challenger_hypothesis[4:2], ~challenger_hypothesis[1:0]}
+                   > {incumbent_hypothesis[4:2], ~incumbent_hypothesis[1:0]};
 
   assign challenger_wins = challenger_valid & (~incumbent_valid | less | (equal & tie_break));
 
diff -ruN --no-dereference a/tb/pi0_rejector_bench_pkg.sv b/tb/pi0_rejector_bench_pkg.sv
--- a/tb/pi0_rejector_bench_pkg.sv
+++ b/tb/pi0_rejector_bench_pkg.sv
@@ -472,12 +472,14 @@
         product = (correlation * correlation) >> 11;
         scaled = (product * longint'(words[hyp][127:112])) >> 15;
         residual = (squares > scaled) ? ((longint'(squares) - scaled) >> residual_shift) : 0;
+        // In number order a tie moves the two-photon best only to a wider separation.
         if (hyp < 4) begin
           if (best_single_hyp < 0 || residual < best_single) begin
             best_single = residual;
             best_single_hyp = hyp;
           end
-        end else if (best_two_hyp < 0 || residual < best_two) begin
+        end else if (best_two_hyp < 0 || residual < best_two ||
+                     (residual == best_two && (hyp - 4) / 4 > (best_two_hyp - 4) / 4)) begin
           best_two = residual;
           best_two_hyp = hyp;
         end
diff -ruN --no-dereference a/tb/pi0_rejector_runs.svh b/tb/pi0_rejector_runs.svh
--- a/tb/pi0_rejector_runs.svh
+++ b/tb/pi0_rejector_runs.svh
@@ -766,6 +766,7 @@
   orientation_ties();
   run_vector_set("rounding");
   run_vector_set("sides");
+  separation_ties();
 endtask
 
 task automatic run_physics_edges();
diff -ruN --no-dereference a/tb/pi0_rejector_separation_ties.svh b/tb/pi0_rejector_separation_ties.svh
--- a/tb/pi0_rejector_separation_ties.svh
+++ b/tb/pi0_rejector_separation_ties.svh
@@ -0,0 +1,155 @@
+// SEPARATION TIES
+
+localparam int SEPARATION_CASES = 17;
+localparam int SEPARATION_WINDOWS = 3;
+
+// Tied hypotheses and the two-photon hypothesis that must win. At 3 lanes slot s holds hypotheses 3s to 3s + 2,
+// and a two-photon number is 4 * (separation + 1) + axis.
+function automatic void separation_case(input int index, output int tied [$], output int winner);
+  tied.delete();
+  case (index)
+    0: begin tied = '{6, 8}; winner = 8; end                 // one slot, lanes 0 and 2
+    1: begin tied = '{7, 8}; winner = 8; end                 // one slot, lanes 1 and 2
+    2: begin tied = '{6, 7, 8}; winner = 8; end              // one slot, every lane
+    3: begin tied = '{7, 10}; winner = 10; end               // slots 2 and 3, lane 1
+    4: begin tied = '{8, 12}; winner = 12; end               // slots 2 and 4, lanes 2 and 0
+    5: begin tied = '{6, 13}; winner = 13; end               // slots 2 and 4, lanes 0 and 1
+    6: begin tied = '{4, 23}; winner = 23; end               // first and last two-photon slot
+    7: begin tied = '{5, 22}; winner = 22; end               // first and last two-photon slot
+    8: begin tied = '{4, 19}; winner = 19; end               // wider separation on a higher axis
+    9: begin
+      for (int hyp = 4; hyp < HYPOTHESES; hyp++)
+        tied.push_back(hyp);
+      winner = 20;
+    end
+    10: begin tied = '{9, 10, 11}; winner = 9; end          // equal separation, one slot
+    11: begin tied = '{8, 11}; winner = 8; end              // equal separation, slots 2 and 3
+    12: begin tied = '{20, 23}; winner = 20; end            // equal separation, slots 6 and 7
+    13: begin tied = '{21, 22, 23}; winner = 21; end        // equal separation, last slot
+    14: begin tied = '{4, 5}; winner = 4; end               // equal separation, first two-photon slot
+    15: begin tied = '{1, 3, 14}; winner = 14; end          // single offsets, slots 0 and 1
+    default: begin tied = '{0, 1, 2, 3, 14}; winner = 14; end   // every single offset
+  endcase
+endfunction
+
+// The good template goes to the tied hypotheses and the other, which misses every window, to all the rest. Both are
+// centrally symmetric, so the orientation changes no residual. The tied residuals are then exactly equal, and the
+// others are S.
+function automatic logic [191:0] separation_template(input bit good);
+  int weight [CRYSTALS];
+  logic [191:0] word;
+  for (int i = 0; i < CRYSTALS; i++)
+    weight[i] = 0;
+  if (good) begin
+    weight[12] = 32;
+    weight[7] = 16;
+    weight[11] = 16;
+    weight[13] = 16;
+    weight[17] = 16;
+  end else begin
+    weight[0] = 32;
+    weight[24] = 32;
+  end
+  word = '0;
+  for (int i = 0; i < 9; i++)
+    word[6*i +: 6] = 6'(weight[i]);
+  for (int i = 9; i < 17; i++)
+    word[64 + 6*(i - 9) +: 6] = 6'(weight[i]);
+  for (int i = 17; i < CRYSTALS; i++)
+    word[128 + 6*(i - 17) +: 6] = 6'(weight[i]);
+  word[127:112] = 16'h8000;                           // norm 2048
+  return word;
+endfunction
+
+// The good template leaves 3600 in the first window and 0 in the second, an exact multiple of it. The third has an
+// outer ring that brings S to 134000, so its residual shift is 1 and it leaves 27000, and it is raised by 4 bits
+// with random low bits.
+function automatic logic [319:0] separation_window(input int index);
+  int value [CRYSTALS];
+  int shift;
+  logic [319:0] cluster;
+  for (int i = 0; i < CRYSTALS; i++)
+    value[i] = 0;
+  if (index == 1) begin
+    value[12] = 128;
+    value[7] = 64;
+    value[11] = 64;
+    value[13] = 64;
+    value[17] = 64;
+  end else begin
+    value[12] = 200;
+    value[7] = 100;
+    value[11] = 100;
+    value[13] = 100;
+    value[17] = 100;
+    value[6] = 30;
+    value[8] = 30;
+    value[16] = 30;
+    value[18] = 30;
+  end
+  if (index == 2)
+    for (int i = 1; i < CRYSTALS - 1; i++)
+      if (i / 5 % 4 == 0 || i % 5 % 4 == 0)
+        value[i] = 60;
+  shift = (index == 2) ? 4 : 0;
+  cluster = '0;
+  for (int i = 0; i < CRYSTALS; i++)
+    cluster[12*i +: 12] = 12'((value[i] << shift) | bench.random_range(0, (1 << shift) - 1));
+  return cluster;
+endfunction
+
+task automatic separation_ties();
+  int tied [$];
+  int winner;
+  int group;
+  int word;
+  int made;
+  bit good;
+  bit complete;
+  logic [31:0] config_values [CONFIGS];
+  logic [319:0] cluster;
+  logic [31:0] expected;
+  logic [191:0] template_word;
+  made = 0;
+  for (int index = 0; index < SEPARATION_CASES; index++) begin
+    separation_case(index, tied, winner);
+
+    // TEMPLATES
+    for (int i = 0; i < CONFIGS; i++)
+      config_values[i] = bench.cfg_shadow[i];
+    for (int window = 0; window < SEPARATION_WINDOWS; window++) begin
+      group = bench.classify(separation_window(window), config_values);
+      for (int hyp = 0; hyp < HYPOTHESES; hyp++) begin
+        good = 0;
+        foreach (tied[k])
+          if (tied[k] == hyp)
+            good = 1;
+        template_word = separation_template(good);
+        word = group * SLOTS + hyp / LANES;
+        if (!bench.hw_tpl_valid[hyp % LANES][word] || bench.hw_tpl[hyp % LANES][word] !== template_word)
+          bench.op_commit(hyp % LANES, word, template_word, 0);
+      end
+    end
+    reg_run();
+    bench.rebase();
+
+    // WINDOWS
+    // The bench's own arithmetic must keep the case's winner, and the scoreboard then holds the block to it. The
+    // bunch-crossing ID carries the case and the seed address the window.
+    for (int copy = 0; copy < 2; copy++)
+      for (int window = 0; window < SEPARATION_WINDOWS; window++) begin
+        cluster = separation_window(window);
+        cluster[311:300] = 12'(index);
+        cluster[319:312] = 8'(copy * SEPARATION_WINDOWS + window);
+        expected = bench.model_word(cluster, 0, bench.history.size(), complete);
+        if (!complete || expected[10:9] != 2'((winner - 4) % 4) || expected[8:6] != 3'((winner - 4) / 4))
+          bench.fail($sformatf("bench: separation tie %0d, window %0d gives word %h where hypothesis %0d must win",
+                               index, window, expected, winner));
+        bench.queue_cluster(cluster, (copy == 0) ? 0 : bench.random_range(0, 3), 0);
+        made++;
+      end
+    drain(2 * SEPARATION_WINDOWS * 12 + 2000);
+  end
+  $display("separation ties: %0d cases, %0d clusters", SEPARATION_CASES, made);
+  check_counters("separation ties");
+endtask
diff -ruN --no-dereference a/tb/pi0_rejector_tb.sv b/tb/pi0_rejector_tb.sv
--- a/tb/pi0_rejector_tb.sv
+++ b/tb/pi0_rejector_tb.sv
@@ -652,6 +652,7 @@
     reg_block_until = bench.reg_cycle + 2;
   endtask
 
+  `include "pi0_rejector_separation_ties.svh"
   `include "pi0_rejector_runs.svh"
   `include "pi0_rejector_high_water.svh"
 
diff -ruN --no-dereference a/tests/cases/edges/decisions.mem b/tests/cases/edges/decisions.mem
--- a/tests/cases/edges/decisions.mem
+++ b/tests/cases/edges/decisions.mem
@@ -1,13 +1,13 @@
-7ffff800
-80000026
+7ffff900
+80000126
 3c6cdc0c
 1a6e5410
 7a927846
 171114c2
 05166812
 4a10f202
-38d5c000
-46d2c400
+38d5c100
+46d2c100
 1b2c3400
 36e06c00
 42a45c00
@@ -42,7 +42,7 @@
 4a7f591e
 0690a922
 5b695122
-49253826
+49253926
 04a52e01
 49fd2400
 27269400
diff -ruN --no-dereference a/tests/cases/ties/decisions.mem b/tests/cases/ties/decisions.mem
--- a/tests/cases/ties/decisions.mem
+++ b/tests/cases/ties/decisions.mem
@@ -1,7 +1,7 @@
 3cea1400
-deb79001
-10c03001
-781c2001
+deb79101
+10c03101
+781c2101
 3bfb1402
 78679c04
 65aa6c05
@@ -10,12 +10,12 @@
 10628c09
 0af4d40a
 87f44c0c
-f906340d
-ed4e560e
-f1d22410
-dd918811
+f906304d
+ed4e504e
+f1d22050
+dd918f11
 892a2852
-feb37e14
-c20efc15
+feb37a94
+c20efc55
 cd16b816
 e2cd9c98
diff -ruN --no-dereference a/tests/cases/workload/decisions.mem b/tests/cases/workload/decisions.mem
--- a/tests/cases/workload/decisions.mem
+++ b/tests/cases/workload/decisions.mem
@@ -289,10 +289,10 @@
 67151622
 6e8bfea6
 44e30882
-1292a082
+1292a0c2
 718a5c82
-43175c42
-299a3482
+43175c82
+299a30c2
 235f08e6
 5c74f126
 6693d8e6
