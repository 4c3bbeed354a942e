# pi0_rejector

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters, normalizes each window, fits it against 24 shower templates held in SRAM, and flags a cluster as a
merged pi0 when the best single-shower fit is worse than a programmable multiple of the best two-photon fit. The block
is hardened flat in ASAP7 at 1.06 GHz (943 ps) with three hypothesis lanes and 14 single-port SRAMs.

![placed layout](runs/placed.png)

The design is not signed off. It has been taken through detailed placement, a first clock tree and global routing;
detailed routing, GDS and the whole sign-off run are open. Figures come from commit e320676 (RTL, bench, synthesis),
19eaad1 (flow through placement) and b3bbd31 (clock tree and global route), with the run that gave each.

| target | limit | measured | run | state |
|---|---|---|---|---|
| function: bench runs | all pass | 12 of 12 BENCH PASS | signoff `bench`, e320676 | met |
| line and branch coverage | 90% | 100% and 100% | signoff `coverage`, e320676 | met |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 (default draw); 28 to 29 and 17 to 18 with seeds 1 to 3; survivors listed in doc/verification.rst | signoff `mutants`, 025ab6f with the bench of the next commit | met, survivors listed |
| cells at synthesis | about 50,000 | 64,466 at `LANES` = 3 | runs/lanes.rst | nearest of 3 to 5 lanes |
| cycles per cluster | 6.0 in the lock; 8 at 3 lanes in the specification | 8 | bench `workload`, e320676 | open (pending, lock written for 4 lanes) |
| latency, port register to decision register | 25 in the lock; 27 at 3 lanes in the specification | 26 | bench `workload`, e320676 | open (pending, lock written for 4 lanes) |
| placed setup at SS, `func`, 943 ps | within 5% (-47 ps) | -1.0 ps WNS, -1.8 ps TNS | runs/flow_03_ci_flow.rst | met at placement |
| setup and hold at global route, flow constraints | 0 ps | +1.5 ps at SS, +9.9 ps at FF, no overflow | runs/flow_05_cts.rst | met before extraction |
| setup and hold after routing, SS and FF, both modes | 0 ps | not run | | open |
| starting utilization | 46% | 45.6% (199.8 um square core) | runs/flow_03_ci_flow.rst | met |
| flops behind a functional gate | 85% | 97.0% (6,385 of 6,585) | scripts/targets/gated_flops.py, e320676 | met at synthesis |
| SLVT share of cells | 28% | 6.8% at placement | scripts/targets/slvt_share.py, runs/flow_03_ci_flow.rst | met at placement |
| clock skew | 80 ps | 184 ps at SS over registers and macro clock pins (registers alone 54 ps) | runs/flow_05_cts.rst | open |
| idle power against full-load cell power | 15% | not measured | | open |
| static IR drop per rail | 2% | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |
| no output unknown after reset (four-state simulation) | none | 0 of 840 output samples unknown | scripts/targets/four_state.py, 025ab6f | met |

Open items that the sign-off command will judge stand in `signoff/pending`. The locked throughput and latency goals
were written for 4 lanes; at 3 lanes the specification allows 8 cycles per cluster and 27 cycles of latency.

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

This runs the model's unit tests, `signoff run signoff/pi0_rejector.toml --only lock,design,bench,mutants`, the flow
from synthesis through global placement with its own checks, `signoff run --early` on the placed database and the
floorplan and scan settings check. `.ci/run` installs what it needs and calls it.

## Building

    make synth floorplan place    # the flow through detailed placement, in build/flow
    make targets                  # the project's own target checks on build/flow
    python3 -m model.generate --out tests/cases --lanes 3    # regenerate the vectors
