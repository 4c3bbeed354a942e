Flow run 25: release 1.3, ECO B and ECO A on the mended three-lane base
=======================================================================

Run 23 (``runs/flow_23_release.rst``) built and signed off the three-lane base from the mended RTL, and its ECO B
stopped: three check rounds each left a new corner-spacing marker beside a clock wire. Run 25 finds the cause, mends
the check rounds (6381e04), and completes release 1.3's three-lane revisions with one call of ``make signoff``.

Cause
-----

In run 23's round 1 to 3, the signal nets at the new markers were routed again with the clock nets at those markers
left free. ``net8591`` was routed in rounds 1, 2 and 3 to the same M3 corner, 18 nm in x and 2 nm in y from a corner
of ``clknet_leaf_3_g_lane[0].clk_lane`` (the rule asks 20 nm). The router ended each round with no marker. The
checker, read on run 23's round-3 database over boxes around the corner, found it on boxes of 10 um and more and not
on one of 1.5 um. The router checks its work in windows of a few um, which would explain why it does not see the
corner; that reading rests on the checker's behavior, and the router's code was not read. Freeing the clock nets did
not help, and it let the router move other nets: in round 2, with only ``net8591`` routed, four of round 0's markers
came back, on nets that the held route of that round had rerouted.

The check rounds now hold every clock wire and keep each marker out: every marker at a clock wire of this and the
earlier rounds becomes an obstruction on its layer over its box, widened by 0.04 um on each side, while the round
routes its nets; the obstructions are removed before the database is written (``flow/eco_route_repair.tcl``,
``ECO_CHECK_ROUNDS`` = 5). A trial on run 23's round-3 database with round 3's one marker kept out (21 min) routed
``net8591`` elsewhere; the router also rerouted ``net8527``, whose wire met the obstruction, and the marker was gone.
Four of round 2's markers came back there, on nets that the held route had moved, which the keep-outs of the
earlier rounds cover in a whole run.

Run
---

Run 25 is ``make signoff`` as one call in run 23's clone under ``/var/cache``, brought to 6381e04 with the dates of the
RTL files kept (the RTL is the same since 124c4a8, but for the form of one assertion, which synthesis drops). The
clone now stands beside the locked limits, so every run compared them. No stage of the base ran again but the GDS
merge, which the finish target makes at each call from the same database, and the reports ahead of the tree (the
placed grid's rule check and drop estimates). The timing ECO ran again because its script had changed (7dc47b5),
found nothing to repair, and its database is the same bytes as run 23's. The call took 224.9 min (00:49 to 04:34 UTC) on eight threads, with the route lock in the build
folder, and ended with status 0.

.. code-block:: text

   SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ECO B: route attempt 1 stopped at DRT-1231 (u_reg_file.count_pi0_q[31] SI), attempt 2 routed 153 nets in 1267 s
   round 0: 556 markers at the start, 573 in the result, 21 new off the tiles' edges, 17 of them at a clock net
   round 1: 17 keep-outs, 17 nets routed in 1597 s, 0 router markers
   round 1: 556 markers at the start, 561 in the result, 9 new off the tiles' edges, 0 of them at a clock net
   eco-patch-order-test: eco_b, 248 edits, 12 removals: the edit lists under hash seeds 1 and 2 are equal: PASS
   SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO A: routed at attempt 1, 563 nets in 1458 s; round 0: 113 markers at the start, 115 in the result,
          2 new off the tiles' edges, 0 of them at a clock net
   eco-patch-order-test: the edit lists under hash seeds 1 and 2 are equal: PASS
   SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO B's round 0 is run 23's, marker for marker, since its inputs are the same. The new markers that the check does
not judge (nine in ECO B, two in ECO A) are on one signal net each, or between two signal nets; sign-off's routing
check found 0 violations on both revisions. Every project script passed in each revision's ``make signoff-eco-*``
(power-up runs, clock gating, scan shift, four-state, skew, idle power, gated flops, SLVT share, utilization).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO B
     - ECO A
   * - cells at synthesis (logic, buffers and ties aside)
     - 65,310 (61,286)
     - 65,105 (61,132)
     - 64,762 (60,736)
   * - ECO cells
     - n/a
     - 22 added (one flop), 12 removed
     - 197 added, 26 removed
   * - setup at SS, ``func``
     - +39.0 ps
     - +19.3 ps (``clu_valid`` to ``u_fifo.level[3]``)
     - +19.3 ps (the same path)
   * - hold at FF, ``func`` and ``shift``
     - +7.8 ps, +8.0 ps
     - +8.2 ps, +7.9 ps
     - +7.8 ps, +8.1 ps
   * - worst slew at SS
     - 270 ps
     - 270 ps
     - 270 ps
   * - static drop VDD, VSS
     - 1.58%, 1.60%
     - 1.58%, 1.60%
     - 1.58%, 1.60%
   * - power on the workload
     - 85.8 mW
     - 85.8 mW
     - 85.9 mW
   * - mutants
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 538 and 229
     - 543 and 231
     - 543 and 231
   * - frozen (ports, pins, pin order, outline, clock tree, V7 to M9)
     - n/a
     - 0 changes; the new flop on a leaf listed
     - 0 changes

The revisions' setup slack is the path from ``clu_valid`` into the FIFO level, which ECO B's ready threshold
lengthens; it was +23.3 ps in release 1.1's ECO B. The register skew is 39.5 ps at SS in both revisions, and 35.1 ps
(ECO B) and 34.7 ps (ECO A) at FF, against the base's 39.5 and 35.2 ps; the macros lead their registers by 43.5 to
75.9 ps at SS and 36.9 to 53.4 ps at FF in both.

Release runs
------------

After ``make signoff``, from the clone's root:

.. code-block:: text

   SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The base's release run went beside ``signoff-eco-a``, and ECO B's and ECO A's beside each other and ``views-eco-a``;
no route ran then. The views of the base and of ECO A were written by ``make views`` and ``make views-eco-a`` in the
``make signoff`` call, and each mode's SDC read back.

.. image:: flow_25_routed_units_eco_a.png

ECO A's routed database by unit (``flow/picture_units.py``); ``flow_25_routed_eco_a.png`` is its GDS.
