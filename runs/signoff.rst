Sign-off run on run 08
======================

The whole sign-off run was made on the final results of run 08 (``runs/flow_08_route.rst``), with the flow and
constraints of 8cfa446 and the sign-off configuration and bench of ea3419d::

    signoff run signoff/pi0_rejector.toml -D results=build/flow/results/asap7/pi0_rejector/base --record -j 8

Its figures are recorded in ``runs/signoff.csv``. The idle power run used the same results with
``signoff/pi0_rejector_idle.toml --only power``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - check
     - verdict
     - detail
   * - lock, design, bench, coverage
     - pass
     - 12 of 12 runs; lines 529 of 529, branches 224 of 224
   * - mutants
     - pass
     - 29 of 30 over all modules and 18 of 20 in control logic at the default draw; survivors 12, 100 and 105 are those of ``doc/verification.rst``
   * - gatesim
     - pass
     - 24 of 24: every run on the synthesized and the final netlist, from three random starts and from all ones
   * - size, structure, equiv, rtl
     - pass
     - 64,818 cells at synthesis; one listed latch (the lockup latch); equiv 6 of 6 items; rtl 7 of 7, with 3 of
       21,277 compare points resting on 20,000 random cycles (``u_min_tree.u_single_track.kept_hypothesis[2:4]``)
   * - crossings
     - pass
     - 8 of 8 in ``func``; the shift mode only shifts the chains and was not searched
   * - placement, macros, grid, parasitics, corners, lvs
     - pass
     - ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and the SRAMs are black boxes
   * - antenna, frozen, rebuilt
     - n/a
     - the kit has no antenna rules; nothing is frozen or listed as rebuilt
   * - clocks, constrained, exceptions, sdc
     - pass
     - in both modes at SS, TT and FF
   * - slack
     - fail
     - setup ``func`` SS -25.3 ps (13 of 14,185 endpoints, -99.5 ps in all); hold ``func`` FF -0.8 ps and ``shift``
       FF -0.9 ps, each one path from ``scan_in[15]``
   * - electrical
     - fail
     - 44 pins over the 320 ps slew limit (45 at FF), worst 416 ps, all on the output net of one BUFx10 with 69
       loads in the FIFO's tail data select; ``scan_in[11]``, ``scan_out[0]`` and ``scan_out[1]`` without a buffer
   * - power
     - pass
     - 85.4 mW on the workload run's steady stretch (185.8 to 187.9 us): 58.8 mW in the macros (Liberty and 1.2 mW each), 26.6 mW in cells, of which 9.6 mW clock and 1.9 mW leakage
   * - ir
     - fail
     - VDD 7.68% (53.8 mV at a lane 1 macro), VSS 5.00% (35 mV in the normalizer), against 2%, fed at the bump
       points of the plan
   * - routing
     - fail
     - 3 M4 spacing markers where FIFO macros abut in a column; no open, short or signal above M7
   * - drc
     - fail
     - on 89 of 441 windows: 94 M6.W.2 (M6 wider than 640 nm across) and 13 V7.M7.EN.1 markers, all in the M5 to M8 via stacks of the power grid; 28,667 markers in 15 rules that stock blocks break too are not judged
   * - goals
     - open
     - cycles per cluster 8 and latency 26 cycles against the locked 4-lane bounds of 6.0 and 25 (pending)

Verdict: ``SIGNOFF FAIL pi0_rejector (not signed off): 22 passed; failed: routing, ir, drc, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``

Causes and next steps
---------------------

- The setup miss and the slew misses share one cause. The flow repaired slew and setup on global-route
  estimates, and with extracted wires the FIFO's tail data select net, one BUFx10 to 69 loads across the write
  stage, slews to 416 ps, which also makes the 13 setup endpoints late. A timing ECO on the routed database, with
  the extracted parasitics (``repair_design`` and ``repair_timing``, only new and resized cells legalised, the touched
  nets rerouted), is the next stage. The two hold misses of under 1 ps come from the same estimate.
- The unbuffered scan ports come from stitching the chains after the flow buffers the ports. The stitch step must
  buffer them.
- The two DRC rules break in the grid's M5 to M8 via stacks, whose M6 and M7 pads take the 1.6 um height of the
  M8 straps. The deck drew 89 of the die's 441 windows, so the whole die has more.
- The drop is 3.8 and 2.5 times the limit. The macros, each counted at 1.2 mW, reach the M8 and M9 mesh only
  through their M4 bars and the 0.12 um M5 stripes. The grid needs straps over the macros and more vias from M5 to
  M8, and should be judged at placement with the same feed points before the next full run.
- The three spacing markers need a gap between stacked FIFO macros (``runs/flow_08_route.rst``).

Every miss stands in ``signoff/pending`` with these figures.

Own scripts on the same results
-------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``clock_skew.tcl`` with ``6_final.spef``
     - clk_core 43.6 ps at SS and 40.5 ps at FF over 6,506 registers; clk_reg 3.8 and 4.1 ps; pass (80 ps).
       The 14 macros lead their input registers by 55 to 75 ps at SS and 45 to 61 ps at FF
   * - ``scan_shift.py`` on ``6_final.v``
     - 16 of 16 chains of 411 and 412 flops shift their own pattern; pass
   * - ``gated_flops.py``
     - 6,385 of 6,585 flops behind a functional gate, 97.0%; pass (85%)
   * - ``slvt_share.py`` on ``6_final.odb``
     - 4,112 of 67,775 cells SLVT, 6.1%; pass (at most 28%)
   * - ``utilization.py``
     - 45.60%; pass (46 +- 1%)
   * - ``four_state.py``
     - no control output unknown after reset; pass
   * - ``idle_power.py``
     - standard-cell power 0.816 mW idle against 26.65 mW at full load, 3.1%; pass (at most 15%)
