Flow run 02: placement with the scan and row fixes
==================================================

This run repeated run 01 at four lanes (commit 3acdb56 with the RTL edits that were open in the tree), after two
fixes: the scan swap keeps only the synchronizer first stages (four flops) off the chains, and rows are cut 0.5 um
around the macros so that the 16 um FIFO channel keeps 15 um rows. Synthesis gave the same 21,881 um2 of cells and
macros, so the core stayed 218.16 um square. The chains were stitched after global placement for the first time.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, then the database
     - 7:15, 0:33
   * - floorplan, macros, taps, grid
     - 0:41, 0:21, 0:20, 0:30
   * - pin and IO steps
     - 0:57
   * - global placement with scan stitching
     - 16:35
   * - repair of slew and capacitance
     - 1:24
   * - detailed placement
     - 1:34

``scripts/check_floorplan.py`` passed every item, among them::

    PASS  starting utilization: 46.0% of a 218.16 x 218.16 um core (target 46 +- 1)
    PASS  FIFO columns face their channel: columns of 3 and 2, 16.0 um channel with 311 rows beside the inner column
    PASS  scan flop swap: 7566 SDFH, 4 synchronizer first stages plain
    PASS  scan chains: 16 chains of 472 to 473 flops, 7566 of 7566 scan flops
    PASS  one clock gate level: 7587 flop and macro clock pins, each behind exactly one ICG

Placed timing, ideal clocks, with the flow constraints read afresh (``func`` budgets, ``scan_en`` free, so that the
registers behind the always-enabled gates are timed too)::

    slow  setup WNS     22.8 ps  TNS        0.0 ps  hold WNS     21.3 ps
    fast  setup WNS    216.7 ps  TNS        0.0 ps  hold WNS    -11.4 ps
    cells 82229, cell area 10652 um2, macro area 11938 um2, core 47594 um2, utilization 47.5%

.. list-table:: Worst setup paths at SS
   :header-rows: 1

   * - slack (ps)
     - cells
     - from
     - to
     - unit and stage
   * - 22.8 to 30.7
     - 6
     - ``dec_ready`` (470 ps budget)
     - ``u_decision.queue_q[1][*]``
     - decision queue, entry 1 load
   * - 63.8 to 87.4
     - 14 to 15
     - ``u_reg_port.access_address[7]``
     - ``u_reg_port.read_hold_q[*]``
     - register file read multiplexer into the read data holding register
   * - 94.7 and up
     - 13 to 14
     - ``u_core_reset_sync`` output
     - ``u_fifo.ra_data[*]``
     - synchronized core reset fanned out to the FIFO read-ahead
   * - 414 and up
     - 5
     - FIFO macro ``rd_out``
     - ``u_fifo.ra_data[*]``
     - FIFO read into the read-ahead

All ten worst endpoints are the ``dec_ready`` paths, so no endpoint fails and the -47 ps target for placed ``func``
timing is met with 70 ps to spare. The lanes' arithmetic has more than 99 ps. Hold at FF is repaired after the clock
tree, which this run did not reach. While reading the constraints afresh we found that the flow constraints'
multicycle exception on ``scan_en`` also moved the hold edge of its paths into ``clk_reg`` by 81 ns. Both sign-off
modes hold ``scan_en`` constant, so the exception was replaced, first by a false path and after run 03's first attempt
by a 4.5 ns maximum delay with no hold check.
