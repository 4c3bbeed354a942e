Flow run 08: the first routed block
===================================

Run 08 is the committed flow at 8cfa446, from the floorplan to GDS (``make floorplan place cts groute`` and
``make finish``, eight threads), on the synthesized netlist of run 07 (64,818 cells). It is the first run with the
mirrored north macros on M4 tracks and the early macro clocks.

Placement and clock tree
------------------------

.. list-table:: Flow constraints; placement, then global-route parasitics
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - cells
     - register skew SS / FF
   * - placement (ideal clocks)
     - +14.2 ps
     - -11.2 ps (before repair)
     - 0
     - n/a
     - n/a
   * - clock tree
     - +0.2 ps
     - +9.7 ps
     - 2,472
     - 72,119
     - 35 / 34 ps (spread)
   * - global route
     - +0.9 ps
     - +9.9 ps
     - 2,743
     - 72,393
     - 39 / 38 ps (skew script)

The macros lead their input registers by 44 to 52 ps at FF and 48 to 72 ps at SS. Global routing had no overflow.

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 14049.     (first pass, 24:44)
    [INFO DRT-0199]   Number of violations = 1512.
    [INFO DRT-0199]   Number of violations = 943.
    [INFO DRT-0199]   Number of violations = 3.         (from the fourth pass on)

The three that stay are M4 spacing markers where two FIFO macros abut in a column::

    violation type: Metal Spacing
        srcs: inst:u_fifo.g_slice\[1\].u_ram.u_macro net:u_fifo.g_slice\[2\].u_ram.read_data\[0\]
        bbox = (17.7760, 121.9680) - (17.8000, 122.0160) on Layer M4

``rd_out[0]`` lies 0.048 um above the macro's lower edge, and the macro below has M4 at its upper edge, so the wire
that leaves the upper macro's pin is too close to the lower macro whatever the router does. The three columns
joints (slices 0 and 1, 1 and 2, 3 and 4) give the three markers. The fix is a gap of a few M4 pitches between
stacked FIFO macros in ``flow/macros.tcl``. It changes the floorplan, so it waits for the next full run.
