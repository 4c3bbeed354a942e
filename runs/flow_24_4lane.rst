Flow run 24: the four-lane derivative with the register port mend
=================================================================

Run 24 built ``pi0_rejector_4lane`` from synthesis in a clean clone of 124c4a8 under ``/var/cache``, at eight threads,
beside run 23 (the three-lane block) with one route lock for both (``ROUTE_LOCK=/var/cache/route.lock``). Its sources
copy carries the register port's mend (DR-30, DR-31) with both ECO patches.

Clock tree
----------

The first pass stopped at the project's skew check after the tree (``make cts``), on placement-estimated wires:

.. code-block:: text

   clock_skew: clk_core skew 86.2 ps over registers, limit 80 ps: FAIL                         (SS)
   clock_skew: 17 macro clock pins at fast lead their input registers by 20.0 to 73.9 ps, window 30 to 130 ps,
     12 outside: FAIL                                                                           (FF)

Two causes, read from the arrivals at every register and gate (a one-off dump with the skew script's own loader,
not committed):

- Skew. The latest registers were the FIFO's write-data registers in the top-left corner (x 18 to 33 um, y 140 to
  170 um), 455 to 462 ps at SS against 410 ps for the FIFO's earliest. Their path from the FIFO gate at (51.1,
  107.5) ran through a branch buffer at (67.1, 111.2) and another at (59.0, 124.7) before the leaf buffer at (19.7,
  159.6): the tree builder, which treats the macros as obstructions, had moved the branch points that fell on FIFO
  slices 3 and 4 (x 33.8 to 50.5 um) up to 36 um east.
- Macro lead at FF. The 12 lane macros came 20 to 29 ps before their input registers. At FF the lane gate's input
  saw the edge at 119.8 ps and the macro copy's at 132.1 ps, and the ICGx4 copy took 36.8 ps to drive the wire to the
  three buffers beside macros that spread over 50 um (lane 0), against 20.7 ps for the lane gate.

Trials on copies of the placed database, each rerunning ``make BLOCK=pi0_rejector_4lane cts``:

.. list-table::
   :header-rows: 1

   * - trial
     - register skew SS / FF
     - macro lead SS
     - macro lead FF
   * - stock options (first pass)
     - 86.2 / 66.6 ps (fail)
     - 30.3 to 84.7 ps
     - 20.0 to 73.9 ps, 12 outside (fail)
   * - ``-no_obstruction_aware``
     - 54.6 / 40.0 ps
     - 30.3 to 57.8 ps
     - 20.0 to 48.9 ps, 12 outside (fail)
   * - and the macro buffers beside the copy, each driving the wire to its macro
     - 54.6 / 40.0 ps
     - 38.6 to 96.2 ps
     - 14.6 to 60.0 ps, 10 outside (fail): the far macros came later
   * - ``-no_obstruction_aware`` and ICGx8DC copies, buffers beside the macros
     - 38.2 / 29.0 ps
     - 85.3 to 97.5 ps
     - 51.3 to 64.5 ps

The last is in ``flow/config_4lane.mk`` and ``flow/cts_gates.tcl`` from ddab78c (``CTS_ARGS``,
``MACRO_CLOCK_GATE``), for the derivative only; the three-lane block keeps ICGx4 and the stock options. The run went
on from its own placed database with those settings: the tree stage deleted and run again, the same figures as the
trial. Setup after the tree +26.9 ps at SS, hold +14.1 ps at FF, 1,996 hold buffers.

Route and timing ECO
--------------------

.. code-block:: text

   global route: setup +25.6 ps at SS, hold +14.1 ps at FF, 2,125 hold buffers
   detailed route 43.7 min, 33.1 GB, 0 markers
   timing ECO: hold at FF +2.4 ps before repair, 1 hold buffer added (5 ps margin), 2 nets to route
   [ERROR DRT-1231] Pin u_min_tree.u_single_track.kept_residual\[11\]$_DFFE_PP_/SE does not have access point

The timing ECO had no guard for a pin without access point, which the functional ECOs have. From 7dc47b5 it lists
the nets of such pins and of the last pass's markers, and make runs the stage again with their wires removed. The
second attempt stopped at another scan-enable pin (``g_lane[1].u_lane.tag_next[55]``), and the third routed:

.. code-block:: text

   [INFO FLW-0908] 10 nets of earlier attempts routed again with the touched nets
   [INFO FLW-0944] 12 nets routed in 1787 s, 0 markers left
   [INFO FLW-0951] after    fast setup WNS   229.9 ps TNS       0.0 ps, hold WNS     5.4 ps TNS       0.0 ps
   eco-timing: routed at attempt 3

Each attempt reran the router over the whole die (about 30 min and 34 GB for the third).

Sign-off
--------

The clone was then brought to 54d482f for the sign-off (testbench and scripts; the RTL files kept their dates, and
their synthesized netlist is the same bytes, ``runs/flow_23_release.rst``), its sources copy made again, and the
steps of ``make signoff-4lane`` after the flow were called: the placed grid check, the views, the recorded sign-off,
the release run beside the targets, and the grid check on the final database. The locked limits stood beside the
clone.

.. code-block:: text

   grid-drc on the placed database: GRID DRC PASSED
   views: nine files written, each SDC read back
   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release,
     record 21 of 21)
   grid-drc on the final database: GRID DRC PASSED
   targets-4lane: ended with status 1
     scan_shift: no model for 1 cells, first: ICGx8DC_ASAP7_75t_R
     power_up: no run named test=reset_reg, test=reset_core in design_4lane.json

The two target checks could not run: the scan model file had no ICGx8DC, and the power-up check looked runs up by
their whole name, which in ``design_4lane.json`` goes on with the vector folder. Commit 643d7eb mends both, and the
two were run again alone on the same results: 16 of 16 chains of 493 and 494 flops shift, and 301 of 301 starts of
each power-up run pass. Every other target check passed in the target run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 21)
     - run 24
   * - cells at synthesis
     - 79,641
     - 79,646
   * - setup at SS, ``func``
     - +39.0 ps
     - +39.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +10.5 ps, +10.8 ps
     - +5.8 ps, +5.2 ps
   * - register skew at SS, FF
     - 41.5, 35.3 ps
     - 47.1, 40.0 ps
   * - macro lead at SS, FF
     - 31.9 to 77.5 ps at SS
     - 81.7 to 101.8 ps, 46.6 to 67.5 ps
   * - drop VDD, VSS
     - 1.09%, 1.67%
     - 1.07%, 1.67%
   * - power on the workload
     - 103.48 mW
     - 103.32 mW
   * - hold buffers after the tree
     - 2,285 (final)
     - 1,996 after the tree, 2,125 after global route
   * - SLVT share
     - 4.9%
     - 5.6%
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Not done: ``make signoff-4lane`` as one call at the final commit, and a second build to compare bytes. The hold at FF
is half of release 1.2's, because the timing ECO repairs to a 5 ps margin.
