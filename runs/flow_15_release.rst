Flow run 15: ECO routes that keep the clock tree's wires
=========================================================

Release 1.0 (run 14) signed off both revisions, but each ECO's route rewired part of the frozen clock tree: 25 clock
nets in ECO B and 23 in ECO A, the root ``clk_core``, the gate outputs and the first tree level among them. ECO B's
first route attempt also stopped at DRT-1231 on ``net9548``, 61 um from any new cell, in runs 12, 13 and 14. Both
come from one cause, found and fixed here, and run 15 builds release 1.1 with the fix.

Cause
-----

The route stage of release 1.0 was run again on ECO B's ``5_eco_grt.odb`` of run 14, stopped after the router's
second pass. After two passes the router had changed 84 nets and no clock net, and it reported 127 markers::

    127 markers after the second pass, 68 of them at clock nets, 55 of those against VDD or VSS
    clock nets at markers: 18 of the 22 nets with the tree's non-default rule (clk_core, clknet_0_clk_core,
    clk_fifo, clknet_0_clk_fifo, clk_min, clknet_0_clk_min, ...), delaynet_0_clk_core and two leaf nets

A typical one is ``Metal Spacing`` between ``clknet_0_clk_fifo`` and ``VSS`` on M2 at (26.19, 81.01) um, 27 nm apart:
enough for the default rule (18 nm), not for the doubled spacing of the non-default rule. The wire is the start's.
The router's checker (``drt::check_drc``), which sign-off's routing check also runs, reports no marker there on the
same database, nor on the signed base. The router then rips every net at a marker up in its next passes, so it
rewired the tree's non-default nets; the clock nets that changed in run 14 are exactly those at these markers.
``net9548`` (the scan enable of the minimum tree, 23 pins) lies at x 170 to 178 um, y 85 to 97 um, among the markers
of ``clk_min`` and ``clknet_0_clk_min``; moving those nets made the router rip ``net9548`` up in its third pass, and
that net's pins had no access points because it was routed when the router started, hence DRT-1231.

Fix
---

- The route stage holds every clock net while the router runs (``flow/eco_detailed_route.tcl``). Its wire is
  detached and kept, its shapes stand in as special wiring, its guides and its pins' stored access points are set
  aside, and afterwards the same wire is attached again. The router never rips a held net, and it no longer reports
  the tree's non-default markers.
- A clock net whose only change is a new sink keeps its wire (``flow/eco_functional.tcl``). The route stage moves the
  new clock pin and the net's nearest sink pin onto a branch net, routes it with the rest, and appends its wire to
  the clock net's (``flow/eco_route.tcl``). A reconnected cell now touches only the nets of its changed pins, so the
  three scan neighbours of ECO B's new flop no longer put their clock leaf on the list to route again.
- The router does not apply the corner-to-corner spacing rule against special wiring (runs 10 and 11). After the
  route, the checker runs on the start and on the result over the box of the routed nets, in 25 um tiles
  (``flow/eco_clock_check.tcl``), and ``scripts/eco_clock_check.py`` fails on a new marker at a clock net. The signal
  nets at such markers are routed again from the start with those clock nets left free, so that the router reads
  them as regular wires (``flow/eco_route_repair.tcl``), for up to three rounds.
- ``scripts/eco_check.py`` compares every clock net's wire shape by shape with the start and fails on any change but
  a branch to a new sink, which must keep every start shape. ``scripts/clock_compare.py`` reports each gated group's
  and each macro's clock arrival before and after an ECO.
- The route's retry on FLW-0938 stays as a guard, and each use is written to ``eco_route_attempts.txt``.

Trials on ECO B
---------------

Each trial ran ECO B's stage on run 14's signed base (the same database as release 1.0), one at a time on eight
threads.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - clock nets held as special wiring
     - stopped at DRT-0218: the router reads the guides of special nets and finds them unconnected
   * - as 1, with the held nets' guides set aside
     - routed, then crashed writing access points (SIGSEGV in ``dbITerm::setAccessPoint``). The router computed
       access points for 233,637 pins against 238,293 without the hold: it skips the pins of special nets, and the
       start's stored access points on them had no counterpart
   * - as 2, with the held nets' pins marked special
     - the same crash
   * - as 2, with the start's access points of those pins cleared
     - 203 nets routed in one attempt in 969 s (1,189, 127, 95, 7, 7 and 0 violations), no DRT-1231. The checker over
       the box of the routed nets then found 9 new corner-spacing markers between routed nets and held clock wires,
       and 8 single-net markers
   * - the same check inside the route session
     - killed by the machine's memory: the checker took up to 45 GB over the 95 by 137 um box beside the session's
       25 GB. In 25 um tiles a tile takes 5 GB and 10 s
   * - check round on the 10 signal nets at the 9 clock markers, those 8 clock nets free
     - 10 nets routed in 990 s (100 and 0 violations); 0 new markers at clock nets. ``eco_check.py``: 512 clock nets
       compared shape by shape, ``clknet_4_12__leaf_clk_always`` keeps its 35 shapes and gains 15 to
       ``u_fifo.high_water$_SDFF_PN0_/CLK``, every other clock net unchanged

Four single-net markers of ``_018471_`` (end-of-line rules on M3 at (99.72, 60.94) um) stay through the check round
at the same place although the net was routed again. The router passes them, and the check lists them without
judging them; sign-off's routing check judges the whole die.

Run 15
------

Run 15 was meant to build release 1.1: ``make signoff`` in a clean clone beside the locked limits, build folder an
empty link under ``/var/cache``, eight threads. The clone was made from 4840fc4 at 15:39. Its processes were stopped
from 15:52 to 16:41, during the base's clock tree step, while the last trial above ran, since two detailed routes do
not fit in the machine's memory. At 16:49, during the base's global route, the clone was moved to a24e4b2, which
changes only the ECO stage's check (``Makefile`` recipe ``eco-functional``, ``flow/eco_clock_check.tcl``,
``flow/eco_route.tcl``, ``flow/eco_route_repair.tcl``, ``scripts/eco_clock_check.py``); no step before ECO B reads
those files. The run is therefore not a clean-checkout run of one commit.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - base to GDS, timing ECO
     - 64,818 cells at synthesis, 0 router markers, nothing to repair. ``6_final.odb``, ``6_final.v`` and
       ``1_2_yosys.v`` equal release 1.0's byte for byte; ``6_final.spef`` equals it but for its ``*DATE`` line; the
       GDS differs only in its time stamps (KLayout's ``LayoutDiff`` finds the 197 cells equal)
   * - base sign-off run with ``--record``, project scripts
     - ``SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
       lock passed. Setup +41.5 ps at SS, hold +9.9 ps (``func``) and +11.2 ps (``shift``) at FF, 85.70 mW, as in
       run 14; every project script passed (skew 59.5 ps at SS and 54.2 ps at FF, idle power 3.1%)
   * - ECO B route
     - one attempt: 203 nets in 1301 s, 0 markers, no DRT-1231. The check found the same 9 corner-spacing markers at
       clock wires as the trial; its round routed 8 signal nets again in 1106 s with 0 markers, and the next check
       found none at a clock net
   * - ECO B checks
     - patch equal to the new netlist at all 7,725 endpoints; ``eco_check.py`` PASS: 30 added, 19 removed, 0 moved;
       every clock net unchanged but ``clknet_4_12__leaf_clk_always``, which keeps its shapes and gains the branch to
       the new flop; 198 nets with other wires, 89 of them with other pins. Flow timing after extraction: setup
       +23.5 ps at SS, hold +8.4 ps at FF
   * - ECO B sign-off run
     - ``SIGNOFF FAIL pi0_rejector-eco_b: 27 passed; failed: routing, drc``, lock passed. Setup +22.9 ps at SS,
       hold +8.4 ps at FF, 85.70 mW, 64,914 cells at synthesis
   * - ECO A
     - the route left one router marker after ten passes (459, 57, 44, 4, 4, then 1), a short on M2 between
       ``_000023_`` and the held ``clknet_leaf_3_clk_min`` at (166.20, 92.15) um, and the stage stopped at
       FLW-0986. ECO A was not built further, nor signed off, and the call ended with status 2 after 219 min

ECO B's sign-off failed on three corner-spacing violations on M3, each between a signal net and a clock wire::

    fail rules/Corner_Spacing/M3: 3 ...: _000147_ and clknet_leaf_50_g_lane[1].clk_lane at 165.303 106.440 um,
        _015922_ and clknet_2_3_0_clk_fifo at 19.611 107.741 um, clknet_leaf_35_g_lane[2].clk_lane and net9538 at
        153.819 54.600 um
    fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (19.61, 107.74), (165.30, 106.44)

All three lie outside the box of the routed nets' guides (53.9 to 148.5 um by 11.1 to 149.6 um) that the check
covered: the router also moves signal nets far from the change where they meet a held clock wire. The third is a
patch rectangle that the router added to ``_000147_`` (two before, three after), whose paths did not change; the
wire comparison read paths only, so it counted that net unchanged. From 626540d the check covers every 25 um tile
that holds a changed or new wire (``scripts/eco_changed_tiles.py``), and the comparisons of ``eco_changed_tiles.py``
and ``eco_check.py`` count patch rectangles too. On run 15's ECO B that gives 245 nets in 39 tiles, and the check
reports all three as new markers at clock nets, and no other one (7 new off the tiles' edges, 4 of them
single-net markers that are not judged). ``eco_check.py`` with patches counted still passes: every clock net is unchanged but the leaf, which
keeps its 41 shapes and gains 16.

Clock arrivals before and after ECO B at SS (``scripts/clock_compare.py`` on the skew reports):

::

    gated group                                    registers           mean ps  change            max ps  change
    g_lane[0].u_gate_lane.u_icg                  995     995    350.0    350.3    +0.3    365.5    365.8    +0.3
    g_lane[1].u_gate_lane.u_icg                  983     983    341.0    341.2    +0.2    350.7    350.9    +0.2
    g_lane[2].u_gate_lane.u_icg                  983     983    336.1    336.3    +0.2    347.5    347.7    +0.2
    u_gate_always.u_icg                          121     122    332.1    332.4    +0.3    337.2    337.5    +0.3
    u_gate_fifo.u_icg                            970     970    355.9    356.2    +0.3    367.2    367.4    +0.2
    u_gate_min.u_icg                             473     473    335.1    335.3    +0.2    342.2    342.5    +0.3
    u_gate_norm.u_icg                           1142    1142    351.2    351.7    +0.5    386.1    386.5    +0.4
    u_gate_port.u_icg                            320     320    347.7    348.1    +0.4    367.0    367.4    +0.4
    u_gate_reg_port.u_icg                         80      80    128.8    128.8    +0.0    130.9    130.9    +0.0
    u_gate_regs.u_icg                            519     519    343.1    344.5    +1.4    350.7    352.2    +1.5

    macro clock pin                                         arrival ps  change
    g_lane[0].u_lane.g_part[0].u_ram.u_macro            269.7    270.0    +0.3
    g_lane[0].u_lane.g_part[1].u_ram.u_macro            269.4    269.7    +0.3
    g_lane[0].u_lane.g_part[2].u_ram.u_macro            271.7    272.0    +0.3
    g_lane[1].u_lane.g_part[0].u_ram.u_macro            281.8    282.0    +0.2
    g_lane[1].u_lane.g_part[1].u_ram.u_macro            280.4    280.7    +0.3
    g_lane[1].u_lane.g_part[2].u_ram.u_macro            282.9    283.1    +0.2
    g_lane[2].u_lane.g_part[0].u_ram.u_macro            274.2    274.4    +0.2
    g_lane[2].u_lane.g_part[1].u_ram.u_macro            269.6    269.8    +0.2
    g_lane[2].u_lane.g_part[2].u_ram.u_macro            272.5    272.7    +0.2
    u_fifo.g_slice[0].u_ram.u_macro                     304.1    304.3    +0.2
    u_fifo.g_slice[1].u_ram.u_macro                     290.8    291.1    +0.3
    u_fifo.g_slice[2].u_ram.u_macro                     301.9    302.2    +0.3
    u_fifo.g_slice[3].u_ram.u_macro                     300.3    300.6    +0.3
    u_fifo.g_slice[4].u_ram.u_macro                     299.1    299.3    +0.2

    clock_compare: clk_core register skew 59.5 ps before, 59.7 ps after
    clock_compare: clk_reg register skew 5.3 ps before, 5.3 ps after
    clock_compare: largest change of a group's mean or a macro's arrival 1.4 ps

At FF::

    clock_compare: clk_core register skew 54.2 ps before, 54.3 ps after
    clock_compare: clk_reg register skew 5.1 ps before, 5.1 ps after
    clock_compare: largest change of a group's mean or a macro's arrival 0.8 ps

Against run 14's ECO B, whose route moved 25 clock nets (mean arrivals +0.6 to +1.6 ps, register skew 59.5 to 57.8
ps), the held tree moves the arrivals by the new flop's load and the neighbours' coupling only.

ECO A's marker is one that a held wire cannot give way to: the router cannot rip the clock leaf up, and
``_000023_`` could not be routed around it in ten passes. The route stage's own markers at a clock net need the same
round as the check's markers, with that clock net left free; such a round on run 15's ECO A database, with
``clknet_leaf_3_clk_min`` free, was started after the run and was killed by the machine's memory at 19:37, beside
the ECO B release run and a CI run that were started with it. Run again alone from 19:47, it routed ``_000023_`` in
1179 s with 0 markers, but the router moved the freed leaf: ``eco_check.py`` against ECO B's result fails with
``clock net clknet_leaf_3_clk_min keeps 108 of its 113 shapes and has 6 others``, every other clock net unchanged.
Freeing the clock net clears the marker and costs that leaf part of its wire, so ECO A's target of no changed clock
wire is missed by one leaf on this attempt; holding the leaf and giving the signal net another access to the new
cell is the next attempt.

After the call, ``signoff run --release`` on the base gave ``SIGNOFF PASS pi0_rejector: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (19:19 to 19:33). The release runs of the revisions were not
made, since ECO B failed its sign-off and ECO A was not built. The views of the base were written, with the timing
ECO kept as it was (``eco-timing: inputs unchanged``).

Not done in this session: ECO B and ECO A through the new check in a ``make signoff``, the views of ECO A, the
release runs, and a second ``make signoff`` in a checkout without the locked limits beside it. Release 1.1 is not
signed off, and release 1.0 stands.

Pictures: ``runs/placed.png`` (run 15's placed base) and ``runs/routed_units.png`` (its routed base) show every cell
by unit, by name, by the registers that it feeds or, failing those, by the registers that drive it, with the clock
tree's buffers and gates as a group of their own (``flow/picture_units.py``). ECO B's routed layout is
``runs/flow_15_routed_eco_b.png`` and its cells by unit ``runs/flow_15_routed_units_eco_b.png``; ECO A was not built.
