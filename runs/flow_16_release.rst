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
have to look at.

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
   * - ECO A route
     - placement 186 added, 26 removed, 15 reconnected, none under a clock wire. One route attempt: 541 nets in
       972 s, 0 markers
