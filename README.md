# pi0_rejector

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters, normalizes each window, fits it against 24 shower templates held in SRAM, and flags a cluster as a
merged pi0 when the best single-shower fit is worse than a programmable multiple of the best two-photon fit. The block
is hardened flat in ASAP7 at 1.06 GHz (943 ps) with three hypothesis lanes and 14 single-port SRAMs.

![routed layout](runs/routed.png)

The design is not signed off. The RTL is frozen (sources of commit 025ab6f) and the outline is fixed at a 199.80 um
square core, 201.96 um die (plan, section Floorplan). The committed flow at 8cfa446 takes it from synthesis to GDS
(run 08, `runs/flow_08_route.rst`), and the whole sign-off run in both modes has been made on that GDS. Its misses
stand in `signoff/pending` and in the table below. Figures come from run 08 and the sign-off run on its results,
with the bench and model figures from ea3419d, unless a row says otherwise.

| target | limit | measured | run | state |
|---|---|---|---|---|
| function: bench runs | all pass | 12 of 12 BENCH PASS | signoff `bench` | met |
| gate-level simulation, synthesized and final netlists | all pass | 24 of 24 (12 runs from random starts and all ones) | signoff `gatesim` | met |
| line and branch coverage | 90% | 100% and 100% (529 lines, 224 branches) | signoff `coverage` | met |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 (default draw); survivors listed in doc/verification.rst | signoff `mutants` | met, survivors listed |
| equivalence, final netlist against synthesized and RTL | proved | equiv 6 of 6; rtl 7 of 7, 3 of 21,277 points on random cycles | signoff `equiv`, `rtl` | met, 3 points on random cycles |
| crossings on the final netlist | every crossing listed and built | 8 of 8 | signoff `crossings` | met |
| cells at synthesis | about 50,000 | 64,818 at `LANES` = 3 (ceiling 100,000) | signoff `size`, runs/lanes.rst | nearest of 3 to 5 lanes |
| cycles per cluster | 8.0 | 8 | bench `workload` | met |
| latency, port register to decision register | 27 | 26 | bench `workload` | met |
| setup, SS, `func` at 943 ps, extracted | 0 ps | -25.3 ps, 13 of 14,185 endpoints, -99.5 ps in all | signoff `slack` | open (pending) |
| hold, FF, both modes, extracted | 0 ps | -0.8 ps (`func`) and -0.9 ps (`shift`), one scan input path each | signoff `slack` | open (pending) |
| slew, capacitance, fanout | Liberty's | 44 to 45 pins over 320 ps slew (worst 416 ps) on one FIFO select net; three scan ports without a buffer | signoff `electrical` | open (pending) |
| starting utilization | 46% | 45.6% (199.80 um square core) | scripts/targets/utilization.py | met |
| die area, fixed at RTL freeze | 40,787 to 40,788 um2 | 40,788 um2 (201.96 um square) | signoff `goals` | met |
| flops behind a functional gate | 85% | 97.0% (6,385 of 6,585) | scripts/targets/gated_flops.py | met |
| SLVT share of cells | at most 28% | 6.1% of 67,775 cells | scripts/targets/slvt_share.py on the final database | met |
| clock skew over registers | 80 ps | 43.6 ps at SS, 40.5 ps at FF (extracted); macros lead their input registers by 45 to 61 ps at FF | scripts/targets/clock_skew.tcl on 6_final.spef | met |
| idle power against full-load cell power | at most 15% | 3.1% (0.816 mW idle, 26.65 mW at full load, macros aside) | scripts/targets/idle_power.py on two signoff `power` runs | met |
| static IR drop per rail | 2% | VDD 7.68% (53.8 mV), VSS 5.00% (35 mV), at 85.4 mW of which 58.8 mW in the macros | signoff `ir`, fed at the bump points of the plan | open (pending) |
| routing, DRC, LVS | clean | 3 M4 spacing markers at abutting FIFO macros; DRC 94 M6 width and 13 V7 enclosure markers in the grid's via stacks (89 of 441 windows drawn); LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | open (pending); LVS met |
| scan chains shift through the final netlist | 16 chains | 16 of 16, 411 and 412 flops | scripts/targets/scan_shift.py on 6_final.v | met |
| no output unknown after reset (four-state simulation) | none | 0 unknown | scripts/targets/four_state.py | met |

The whole run's verdict and every item are in `runs/signoff.rst`, and its figures in `runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the testbench runs.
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
    make finish                               # detailed routing, fill, extraction and GDS
    make signoff                              # the above, the whole sign-off run and the project's own scripts
    make record                               # the sign-off run again, recording its figures in runs/signoff.csv
    make views                                # GDS, netlist, SPEF, SDC, LEF and a Liberty model per corner
    make targets                              # the project's own target checks on the latest stage
    python3 -m model.generate --out tests/cases --lanes 3    # regenerate the vectors

`make signoff` runs outside CI and takes about three hours on eight threads, most of it in detailed routing.
