Flow run 09: the rebuilt grid, routed clean
===========================================

Run 09 is the flow at c1b8797 from synthesis to GDS (``make place ir-estimate cts groute`` and ``make finish``,
eight threads), then the whole sign-off run on its results. It carries the fixes for every class of miss of run 08:
a grid whose vias each join two neighbouring layers, straps over every macro, a gap between stacked FIFO macros, a
buffer on every scan port, a fanout limit of 24 and the setup, hold and slew margins set from run 08's gaps between
global route and sign-off. Synthesis wrote the same netlist as run 07's, byte for byte (64,818 cells).

Grid, at placement
------------------

``make ir-estimate`` on the placed block, with sign-off's bump points and layer resistances and run 08's power spread
over the cells by area::

    power: 64759 cells at 26.65 mW, 14 macros at 4.20 mW, 85.45 mW in all
    ir_drop VDD 1.00% 7.0 mV at _068947_ VDD M1 51.3000 101.7900
    ir_drop VSS 1.01% 7.1 mV at {g_lane\[1\].u_lane.g_part\[2\].u_ram.u_macro} VSS M1 180.0100 180.0720
    M7 supply straps take 152 of 3122 tracks over the logic

``make grid-drc`` ran the platform's deck on the placed grid over the whole die: no marker outside the via array
rules that stock grids also break (run 08's grid: 407 M6.W.2 markers). Global routing had no overflow, with M7 at
1.4% of its capacity (run 08: 0.9%). The congestion map after global routing is ``runs/flow_09_congestion.png``.

Stages
------

.. list-table:: Flow constraints (func with scan_en free); placement, global-route and extracted parasitics
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - register skew SS / FF
   * - placement (ideal clocks)
     - +17.7 ps
     - -11.4 ps (before repair)
     - 0
     - n/a
   * - clock tree
     - +25.5 ps
     - +18.5 ps
     - 5,996
     - 38 / 37 ps (spread)
   * - global route
     - +26.1 ps
     - +20.0 ps
     - 6,338
     - 47 / 45 ps (spread)
   * - extracted (``6_final.spef``)
     - +41.5 ps
     - +9.9 ps
     - 6,338
     - 59.5 / 54.2 ps (skew script)

The 20 ps hold margin more than doubled the hold buffers of run 08 (2,743), and the FF hold slack on extracted wires
came out 10 ps under the global-route figure, as in run 08. Setup gained 15 ps from global route to extraction, where
run 08 lost 26 ps: the fanout limit split the FIFO select net of 69 loads, whose wire alone cost run 08 132 ps.

Detailed routing took 1 h 36 min and 28 GB::

    [INFO DRT-0199]   Number of violations = 14649.
    [INFO DRT-0199]   Number of violations = 1559.
    [INFO DRT-0199]   Number of violations = 789.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.

Worst paths
-----------

From ``flow/worst_paths.tcl`` on the final database with extracted wires (flow constraints):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
     - what dominates
   * - setup SS, 1
     - +41.5 ps
     - ``u_reg_port.access_address[0]``
     - ``u_reg_port.read_hold_q[1]``
     - logic depth: 17 cells take 775 of 828 ps, the largest an OA211 at 86 ps
   * - setup SS, 2
     - +43.3 ps
     - ``u_reg_port.access_address[0]``
     - ``u_reg_port.read_hold_q[2]``
     - the same read multiplexer
   * - setup SS, 3
     - +45.3 ps
     - ``u_reg_port.access_address[0]``
     - ``u_reg_port.read_hold_q[4]``
     - the same read multiplexer
   * - hold FF
     - +9.9 ps
     - ``u_reg_port.access_write_data[0]``
     - ``g_lane[2].u_lane.template_word[9]/SI``
     - the scan flop's own clock to QN, 43 of 46 ps

The worst setup paths are the register port's read multiplexer, 17 cells deep, with no wire over 10% of the path.

Sign-off
--------

The sign-off's timing, electrical and routing checks on these results (``--only`` run into its own folder) passed in
both modes with every row of the pending list removed: setup, hold, slew, capacitance and port buffers, and the
router's checker found no marker. The whole run's figures are in ``runs/signoff.rst``. Its static drop is 1.76% on
VDD and 1.75% on VSS at 85.7 mW, against the estimate's 1.00% and 1.01%: the estimate spreads the cells' power by
area, and the worst points at sign-off sit at the clock buffers in the channel between the FIFO columns, where the
workload puts more power than the area share. DRC found none of run 08's grid markers in its windows.

A first whole run on these results lost its shift-mode FF timing and one routing tile to a memory guard on this
machine that stopped processes when another run filled the memory. Those checks were run again, alone, and then the
whole run was made once more for the record, with the guard set to stop only the trial runs of the ECO stages.
