# pi0_rejector

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters, normalizes each window, fits it against 24 shower templates held in SRAM, and flags a cluster as a
merged pi0 when the best single-shower fit is worse than a programmable multiple of the best two-photon fit. The block
is hardened flat in ASAP7 at 1.06 GHz (943 ps) with three hypothesis lanes and 14 single-port SRAMs.

![routed layout](runs/routed.png)

The base revision is signed off: `signoff run signoff/pi0_rejector.toml` gives `SIGNOFF PASS pi0_rejector` on run 09,
the flow at c1b8797 from synthesis to GDS (`runs/flow_09_route.rst`, `runs/signoff.rst`), with an empty pending list.
Run 11 rebuilt the base from a clean checkout of 1ac82e5 into an empty build folder, with the targets of
`make signoff` for the base in two calls (`make eco-timing`, then the remaining base targets and `make signoff-base`),
and repeated run 09 exactly: the same netlist, the same 19 sign-off figures, `SIGNOFF PASS pi0_rejector` and every
project script passing (`runs/flow_11_clean.rst`). The RTL is frozen (sources of commit 025ab6f), the outline is
fixed at a 199.80 um square core in a 201.96 um die, and the netlist is frozen at run 09's routed base. Figures below
come from run 09 and its sign-off run, which run 11 repeated, unless a row says otherwise. Run 13, `make signoff` in a
clean checkout of 65f0fce, built the base again to the same figures with `SIGNOFF PASS pi0_rejector` and every
project script passing, and the base's release run, `signoff run signoff/pi0_rejector.toml --release` on those
results, gave `SIGNOFF PASS pi0_rejector: 29 passed` (`runs/flow_13_signoff.rst`).

The ECO stages ran on run 09 as run 10, at 3716c93 (`runs/flow_10_eco.rst`). The timing ECO found nothing to repair,
so the signed base is run 09 unchanged. ECO B and then ECO A (plan, section Engineering change orders) were built on
the routed database, each routing only its touched nets with every other wire held. Both meet their own limits of the
plan (ECO B 30 cells added and none moved, ECO A 186 added and none moved; macros, pins, grid and clock tree
unchanged). ECO B's sign-off run ends in `SIGNOFF FAIL pi0_rejector-eco_b`: routing and drc fail on 94
corner-to-corner spacing violations between the rerouted nets and the held wires, while every other check passes,
timing included (setup +21.6 ps at SS, hold +7.4 ps at FF). ECO A's sign-off run ends in `SIGNOFF FAIL
pi0_rejector-eco_a` on the same two checks (126 corner-to-corner spacing violations in routing; M2.S.6 and M3.S.6 in
drc), with 26 checks passed, setup +21.5 ps at SS and hold +7.4 ps at FF. The held route's scratch router did not
apply that rule against the held wires, which it saw as special wiring, and check rounds after it (run 11) left 54
of 102 markers. From 65f0fce the detailed router routes the touched nets on the ECO's own database, where it checks
every wire in full (`runs/flow_12_eco_route.rst`). Run 12 built ECO B so: the second attempt of the route stage
left 0 markers, and a sign-off run on the result, without `--record`, gave `SIGNOFF PASS pi0_rejector-eco_b` (setup
+23.7 ps at SS, hold +7.9 ps at FF); run 13 built it again in a clean checkout and recorded that verdict. ECO A has
not been built with the new route yet, so the second revision is not signed off, and release 1.0 has not been made.

| target | limit | measured | run | state |
|---|---|---|---|---|
| function: bench runs | all pass | 12 of 12 BENCH PASS | signoff `bench` | met |
| gate-level simulation, synthesized and final netlists | all pass | 24 of 24 (12 runs from random starts and all ones) | signoff `gatesim` | met |
| line and branch coverage | 90% | 100% and 100% (529 lines, 224 branches) | signoff `coverage` | met |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 (default draw); survivors listed in doc/verification.rst, the two power-only ones caught by `clock_gating.py` | signoff `mutants` | met, survivors listed |
| equivalence, final netlist against synthesized and RTL | proved | equiv 6 of 6; rtl 7 of 7, 3 of 21,277 points on random cycles | signoff `equiv`, `rtl` | met, 3 points on random cycles |
| crossings on the final netlist | every crossing listed and built | 8 of 8 | signoff `crossings` | met |
| cells at synthesis | about 50,000 | 64,818 at `LANES` = 3 (ceiling 100,000) | signoff `size`, runs/lanes.rst | nearest of 3 to 5 lanes |
| cycles per cluster | 8.0 | 8 | bench `workload` | met |
| latency, port register to decision register | 27 | 26 | bench `workload` | met |
| setup, SS, `func` at 943 ps, extracted | 0 ps | +41.5 ps | signoff `slack` | met |
| hold, FF, both modes, extracted | 0 ps | +9.9 ps (`func`), +11.2 ps (`shift`) | signoff `slack` | met |
| slew, capacitance, fanout | Liberty's | worst slew 299 ps against 320 ps; every port buffered | signoff `electrical` | met |
| starting utilization | 46% | 45.6% (199.80 um square core) | scripts/targets/utilization.py | met |
| die area, fixed at RTL freeze | 40,787 to 40,788 um2 | 40,788 um2 (201.96 um square) | signoff `goals` | met |
| flops behind a functional gate | 85% | 97.0% (6,385 of 6,585) | scripts/targets/gated_flops.py | met |
| clock gates closed and macros off when idle | every gate and macro | all 12 runs pass | scripts/targets/clock_gating.py | met |
| SLVT share of cells | at most 28% | 5.7% of 72,007 cells | scripts/targets/slvt_share.py on the final database | met |
| clock skew over registers | 80 ps | 59.5 ps at SS, 54.2 ps at FF (extracted); macros lead their input registers by 40 to 74 ps, inside the 30 to 130 ps window | scripts/targets/clock_skew.tcl on 6_final.spef | met |
| idle power against full-load cell power | at most 15% | 3.1% (0.826 mW idle, 26.92 mW at full load, macros aside) | scripts/targets/idle_power.py on two signoff `power` runs | met |
| static IR drop per rail | 2% | VDD 1.76% (12.4 mV), VSS 1.75% (12.2 mV), at 85.7 mW of which 58.8 mW in the macros | signoff `ir`, fed at the bump points of the plan | met |
| routing, DRC, LVS | clean | no router marker; DRC clean on 89 of 441 windows and the grid clean over the whole die (`make grid-drc`); LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | met |
| scan chains shift through the final netlist | 16 chains | 16 of 16, 411 and 412 flops | scripts/targets/scan_shift.py on 6_final.v | met |
| no output unknown after reset (four-state simulation) | none | 0 unknown | scripts/targets/four_state.py | met |

The whole run's verdict and every item are in `runs/signoff.rst`, and its figures in `runs/signoff.csv`.

Open:
- The ECO revisions. ECO B, routed with the detailed router on its own database, gives `SIGNOFF PASS
  pi0_rejector-eco_b`, recorded in run 13 (setup +23.7 ps at SS, hold +7.9 ps at FF). ECO A with the new route, its
  sign-off run, the views of the second revision, the release runs of both revisions and release 1.0 are open. The router moved wires of 25 clock nets
  in ECO B (the tree's cells, places and sinks are unchanged), and each route attempt costs about as much as the
  base's detailed route (22 min, 27.6 GB).
- A whole `make signoff` from a clean checkout has not ended with status 0. Run 13's first call passed the base's
  part (base built in about 58 min, sign-off and scripts passing); its ECO B route was killed by the out-of-memory
  handler when a release run was started beside it, and the make target now makes each recorded sign-off run take
  the route lock (755a7ca). The call that followed, at 755a7ca on the same build, built ECO B and recorded its
  sign-off run, `SIGNOFF PASS pi0_rejector-eco_b`, and was stopped while ECO A was being built; its separate lock run
  for the revision fails in a clone that has no lock beside it (`runs/flow_13_signoff.rst`). By the stage times of runs 12 and 13 a whole call would take
  about 4 h on this machine (an estimate, not a timed run), with one route
  attempt lost to DRT-1231 in each ECO.
- The SRAM timing and power rest on a typical-only view.
- CI took 12.5 min on 8ab51f5 on this machine (clean clone, empty HOME), against the aim of 20.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the testbench runs.
- `doc/integration.rst`: integration notes with pins, supply and bump points, clock insertion delay, port budgets,
  reset and scan, the ECO revision and the sign-off state; its tables come from `scripts/integration_tables.py`.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3.11. Only `SIGNOFF PASS` from
`signoff run signoff/pi0_rejector.toml` is sign-off.

## Test command

    make ci

This runs the model's and the target scripts' unit tests, `signoff run signoff/pi0_rejector.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement with its own checks,
`signoff run --early` on the placed database and the floorplan and scan settings check. `.ci/run` installs what it
needs and calls it.

## Building

    make synth floorplan place cts groute    # the flow through global routing, in build/flow
    make ir-estimate grid-drc                 # the grid's drop and rule checks on the placed block
    make finish                               # detailed routing, fill, extraction and GDS
    make eco-timing                           # repair on the extracted wires of the routed base
    make eco-b eco-a                          # the two functional ECOs on the routed database, in that order
    make signoff-base signoff-eco-b signoff-eco-a    # a revision's whole sign-off run and the project's scripts
    make signoff                              # all of the above from the flow's first step, then the views
    make record                               # the base's sign-off run again, recording its figures
    make views views-eco-a                    # GDS, netlist, SPEF, SDC per mode, LEF and Liberty per corner
    make targets                              # the project's own target checks on the latest stage
    python3 -m model.generate --out tests/cases --lanes 3    # regenerate the vectors

`make signoff` runs outside CI. On this machine the base flow to GDS took 69 min on eight threads (41 min of it in
detailed routing, 28 GB) and the base's sign-off run with the project scripts 24 min (run 11). Each sign-off run goes
beside the next ECO build; no two sign-off runs go at once, since each writes `runs/signoff.csv`.
