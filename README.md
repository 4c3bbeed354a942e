# pi0_rejector

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters, normalizes each window, fits it against 24 shower templates held in SRAM, and flags a cluster as a
merged pi0 when the best single-shower fit is worse than a programmable multiple of the best two-photon fit. The block
is hardened flat in ASAP7 at 1.06 GHz (943 ps) with three hypothesis lanes and 14 single-port SRAMs, and two functional
ECOs (ECO B, then ECO A) are made on its routed database. A four-lane derivative with 17 SRAMs stands beside it
(section Four-lane derivative).

![routed layout](runs/routed.png)

| release | sources | records | run | state |
|---|---|---|---|---|
| 1.0 | 0ffcfe2 | cc991be | run 14 (`runs/flow_14_release.rst`) | base and second revision signed off |
| 1.1 | 3352870 | the commit that adds `runs/flow_17_nolock.rst` | runs 16 and 17 (`runs/flow_16_release.rst`, `runs/flow_17_nolock.rst`) | base, ECO B and ECO A signed off |
| 1.2 | fd20458 | the commit that adds `runs/flow_22_release.rst` | runs 21 and 22 (`runs/flow_21_4lane_clone.rst`, `runs/flow_22_release.rst`) | four-lane derivative added and signed off; the three-lane block as in 1.1 |
| 1.3 (derivative) | 643d7eb (layout from 124c4a8's netlist and ddab78c's tree settings, 7dc47b5's timing ECO) | f0df94f | run 24 (`runs/flow_24_4lane.rst`) | register port mended; the four-lane derivative signed off beside its limits, `--release` passed |
| 1.3 (three-lane) | 6381e04 (the base laid out from 124c4a8's netlist in run 23) | the commit that adds `runs/flow_25_release.rst` | runs 23 and 25 (`runs/flow_23_release.rst`, `runs/flow_25_release.rst`) | register port mended; base, ECO B and ECO A signed off beside the limits in one `make signoff`; release runs below |

Releases 1.0 to 1.2 carry two faults of the register port, which the sources from 124c4a8 mend (design review,
DR-30 and DR-31). At power-up, with the core's reset released before the register side's had acted, the core could
run a register access that nobody made, out of holding registers that were never loaded. A core reset inside a
read's acknowledge could reload the read-data holding register while the register side copied it. The layouts of
those releases are therefore not to be integrated. Release 1.3 lays both blocks out again from the mended RTL: the
three-lane block in runs 23 and 25, the derivative in run 24. Of the three-lane block, the revision to integrate is
ECO A's, which carries both ECOs.

## State

The sources at HEAD are the mended RTL. Run 23 built the three-lane base from a clean clone of 124c4a8, whose RTL
differs from HEAD's only in the form of one assertion (the synthesized netlist is the same bytes). Its ECO B stopped
there: three check rounds each left a new corner-spacing marker beside a clock wire. The router reported no marker
at such a corner, which the checker finds on a box of 10 um and not on one of 1.5 um, and freeing the clock net at a
marker did not help. From 6381e04 each check
round holds every clock wire and keeps each marker so far out with an obstruction while it routes
(`runs/flow_25_release.rst`). Run 25 is `make signoff` as one call at 6381e04 in run 23's clone, beside the locked
limits. It signed the same base database off again, built ECO B (one check round) and ECO A (none needed), signed both
off, and wrote the views of the base and of ECO A; every project script passed on each of the three. Then the release
runs were made from the same clone:

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The base's figures are run 25's, which equal run 23's: the database is the same bytes. The revision column gives ECO
A's, with ECO B's where they differ.

| target | limit | base (runs 23 and 25) | revision, ECO A (run 25) | run | state |
|---|---|---|---|---|---|
| function: bench runs | all pass | 12 of 12 BENCH PASS | 12 of 12 BENCH PASS | signoff `bench` | met |
| gate-level simulation, synthesized and final netlists | all pass | 24 of 24 (12 runs from three random starts and all ones) | 24 of 24 | signoff `gatesim` | met |
| power-up from random flops, both other release orders | every register at its reset value | 301 of 301 starts of each of two runs | 301 of 301 starts of each of two runs | scripts/targets/power_up.py | met |
| line and branch coverage | 90% | 100% and 100% (538 lines, 229 branches) | 100% and 100% (543 lines, 231 branches) | signoff `coverage` | met |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 18 of 20; survivors listed in doc/verification.rst | 29 of 30 and 18 of 20 | signoff `mutants` | met, survivors listed |
| equivalence, final netlist against synthesized and RTL | proved | equiv 6 of 6; rtl 7 of 7, 3 of 21,280 points on random cycles | equiv 6 of 6; rtl 7 of 7, 3 of 6,982 registers on random cycles | signoff `equiv`, `rtl` | met, 3 points on random cycles |
| crossings on the final netlist | every crossing listed and built | 9 of 9 items | 9 of 9 items | signoff `crossings` | met |
| cells at synthesis | about 50,000 | 65,310 at `LANES` = 3 (61,286 logic; ceiling 150,000) | 64,762 (60,736 logic); ECO B 65,105 (61,132) | signoff `size`, runs/lanes.rst | nearest of 3 to 5 lanes |
| cycles per cluster | 8.0 | 8 | 8 | bench `workload` | met |
| latency, port register to decision register | 27 | 26 | 26 | bench `workload` | met |
| setup, SS, `func` at 943 ps, extracted | 0 ps | +39.0 ps | +19.3 ps (ECO B +19.3 ps), `clu_valid` to the FIFO level | signoff `slack` | met |
| hold, FF, both modes, extracted | 0 ps | +7.8 ps (`func`), +8.0 ps (`shift`) | +7.8 ps (`func`), +8.1 ps (`shift`); ECO B +8.2 and +7.9 ps | signoff `slack` | met |
| slew, capacitance, fanout | Liberty's | worst slew 270 ps against 320 ps; every port buffered | worst slew 270 ps against 320 ps | signoff `electrical` | met |
| starting utilization | 46% | 45.62% (199.80 um square core) | the base's floorplan | scripts/targets/utilization.py | met |
| die area, fixed at RTL freeze | 40,787 to 40,788 um2 | 40,788 um2 (201.96 um square) | 40,788 um2, outline frozen | signoff `goals` | met |
| flops behind a functional gate | 85% | 96.9% (6,385 of 6,586) | 96.9% (6,385 of 6,587) | scripts/targets/gated_flops.py | met |
| clock gates closed and macros off when idle | every gate and macro | all 12 runs pass | all 12 runs pass | scripts/targets/clock_gating.py | met |
| SLVT share of cells | at most 28% | 4.7% of 72,741 cells | 4.8% of 72,922 cells | scripts/targets/slvt_share.py | met |
| clock skew over registers | 80 ps | 39.5 ps at SS, 35.2 ps at FF (extracted); macros lead their input registers by 43.4 to 75.7 ps at SS and 36.8 to 53.3 ps at FF, inside the 30 to 130 ps window | 39.5 ps at SS, 34.7 ps at FF (ECO B 35.1 ps); macros lead by 43.5 to 75.9 ps at SS and 36.9 to 53.4 ps at FF | scripts/targets/clock_skew.tcl on 6_final.spef | met |
| idle power against full-load cell power | at most 15% | 3.0% (0.805 mW idle, 27.03 mW at full load, macros aside) | 3.0% (0.808 mW idle, 27.1 mW at full load) | scripts/targets/idle_power.py | met |
| static IR drop per rail | 2% | VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV), at 85.8 mW of which 58.8 mW in the macros | VDD 1.58%, VSS 1.60%, at 85.9 mW | signoff `ir`, fed at the bump points of the plan | met |
| routing, DRC, LVS | clean | no router marker; DRC clean on 89 of 441 windows and the grid clean over the whole die (`make grid-drc`); LVS 7 of 7 | no router marker; DRC clean on 89 of 441 windows; LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | met |
| scan chains shift through the final netlist | 16 chains | 16 of 16, 411 and 412 flops | 16 of 16, 411 and 412 flops | scripts/targets/scan_shift.py on 6_final.v | met |
| no output unknown after reset (four-state simulation) | none | 0 of 840 samples | 0 of 840 samples | scripts/targets/four_state.py | met |

The timing ECO found nothing to repair, so the signed base is the routed base. The base's worst setup path ends at the
register port's read-data holding register, whose load waits for a read; the revisions' ends at the FIFO level, which
ECO B's ready threshold lengthens. The verdicts and items of the sign-off runs are in `runs/signoff.rst`, and their
figures in `runs/signoff.csv`.

Closed:
- The register port's faults (DR-30, DR-31) are mended in the RTL, with tests that fail on the old RTL: the power-up
  starts of `reset_reg` and `reset_core` with every register read against its reset value, run from random flops by
  `scripts/targets/power_up.py` (seed 44 fails the ungated request), and the core reset in each of 48 cycles across a
  read's acknowledge, with `reg_port`'s assertion on `read_hold_q`, which fails on the old acknowledge in every start.
- The specification's open points: the entry edge, `rp_rdata` and `dec_data` around a reset, the access bound, the
  core-reset flag's dropped reads, and the latency figure, in the interface specification and the design plan.
- Release 1.3's three-lane block: the base, ECO B and ECO A laid out from the mended RTL and signed off beside the
  locked limits in one `make signoff` (run 25), with the views of the base and of ECO A.
- The four-lane derivative of release 1.3 is signed off (section Four-lane derivative).

Open:
- `make signoff-4lane` has not been run as one call at this commit: run 24 went on from its own placed database after
  the tree settings changed, and from its routed database after the timing ECO's guard was added; its `targets-4lane`
  failed two checks that could not run (643d7eb mends both), which were then run alone and passed.
- Run 25's clone was run 23's, brought forward with the RTL files' dates kept so that no stage of the base ran again;
  the base was not rebuilt from an empty build folder at 6381e04. ECO B's route stopped once at a pin without access
  point (DRT-1231) and routed at the second attempt, as in run 23.
- The mutation draw changed with the mend, and mutant 0 (a register access acknowledged one cycle late) survives in
  the base, for the reason given in `doc/verification.rst`; the counts stay above the bars.
- The SRAM timing and power rest on a typical-only view; the views and corners that rest on it are listed in
  `doc/integration.rst` (section Estimates resting on the SRAM model).
- DRC runs the deck on 89 of 441 windows, and 53,102 markers (base; 53,191 in ECO A) in 16 rules that stock blocks also
  break are not judged by the sign-off. ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cell pins.
- The revisions' hold slack at FF is +7.8 ps, and their setup slack +19.3 ps, against +23.3 ps in release 1.1.
- `.ci/run` passed on 83cff08 in 19.8 min and on 2539c8b in 18.2 min (clean clone, empty HOME) with nothing beside
  it, against the aim of 20, and on 5d9ac36 in 21.1 min beside run 25; on 6381e04 it failed the unit test of the clock
  check's repair list, which 5d9ac36 mends. Commits after 2539c8b change only documents and the ECO B patch's text.

## Four-lane derivative

`pi0_rejector_4lane` is a block of its own beside the three-lane one: the delivered revision's function (ECO B and
ECO A) at the planned four lanes, six slots, one cluster every 6 cycles and 17 macros. Its RTL and testbench are this
checkout's with both ECO patches applied (`make sources-4lane`), `design_4lane.json` sets `PI0_LANES` = 4, and
`make BLOCK=pi0_rejector_4lane` runs each flow stage with `flow/config_4lane.mk`. Its outline is fixed, so its die
area is a goal in its locked limits. `make signoff-4lane` builds it from synthesis to GDS, applies the timing ECO,
writes its views, signs it off with `--record` and `--release`, and runs `make targets-4lane` and the whole-die grid
check on the placed and the final database.

Release 1.3's derivative carries the mended register port. Run 24 (`runs/flow_24_4lane.rst`) built it from a clean
clone of 124c4a8 with the route lock shared with run 23. Its first clock tree failed the project's skew check (86.2 ps
at SS against 80, and the lane macros 20 to 29 ps ahead of their registers at FF against the window's 30), so from
ddab78c the derivative's tree is built without obstruction awareness and with ICGx8DC macro clock copies (design
plan, section Four-lane derivative, Clock tree). Its timing ECO added one hold buffer, and its route stopped twice at
a pin without access point; from 7dc47b5 the stage routes again with those pins' nets, and it routed at the third
attempt with no marker. Signed off beside its locked limits, die area included, with the testbench and scripts of
54d482f:

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

![derivative, routed, cells by unit](runs/flow_24_4lane_routed_units.png)

Figures are run 24's.

| target | limit | derivative | run | state |
|---|---|---|---|---|
| cells at synthesis | 100,000 planned, 150,000 at most | 79,646 (74,746 logic) | signoff `size` | met |
| die area | 49,017 to 49,018 um2 | 49,018 um2 (221.40 um square, 219.24 um core) | signoff `goals` | met |
| cycles per cluster | 6 | 6 | bench `workload` at four lanes | met |
| latency | 25 | 24 | bench `workload` | met |
| bench runs, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 12 of 12; 100% of 552 lines and 236 branches; 29 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` | met |
| power-up from random flops | every register at its reset value | 301 of 301 starts of each of two runs | scripts/targets/power_up.py | met |
| starting utilization | 46% | 46.08% | scripts/targets/utilization.py | met |
| setup, SS, `func`, extracted | 0 ps | +39.0 ps | signoff `slack` | met |
| hold, FF, both modes | 0 ps | +5.8 ps (`func`), +5.2 ps (`shift`) | signoff `slack` | met |
| static IR drop per rail | 2% | VDD 1.07%, VSS 1.67% at 103.3 mW | signoff `ir` | met |
| clock skew over registers | 80 ps | 47.1 ps at SS, 40.0 ps at FF (extracted); macros lead by 81.7 to 101.8 ps at SS and 46.6 to 67.5 ps at FF | scripts/targets/clock_skew.tcl | met |
| idle power against full load | 15% | 2.6% (0.844 mW idle, 32.02 mW at full load) | scripts/targets/idle_power.py | met |
| flops behind a functional gate | 85% | 97.4% (7,690 of 7,893) | scripts/targets/gated_flops.py | met |
| clock gates shut and macros off when idle | every gate and macro | 12 of 12 runs at four lanes | scripts/targets/clock_gating.py | met |
| SLVT share | 28% | 5.6% of 82,183 cells | scripts/targets/slvt_share.py | met |
| scan chains through the final netlist | 16 | 16 of 16, 493 and 494 flops | scripts/targets/scan_shift.py | met |
| four-state reset | no unknown | 0 of 840 samples | scripts/targets/four_state.py | met |
| routing, DRC, LVS | clean | 0 markers; DRC clean on 106 of 529 windows; LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | met |
| grid rules over the whole die | clean | 0 markers on the placed and the final database | `make BLOCK=pi0_rejector_4lane grid-drc` | met |
| hand-off views | written, SDC read back | GDS, LEF, netlist, SPEF, `func` and `shift` SDC, Liberty at SS, TT and FF | `make BLOCK=pi0_rejector_4lane views` | met |

Open on the derivative:
- The hold slack at FF is +5.2 ps (`shift`) and +5.8 ps (`func`), against +10.5 ps in release 1.2; the timing ECO
  repaired to a 5 ps margin.
- The macros lead their registers by up to 101.8 ps at SS, 28 ps inside the window's upper edge of 130 ps.
- Lanes whole (DR-24, kept open): the derivative stays unfenced (two fence attempts, design plan).
- As for the block, DRC runs the deck on a sample of windows (106 of 529), and the SRAM's timing and power rest on
  its typical-only view.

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
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3.11 or later (the vectors
regenerate the same under 3.11.7 and 3.13.5). Only `SIGNOFF PASS` from
`signoff run signoff/pi0_rejector.toml` is sign-off.

## Test command

    make ci

This runs the model's and the target scripts' unit tests, `signoff run signoff/pi0_rejector.toml --only
lock,design,bench,coverage,mutants`, the same function checks of the four-lane derivative (after its sources copy
and a check that its committed vectors are what the model makes), the power-up runs from all ones and 100 random
starts (`scripts/targets/power_up.py`), the flow from synthesis through detailed placement with its own checks,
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
    make eco-patch-order-test FUNCTIONAL_VARIANT=eco_a    # a built ECO's edit list is the same under two hash seeds
    make record                               # the base's sign-off run again, recording its figures
    make views views-eco-a                    # GDS, netlist, SPEF, SDC per mode, LEF and Liberty per corner
    make targets                              # the project's own target checks on the latest stage
    python3 -m model.generate --out tests/cases --lanes 3    # regenerate the vectors
    make BLOCK=pi0_rejector_4lane synth floorplan place cts groute route finish    # the four-lane derivative
    make signoff-4lane                        # the derivative from synthesis to its release run, views and checks
    make vectors-4lane targets-4lane          # its vectors, and the project's targets on its final database
    make record-4lane release-4lane           # its recorded sign-off run and its release run on the ECO results
    make BLOCK=pi0_rejector_4lane grid-drc GRID_DB=FILE.odb    # the grid rules over the whole die of any stage

`make signoff-4lane` runs outside CI. Its detailed route takes about 44 min and 33 GB (run 24), so it must not run
beside the block's `make signoff`; two builds on the machine can share one lock file with
`ROUTE_LOCK=/var/cache/route.lock`, which every detailed route and sign-off run takes.

`make signoff` runs outside CI. In run 14 a whole call took 192.6 min on eight threads: the base to GDS 63 min
(detailed routing 38 min, 28 GB; 40 min in run 23), each ECO about 40 to 60 min (each route attempt about 22 min,
27.6 GB), and each revision's sign-off run with the project scripts about 20 min (about 20 GB; the base's took 13
min in run 23). In run 25, on a built base, it took 224.9 min: ECO B's two route attempts and one check round about
25 min each, ECO A's route 24 min; ECO B's first route waited for the base's sign-off run, which held the route
lock. Each sign-off run goes beside the next
ECO build and takes the route lock (`build/route.lock`) that the ECO routes take, so a detailed route never runs
beside one; no two sign-off runs go at once, since each writes `runs/signoff.csv`. The machine has 47 GB: start no
other heavy job beside `make signoff`.

The release runs are made on `make signoff`'s results, one at a time, from the checkout's root:

    signoff run signoff/pi0_rejector.toml -D results=build/flow/results/asap7/pi0_rejector/eco --release
    signoff run signoff/pi0_rejector_eco_b.toml --release -D results=build/flow/results/asap7/pi0_rejector/eco_b \
        -D start=build/flow/results/asap7/pi0_rejector/eco -D sources=build/flow/sources/eco_b
    signoff run signoff/pi0_rejector_eco_a.toml --release -D results=build/flow/results/asap7/pi0_rejector/eco_a \
        -D start=build/flow/results/asap7/pi0_rejector/eco_b -D sources=build/flow/sources/eco_a

A revision's configuration reads `revision.json` in its patched sources copy, which `make signoff-eco-b` (or `-a`)
writes with `scripts/revision_design.py`: the copy's RTL, testbench and vector sets, named from the root.
