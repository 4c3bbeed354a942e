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
