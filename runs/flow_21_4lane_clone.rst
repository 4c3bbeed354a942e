Flow run 21: the derivative's build target in a clean clone of fd20458
======================================================================

Run 21 calls ``make signoff-4lane`` in a clean clone of commit fd20458 beside the locked limits, with an empty build
folder, eight threads and the route lock shared with runs 19 and 20 (``ROUTE_LOCK=/var/cache/main_build/route.lock``).
Its flow is run 20's with the stitch's unloaded buffers removed (424 after the restitch).

.. code-block:: text

   [INFO FLW-0904] Scan chains stitched again by clock leaf, 7888 flops, 29673 um of hops against 32113 um,
     424 buffers left without load removed
   [INFO FLW-0935] 2123 hold buffers inserted after the tree
   detailed route 44.0 min, 33.3 GB, 0 markers; the routed unit picture attributes every cell

The timing ECO found four hold endpoints below its 5 ps margin in the flow's constraints at FF (the worst -0.7 ps,
``u_fifo.write_data_q[145]`` ``SI``), added four hold buffers, routed their eight nets with 0 markers and left hold
at +6.5 ps in those constraints. Sign-off judged the ECO's result:

.. code-block:: text

   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   targets-4lane: ended with status 0
   grid-drc on the placed and on the final database: GRID DRC PASSED
   signoff-4lane: ended with status 0          (171.4 min from an empty build folder)

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (3c39be3)
     - run 21 (fd20458)
   * - hold buffers in the final database
     - 7,379
     - 2,285
   * - cells in the final database
     - 87,877
     - 82,429
   * - cell area
     - 11,689 um2
     - 11,280 um2
   * - setup at SS, ``func``
     - +38.0 ps
     - +39.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +12.1 ps, +12.0 ps
     - +10.5 ps, +10.8 ps
   * - drop VDD, VSS
     - 1.14%, 1.67%
     - 1.09%, 1.67%
   * - power on the workload
     - 104.80 mW
     - 103.48 mW
   * - wire length
     - 558,631 um
     - 549,570 um
   * - register skew at SS, FF
     - 39.8, 35.5 ps
     - 41.5, 35.3 ps
   * - macro clock lead at SS (window 30 to 130 ps)
     - 43.3 to 76.6 ps
     - 31.9 to 77.5 ps
   * - SLVT share
     - 4.8%
     - 4.9%

Its recorded sign-off rows are now the ``pi0_rejector_4lane`` rows of ``runs/signoff.csv``, replacing run 19's. Not
done: a second build of the same sources to compare byte for byte. The earliest macro leads its registers by 1.9 ps more than the window's lower
edge.
