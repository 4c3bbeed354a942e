pi0_rejector: verification
==========================

The testbench drives ``pi0_rejector`` through its ports only. It is written from the interface specification and the
design plan, and takes its expected decision words from the reference model's vectors in ``tests/cases/``. It is
built by Verilator (``--binary --timing``) from ``tb/pi0_rejector_bench_pkg.sv`` and ``tb/pi0_rejector_tb.sv``, which
includes the runs from ``tb/pi0_rejector_runs.svh``. Each run is one ``+test=NAME`` entry of ``design.json`` and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

- A neighbor model sends clusters from a queue, in bursts with idle gaps. It goes on sending for a set number of
  cycles after it sees ``clu_ready`` low, counting the first low cycle (4 by default, 5 in the turnaround run, or
  ignoring ready).
- A decision sink drives ``dec_ready`` high, low for set stretches, or low at random.
- A register master runs a queue of accesses with the four-phase protocol of the specification and repeats an access
  that a register-port reset dropped.
- The scoreboard holds every cluster that the block must take, in order. The bench computes each expected word with
  its own integer arithmetic from the plan (normalization, orientation, fit, decision). When a vector set is loaded,
  this arithmetic must agree with every expected word of the set, or the run fails. Clusters that the bench makes
  itself (orientation ties, random windows, windows on a bin edge) are checked against it alone.
- Configuration writes and template commits are numbered changes. A word may match any version from the last change
  acknowledged before its cluster was sent up to the newest one, and never a version older than the one the previous
  word matched. A cluster sent after an acknowledge must therefore use the new value, and the stream switches from
  the old value to the new one only once.
- Pool runs reuse the clusters of the one or two most frequent (bin, class) pairs of the workload set, so that they
  load only 24 or 48 template words. A running tag in the bunch-crossing ID and seed address, which only pass through
  the block, makes every cluster unique in the decision stream.

``clk_core`` runs at the ``+period_ns`` plusarg. ``clk_reg`` runs at 10 ns where the register bound or a power window
is measured, and at 3.137 ns elsewhere to shorten template loading. Inputs are driven and outputs sampled 1/4 period
after each rising edge of their clock. Both resets are applied at the start, and no output is judged before the
reset has acted. The bench writes no file and uses its own random generator, so a run repeats exactly.

Vector sets
-----------

The model writes each set with its configuration, the template words its clusters read and the expected words
(``python3 -m model.generate --out tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - set
     - clusters
   * - ``workload``
     - 300 single showers and pairs of every geometry, in every bin and class, with noise
   * - ``physics``
     - clean photons of every class, merged pairs at every separation and axis on both sides of the seed, and the
       norm, scaling and mirror cases
   * - ``ties``
     - equal residuals within and across slots, and ``256 * R1 == k * R2``
   * - ``edges``
     - seed 0 and 4095, saturation, residual shift, bin and class boundaries
   * - ``regmap``
     - a few clusters, and read-back words that no cluster uses
   * - ``sides``
     - 160 windows per axis whose side sums differ by less than 2, 8 or 64 counts (exact ties included), built from
       a pair on the axis, random outer-ring energy of random size and a balance on the lighter side. Each one is
       kept only if the opposite orientation of its axis would change its decision word, so a wrong carry in the
       side sums shows in the stream
   * - ``overfit``
     - exact multiples of templates whose ``g`` rounds up, so that ``T`` exceeds ``S`` and only the clamp at 0 gives
       the residual. The hypotheses (``t0``, ``t1``, ``t8``, ``t9``, ``t16`` to ``t19`` and ``s3``) cover every lane
       at 3, 4 and 5 lanes, and each one wins its track, so that an unclamped residual would change the word
   * - ``rounding``
     - exact flag ties (``256 * R1 == k * R2``, ``k`` = 1.5) and copies with ``S`` one lower, 8 of each for each
       lane. The residual under test has ``X = Q * g`` on a multiple of 2^15 or at most 64 below one, and
       its partner in the other track comes from another lane, so an error in the norm scaling or the residual of
       that lane moves ``T`` by one count and flips the flag. The templates are made for the set (centrally
       symmetric, ``g`` chosen), and the other hypotheses miss the window

Checks in every run
-------------------

- Every decision word, in order, with no word missing, added or repeated.
- ``dec_valid`` and ``dec_data`` hold while ``dec_ready`` is low, and ``dec_valid`` is low with no cluster in the
  block.
- ``clu_ready`` is high while fewer than 252 clusters are between the ports.
- ``rp_ack`` is high for one cycle, only for an open access, within the bound of the interface specification
  (section Register port) with ``clk_reg`` at 10 ns. The bench allows 12 cycles to every access that starts within
  12 cycles of the previous acknowledge or 14 of a register-port release, and 8 to the rest. ``rp_rdata`` is 0 with a
  write's acknowledge, holds between acknowledges and is 0 after ``rst_reg_n``.
- From edge 2 after ``rst_core_n`` falls, ``clu_ready`` and ``dec_valid`` are low and no cluster is taken. After the
  release, ``dec_valid`` is low in the first cycle of operation and ``clu_ready`` is high from edge 3. ``dec_data``
  is 0 from edge 3 until the first decision word.
- From edge 2 after ``rst_reg_n`` falls, ``rp_ack`` stays low until an access taken after the release completes.
- The design's own assertions, switched on once both resets of the start have acted. Among them, ``reg_port`` checks
  that ``read_hold_q`` holds at the ``clk_reg`` edge at which the reg side copies it and at the edge after it.
- Counters are read against the bench's own counts whenever the block is empty.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 8 58 20

   * - run
     - clk_reg
     - what it checks
     - review findings
   * - ``workload``
     - 10 ns
     - All 552 template words of the workload set. 24 sparse clusters for latency, then the other 276 in bursts of
       up to 10 back-to-back cycles with 2 to 12 idle cycles between them (about one cluster every 2.3 cycles).
       Every word, counters, and the figures below. Activity for power.
     - DR-1, DR-2, DR-11, DR-13, DR-14, DR-15
   * - ``burst_empty``
     - 3.137 ns
     - Bursts of 1, 2, 3, 4, 8 and 10 into an empty block, 1 to 31 cycles after its last word left. Latency of the
       first cluster at most 27 cycles, words of a burst at most 8 cycles apart. Then 400 clusters in bursts of up
       to 10 cycles: with the FIFO never empty, words exactly 8 cycles apart.
     - DR-2
   * - ``long_burst``
     - 3.137 ns
     - Bursts of 11 to 100 back-to-back cycles, a burst of 320 in which ``clu_ready`` must fall, and 800 clusters
       in bursts of up to 30. Nothing dropped, every word right. Then register-port resets inside template commits
       during a stream, where the fast ``clk_reg`` drops the request while the core still waits for a lane cycle.
       Then core resets inside 48 commits and 48 fetches during a stream, 4 to 27 cycles after the request, with
       the pin low for 5 cycles and for 1, each command checked by a fetch or a staging read.
     - DR-3, DR-7, DR-11
   * - ``turnaround``
     - 3.137 ns
     - With ``CTRL`` enable 0, ``clu_ready`` falls after exactly 254 clusters (252 entries used, 2 in the
       read-ahead) and 258 fit. A neighbor that stops 4 cycles after ready falls loses nothing, one that stops after
       5 loses exactly one cluster per fall. ``STATUS`` level 256, ``COUNT_IN`` and ``COUNT_DROP`` after each fall,
       then every word after enable, then a counter clear.
     - DR-3
   * - ``dec_backpressure``
     - 3.137 ns
     - ``dec_ready`` low for stretches of 40 to 100 cycles and at random, then for 450 cycles under a dense stream
       so that the FIFO fills and ``clu_ready`` falls. Exactly 5 words leave in the 17 cycles after a long stretch.
       Order, hold and counters.
     - DR-4
   * - ``regmap``
     - 10 ns
     - Reset values, read and write of every register with masks, read-only bits, ``PARAMS``, 34 unmapped
       addresses (read 0, a write changes no register, staging or template), commit and fetch of every loaded word
       and of words 0 to 255 in all lanes with the unused bits set, lanes 3 to 7 doing nothing, command bits
       outside the fields, ``STATUS`` level and busy, counter writes, counter clear, a clear against a drop in every
       cycle, core-reset flag rules.
     - DR-7, DR-10
   * - ``tpl_stream``
     - 10 ns
     - Six commits of one template word, fetches and two ratio writes during a stream of 1600 clusters at about one
       per 5.5 cycles. The bench picks the word and ratio that change most decision words, and every change must
       show in the stream. Acknowledge bound, old word before and new word after each commit. Each command
       takes the place of one admission, so the lanes wait no more than one cycle per command in all.
     - DR-10
   * - ``ties``
     - 3.137 ns
     - The ties set: equal residuals within and across slots, and ``256 * R1 == k * R2`` not flagged. Copies of its
       clusters with the side sums of one axis differing by -1, 0 or 1 (the window is turned only when the
       negative side is strictly heavier). Then the rounding and sides sets.
     - DR-5
   * - ``physics_edges``
     - 3.137 ns
     - The physics set (clean photons of every class not flagged, merged pairs at every separation and axis on both
       sides of the seed) with its orientation ties, the edges set (seed 0 and 4095, saturation, bin and class
       boundaries) and the overfit set. Then 1000 random windows, half with tied side sums, and three random
       configurations (ratio, bin edges, fractions) with random windows and windows whose energy sum is on a bin
       edge or one off.
     - DR-1, DR-13, DR-14, DR-15
   * - ``reset_core``
     - 10 ns
     - Power-up with both pins released together after 2 ``clk_reg`` cycles, then every register with a reset value
       read before any other access. Core reset in mid-traffic with a word held at the pin fall, a cluster and a
       waiting ratio write in the first cycle of operation. Template commits and fetches open across a core reset at
       six delays, then every loaded word read back. Clearing writes of the flag open across a core reset. Threshold
       writes open across a core reset. A read of ``RATIO`` with a core reset falling in each of 48 core cycles from
       its request, which must return the ratio written before the reset or the default read again after it, and
       both must occur. Core reset while idle, then defaults read.
     - DR-6, DR-7, DR-16, DR-17
   * - ``reset_reg``
     - 10 ns
     - Power-up with ``rst_core_n`` released after 3 core cycles and ``rst_reg_n`` after 6 ``clk_reg`` cycles, then
       every register with a reset value read before any other access. Register-port reset inside ratio writes,
       template commits and reads. The first access after the release goes
       out in the first cycle of operation, within 12 cycles, and is either the repeat or a read of ``PARAMS``
       ahead of it. Register-port resets during a stream, which must not disturb it.
     - DR-7
   * - ``idle``
     - 10 ns
     - 3000 idle cycles with templates loaded, a cluster in the first cycle after them, and accesses and a cluster on
       the idle block.
     - DR-6

Review findings and new cases
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - finding
     - case
     - runs
   * - DR-1
     - template norm, clean photons not flagged
     - ``physics_edges``, ``workload``
   * - DR-2
     - bypass, burst into an empty block
     - ``burst_empty``, ``latency_cycles`` of ``workload``
   * - DR-3
     - free count at the handshake, turnaround
     - ``turnaround``, ``long_burst``
   * - DR-4
     - decision back-pressure
     - ``dec_backpressure``
   * - DR-5
     - lane mapping and ties
     - ``ties``, random windows of ``physics_edges``
   * - DR-6
     - first cluster after idle, access on an idle block, core reset while idle
     - ``idle``, ``reset_core``
   * - DR-7
     - resets in mid-access
     - ``reset_core``, ``reset_reg``, ``long_burst``
   * - DR-10
     - template access during the stream
     - ``tpl_stream``
   * - DR-11
     - long bursts
     - ``long_burst``, steady stream of ``burst_empty``, ``cycles_per_cluster`` of ``workload``
   * - DR-12
     - ECO B sticky flag
     - none, ECO B is not in the design
   * - DR-13
     - norm scaling
     - ``physics_edges``, ``workload``
   * - DR-14
     - mirror (pairs on both sides of the seed)
     - ``physics_edges``, ``workload``, orientation ties and the sides set of ``ties``
   * - DR-15
     - residual shift
     - ``workload``, ``physics_edges``, ``ties``
   * - DR-16
     - synchronized reset assertion
     - ``reset_core`` (word held through edges 1 and 2, ports from edge 2, commit at reset, read-back)
   * - DR-17
     - clearing write across a core reset
     - ``reset_core``

Figures
-------

The workload run prints the figures that the goals take.

- ``cycles_per_cluster``: mean spacing of decision words over the longest stretch in which more than 5 clusters are
  between the ports, from 30 cycles into it. No more than 5 clusters are admitted without their word having left,
  so such a stretch always has a cluster in the FIFO. ``steady_start_ns`` and ``steady_end_ns`` give its first and
  last word.
- ``latency_cycles``: the largest number of cycles from the cycle a cluster sits in the port register (the cycle
  after its ``clu_valid``) to the first cycle its word is in the decision port register, over clusters that wait for
  no earlier cluster, with ``dec_ready`` high. These are the clusters that enter an empty block and those sent
  ``SLOTS`` or more cycles after such a cluster, since the lanes take one cluster every ``SLOTS`` cycles.

The idle run prints ``idle_start_ns`` and ``idle_end_ns`` around its idle window.

Netlist simulation
------------------

The sign-off runs every run of the bench on the synthesized and the final netlist, from three random starts and from
all ones, with memories and the bench's own uninitialised variables filled at random. The first such run found a
bench fault, not a design fault: the fetches across a core reset in ``long_burst`` read words that no earlier
command had written, and the bench expected the contents that its own model held for them. In an RTL run the two
agreed only because Verilator starts both at zero. Each of those fetches now follows a commit of a random word to the
same address.

Power-up from random flops
--------------------------

An RTL run starts from zeros, where the register port's request flop is low. ``scripts/targets/power_up.py`` builds
the bench with Verilator as the sign-off does and runs ``reset_reg`` and ``reset_core``, whose starts release the
pins in the other two orders, from all ones and from random flops, memories and bench variables
(``+verilator+rand+reset+2``) with seeds 1 to 300. ``make targets`` runs it, and CI runs seeds 1 to 100. A fault
of this kind shows only where a start leaves the request high, the holding registers on a write and the address on
a writable register, so each seed catches it rarely. In run 23, with the request level ungated, seeds 44, 280, 356
and 400 of the first 400 fail ``reset_reg`` (a bin edge or ``CTRL`` away from its reset value), and the unit test
(``scripts/targets/test_power_up.py``) checks that the run of seeds 1 to 50 fails. With the acknowledge cleared by a
core reset, every start fails ``reset_core`` on the assertion on ``read_hold_q``. On the mended RTL all 301 starts of
each run passed (run 23, ``make signoff-base``).

Scan chains are checked by ``scripts/targets/scan_shift.py`` on a netlist written by the flow. It traces the 16 chains
from ``scan_in`` to ``scan_out`` through the scan flops, buffers, inverters and the lockup latch, builds the netlist
with Verilator and cell models taken from the Liberty files (the clock gates have hand-written models), holds
``scan_en`` high and shifts a distinct pattern through every chain at once. It fails unless each ``scan_out`` shows its
own chain's pattern after exactly the traced length and with the traced polarity. ``clk_core`` rises 2 ns after
``clk_reg``, so chain 0, which crosses from ``clk_reg`` to ``clk_core`` flops, comes out one cycle short without its
lockup latch. Its unit tests show the failures on a broken chain, two swapped chains, a missing lockup latch and a
clock gate whose test enable is not ``scan_en``. The simulation has no delays, so scan hold is left to static timing.

Clock gates and macro enables
-----------------------------

Idle power and the gated share depend on the clock gates closing and the macros staying off, and neither shows at
the ports. The sign-off does not accept a testbench that reaches inside the design, so these rules are checked by a
monitor of their own. ``pi0_rejector_gating_tb`` (``tb/pi0_rejector_gating_tb.sv``) instantiates the testbench as
``tb`` and reads the enable and the gated clock of the eight gates with a functional enable (``u_gate_port``,
``u_gate_fifo``, ``u_gate_norm``, the three ``g_lane[l].u_gate_lane``, ``u_gate_min``, ``u_gate_regs``) and the chip
enable of all 14 ``sram_256x64`` wrappers. ``scripts/targets/clock_gating.py`` builds it with Verilator and runs every
run of ``design.json`` through it, and ``make targets`` calls it. It runs on the RTL only. The flattened netlists
keep the gate cells and the macros under escaped names, which the monitor does not follow.

The rules follow the design plan, section Clocks, gating and scan.

- Once the ports have been quiet for 8 core cycles (both resets released, ``clu_valid`` and ``rp_req`` low, no cluster
  between the ports), every gate enable is low, no edge passes a gate, and every macro chip enable is low, until the
  next port activity. This holds in every run. The gated clock is sampled with the outputs, so a gate whose test
  enable is high in ``func`` is caught even with its enable low.
- In the idle run, the idle window (``idle_start_ns`` to ``idle_end_ns``) lies inside one such checked stretch.
- In the workload run, each gate's enable is high and each macro is enabled in at least one cycle outside reset.

The 8 cycles cover the design's own tail. With no settling at all, the minimum and register gates stay open for
2 cycles after the last decision word leaves (the decision queue and the counter event), and every gate for 3 cycles
after a core reset release (the synchronized reset term). No run showed a tail longer than 4 cycles.

In the run on da66180 with the monitor, all 12 runs pass. The idle run checks 4,631 idle cycles, and its window
(8227.4 to 11056.4 ns) lies inside the stretch from 8217.1 to 11056.4 ns. The unit tests
(``scripts/targets/test_clock_gating.py``) build a copy of the RTL with four mutants switched by plusargs, and each
one fails its check while the copy without a plusarg passes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - mutant
     - run
     - report
   * - ``u_gate_norm`` enable held at 1
     - ``idle``
     - ``u_gate_norm enable high on the idle block``
   * - ``u_gate_fifo`` test enable inverted
     - ``idle``
     - ``u_gate_fifo clock ran on the idle block``, with the enable low
   * - lane 1 macro chip enables held at 1
     - ``idle``
     - ``g_lane[1].u_lane.g_part[0] chip enable high on the idle block``
   * - ``g_lane[2].u_gate_lane`` enable held at 0
     - ``workload``
     - ``g_lane[2].u_gate_lane never opened in the workload``

Limits of the bench
-------------------

- The cycle in which a counter clear acts is not visible at the ports. A clear that drops the event of its own cycle
  looks the same as one that acts a cycle later, so the run checks only that ``COUNT_DROP`` after a clear during
  drops lies between the drops after the acknowledge and those after the request.
- Scan ports are held at 0 and ``scan_out`` is not checked.
- The 4- and 5-lane builds are not simulated. The bench reads ``PARAMS`` and expects 3 lanes.
- A register access acknowledged one core cycle late is not detected, because the acknowledge bound has several
  ``clk_reg`` cycles of margin. A template command acknowledged before it has run is caught by the core resets
  during commits of ``long_burst``.
- The ports do not show the core cycle in which a read is taken, only that its word lies between the request and the
  acknowledge.

Mutants that no run catches
---------------------------

The mutation check of the sign-off leaves these mutants alive. No port-level test can tell them from the design
within the specification, for the reasons given.

The mutation check of run 23's recorded sign-off of the base (default draw, RTL and testbench of 320ee01) catches 28 of
30 mutants over all modules and 18 of 20 in control logic, with 3 more proved equivalent. The register port's mend
changed the draw. Its four survivors are:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - reason
   * - 0
     - ``access_start`` inverted in the register file's ``access_done`` of a register access
     - the access completes one cycle after it starts instead of in its start cycle, and ``read_hold_q`` then loads
       in every idle cycle until the next access. The word that the reg side copies is the register's value at a
       point between the request and the acknowledge either way (last bullet of the limits above), and the
       acknowledge moves by one core cycle (the bullet before it)
   * - 12
     - ``g_lane[0].u_gate_lane`` test enable inverted
     - only power changes (last bullet below). The gating monitor fails it in all 12 runs with ``g_lane[0].u_gate_lane
       clock ran on the idle block``
   * - 100
     - ``command_write`` inverted in the load of the template command fields
     - every command uses the same fields (first bullet below)
   * - 105
     - the core reset term of ``u_gate_min`` stuck at 1
     - only power changes (the gate never closes). The gating monitor fails it in all 12 runs with ``u_gate_min
       enable high on the idle block``

The other bullets stand for survivors of earlier draws.

- The template command fields (lane, word, commit) loaded in every cycle except the one that writes ``TPL_CMD``,
  which is the condition of their load inverted. They then load one cycle after the command flag rises, from the
  core copy of the write data, which holds until the next access starts. The normalizer reads them no earlier than
  the fourth cycle after the flag rises, and no other access can start while the command runs, so every command uses
  the same fields.
- The dropped flag of the register port cleared when an access completes. It is read only in the cycle in which an
  access completes, and every new access clears it first, so the change is never seen.
- The valid bits of the slot tags in a lane other than lane 0, not reset or held at 1 at the result stage. Lane 0's
  valid bit qualifies every slot in the minimum tree, and at 3 lanes every slot fills every lane. After a short
  core reset the stale bits leave within 10 cycles, before a new cluster's slots arrive, and every register that
  they load is loaded again by the next cluster's own slot 0.
- A register bit inverted both when it loads and when it holds, where the value is read exactly two cycles after
  the load: the registered seed in the normalizer, and the first copy of ``S`` in a lane. The two inversions cancel.
- The read-ahead reservation one higher when it is even, which delays the read issued in the cycle of an admission
  by one cycle. The specification promises that the read-ahead hides write bursts of up to 10 cycles. At 3 lanes
  the design and the mutant both hide longer bursts than that, so only bursts above the promise show it.
- Mutants that only keep a clock running or a macro reading: a clock gate's enable stuck at 1, a term of a group's
  activity (a lane's tags, the tree or the admission) stuck at 1 or a redundant one lost, and a lane macro's chip
  enable stuck at 1. Every register behind such a gate either has its own enable or loads a value that is used only
  under a valid bit, and extra macro reads go to a template register that the next slot read or fetch loads again,
  so only power changes. The mutation check does not prove this within its time limit. The gating monitor catches
  a gate or a macro enable stuck at 1, but not a lost term that other terms cover.
- A clock gate's test enable inverted. The pin is then high in ``func`` and the gate never stops the clock, which
  again changes power alone. The sign-off sets aside a mutant that shows only in scan mode, and this one shows in
  ``func``. Holding the gate cells' ``SE`` pin at 0 in the ``[[inserted]]`` entry does not set it aside either, so
  the entry holds ``scan_en`` alone.

Four-lane derivative
--------------------

``pi0_rejector_4lane`` runs this bench on the delivered revision's sources (``make sources-4lane``). The bench takes
``LANES`` from the define ``PI0_LANES`` that ``design_4lane.json`` sets and the sign-off passes to design and bench
alike, and reads the sets of ``tests/cases/lanes4`` (``+cases``). Those are generated by ``make vectors-4lane``, which
runs ECO A's model in the sources copy (``python3 -m model.generate --out tests/cases/lanes4 --lanes 4 --tie-rule
eco_a``); ``make ci-function`` makes them again and fails if they differ. At four lanes ``regmap`` expects ``PARAMS``
0x64 and commits and fetches every loaded word of lanes 0 to 3. ``physics_edges`` checks that each of the 24 hypotheses
decides a delivered word on its own track (two-photon winners, single offsets with the least residual below ``R2``);
slot 0 holds the single offsets and no slot holds both tracks. ``ties`` checks two-photon ties inside one slot between
every pair of lanes; ECO A's separation ties keep their winners, but each slot then holds one separation. ``workload``,
the steady stream of ``burst_empty`` and ``tpl_stream`` must send write bursts of 10 cycles into a stream with clusters
stored (4, 8 and 26 at four lanes), and ``burst_empty`` then starts one such burst in each cycle of the lanes' round,
after which the lanes must not wait (a two-entry read-ahead fails it at six slots). At six slots the read-ahead keeps a
third entry, so ``regmap`` expects 4 of 7 held clusters in the level and fills that entry before its clear against
drops. After a fill, ``turnaround`` and ECO B's high-water checks expect the level ``FILLED_LEVEL``, 256 at three
lanes and 255 at four, where a read moves one stored cluster into the third entry once the port is quiet.
