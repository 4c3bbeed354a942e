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

RUN15_BODY
