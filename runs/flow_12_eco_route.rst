Flow run 12: the ECO route on the routed database
=================================================

Run 12 replaced the held scratch route of runs 10 and 11 with the detailed router on the ECO's own database
(``flow/eco_detailed_route.tcl``, commit 65f0fce) and built ECO B with it on a base rebuilt in the same build folder.
The machine's earlier results were gone, so the base was built again first, eight threads throughout.

Base
----

``make eco-timing`` at d39bd89 (the flow's inputs as at 1ac82e5) took 54 min, detailed routing 29 min of it at
27.2 GB, with 0 markers at the router's fifth pass. The timing ECO again found nothing to repair (slow setup
+41.5 ps, fast hold +9.9 ps), so the base is run 09's.

Why the held route is gone
--------------------------

The held route turned every other net into special wiring in a scratch session, and the router there did not
apply the corner-to-corner spacing rule against special wiring: 94 violations in ECO B and 126 in ECO A in run 10,
and after three check rounds still 54 in run 11. On its own database the router reads every other net's wire as a
regular wire that it checks in full and keeps unless a violation makes it rip the net up, as the flow's own antenna
loop runs it again on a routed block.

ECO B route attempts
--------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed from the start besides the touched ones
     - result
   * - plain ``detailed_route`` (working copy before 65f0fce)
     - none
     - 812 markers after the first pass, 108 after the second; the third stopped after 19 min with
       ``DRT-1231 Pin u_min_tree.u_pair_track.kept_hypothesis\[0\]$_DFFE_PP_/SE does not have access point``,
       the same pin as in the run 08 trial of run 10's record
   * - 1 (65f0fce's stage)
     - 88 signal nets with M1 or M2 wire over the 47 new cells (``flow/eco_release.py``)
     - 1256 markers, then 127; the third pass stopped with the same DRT-1231. The stage listed that pin's net
       (``net9548``, 23 pins, not touched by the patch) and the 38 signal nets at the second pass's markers, and
       stopped with FLW-0938
   * - 2 (65f0fce's stage, run again by the loop in ``make eco-b``)
     - those 88 and the 39 listed, 118 nets
     - 1341, 102, 84, 4, 3, 3 and 0 markers in seven passes; 235 nets routed in 1289 s at 27.6 GB at most;
       no antenna violation

The router computes access points only for the pins that it must reach when it starts; a net that was routed then
and that it rips up later can reach a pin that has none. Routing such nets from the start gives them access points,
which is why the stage lists them and runs again. Each attempt is a whole detailed route of the die: about 8 min a
pass for the first passes, as in the base's own route.

The attempts were run by a shell loop that repeats the Makefile's ``eco-functional`` route step on the
``5_eco_grt.odb`` that ``make eco-b`` had written, and the steps after routing (report, GDS, final checks) were then
run as the recipe runs them. The same stage runs in one ``make eco-b`` in the clean-checkout run that follows.

ECO B result
------------

After extraction, with the flow's constraints, and against the start::

    [INFO FLW-0981] slow  setup WNS    23.8 ps TNS       0.0 ps, hold WNS    21.4 ps TNS       0.0 ps
    [INFO FLW-0981] fast  setup WNS   231.9 ps TNS       0.0 ps, hold WNS     7.9 ps TNS       0.0 ps
    [INFO FLW-0982] 0 slew and 0 capacitance violations
    eco_patch: .../eco_b/6_final.odb equals .../eco_b/1_2_yosys.v at all 7725 endpoints
    eco_check: 30 added, 19 removed, 0 moved, 0 resized
    eco_check: 14 macros, 470 pins, 100441 grid shapes, 510 clock tree cells compared
    eco_check: 237 nets with other wires than at the start (25 clock nets), 30 new nets routed
    eco_check: PASS

The router moved wires of 25 clock nets: nine nets ahead of the trees (``clk_core``, ``clk_fifo``, ``clk_min`` and
six more), the first tree level of ten groups and six leaf nets. Read shape by shape (segments and vias of the
wires' paths), 371 of these nets' 974 shapes at the start are gone; their wire lengths (segment extents summed)
changed by -0.35 to +0.60 um, apart from the leaf net ``clknet_4_12__leaf_clk_always``, which grew from 9.56 to
13.70 um. The clock tree's cells, places and sinks are unchanged, and sign-off's frozen check, which compares these,
passes. The clock skew script was not run on this result; it runs in the revision's sign-off target, which the
clean-checkout run makes.

The sign-off run on this result, without ``--record`` and with its own ``--out`` (from the revision's source copy,
where the lock check has nothing to compare with and reports N/A), ended::

    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with setup +23.7 ps at SS, hold +7.9 ps at FF, 85.70 mW, 64,914 cells at synthesis, 0 routing violations, frozen
items unchanged (30 cells added, 19 removed, 0 moved, 0 resized, 292 nets rerouted) and the drc and ir checks
passing. ECO A was not built in this run, because its route would have needed the machine's memory at the same time
as the clean-checkout run's.
