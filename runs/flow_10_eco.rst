Flow run 10: the timing ECO and ECOs B and A on run 09's routed base
=====================================================================

Run 10 is the ECO stages at 3716c93 on run 09's routed database, eight threads throughout: ``make eco-timing`` on
the base, ``make eco-b`` on its result and ``make eco-a`` on ECO B's result, then each revision's sign-off run
(``make signoff-eco-b``, ``make signoff-eco-a``). The base's RTL, flow and database are those signed off in
``runs/signoff.rst``.

Timing ECO
----------

The stage read run 09's extracted parasitics into both corners and found nothing to repair, so the routed base
stands as the signed base, byte for byte (2 min 51 s)::

    [INFO FLW-0951] before   slow setup WNS    41.5 ps TNS       0.0 ps, hold WNS    22.6 ps TNS       0.0 ps
    [INFO FLW-0951] before   fast setup WNS   230.3 ps TNS       0.0 ps, hold WNS     9.9 ps TNS       0.0 ps
    [INFO FLW-0952] before   0 slew and 0 capacitance violations
    [INFO FLW-0960] no cell added, resized or rewired, the routed base is the result

Its slew margin was cut from 10% to none before this run. With 10% it would have rebuilt every net above 288 ps,
which sign-off passes at 320 ps.

ECO B
-----

The patched RTL synthesized to 64,928 cells (base 64,818). ``flow/eco_patch.py`` compared the two netlists and copied
the changed cones into the routed base::

    registers: 6585 at the start, 6586 in the new netlist, 1 added, 0 removed
    endpoints: 7725 compared, 2 changed
      changed u_fifo.clu_ready_q/D
      changed u_reg_port.read_hold_q\[11\]/D
      added register u_fifo.high_water
      u_fifo.high_water$_SDFF_PN0_: clock clk_core, leaf clknet_4_12__leaf_clk_always
      u_fifo.high_water$_SDFF_PN0_: scan chain 5 after g_lane\[2\].u_lane.window_q\[168\]$_DFFE_PP_
    check: the patched netlist equals the new one at all 7725 endpoints
    scan chains: 16 of 411 to 412 flops

The new flop sits on a leaf of the always-enabled core clock, as the plan's section Engineering change orders asks.
Placement of the new cells and repair on the start's extracted wires (estimates on the touched nets) gave::

    [INFO FLW-0976] slow before repair: setup 46.6 ps, hold 3.0 ps
    [INFO FLW-0976] fast before repair: setup 230.3 ps, hold -6.6 ps
    [INFO FLW-0978] slow after repair: setup 24.5 ps, hold 22.6 ps
    [INFO FLW-0978] fast after repair: setup 230.3 ps, hold 9.9 ps
    [INFO FLW-0977] cells against the start: 30 added, 19 removed, 0 moved, 0 resized, 3 reconnected

Routing took four attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - result
   * - 1
     - ``detailed_route`` over the whole die, every guide kept
     - 812 markers after the first pass (23 min), 108 after the second; the third pass stopped with DRT-1231 on
       ``u_min_tree.u_pair_track.kept_hypothesis[0]`` (a pin of an untouched net) after 54 min, at 26 GB
   * - 2
     - touched nets alone in a scratch session, every other net held as special wiring
     - 7 shorts on M2 left after seven passes, stopped
   * - 3
     - as 2, with the 100 signal nets that have M1 or M2 wire over a new cell routed again too
     - 6 markers left after twelve passes (20 min), in two places, each between a routed net and a held one
   * - 4
     - as 3, then a second round on the 4 signal nets at the markers
     - 0 markers; routing 23 min in all, 9.5 GB at most

Attempt 1 reworks every net of the die in its first pass, whatever the size of the change, and moved clock trunks in
the run 08 trial. The held route keeps every other wire as it was, the clock tree's included, which the ECO's frozen
tree needs. A held wire cannot give way, so a new cell under held M2 can lose its pin access, and a marker against a
held wire stays through every pass. Releasing the nets over new cells and a round at the markers cure both. The first
three attempts ran the make target's steps up to global routing once, and the route and finish steps were run again
from the same recipe after each change to the router script.

After extraction, with the flow's constraints, and against the start::

    [INFO FLW-0981] slow  setup WNS    21.9 ps TNS       0.0 ps, hold WNS    22.3 ps TNS       0.0 ps
    [INFO FLW-0981] fast  setup WNS   230.4 ps TNS       0.0 ps, hold WNS     7.4 ps TNS       0.0 ps
    [INFO FLW-0982] 0 slew and 0 capacitance violations
    eco_patch: .../eco_b/6_final.odb equals .../eco_b/1_2_yosys.v at all 7725 endpoints
    eco_check: 30 added, 19 removed, 0 moved, 0 resized
    eco_check: 14 macros, 470 pins, 100441 grid shapes, 510 clock tree cells compared
    eco_check: PASS

ECO B sign-off
--------------

``make signoff-eco-b`` ran the revision's configuration in its patched sources copy, with ECO B's results and the
base as its start (49 min). It ended in ``SIGNOFF FAIL pi0_rejector-eco_b``: 26 checks passed, among them bench (16 of
16), equiv (6 of 6), frozen (10 of 10), slack, electrical, ir and lvs, and two failed::

    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 16 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 30 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      4 of 6 items passed
            fail rules/Corner_Spacing/M2: 37 ...
            fail rules/Corner_Spacing/M3: 57 ...

All 94 routing violations lie where the ECO's nets were routed again (x 98 to 111 um, y 57 to 105 um), and the base
had none. 38 of them have a net that the patch touched on one side. The others were not traced by name, and the
nets released over new cells and the nets of the marker round, which the logs do not list, are the likely other
side. The router reported no marker, so it does not apply the corner rule against the held special wiring. The next
attempt must check the routed nets' corners against every shape near them and route the nets at a violation again
together, or hold the other wires in a form that the router checks in full.

The revision's figures (setup +21.6 ps at SS, hold +7.4 ps at FF, 85.7 mW, 64,914 cells at synthesis) were written
to ``runs/signoff.csv`` under ``pi0_rejector-eco_b``. The project's scripts all passed on it: scan shift 16 of 16
chains (411 to 412 flops), clock skew 59.7 ps at SS, idle power 3.1%, clock gating 12 of 12 runs, gated flops
96.9%, SLVT 5.7%, four-state 0 unknown.

The worst setup path now ends at the new flop (+21.6 ps from ``clu_valid`` through 12 cells), and the worst hold
path starts at it (+7.4 ps at FF into the next flop of scan chain 5).

ECO A
-----

``make eco-a`` on ECO B's result changed the tie rule in ``rtl/residual_compare.sv``. The netlist synthesized to
64,937 cells, no register was added, and 15 endpoints changed (``u_min_tree.best_q`` and the kept hypothesis of the
pair tracker among them). The patch added 186 cells and removed 26, with no repair needed::

    [INFO FLW-0978] slow after repair: setup 21.9 ps, hold 22.3 ps
    [INFO FLW-0978] fast after repair: setup 230.4 ps, hold 7.4 ps
    [INFO FLW-0977] cells against the start: 186 added, 26 removed, 0 moved, 0 resized, 15 reconnected
    [INFO FLW-0994] 426 nets routed in the scratch session in 590 s
    [INFO FLW-0989] 151 nets over the routed nets' cells were routed again too
    [INFO FLW-0987] 0 routing markers left
    eco_patch: PASS
    eco_check: 186 added, 26 removed, 0 moved, 0 resized
    eco_check: PASS

Routing took 11 min. The held route has the same gap as in ECO B. The sign-off run on this revision ended in
``SIGNOFF FAIL pi0_rejector-eco_a`` with 26 checks passed and two failed:

- routing: 126 corner-to-corner spacing violations (Corner_Spacing on M2 51, M3 74, M4 1);
- drc: M2.S.6 (22 markers) and M3.S.6 (40 markers) in the sampled windows, the same kind of violation seen by the
  deck.

Its figures, in ``runs/signoff.csv``: setup +21.5 ps at SS, hold +7.4 ps at FF, 85.77 mW, 64,923 synthesized cells,
cell area 9,658.7 um2 and 453,880 um of signal wire.
