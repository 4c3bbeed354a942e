Flow run 07: detailed routing stopped on off-track macro pins
=============================================================

Run 07 is the first run of the committed flow from synthesis with the early macro clocks and the north macro row
mirrored (``make floorplan place cts groute finish`` at 992ce34, eight threads). Placement, the clock tree and global
routing were clean (``runs/flow_06_macro_clock.rst``, ``runs/table.csv``). Detailed routing stopped 25 minutes into
its first pass:

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[1\].u_lane.g_part\[2\].u_ram.read_data\[4\] in worker of routeBox ( 187530 199500 ) ( 191520 201960 ).
    Failed to find a path between pin g_lane\[1\].u_lane.g_part\[2\].u_ram.u_macro/rd_out[4] and source aps:
    ( 356 360 4 ) (Idx) / ( 188124 199500 ) (coords)
    Error: detail_route.tcl, 54 DRT-0255

Thirteen such nets, all on pins of the mirrored north macros, failed. The pin channel beside them was empty.

Cause
-----

The SRAM's M4 pins are 0.024 um tall, with their centers 0.012 um above a multiple of 0.048 um in the macro (for
example ``rd_out[4]`` at 1.200 to 1.224 um), and the M4 tracks lie at 0.012 um plus multiples of 0.048 um. The
macro script rounded every macro's y down to a multiple of 0.048 um, which keeps the pins on tracks in R0 and MY
only. Mirrored top to bottom, a pin's center lands at 0.036 um above a multiple, half a pitch off its track. The
floorplan check's own test of this item looked at the macro's lower edge, not at the pins, so it passed.

Fix
---

- ``flow/macros.tcl`` rounds y to 0.024 um above a multiple of 0.048 um in MX and R180.
- ``scripts/check_floorplan.py`` now takes every signal pin's center against the M4 track grid of the database. On the
  placed database of this run it fails with 139 of 139 pins off track on each of the six north macros, and on the
  new floorplan it finds none.

The flow was run again from the floorplan (run 08). Detailed routing of the old placement (run 05's) had been
stopped by hand in its second pass after 15,415 violations at the end of the first, because its layout was being
replaced. Neither route reached a database.
