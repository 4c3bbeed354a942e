Flow run 19: the four-lane derivative at its frozen outline
===========================================================

Run 19 builds ``pi0_rejector_4lane`` again from synthesis to GDS on a corrected grid, applies the timing ECO, writes
its hand-off views and signs it off beside the locked limits, which now hold its die area as a goal. Its flow stages
ran in ``/work/main`` with eight threads from commit 3c39be3 (``make signoff-4lane``). Two trials ran beside it from
its placement, in worktrees of their own: a second attempt at whole lanes and a cure for the hold buffers. Both
stopped after global routing.

Grid
----

Run 18's whole-die grid check failed with 14 V7.AUX.1 markers above FIFO slice 0. The cause is a piece of core M7
strap that pdngen leaves in the 0.96 um gap between FIFO slices 0 and 1 (y 89.08 to 89.29 um). It overlaps a VDD M8
strap by 4 nm, and pdngen still puts a via array there whose 32 nm cuts stand outside both metals:

.. code-block:: text

   VDD via via7_8_544_4_1_7_78_78 at (8.080, 89.078): M7 -250..250 x -2..2, M8 -261..261 x -2..2, cuts -16..16

``flow/grid_trim.tcl`` (POST_PDN_TCL) removes every grid via whose cuts do not lie inside its own metal boxes, and
any strap piece that such a via alone held. It is geometric, so it holds for any outline and macro height. On the
derivative it removes two copies of that via and the M7 piece. The three-lane block's floorplan databases came out
byte for byte as before (the trim finds nothing there).

The rail-end M5 stripe pairs of DR-25 went into the derivative's grid with them (``PDN_RAIL_END_STRIPES``, six pairs
at x 20.28, 31.08, 52.68, 117.48, 155.28 and 203.88 um). The whole-die grid check then passed on the placed and on the
final database:

.. code-block:: text

   grid_drc: layers [40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 88, 90], 0 markers in 0 judged rules, 367426 in via array rules
   GRID DRC PASSED

``grid-drc`` now drops the signal wires before it streams the GDS, so it reads the grid of any stage
(``GRID_DB``). On run 18's final database it fails with the same 14 markers.

.. list-table:: Static drop per rail, worst point
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - 18, sign-off ``ir``
     - 1.73% at ``clkbuf_3_2__f_clk_norm`` (51.95, 123.93) um
     - 1.68% at lane 1's part 2 macro (194.59, 199.51) um
   * - 19, estimate after the tree
     - 1.18% at ``clkbuf_3_2__f_clk_norm`` (51.95, 120.15) um
     - 1.65% at the same macro
   * - 19, sign-off ``ir``
     - 1.14% (7.98 mV) at ``clkbuf_3_2__f_clk_norm`` (51.95, 120.15) um
     - 1.67% (11.7 mV) at the same macro

Flow
----

Synthesis gave the same netlist as run 18, byte for byte. Placement read +22.2 ps of setup at SS (run 18: +27.6 ps on
the old grid). The tree and global route:

.. code-block:: text

   4_cts   slow  setup WNS  26.1 ps   hold WNS 41.8 ps    fast  hold WNS 18.4 ps
   clock_skew: clk_core skew 44.8 ps over registers at SS, 41.9 ps at FF, limit 80 ps: PASS
   5_1_grt slow  setup WNS  26.1 ps   fast hold WNS 18.8 ps; overflow 0; 689,759 um
   hold buffers: 6,954 at the tree, 425 at global route

Detailed routing took 47.6 min and 33.5 GB and ended with 0 markers. The timing ECO read the extracted wires and
found nothing to repair at its margins, so the routed database stands as the result:

.. code-block:: text

   [INFO FLW-0951] before   slow setup WNS    38.0 ps TNS       0.0 ps, hold WNS    28.7 ps TNS       0.0 ps
   [INFO FLW-0951] before   fast setup WNS   210.6 ps TNS       0.0 ps, hold WNS    10.8 ps TNS       0.0 ps
   [INFO FLW-0952] before   0 slew and 0 capacitance violations

Note that ORFS decides by dates. While the run was at its views step, the trials' commit added new global-route hook
files to ``flow/config_4lane.mk``, and the views step's prerequisite (``eco-timing``, then ``finish``) started global
routing again. It was stopped before it wrote anything, and the views were written by ``make -o eco-timing
BLOCK=pi0_rejector_4lane views`` from the same ECO results. That step is why ``make signoff-4lane`` ended with
status 1 in this run. Every other step passed.

Sign-off
--------

``signoff run signoff/pi0_rejector_4lane.toml -D results=.../eco --record`` beside the locked limits, 16 min:

.. code-block:: text

   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed
           die_area_um2 49018 (at least 49017, at most 49018); 6 cycles per cluster; latency 24

``signoff run ... --release`` on the same results: ``SIGNOFF PASS pi0_rejector_4lane: 29 passed``, with ``record``
comparing its figures against run 19's rows (21 of 21).

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup at SS (``func``)
     - +35.0 ps
     - +38.0 ps
   * - hold at FF
     - +8.2 ps (``shift``)
     - +12.0 ps (``shift``), +12.1 ps (``func``)
   * - drop VDD, VSS
     - 1.73%, 1.68%
     - 1.14%, 1.67%
   * - power on the workload at TT
     - 104.7 mW
     - 104.8 mW
   * - cells in the final database
     - 88,026
     - 87,877
   * - wire length
     - 555,695 um
     - 558,631 um
   * - DRC
     - clean on 106 of 529 windows
     - clean on 106 of 529 windows; the grid clean over the whole die

``make targets-4lane`` on the ECO results ended with status 0: idle power 2.7% of full load (0.894 of 33.51 mW),
register skew 39.8 ps at SS and 35.5 ps at FF, macros leading by 43.3 to 76.6 ps at SS, 16 of 16 chains of 493 flops
shifting, four-state 0 of 840, clock gating 12 of 12, gated flops 97.4%, SLVT 4.8%, utilization 46.10%.

Worst path of each hazard class on the extracted wires (``flow/worst_paths.tcl`` with ``PATHS_CLASSES=1``):

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS (ps)
     - hold at FF (ps)
   * - window bus to lanes 0, 1, 2, 3
     - 362.7, 367.7, 377.8, 378.3
     - 27.3, 28.2, 19.4, 41.7 (scan inputs)
   * - macro read to lanes 0, 1, 2, 3
     - 501.6, 521.7, 487.6, 493.7
     - 122.7, 130.5, 120.9, 120.3
   * - compressor tree
     - 62.8
     - 18.1
   * - running minimum
     - 93.9
     - 19.5
   * - decision stage
     - 73.3
     - 17.8
   * - high-water flag
     - 205.8
     - 24.2
   * - cluster port in, ready out
     - 51.2, 153.7
     - 16.0, 96.9
   * - decision port in, out
     - 53.8, 103.7
     - 17.3, 38.6

The routed picture with every cell attributed to its unit is ``runs/flow_19_4lane_routed_units.png``, the placed one
``runs/flow_19_4lane_placed.png``.

Views
-----

``make BLOCK=pi0_rejector_4lane views`` wrote the hand-off views from the ECO results into
``build/views/pi0_rejector_4lane``, each Liberty model in a session with its own corner only, and read each mode's
SDC back against the netlist without a warning: GDS, LEF abstract, final netlist with the scan chains, SPEF, ``func``
and ``shift`` SDC, and Liberty models at SS, TT and FF.

Hold buffers
------------

Run 18's 7,520 hold buffers were counted by the endpoint that each chain serves, on ``5_1_grt.odb`` (a buffer that
serves several endpoints split evenly):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - endpoints
     - at the tree
     - at global route
   * - scan input (``SI``)
     - 4,476
     - 4,994
     - 417
   * - flop data (``D``)
     - 920
     - 1,911
     - 131
   * - macro input
     - 88
     - 66
     - 2

Of the scan endpoints, 1,440 hops launch and capture on one clock leaf, 2,044 inside one gate on different leaves
and 987 between gates. The data endpoints are mostly the cluster port's input register (321 endpoints, 1,244
buffers, set by the port budgets) and paths between gates (450, 641). Without hold buffers, at FF:

.. list-table::
   :header-rows: 1

   * - scan hop
     - hops
     - slack p10 / p50 (ps)
     - below 20 ps
     - below 0 ps
   * - on one leaf
     - 3,220
     - 16.2 / 20.6
     - 1,358
     - 0
   * - one gate, other leaf
     - 3,188
     - 10.4 / 18.2
     - 1,929
     - 35
   * - between gates
     - 1,104
     - -11.4 / 5.8
     - 955
     - 393

A hop on one leaf needs no buffer, yet the 20 ps margin buffers 1,358 of them, and one BUFx2 adds 14.4 ps where the
median hop was 4.2 ps short. Hops between gates share only the top of the tree and carry every real scan
violation. From global route to extraction, hops inside one gate lost at most 12.4 ps of hold (10 of 6,745 more than
8 ps), hops between gates 17.4 ps and the input port paths 17.5 ps, so a margin of 10 ps for all would leave the
latter short.

The fix, for the derivative only (``SCAN_HOLD_MARGIN = 14``): the chains are stitched again by clock gate and leaf
after the tree (``flow/scan_leaf_order.tcl``; on run 18's database 7,862 of 7,888 hops then stay inside one gate,
and from run 19's placement the hops take 29.7 mm of wire against 32.1), and scan hops inside one gate are repaired to 14 ps while every other endpoint keeps 20 ps, at the tree
and at global route. From run 19's placement:

.. list-table::
   :header-rows: 1

   * - stage
     - run 19
     - with the fix
   * - hold buffers at the tree
     - 6,954
     - 2,167
   * - hold buffers at global route
     - 425
     - 206
   * - setup at SS, global route
     - +26.1 ps
     - +25.0 ps
   * - hold at FF, global route
     - +18.8 ps
     - +14.1 ps (scan hops at 14 ps)
   * - wire length, global route
     - 689,759 um
     - 682,073 um
   * - overflow
     - 0
     - 0

The 16 chains shift their own patterns through the global-routed netlist with the fix (``scan_shift.py``). It has
not been routed or signed off yet: the 14 ps rests on one run's loss from global route to extraction. The three-lane
block's clock tree database with the changed ``cts_repair.tcl`` equals its earlier one byte for byte.

Lanes whole: second attempt
---------------------------

Run 18's fences covered ground that the lanes do not fill, so the normalizer lost its place. In this attempt
(``LANE_REGIONS=1``) each lane's box holds its own cell area at the placement density, 46.4 x 56.7 um at 60%, lanes
0 and 2 growing west and lanes 1 and 3 east from their shared edge at x 135.43 um. The normalizer then fills the
ground between the FIFO and the lanes with its window bus on the midline (``runs/flow_19_4lane_placed_fenced.png``).
A fence for the register port and file in the south-west corner stopped global placement's timing repair with
RSZ-2008 in every form tried (sized, the whole corner, registers only), so the register file stays split between
lane 2's west side, the corridor and lane 2's pin channel, and it now holds the latest clock arrival.

.. list-table:: Same grid, from run 19's floorplan
   :header-rows: 1

   * - figure
     - unfenced (run 19)
     - fenced
   * - placed setup at SS
     - +22.2 ps
     - +11.1 ps
   * - tree: setup at SS, hold at FF
     - +26.1 ps, +18.4 ps
     - +25.1 ps, +19.5 ps
   * - register skew after the tree, SS / FF
     - 44.8 / 41.9 ps
     - 59.0 / 50.5 ps
   * - global route: setup at SS, hold at FF
     - +26.1 ps, +18.8 ps
     - +26.2 ps, +18.3 ps
   * - global route wire length, overflow
     - 689,759 um, 0
     - 709,358 um (+2.8%), 0
   * - hold buffers
     - 7,379
     - 7,444

The fences keep the lanes whole at the same slack, for 2.8% more wire, 14 ps more skew and a new hot spot along the
lanes' shared edge. Whether they keep the sign-off's margins is not known, since the fenced placement was not routed,
so the derivative stays unfenced and DR-24 stays open.

Not run or not met
------------------

- ``make signoff-4lane`` did not end with status 0 in this run: its views step was stopped (above) and run by hand.
- The hold fix and the fences were taken to global route only.
- No clean-clone run of the build target and no comparison of two builds.
- ECO A's byte stability was not rebuilt (two ECO A builds need the routed base and about 3 h).
- The three-lane block was not rebuilt. Its floorplan and clock tree databases were compared with the changed
  scripts, and ``make ci`` ran its placement.
