Flow run 16: ECO placement clear of the held clock wires, and release 1.1
==========================================================================

Run 15 held every clock wire through the ECO routes, but ECO A's route left one router marker, a short on M2
between ``_000023_`` and the held leaf ``clknet_leaf_3_clk_min`` at (166.20, 92.15) um, and a round with that leaf
free cleared it only by moving 6 of the leaf's 113 shapes. Run 16 traces the marker to the ECO's placement, keeps
the placed cells clear of the clock wires, and builds release 1.1 with that change.

The machine was replaced between run 15 and run 16, so every result here was built again from the committed files.

Cause
-----

The base, the timing ECO and ECO B were built in ``/work/main`` with the code of 98d4c8c (the base in 59 min). ECO
A's placement was then made on that ECO B with the same code's ``flow/eco_functional.tcl``, and its new cells were
compared with the clock nets' M1 and M2 shapes (segments and the vias from either layer) with a one-off script
(not committed)::

    new cells 186
      eco_a_cell73 XNOR2x2_ASAP7_75t_R at (165.996,92.070): clknet_leaf_3_clk_min M2 [166.032, 92.142, 168.282,
        92.16]; clknet_leaf_3_clk_min M2 [166.027, 92.137, 166.055, 92.165]
      eco_a_cell80 AND5x1_ASAP7_75t_R at (166.968,92.070): clknet_leaf_3_clk_min M2 [166.032, 92.142, 168.282, 92.16]
      eco_a_cell57 AND4x1_ASAP7_75t_R at (167.940,92.070): clknet_leaf_3_clk_min M2 [166.032, 92.142, 168.282, 92.16]
      ...
    new cells under clock shapes 16

``eco_a_cell73`` is a new XNOR whose pin ``A`` is on ``_000023_``. The held leaf's M2 segment from 166.03 to 168.28
um at y 92.14 to 92.16 um, with its via from M2 at 166.04 um, runs across that cell, and run 15's marker lies on the
segment. Legalisation placed the ECO's cells without regard to routed wires; in a full route the router moves a
clock wire that sits on a pin's access, but a held wire cannot move, and the pin had no access that the router could
reach around it in ten passes. ECO B had 4 of its 30 new cells under clock shapes, and routed regardless.

Fix
---

The cells that an ECO places, new and resized alike, are legalised with placement blockages over each row's
stretch under a clock net's M1 or M2 shape, widened by one site (0.054 um) on either side, and the blockages are
removed after legalisation (``flow/eco_clock_clearance.tcl``, called from ``flow/eco_functional.tcl``). The
stretches take 3.6% of the core (8,480 blockages on the base, 8,483 on ECO B). The stage fails with FLW-0999 if a
placed cell still lies under a stretch. ``make eco-clearance-test``, which ``final-targets`` runs, frees one cell in a
thousand of the signed base and legalises them so: the check finds 11 of the 71 under clock wires before
legalisation (the bad input) and none after, and ``check_placement`` passes.

Trials
------

ECO B and ECO A were built with the fix in a folder of their own (``FUNCTIONAL_WORK``) on the base above.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO B placement
     - 30 added, 19 removed, 3 reconnected; none under a clock wire
   * - ECO B route
     - one attempt: 207 nets in 1132 s, 0 markers (passes: 129, 93, 7, 7, 0). The check found 10 new markers at
       clock nets in 39 tiles; its round routed 9 signal nets again in 1076 s with 0 markers, and the next check
       found none at a clock net
   * - ECO B wires
     - ``eco_check.py`` PASS: every clock net unchanged but ``clknet_4_12__leaf_clk_always``, which keeps its 41
       shapes and gains 16 to the new flop; 230 nets with other wires, 89 of them with other pins; 30 new nets
   * - ECO A placement
     - 186 added, 26 removed, 15 reconnected; none under a clock wire (16 before the fix). Setup and hold before
       repair as without the fix (+23.5 ps at SS, +8.1 ps at FF)
   * - ECO A route
     - killed by the machine's memory in the router's first repair pass (437 markers after the initial pass), at
       00:21: the release run below had been started beside the trial and was to be held before its base's detailed
       route, but the hold waited for a log name that the flow writes only at the step's end (``5_2_route.log``,
       where the step writes ``5_2_route.tmp.log`` while it runs). ECO A was not tried again beside the release
       run, which builds it with the same code and start

Nets with other wires
---------------------

``scripts/eco_net_groups.py`` sorts the nets whose wires an ECO changed by the reason that the route stage gives
them. On the trial's ECO B::

    eco_net_groups: 230 nets with other wires, 30 new nets; 88 listed to route again, 1 check rounds
    eco_net_groups: other pins: 89 (clock, signal)
    eco_net_groups: released: 86 (signal)
    eco_net_groups: check round: 6 (signal)
    eco_net_groups: moved by the router: 49 (signal)
    eco_net_groups: moved by the router, distance of the start wire's box from the nearest added cell: median
        23.3 um, largest 143.5 um, 15 within 5 um
    eco_net_groups: moved by the router: of 49, 18 named by a marker beside a held clock net and 7 by markers
        beside signal nets only, in 6 pass reports

The nets with other pins are those that the ECO's cells reach; the released nets had M1 or M2 wire over a new cell;
the check round's nets met a clock wire at a corner-spacing marker. The 49 that the router moved lie up to 143 um
from the change. The router's first pass reports 67 end-of-line markers between signal wires and held clock wires
across the die (54 ``Lef58EolKeepOut``, 13 ``Lef58SpacingEndOfLine``), where the base's route ended with none, as
regular wiring. It cannot move a held wire, so it routes the signal net again; 7 of these markers stay through the
third and fourth pass and are gone after the fifth. Of the 49 nets, 18 are
named by such a marker and 7 by markers with signal nets only; the other 24 are named by no marker that a pass
reported, and were presumably routed again because they lie in a repair window around a marker (not traced).
These moves cost nothing in the clock wires, but they are the changes far from the ECO that the check rounds then
have to look at. In the release run ECO B gives the same groups, and ECO A, against ECO B's result::

    eco_net_groups: 358 nets with other wires, 186 new nets; 139 listed to route again, 1 check rounds
    eco_net_groups: other pins: 216 (signal)
    eco_net_groups: released: 131 (signal)
    eco_net_groups: check round: 2 (signal)
    eco_net_groups: moved by the router: 9 (signal)
    eco_net_groups: moved by the router, distance of the start wire's box from the nearest added cell: median
        0.0 um, largest 1.7 um, 9 within 5 um
    eco_net_groups: moved by the router: of 9, 0 named by a marker beside a held clock net and 7 by markers
        beside signal nets only, in 7 pass reports

ECO A's route moved no net far from its cells.

Release run
-----------

``make signoff`` in a clean clone of 3352870 beside the locked limits, ``build/`` a link to an empty folder under
``/var/cache``, eight threads, started at 23:38. The trials above and a CI run (passed on 3352870 in 12.3 min) ran
beside its first steps; the trial's ECO A route was killed by the machine's memory beside the call's base detailed
route, which went on and built the same base as 98d4c8c (below). No process of the call was stopped, and nothing
else changed the clone.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - base to GDS, timing ECO
     - ready at 00:45. 64,818 cells at synthesis, 0 router markers, nothing to repair. ``6_final.odb``,
       ``6_final.v`` and ``1_2_yosys.v`` equal byte for byte those that 98d4c8c built on this machine in the same
       session, and ``6_final.spef`` equals them but for its ``*DATE`` line. Release 1.0's files are not on this
       machine (it was replaced after run 15), so they were not compared here; run 15 found its base equal to
       release 1.0's. SHA-256 of the signed base, for later comparisons: ``6_final.odb`` 407107c0e3a8005f...,
       ``6_final.v`` 814b082c26230b94..., ``1_2_yosys.v`` 0eed1498f12ab3c4..., ``6_final.spef`` without its
       ``*DATE`` line 4948daa80ff8eea3... (the GDS holds time stamps)
   * - base sign-off run with ``--record``, project scripts
     - ``SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
       lock passed (2 of 2 items); figures as release 1.0's (setup +41.5 ps at SS, hold +9.9 ps at FF, 85.70 mW).
       Every project script passed: skew 59.5 ps at SS, idle power 3.1%, ``eco_clock_clearance_test`` PASS
   * - ECO B
     - placement 30 added, 19 removed, 3 reconnected, none under a clock wire. One route attempt: 207 nets in
       1065 s, 0 markers. Check round 1 on 10 new markers at clock nets: 9 signal nets in 1079 s, 0 markers; the
       next check found none at a clock net. ``eco_check.py`` PASS with the same counts as the trial (every clock net
       unchanged but ``clknet_4_12__leaf_clk_always``, which keeps its 41 shapes and gains 16), and
       ``eco_net_groups.py`` gives the trial's groups. Flow timing after extraction: setup +23.5 ps at SS, hold
       +8.1 ps at FF
   * - ECO B sign-off run
     - ``SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``,
       lock passed inside the run (1 of 1 item). Setup +23.3 ps at SS, hold +8.1 ps at FF, 85.70 mW, 64,914 cells
       at synthesis. Every project script passed; register skew 59.5 to 59.7 ps at SS and 54.2 to 54.3 ps at FF, no
       group's mean or macro's arrival moved by more than 1.5 ps
   * - ECO A
     - placement 186 added, 26 removed, 15 reconnected, none under a clock wire. One route attempt: 541 nets in
       972 s, 0 markers. The check found 5 new markers at clock nets in 15 tiles; its round routed 4 signal nets
       again in 1025 s with 0 markers, and the next check found none. ``eco_check.py`` PASS: 512 clock nets compared
       shape by shape, every one unchanged; 358 nets with other wires, 216 of them with other pins; 186 new nets.
       Flow timing after extraction: setup +23.5 ps at SS, hold +8.1 ps at FF
   * - ECO A sign-off run
     - ``SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``,
       lock passed inside the run (1 of 1 item). Setup +23.9 ps at SS, hold +8.1 ps at FF, 85.77 mW, 64,923 cells at
       synthesis. Every project script passed; register skew 59.7 ps at SS and 54.3 ps at FF before and after
   * - views
     - the base's and ECO A's hand-off views written; each mode's SDC reads cleanly against its netlist
       (``views check: PASS``). The base's views target kept the timing ECO's results (``eco-timing: inputs
       unchanged``)
   * - the call
     - ``signoff: make signoff ended with status 0`` at 03:11, after 212.3 min

Release runs
------------

After the call, ``signoff run --release`` on each configuration in the clone, with the call's results, the
revisions from the checkout's root with ``-D results``, ``-D start`` and ``-D sources`` as the make targets give
them; the base's and ECO B's side by side from 03:21, ECO A's after ECO B's::

    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock passed in each (2 of 2 items for the base, 1 of 1 for each revision). Not done in this session: a second
``make signoff`` in a checkout without the locked limits beside it, and the byte comparison of the base with
release 1.0's files.

Clock arrivals
--------------

``scripts/clock_compare.py`` on the skew reports of the start and of the result, at SS. ECO B against the base (the
macros' arrivals moved by 0.1 to 0.3 ps)::

    gated group                                    registers           mean ps  change            max ps  change
    g_lane[0].u_gate_lane.u_icg                  995     995    350.0    350.2    +0.2    365.5    365.7    +0.2
    g_lane[1].u_gate_lane.u_icg                  983     983    341.0    341.1    +0.1    350.7    350.8    +0.1
    g_lane[2].u_gate_lane.u_icg                  983     983    336.1    336.2    +0.1    347.5    347.6    +0.1
    u_gate_always.u_icg                          121     122    332.1    332.3    +0.2    337.2    337.4    +0.2
    u_gate_fifo.u_icg                            970     970    355.9    356.1    +0.2    367.2    367.3    +0.1
    u_gate_min.u_icg                             473     473    335.1    335.2    +0.1    342.2    342.4    +0.2
    u_gate_norm.u_icg                           1142    1142    351.2    351.6    +0.4    386.1    386.4    +0.3
    u_gate_port.u_icg                            320     320    347.7    348.0    +0.3    367.0    367.3    +0.3
    u_gate_reg_port.u_icg                         80      80    128.8    128.8    +0.0    130.9    130.9    +0.0
    u_gate_regs.u_icg                            519     519    343.1    344.6    +1.5    350.7    352.3    +1.6
    clock_compare: clk_core register skew 59.5 ps before, 59.7 ps after
    clock_compare: largest change of a group's mean or a macro's arrival 1.5 ps

ECO A against ECO B (every macro's arrival unchanged to 0.1 ps)::

    u_gate_min.u_icg                             473     473    335.2    335.9    +0.7    342.4    343.0    +0.6
    u_gate_regs.u_icg                            519     519    344.6    344.7    +0.1    352.3    352.5    +0.2
    (every other group +0.0)
    clock_compare: clk_core register skew 59.7 ps before, 59.7 ps after
    clock_compare: largest change of a group's mean or a macro's arrival 0.7 ps

At FF the register skew is 54.2, 54.3 and 54.3 ps, and no arrival moved by more than 0.8 ps. With every clock wire
held, the arrivals move only through the loads and the coupling of the nets that the ECOs routed: ECO A's cells sit
by the minimum tree, whose group moved 0.7 ps.

Worst paths
-----------

From ``flow/worst_paths.tcl`` on each revision's final database with its extracted wires (``final_paths_slow.txt``
and ``final_paths_fast.txt`` of the call):

- ECO B, setup at SS: +23.3 ps from ``clu_valid`` to the new ``u_fifo.high_water`` (12 cells, 422.9 ps of data
  path, the largest the new ``eco_b_cell1`` at 53.3 ps); then the register port's read path from
  ``access_address[0]`` to ``read_hold_q[2]`` and ``[1]``.
- ECO A, setup at SS: +23.9 ps on the same path to ``u_fifo.high_water``; then +24.3 ps on the read paths to
  ``read_hold_q[2]`` and ``[1]`` (17 cells, 842.5 ps). Hold at SS +23.5 ps from ``scan_in[5]``; at FF the worst
  setup path keeps +229.9 ps (``dec_ready`` to ``u_decision.credit_q[1]``).

Pictures: ECO A's routed layout ``runs/flow_16_routed_eco_a.png`` and its cells by unit
``runs/flow_16_routed_units_eco_a.png``; the base's are those of run 15 (``runs/placed.png``,
``runs/routed_units.png``), whose base is the same.
