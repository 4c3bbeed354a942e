Sign-off runs of releases 1.0 to 1.3
====================================

Release 1.3's three-lane block (run 25, ``runs/flow_25_release.rst``): ``make signoff`` as one call at 6381e04 in run
23's clone, beside the locked limits, on the same base database as run 23's, then the release runs from the same
clone on its results::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The base's recorded run wrote the same rows of ``runs/signoff.csv`` as run 23's; the revisions' runs wrote the
``pi0_rejector-eco_b`` and ``pi0_rejector-eco_a`` rows, which had been release 1.1's. Every project script passed in
``make signoff-base``, ``signoff-eco-b`` and ``signoff-eco-a``.

Release 1.3 (register port mended, DR-30 and DR-31). Run 23's recorded sign-off of the three-lane base, from a clone
of 124c4a8 brought to 320ee01 for the testbench and scripts, on the timing ECO's results (which are the routed base),
with no locked limits beside the clone::

    SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote the base's rows of ``runs/signoff.csv``. ``make signoff-base`` ended with status 0: every project script
passed, the power-up runs from random flops among them.

ECO B did not complete on that base in run 23 (``runs/flow_23_release.rst``); run 25 built and signed off both
revisions.

Run 24's recorded sign-off of the four-lane derivative, on its timing ECO's results, beside its locked limits, with
the testbench and scripts of 54d482f, and its release run, which compared the new rows (``record`` 21 of 21)::

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

It wrote the ``pi0_rejector_4lane`` rows of ``runs/signoff.csv``.


Release 1.2's derivative was signed off by runs 21 and 22. Run 22 (``runs/flow_22_release.rst``), ``make
signoff-4lane`` in a second clean clone, at dd19a0b, whose build inputs are fd20458's, ended with status 0 with the same
verdicts, the same 103 figures but the RTL simulation's run time, and ``runs/signoff.csv`` unchanged by its
``--record``::

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

In the same run the three-lane base, rebuilt at dd19a0b to release 1.1's bytes, was signed off again with
``--record`` beside the locked limits (``make signoff-base``; lock passed, ``runs/signoff.csv`` unchanged)::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four-lane derivative at its frozen outline (run 19, ``runs/flow_19_4lane.rst``, from commit 3c39be3, not yet a
release) was signed off with ``--record`` beside its locked limits, die area included, on its timing ECO's results,
and its figures are the ``pi0_rejector_4lane`` rows of ``runs/signoff.csv``. Its release run on the same results
compared them (``record`` 21 of 21)::

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Run 21 (``runs/flow_21_4lane_clone.rst``), ``make signoff-4lane`` in a clean clone of fd20458, ended with status 0
and now holds the ``pi0_rejector_4lane`` rows, 28 passed recorded and 29 with ``--release``.

Run 20 (``runs/flow_20_4lane_clone.rst``), a clean clone of f5ef281 with the scan hold split, signed off the same way
on its own results (28 passed, and 29 with ``--release``); its rows stay in that clone.

Its first full pass (run 18, ``runs/flow_18_4lane.rst``) had signed off the same way before the die area was a goal::

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the same run the configurations of the three-lane block as they now stand were run on release 1.1's results,
beside the locked limits, without ``--record``: the base on the results in which run 16's base stands (the same
bytes as the base rebuilt in run 18), ECO B and ECO A on run 17's, whose ECO B is run 16's byte for byte::

    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared each run's figures with run 16's rows and passed 21 of 21 items in each, so the block signs off
with run 16's figures. Lock passed in each.

Release 1.1 is built from commit 3352870 (run 16, ``runs/flow_16_release.rst``): one ``make signoff``
in a clean checkout beside the locked limits, each revision signed off from the checkout's root with its patched
sources given by ``-D sources``, so that lock is judged inside each run. Its recorded runs wrote the rows of
``runs/signoff.csv``::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its release runs, ``signoff run --release`` on the same results::

    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 17 (``runs/flow_17_nolock.rst``) made the same call in a clean checkout with no locked limits beside it. Its
recorded runs wrote ``runs/signoff.csv`` again with the same figures in every row, and gave every verdict of run
16's but lock, which is not applicable there::

    SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its release runs, ``signoff run --release`` on the same results::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sections below are release 1.0's.

Release 1.0 is built from commit 0ffcfe2; commit cc991be holds its records (ECO A's figures in
``runs/signoff.csv`` as of that commit, and the notes) and a change to the model's float sums that writes the same vectors and that
no build or sign-off step uses. Its sign-off runs are those of run 14, one ``make signoff`` in a clean checkout of
that commit (``runs/flow_14_release.rst``), which made the recorded run of each revision on the results it had just
built::

    signoff run signoff/pi0_rejector.toml -D results=build/flow/results/asap7/pi0_rejector/eco --record
    signoff run signoff/pi0_rejector_eco_b.toml -D results=<eco_b results> -D start=<base results> --record
    signoff run signoff/pi0_rejector_eco_a.toml -D results=<eco_a results> -D start=<eco_b results> --record

The revisions' runs start in the copy of the sources that the make target writes for each (``build/flow/sources``),
so that ``files.synth`` and the bench are the patched ones. Their figures are recorded in ``runs/signoff.csv``. The
idle power runs used the same results with ``signoff/pi0_rejector_idle.toml --only power``. The pending list is
empty.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict of the recorded run
     - release run
   * - ``pi0_rejector`` (base)
     - ``SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - ``SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``pi0_rejector_eco_b``
     - ``SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
       record``
     - ``SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
   * - ``pi0_rejector_eco_a`` (both ECOs)
     - ``SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
       record``
     - ``SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``

The base's figures in run 14 equal those of run 09, the first whole sign-off run on the routed base, whose checks are
in the table below; run 09 was made on the final results of ``runs/flow_09_route.rst`` with the flow and
constraints of c1b8797. The revisions differ from it as follows (run 14):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - ECO B
     - ECO A (both ECOs)
   * - bench, gatesim, coverage, mutants
     - 12 of 12 runs of the patched bench, 24 of 24 gate-level runs; lines 534 of 534, branches 226 of 226;
       mutants 29 of 30 and 18 of 20, survivors 12, 100 and 105
     - the same counts, on ECO A's patched bench
   * - size, equiv, rtl
     - 64,914 cells at synthesis; rtl against the patched RTL, 3 compare points on random cycles
     - 64,923 cells; equiv 6 of 6; rtl 7 of 7 against the patched RTL, 3 of 21,280 compare points on 20,000 random
       cycles (``u_min_tree.u_single_track.kept_hypothesis[2:4]``)
   * - frozen
     - ports, pins, pin order, outline, clock tree, V7 to M9 unchanged; 30 added, 19 removed, 0 moved, 292 nets
       rerouted
     - the same items unchanged against ECO B; 186 added, 26 removed, 0 moved, 621 nets rerouted
   * - slack
     - setup ``func`` SS +23.7 ps (``clu_valid`` to the new flag); hold FF +7.9 ps in ``func`` (from the new flag
       along scan chain 5) and +12.4 ps in ``shift``
     - setup ``func`` SS +23.7 ps (the register port's read path); hold FF +7.9 ps in ``func`` and +11.6 ps in
       ``shift``
   * - power, ir
     - 85.70 mW; VDD 1.76%, VSS 1.75%
     - 85.77 mW; VDD 1.76%, VSS 1.75%
   * - routing, drc, lvs
     - no router marker, 453,082 um of signal wire; DRC on 89 of 441 windows clean, 53,890 stock-rule markers not
       judged; 0 opens and shorts
     - no router marker, 453,813 um; DRC clean on the same windows, 53,958 stock-rule markers not judged; 0 opens
       of 73,100 nets, 0 shorts

Checks of the base (run 09)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - check
     - verdict
     - detail
   * - lock, design, bench, coverage
     - pass
     - 12 of 12 runs; lines 529 of 529, branches 224 of 224; 8 cycles per cluster and 26 cycles of latency against
       the goals of 8.0 and 27; die 40,788 um2
   * - mutants
     - pass
     - 29 of 30 over all modules and 18 of 20 in control logic at the default draw; survivors 12, 100 and 105, as in
       ``doc/verification.rst``
   * - gatesim
     - pass
     - 24 of 24: every run on the synthesized and the final netlist, from three random starts and from all ones
   * - size, structure, equiv, rtl
     - pass
     - 64,818 cells at synthesis; one listed latch (the lockup latch); equiv 6 of 6 items; rtl 7 of 7, with 3 of
       21,277 compare points resting on 20,000 random cycles (``u_min_tree.u_single_track.kept_hypothesis[2:4]``)
   * - crossings
     - pass
     - 8 of 8 in ``func``; the shift mode only shifts the chains and was not searched
   * - placement, macros, grid, parasitics, corners, lvs
     - pass
     - ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and the SRAMs are black boxes
   * - antenna, frozen, rebuilt
     - n/a
     - the kit has no antenna rules; nothing is frozen or listed as rebuilt
   * - clocks, constrained, exceptions, sdc
     - pass
     - in both modes at SS, TT and FF; register skew 53 ps, port skew 21 ps, clock slew 42 ps
   * - slack
     - pass
     - setup ``func`` SS +41.5 ps (the register port's read multiplexer); hold +9.9 ps at FF in ``func`` and
       +11.2 ps in ``shift``; paths that touch the SRAMs rest on their typical-only view
   * - electrical
     - pass
     - worst slew 299 ps at SS against 320 ps; every scan port behind a buffer
   * - power
     - pass
     - 85.7 mW on the workload run's steady stretch (185.8 to 187.9 us): 58.8 mW in the macros (Liberty and 1.2 mW
       each), 26.9 mW in cells, of which 9.6 mW clock and 1.9 mW leakage
   * - ir
     - pass
     - VDD 1.76% (12.4 mV at a FIFO clock leaf buffer), VSS 1.75% (12.2 mV), against 2%, fed at the 78 VDD and 72
       VSS points of the bump plan
   * - routing
     - pass
     - no router marker, open, short or signal above M7; 452,585 um of signal wire
   * - drc
     - pass
     - on 89 of 441 windows, no marker outside the 16 rules that stock blocks break too (53,864 markers there, not
       judged); ``make grid-drc`` ran the deck on the whole die's grid before routing
   * - goals
     - pass
     - cycles per cluster, latency and die area

Run 08's misses, each at its cause
----------------------------------

.. list-table::
   :header-rows: 1

   * - miss in run 08
     - cause
     - fix
     - run 09
   * - setup -25.3 ps, 44 slew pins
     - one FIFO select buffer of 69 loads, repaired on estimates
     - fanout limit of 24, 20% slew margin, 25 ps setup margin
     - +41.5 ps, worst slew 299 ps
   * - hold -0.8 and -0.9 ps at FF
     - 10 ps hold margin on estimated wires, 11 ps lost to extraction
     - 20 ps hold margin
     - +9.9 and +11.2 ps
   * - three unbuffered scan ports
     - chains stitched after the flow buffered the ports
     - a buffer at every scan port in the stitch step
     - pass
   * - IR 7.68% and 5.00%
     - macros fed through three 0.12 um M5 stripes each; M5 joined M8 by stacked vias
     - macro straps on M5, M6 and M7; M7 straps over the logic; 2 um M8 and M9 every 5 um
     - 1.76% and 1.75%
   * - DRC M6.W.2 and V7.M7.EN.1
     - M5 to M8 via stacks
     - every via joins two neighbouring grid layers
     - none, and none over the whole die
   * - three M4 spacing markers
     - stacked FIFO macros abutting
     - 0.96 um between stacked macros
     - no marker

A first whole run on these results lost its shift-mode FF timing and one routing tile to a memory guard on this
machine, which stopped processes while another run filled the memory. The whole run above was made again once the
guard was set to stop only the trial runs of the ECO stages.

Own scripts on the same results
-------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_skew.tcl`` with ``6_final.spef``
     - clk_core 59.5 ps at SS and 54.2 ps at FF over 6,506 registers; pass (80 ps). The 14 macros lead their input
       registers by 49 to 74 ps at SS and 40 to 58 ps at FF; pass (window 30 to 130 ps)
   * - ``scan_shift.py`` on ``6_final.v``
     - 16 of 16 chains of 411 and 412 flops shift their own pattern; pass
   * - ``gated_flops.py``
     - 6,385 of 6,585 flops behind a functional gate, 97.0%; pass (85%)
   * - ``slvt_share.py`` on ``6_final.odb``
     - 4,107 of 72,007 cells SLVT, 5.7%; pass (at most 28%)
   * - ``utilization.py``
     - 45.60%; pass (46 +- 1%)
   * - ``four_state.py``
     - no control output unknown after reset; pass
   * - ``idle_power.py``
     - standard-cell power 0.826 mW idle against 26.92 mW at full load, 3.1%; pass (at most 15%)
   * - ``clock_gating.py``
     - every gate closed and every macro off on the idle block in all 12 runs, every gate open under load; pass

Run 15's sign-off runs, made for a release 1.1 that is not signed off (``runs/flow_15_release.rst``), from the
checkout's root with the lock beside it::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pi0_rejector-eco_b (not signed off): 27 passed; failed: routing, drc; not applicable: antenna,
        rebuilt, levels, faults, record

Their figures are not written to ``runs/signoff.csv``, which keeps release 1.0's.
