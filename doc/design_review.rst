pi0_rejector: design review
===========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case were kept. A second reading of the plan
found DR-13 to DR-17. The plan carries every fix below. The state column says what has been run, not what is intended.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - DR-1
     - serious
     - Templates scaled to a sum of squares of 4096 need a weight of 64 for a center hit, which does not fit in 6 bits.
       A clean center photon (seed 4000, neighbors 125) then keeps a residual of 2.3% of ``S`` and can be flagged.
     - Scale templates to 2048. The generator rejects weights above 63 and reports each template's norm.
     - model tests (generator rejects 64); bench runs ``physics_edges`` and ``workload`` (clean photons of every
       class not flagged)
     - closed: model tests and bench at e320676
   * - DR-2
     - serious
     - The first of four back-to-back clusters into an empty block waits behind the others' writes and reaches the
       decision register in cycle 28.
     - Bypass from the port register into the read-ahead when nothing is stored. FIFO wait means waiting behind an
       earlier cluster.
     - bench run ``burst_empty``; ``latency_cycles`` from ``workload``
     - closed: bench at e320676
   * - DR-3
     - serious
     - Ready computed from the macro occupancy lags the port by two clusters. With a 4-cycle turnaround, 6 or 7
       clusters meet 4 free entries and 2 or 3 are dropped at every fall of ready.
     - Free count kept at the handshake; ready loaded from the next-state count (threshold 4, 6 after ECO B).
     - bench run ``turnaround`` (4 cycles: no drop; 5 cycles: one drop per fall)
     - closed: bench at e320676
   * - DR-4
     - serious
     - With ``dec_ready`` low for 40 cycles mid-stream, the next decision word overwrites the held one, because
       nothing after the FIFO can stall.
     - Five-entry decision queue, bypassed when empty, and admission by credit.
     - bench run ``dec_backpressure``
     - closed: bench at e320676
   * - DR-5
     - serious
     - At 3 or 5 lanes a slot mixes single and two-photon hypotheses, so a single residual can become ``R2``, the
       unused 25th lane-slot can win, and ECO A's tie rule would be decided in the lane stage.
     - Each residual carries its hypothesis number and track; two minima per slot; unused lane-slots masked; ties on
       the hypothesis number; mapping table for 3, 4 and 5 lanes.
     - model tests at 3, 4 and 5 lanes; bench run ``ties``
     - closed: model tests at 3, 4 and 5 lanes, bench at e320676 (3 lanes)
   * - DR-6
     - serious
     - A root gate that opens only with a cluster inside misses the first cluster after idle, never clocks the
       request synchronizer of an idle block, and keeps the synchronous reset from idle flops.
     - Always-enabled group for synchronizers, handshake, ready and pointers. Group enables include the entering
       valid, pending accesses and the synchronized reset.
     - bench runs ``idle`` (cluster in the first cycle after a long idle, access on an idle block) and
       ``reset_core`` (reset while idle, then defaults read)
     - closed: bench at e320676
   * - DR-7
     - serious
     - ``rst_core_n`` pulsed just after a template commit makes the core see the still-open request and commit again
       from staging that the reset cleared. A reset between staging and commit, or ``rst_reg_n`` during a pending
       commit, corrupts data or address.
     - No reset on staging and holding registers. The command carries lane and word. The core copies the request on
       first sight. Core-reset status flag. An open access may run twice, and the specification says so.
     - bench runs ``reset_core`` and ``reset_reg`` (read-back of every loaded word and register afterwards)
     - closed: bench at e320676
   * - DR-8
     - serious
     - Root gates in a central bank with leaf gates below them put some registers behind two gates (57 to 75 ps more
       at SS) and spread groups over 125 um, so skew is about 110 to 180 ps against 80.
     - One gating level, each root gate at its group's clock centroid on a balanced top tree, no inferred gating
       below, a mean-latency report per group.
     - floorplan and settings check (one gate level); skew script after the first clock tree
     - closed: one gate level checked at placement; skew over registers 43.6 ps at SS and 40.5 ps at FF
       on the extracted parasitics of run 08 (``runs/signoff.rst``).
   * - DR-9
     - minor
     - About 1,258 SRAM input pins at 50 ps hold need about 2,500 hold cells and scan shift about 1,700 more, against
       a budget of 1,500. The flop count was 600 low.
     - Budgets revised (6,400 flops), macro clock reattached about 35 ps early, scan hold budgeted apart.
     - hold cell count logged for every layout run
     - closed: with the macros clocked from a copy of their gate 44 to 52 ps early at FF, run 08 took 2,472 hold
       buffers at the clock tree and 2,743 after global routing, against 5,642 in run 05. Every layout run logs its
       count in ``runs/table.csv``.
   * - DR-10
     - minor
     - Under a stream that never empties the FIFO, a template fetch waits for an idle lane forever, and ``rp_ack``
       with it.
     - Admission waits one cycle while a template access is pending. The interface specification gives the bound.
     - bench run ``tpl_stream`` (bound checked)
     - closed: bench at e320676 (acknowledge within 6 idle and 9 back-to-back cycles)
   * - DR-11
     - minor
     - Two read-ahead entries hide write bursts of 10 cycles, not 12. A longer burst stalls the lanes.
     - The plan states 10 cycles, and the workload's bursts stay within it.
     - bench run ``long_burst``
     - closed at 3 lanes: bench at e320676. At 4 lanes a 10-cycle burst could cost one lane cycle (6.004 cycles per cluster at 3acdb56)
   * - DR-12
     - minor
     - ECO B's sticky flag would be set on a FIFO leaf and cleared from the register file, and each gate is closed
       when the other event happens.
     - Set and clear both in the always-enabled group.
     - ECO B bench run (set and clear in idle, in traffic and in one cycle)
     - open: ECO B not started
   * - DR-13
     - serious
     - Rounded templates do not have a norm of 2048. A single template of 44 and four 5s (norm 2036) and a two-photon
       template of 44 and 6, 6, 5, 5 (norm 2058) against a window of 220 and four 25s give residuals of 298 and 0
       with a fixed division by 2048, so a clean photon is flagged at any ratio.
     - Each template word stores its reciprocal norm ``g = round(2^26 / N)`` in spare bits, and the lane scales
       ``C^2`` by it. The residuals become 1 and 48, and there is no flag.
     - model test of this case; bench run ``physics_edges``
     - closed: model tests and bench at e320676
   * - DR-14
     - serious
     - A two-photon template puts its second photon on one side of the seed. A horizontal 2.0-crystal pair with the
       second photon at ``i`` = 10 instead of 14 fits no template (residual 49,822 against 0), so about half of the
       wide pairs are missed.
     - For each axis the window is fitted turned by 180 degrees when its negative half is heavier. The hardware turns
       the template word at the macro output.
     - model test of the mirror case; pairs on both sides of the seed in ``workload`` and ``physics_edges``
     - closed: model tests and bench at e320676
   * - DR-15
     - serious
     - Residuals scaled by a fixed 16 to fit 17 bits: a clean photon with ``S`` near 17,000 has residuals of 17 and 15
       (single, best pair), which become 1 and 0, so it is flagged at any ratio, and residuals below 16 tie.
     - One right shift per cluster, 0 to 4 places, from the bit length of ``S``, applied to all its residuals.
     - model test of the scaling case; bench ``workload``
     - closed: model tests and bench at e320676
   * - DR-16
     - serious
     - Resets asserted asynchronously but taken by synchronous-reset logic and gate enables: a reset edge just before a
       template commit can reach some address bits and not the write enable, and write the staged word to another
       address; a gate latch can see a setup miss and pass a short pulse. Static timing does not time the assertion
       and RTL simulation switches all bits together.
     - Both assertion and release pass two flops of the domain's clock before any logic. The interface
       specification gives the cycles between the pin and the ports.
     - crossings check (raw reset reaches only the synchronizers); bench run ``reset_core`` (reset just before a
       commit, all words read back; port behaviour from edge 2)
     - closed: bench at e320676 checks the port cycles; the crossings check passed 8 of 8 items on the final
       netlist of run 08 (``runs/signoff.rst``)
   * - DR-17
     - serious
     - A clearing write of the core-reset flag open across a second core reset is executed again after it, clears
       the new flag, and software never sees that the thresholds returned to their defaults.
     - A write of 1 clears the flag only if a status read returned it as 1 since the latest core reset.
     - bench run ``reset_core`` (clearing write open across a reset)
     - closed: bench at e320676

Four-lane derivative
--------------------

The plan's section on the four-lane derivative was reviewed in the same way, against the requirements, both limits
files and the released block's records, and four findings were kept (DR-18 to DR-21). DR-22 to DR-26 were found while
building the derivative's first full pass (run 18), DR-27 and DR-28 while closing it (run 19), and DR-29 while
building release 1.2 (run 22).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - DR-18
     - serious
     - Limits with ``cells`` at 154,000, twice the trial count, would let synthesis hold 231,000 logic cells, three
       times the trial's 77,137, where the specification plans four lanes at about 50,000.
     - ``cells`` is 100,000, twice the specification's figure at its planned four lanes, as in the block's limits.
     - sign-off ``size`` on the derivative's first synthesis
     - closed: 79,641 cells, 74,731 logic, at most 150,000 (run 18)
   * - DR-19
     - serious
     - An outline from about 10,600 um2 of placed cells (core about 221 um) gives (11,934 + 9,700) / 221^2 = 44.2%
       counted as the project counts it, from the cell area at synthesis, outside 46 +- 1%.
     - The outline comes from the synthesized area at the derivative's RTL freeze, and the die area then becomes a
       goal in its limits.
     - ``scripts/targets/utilization.py`` on the derivative's placement; the die-area goal at freeze
     - closed: 219.24 um core, 46.10% on the final database (run 18); the die area is a goal in the limits, 49,017 to
       49,018 um2, judged by sign-off from run 19
   * - DR-20
     - serious
     - The block's worst drop (1.76% against 2%) is at a FIFO clock leaf buffer between the FIFO columns. At four
       lanes about a fifth more current flows through the same 13 VDD bumps, and scaled by current the drop is about
       2.1%. The placement estimate read 1.00% where sign-off read 1.76%, so it cannot show the margin.
     - The grid and feed points are sized from the derivative's own current, the estimate is calibrated against
       sign-off, sign-off's drop is run on the first routed derivative before the grid is frozen, and the straps are
       made denser over the FIFO and the lane macro rows wherever less than 10% of the limit is left.
     - calibrated estimate after the clock tree and sign-off ``ir`` on the first routed derivative, each with the
       worst point's place
     - closed for the first pass: estimate after the tree VDD 1.77% and VSS 1.66%, sign-off ``ir`` 1.73% at
       ``clkbuf_3_2__f_clk_norm`` (51.95, 123.93) um and 1.68% at lane 1's part 2 macro (194.59, 199.51) um, the
       same places (run 18); more than 10% of the limit is left on both rails, so no strap was added
   * - DR-21
     - serious
     - At 6 slots two read-ahead entries hide write bursts of 9 cycles, not 10, so each burst that starts on an
       admission costs the lanes a cycle: ``burst_empty`` fails and cycles per cluster exceed 6.
     - Below 8 slots the read-ahead keeps a third entry, its depth set from the slot count, so that the block's netlist
       stays as released. The bench keeps its bursts of 10.
     - bench runs ``workload``, ``burst_empty`` and ``tpl_stream`` at four lanes; ``bench_cycles_per_cluster``
     - closed: 12 of 12 runs pass at four lanes, 6 cycles per cluster, latency 24 (run 18); the block's, ECO B's and
       ECO A's synthesized netlists unchanged
   * - DR-22
     - minor
     - ECO B's bench expects a FIFO level of 256 after an empty block is filled with admission off. At 6 slots a read
       moves one stored cluster into the third read-ahead entry once the port is quiet, so the level reads 255 and
       ``turnaround`` fails.
     - The bench expects ``FILLED_LEVEL``, 256 at three lanes and 255 at four, in ECO B's patch.
     - bench run ``turnaround`` at four lanes; the revisions' function checks
     - closed: passes at four lanes; ECO B and ECO A keep run 16's function figures
   * - DR-23
     - minor
     - The clock gating monitor lists the gates and macros of three lanes, so at four lanes lane 3's gate and its three
       macros go unchecked and the target passes.
     - The monitor builds its lists from the bench's lane count and prints it, and ``clock_gating.py`` fails a run
       whose block has another count.
     - ``scripts/targets/clock_gating.py --design design_4lane.json``; its unit tests
     - closed: 12 of 12 runs pass at four lanes
   * - DR-24
     - minor
     - Unfenced, the placer pulls every lane's back end toward the minimum tree and the normalizer's shared nets. In
       the released placement 2,316 of lane 0's 11,887 cells stand east of lane 1's first macro.
     - Each lane fenced inward of its own macros for placement (``flow/lane_regions.tcl``, ``LANE_REGIONS=1``).
     - placed picture with every cell attributed to its unit; clock skew after the tree
     - open: in run 18's trial the fences kept the lanes whole but left ground empty and pushed the normalizer into
       the corridor (skew 83.8 ps after the tree). Sized from each lane's cells (run 19's trial) they keep the lanes
       whole at the unfenced setup and hold slack after the tree and global route, with 59.0 ps of skew at SS against
       44.8 and 2.8% more wire, and the register file stays split because its own fence stops global placement
       (RSZ-2008). The derivative stays placed without fences.
   * - DR-25
     - minor
     - A row cut beside a macro ends its M1 and M2 rails up to 5 um past the last core M5 stripe, and clock buffers at
       those ends set the worst drop: both of the block's worst points stand on such stubs beside FIFO column 2.
     - An M5 stripe pair half a pitch before the regular one at each row end that faces a macro, for the derivative.
     - calibrated estimate after the clock tree; whole-die grid check
     - closed: in the derivative's grid (six pairs); the estimate after the tree reads VDD 1.18% and VSS 1.65% (run 19,
       1.77% and 1.66% in run 18), and the whole-die grid check passes
   * - DR-26
     - serious
     - On the derivative's grid an M7 piece above FIFO slice 0 overlaps a core VDD M8 strap by 4 nm, and the via
       between them has its cuts outside the metal: 14 V7.AUX.1 markers at x 7.99 to 8.33 um, y 89.06 to 89.08 um.
       Sign-off's DRC samples 106 of 529 windows and passed.
     - The piece is what pdngen leaves of a core M7 strap in the 0.96 um gap between FIFO slices 0 and 1.
       ``flow/grid_trim.tcl`` runs after pdngen and removes every grid via whose cuts stand outside its own metal,
       with any strap piece that it alone held, for any outline. The whole-die check is part of ``make
       signoff-4lane`` on the placed and the final database.
     - ``make BLOCK=pi0_rejector_4lane grid-drc``, which fails on run 18's final database with the 14 markers
     - closed: 0 markers on run 19's placed database; the three-lane block's floorplan unchanged byte for byte
   * - DR-27
     - minor
     - The tree and global route put 7,520 hold buffers on the derivative's 7,892 flops, 5,411 of them on scan inputs.
       A scan hop on one clock leaf has 14 to 22 ps of hold slack of its own, so the 20 ps margin buffers 1,358 hops
       that need nothing, and the hops that cross between clock gates (14%) carry every real scan violation.
     - With ``SCAN_HOLD_MARGIN`` (derivative only) the chains are stitched again by clock gate and leaf after the tree
       (``flow/scan_leaf_order.tcl``), and scan hops inside one gate are repaired to 14 ps, above their worst loss of
       12.4 ps from global route to extraction in run 18. Every other endpoint keeps 20 ps.
     - hold buffer count by endpoint class; ``scripts/targets/scan_shift.py``; sign-off ``slack`` at FF in both modes
     - closed: run 21 (clean clone of fd20458, ``make signoff-4lane`` status 0) signed off with 2,285 hold buffers
       instead of 7,379, hold at FF +10.5 ps (``func``) and +10.8 ps (``shift``), setup +39.0 ps
   * - DR-28
     - minor
     - The derivative's stages after synthesis run from the checkout's root, where the flow's synthesis rule depends
       on the unpatched ``rtl/*.sv``. A checkout newer than the results synthesizes again from those sources, which
       are not the derivative's, and the sources copy was rewritten on every call, which also forced a synthesis.
     - From the root the rule depends on the sources copy's RTL (``flow/config_4lane.mk``), and ``eco/apply.sh``
       writes only files whose content changed.
     - ``make -n`` of the clock tree stage in a fresh worktree with copied results
     - closed: no stage before the tree is run again (run 19)
   * - DR-29
     - minor
     - ``make signoff`` named ``finish`` without ``route``, so the three-lane base's detailed route ran inside the flow's
       ``finish`` rule without the route lock. With a second build sharing the lock file, it started beside that
       build's ECO route (about 27 GB each on a 47 GB machine).
     - The target names ``route`` before ``finish``, and the ``route`` rule takes the lock (commit 4fc8f75).
     - run 22's three-lane build, which called ``route`` before ``finish`` and whose route waited for the lock;
       ``make signoff`` itself has not been run with the change
     - closed (run 22)
   * - DR-30
     - serious
     - Power-up with every flop at random, ``rst_core_n`` released after 3 core cycles and ``rst_reg_n`` after 6
       ``clk_reg`` cycles, no access. The register port's request flop powers up high and is cleared only by the reg
       side's synchronous reset at the third ``clk_reg`` edge. The core leaves reset first, sees the request and runs
       a write made of the never-loaded holding registers, so ``BIN_EDGE0`` reads 0x1CCBD instead of 0x400. Releasing
       both pins together after 2 ``clk_reg`` cycles leaves the same window.
     - The request level enters the core's synchronizer through a gate that holds it low while ``rst_reg_n`` is low
       and while the reg side's synchronized reset is asserted, past the edge at which that reset clears the flop.
     - bench runs ``reset_reg`` (core pin first) and ``reset_core`` (both together), each starting with a power-up
       and reading every register against its reset value; ``scripts/targets/power_up.py`` runs both from all ones
       and 300 random starts, and its unit test fails the ungated request
     - RTL and tests closed (bench and power-up runs pass at 320ee01); the three-lane base, ECO B and ECO A signed
       off in runs 23 and 25, and the four-lane derivative in run 24
   * - DR-31
     - serious
     - A read is acknowledged by the core, the reg side samples the acknowledge, and a core reset then clears it. The
       request is still open, so the core runs the read again after the reset and reloads ``read_hold_q`` 512 ps
       before (or 432 ps after) the edge at which the reg side copies it, inside the one core period that the
       constraints allow the crossing with no hold check. The 32 bits can be captured as a mix of two words.
     - A core reset leaves the acknowledge in place, and it falls only with its request. A read answered before the
       reset returns the word read before it. A write whose request is still open when the reset ends runs once more,
       since the reset undid it, and ``read_hold_q`` loads on reads only.
     - bench run ``reset_core``: a core reset in each of 48 cycles across a read's acknowledge, the word checked as
       the one before or after the reset, and ``reg_port``'s assertion that ``read_hold_q`` holds at the copying
       edge and the edge after it, which fails on the old acknowledge in every start
     - RTL and tests closed (bench passes at 320ee01); the three-lane base, ECO B and ECO A signed off in runs 23
       and 25, and the four-lane derivative in run 24
