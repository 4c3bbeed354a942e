Flow run 04: first clock tree at three lanes
============================================

This run builds the clock tree on the placed database of run 03 (``LANES`` = 3, commit e320676 with the RTL edits
that were open in the tree), with four threads. The ORFS steps are those of ``make cts``: the pre-tree hook, the
stock tree builder, and the post-tree hook that reattaches the macro clocks, reads the flow constraints again and
repairs timing. Global routing was not run on this tree.

The tree is built as follows:

- Each of the ten root clock gates is moved to the centroid of its own sinks and legalized (largest move 0.5 um).
  The three lane gates had stood together near (142, 86) after placement. They now stand at (101, 129), (146, 127)
  and (130, 71).
- The 14 macro clock pins are taken off before the tree. After it, each group's macros hang on a BUFx12f fed from
  the gate output.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), against the platform's 51 ohm/um.
- The tree builder used BUFx24 throughout. It put 821 buffers and dummy loads under the gates and 3 delay buffers
  above them to balance the gates' insertion delays.
- ``SKIP_CTS_REPAIR_TIMING`` = 1. The post-tree hook sets ``::clock_tree_built``, clears the constraints read at load
  time, reads the flow constraints from ``CTS_SDC_FILE`` so that the port budgets count from the mean clock arrival,
  repairs setup and then hold with a 10 ps hold margin, and places the result.

The hold margin of 10 ps is on top of the 8 ps hold uncertainty of the constraints. It covers the difference
between the placement estimate and the extracted wires on the short scan hops, which carry most of the hold repair.
The sign-off tool's closing notes put the last hold difference at 6 ps on ASAP7. Each further picosecond costs
buffers on about 1,800 endpoints.

Results
-------

Slack with the flow constraints and placement parasitics, from the post-tree report::

    slow  setup WNS      0.3 ps  TNS        0.0 ps  hold WNS     12.4 ps  TNS        0.0 ps
    fast  setup WNS    199.9 ps  TNS        0.0 ps  hold WNS      6.5 ps  TNS        0.0 ps
    cells 72742, hold buffers 3348, clock tree cells 825, cell area 9522 um2, utilization 48.5%

Setup repair started from -48.8 ps on 442 endpoints (worst on ``u_decision.dec_data``) and took 2 minutes. Hold
repair found 1,816 endpoints failing, worst -108 ps, almost all on scan inputs where a chain passes from an early
group into lane 0, and inserted 3,348 BUFx2. The fast-corner hold WNS of 6.5 ps is inside the 10 ps margin and still
positive. The tree step took 6:38, of which 4:41 were the post-tree hook.

.. list-table:: Mean clock latency of each group (ps, mean of early and late arrival)
   :header-rows: 1

   * - group
     - registers
     - SS
     - FF
   * - port
     - 320
     - 342.3
     - 202.0
   * - FIFO
     - 970
     - 354.6
     - 202.4
   * - normalizer
     - 1142
     - 342.4
     - 200.9
   * - lane 0
     - 995
     - 432.6
     - 237.9
   * - lane 1
     - 983
     - 394.1
     - 220.5
   * - lane 2
     - 983
     - 386.8
     - 215.4
   * - minimum
     - 473
     - 339.1
     - 198.0
   * - registers
     - 519
     - 350.3
     - 206.0
   * - always
     - 121
     - 356.0
     - 209.4
   * - register port (``clk_reg``)
     - 80
     - 119.4
     - 65.6

The macros arrive from 69 ps ahead of their lane's registers (lane 2, SS) to 38 ps after them (lane 1, FF).

The project's skew script, run at each corner on the tree database, fails::

    clock_skew: 6520 register and macro clock pins of clk_core at slow, 9 gates, 890 tree buffers
    clock_skew: earliest 332.9 ps at g_lane[2].u_lane.g_part[1].u_ram.u_macro/clk
    clock_skew: latest 522.3 ps at g_lane[0].u_lane.tag_q[0][49]$_DFF_P_/CLK
    clock_skew: skew 189.4 ps, limit 80 ps: FAIL
    clock_skew: skew 139.1 ps, limit 80 ps: FAIL    (fast)

The script estimates the tree's wires with the platform's clock resistance, not M5's, and takes the late arrival,
so it reads higher than the report above (118 ps at SS and 63 ps at FF over the registers alone). It also counts
the macro clock pins, which the specification clocks ahead of their registers on purpose.

Cause
-----

Lane 0 is late by about 85 ps at SS. Its gate output carried 21 fF, most of it the 75 um wire to the macro buffer,
which stood at the centroid of the lane's macros. The gate's ICGx2 then took 93 ps to the subtree root, against
33 ps for the normalizer's gate, and its slew was 170 ps. Lanes 1 and 2 and the FIFO had shorter wires of the same
kind and lost 25 to 35 ps each. The tree builder balanced the gates before the macro buffers existed, so it could not
see this load. The subtrees themselves also differ. From the gate output to the registers, lane 0 takes 150 ps at
SS, the normalizer 132 and the minimum group 88, and the builder's delay buffers above the gates make up most of that.

For run 05 the macro buffer stands beside its gate and drives the long wire itself, so that each gate sees the
load the tree builder saw.

Failed before this run
----------------------

The first attempt hung the macro clock pins directly on the gate outputs. The ICGx2 of the FIFO gate then drove
154 fF (516 ps of slew at FF), and a lane gate 99 fF (823 ps at SS). Setup started at -458 ps and hold at -557 ps,
and the run was stopped during hold repair.

Not checked
-----------

- Clock-pin slew, clock groups in the ``func`` and ``shift`` modes, and sign-off timing were not run.
- The macro offset at FF was not tuned to the 35 ps of the specification.
