Flow run 06: early macro clocks
===============================

After run 05 the lane SRAMs were clocked after their registers, so the 50 ps macro hold took most of the 5,642 hold
buffers. The group report of run 05 at global route::

    macros of g_lane\[0\].u_gate_lane.u_icg    fast   3  mean   293.1 ps,  +70.4 ps from the group's registers
    macros of g_lane\[1\].u_gate_lane.u_icg    fast   3  mean   266.4 ps,  +52.5 ps from the group's registers
    macros of g_lane\[2\].u_gate_lane.u_icg    fast   3  mean   257.1 ps,  +48.7 ps from the group's registers
    macros of u_gate_fifo.u_icg                fast   5  mean   197.2 ps,   -1.8 ps from the group's registers

Each group's macros hung on one BUFx12f beside the root gate, which drove a wire of 46 x 81 um to three macros.
The registers see the gate's output through two or three tree levels, so a single long wire cannot lead them.

Fix
---

Each group with macros gets a copy of its root gate (ICGx4), with the same clock, enable and test enable, placed
beside its macros. Its clock pin is a sink of the top tree like the group's own gate. The macro clock pins are taken
off before the tree and reattached after it. Three versions were run from the placed database of run 05, eight
threads, and stopped at the clock tree stage:

1. Macro pins straight on the copy's output: 340 to 600 ps of slew at SS (a macro clock pin loads 25 fF), the FIFO
   macros 172 ps late at SS, 6,679 hold buffers.
2. Macro pins on the copy's output before the tree, so that the tree builder buffers the net: the builder put its
   buffers into the blocked pin channels between the north macros and legalisation failed (``DPL-0036`` on six
   clock buffers).
3. One BUFx12f beside each macro clock pin: lane macros 26 to 45 ps early at FF, FIFO macros on time, 4,460 hold
   buffers. The north macros had their clock pin at the die edge, 42 um from the nearest row, and four of their
   buffers were legalised up to 42 um from their pins, with 84 ps of slew at SS.

The north row was then mirrored top to bottom (MX and R180), so that every clock pin lies at the end next to the
logic. The pins are spread evenly over the macro edge, so the data pins do not move on average. This needed a new
floorplan, so the flow was run again from synthesis with ``make floorplan place cts groute`` (run 07).

Result
------

.. list-table:: Clock tree stage, flow constraints, placement parasitics
   :header-rows: 1

   * - figure
     - run 05
     - run 06, version 3
     - run 07
   * - lane macros against their registers, FF
     - +49 to +70 ps
     - -26 to -45 ps
     - -42 to -52 ps
   * - FIFO macros against their registers, FF
     - -2 ps
     - 0 ps
     - -44 ps
   * - register spread, SS and FF
     - 54 and 43 ps
     - 59 and 42 ps
     - 42 and 37 ps
   * - hold buffers after the tree
     - 5,331
     - 4,460
     - 2,386
   * - setup and hold WNS (SS setup, FF hold)
     - +0.1 and -0.1 ps
     - +3.9 and +9.8 ps
     - -0.1 and +9.0 ps

Not checked here: the copies change the netlist after synthesis, so equivalence was run on the globally routed
netlist of run 07 (``signoff run --only equiv``: 6 of 6 items passed, 189 s).
