Flow run 20: the derivative's build target in a clean clone, with the scan hold split
======================================================================================

Run 20 calls ``make signoff-4lane`` in a clean clone of commit f5ef281 beside the locked limits, with an empty build
folder and eight threads. It shares the route lock with run 19's build folder
(``ROUTE_LOCK=/var/cache/main_build/route.lock``), so its detailed route waited for run 19's sign-off runs. Its flow
differs from run 19's by the scan hold split (chains stitched again by clock leaf after the tree, scan hops inside one
gate repaired to 14 ps) and the derivative's dependency on its sources copy's RTL.

Synthesis and placement equal run 19's byte for byte (``3_place.odb``). The tree and global route match the trial
recorded in run 19 (2,167 and 206 hold buffers, setup +25.0 ps at SS and hold +14.1 ps at FF at global route, no
overflow). Detailed routing took 40.8 min and 32.8 GB and ended with 0 markers.

The target stopped at the end of ``finish``:

.. code-block:: text

   picture_units groups: lane0 12134, lane1 11584, ..., clock_tree 1023, macro 17,
   picture_units: 23 logic cells unattributed

The 23 cells are BUFx6f and BUFx12f buffers that placement's repair had put on the long first hops of the old
chains, from ``scan_in_N_buffer`` to the old first flop. The new stitch connects each flop's ``SI`` elsewhere, so every
buffer of the old hops drives nothing: 424 of them from this placement, of which these 23 also reach no register
and so fall outside every unit. Commit fd20458 removes such buffers right after the stitch. The remaining steps of
the target were run by hand, one by one as the target runs them, on the same results:

.. code-block:: text

   eco-timing: before   slow setup WNS 34.0 ps, hold WNS 21.2 ps; fast hold WNS 11.1 ps; 0 slew and capacitance violations
               (nothing to repair, the routed database stands)
   grid-drc (placed and final): 0 markers in 0 judged rules: GRID DRC PASSED
   views: nine files written, both SDC read back
   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   targets-4lane: ended with status 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (3c39be3)
     - run 20 (f5ef281)
   * - hold buffers in the final database
     - 7,379
     - 2,373
   * - cells in the final database
     - 87,877
     - 82,945
   * - cell area
     - 11,689 um2
     - 11,336 um2
   * - setup at SS, ``func``
     - +38.0 ps
     - +34.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +12.1 ps, +12.0 ps
     - +11.0 ps, +11.1 ps
   * - drop VDD, VSS
     - 1.14%, 1.67%
     - 1.14%, 1.67%
   * - power on the workload
     - 104.80 mW
     - 104.34 mW
   * - wire length
     - 558,631 um
     - 555,074 um
   * - register skew at SS, FF
     - 39.8, 35.5 ps
     - 41.8, 37.5 ps
   * - macro clock lead at SS (window 30 to 130 ps)
     - 43.3 to 76.6 ps
     - 31.4 to 79.2 ps
   * - SLVT share
     - 4.8%
     - 5.0%

The split cuts the hold buffers by 68% and keeps hold at FF in both modes above zero with the 8 ps uncertainty, so
the 14 ps margin held from global route to extraction in this build. The earliest macro now leads its input
registers by only 1.4 ps more than the window's lower edge.

Not done in run 20: the target did not end with status 0 in one call (the unit picture), and no second build was
compared with it. Its ``runs/signoff.csv`` rows stay in the clone; the checkout keeps run 19's.
