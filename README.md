# pi0_rejector

The pi0 rejector is the cluster-shape filter of the Haramosh-L1T calorimeter Level-1 trigger ASIC. It takes 5x5
crystal clusters, normalizes each window, fits it against 24 shower templates held in SRAM, and flags a cluster as a
merged pi0 when the best single-shower fit is worse than a programmable multiple of the best two-photon fit. The block
is hardened flat in ASAP7 at 1.06 GHz (943 ps) with three hypothesis lanes and 14 single-port SRAMs.

![routed layout](runs/routed.png)

| release | sources | records | run | state |
|---|---|---|---|---|
| 1.0 | 0ffcfe2 | cc991be | run 14 (`runs/flow_14_release.rst`) | base and second revision signed off |
| 1.1 | 3352870 | the commit that adds `runs/flow_17_nolock.rst` | runs 16 and 17 (`runs/flow_16_release.rst`, `runs/flow_17_nolock.rst`) | base, ECO B and ECO A signed off from one `make signoff` beside the locked limits (run 16) and one without them (run 17), with the same figures; release runs passed in both |
| 1.2 | fd20458 | the commit that adds `runs/flow_22_release.rst` | runs 21 and 22 (`runs/flow_21_4lane_clone.rst`, `runs/flow_22_release.rst`) | four-lane derivative `pi0_rejector_4lane` signed off from `make signoff-4lane` in two clean clones beside the locked limits, the same bytes in both; the three-lane block as in 1.1, rebuilt at dd19a0b to the same bytes and signed off again |

Release 1.2 adds the four-lane derivative `pi0_rejector_4lane` (section Four-lane derivative) beside release 1.1's
three-lane block, which it carries unchanged: release 1.1's ECO revision `pi0_rejector-eco_a` stays the three-lane
block to integrate. Release 1.0 stays as it was released. Its records are in commit cc991be: ECO A's figures in `runs/signoff.csv` as of that commit,
written by the run's `--record`, and the notes. One `make signoff` in a clean checkout of 0ffcfe2, with an empty build folder, rebuilt
the base from synthesis to GDS, applied the timing ECO and both functional ECOs on the routed database, ran the
recorded sign-off run of each revision and every project script on it, and wrote the hand-off views of both
revisions; it ended with status 0 after 192.6 min (run 14). Both revisions are signed off:

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

`signoff run --release` on each configuration, made on run 14's results one at a time, gave `SIGNOFF PASS` with 29
passed for each.

Release 1.1 keeps the frozen clock tree's wires through both ECOs and routes each ECO in one attempt. Run 15
held the clock wires, but its ECO B failed sign-off on three corner-spacing violations at clock wires outside the
area that the route stage checked, and ECO A's route left one marker against a held clock leaf. Run 16 traced that
marker to the ECO's placement: a new cell sat under the leaf's M2 wire, and 16 of ECO A's 186 new cells lay under
clock shapes. From 3352870 the cells that an ECO places keep one site clear of the clock wires' M1 and M2 shapes
(`flow/eco_clock_clearance.tcl`). Run 16, one `make signoff` in a clean clone of 3352870 beside the locked limits,
ended with status 0 after 212 min. It rebuilt the base (the same bytes as 98d4c8c built in that session) and signed
off all three configurations, lock passed inside each run:

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each ECO routed in one attempt with one check round. ECO A changes no clock net's wire; ECO B changes only
`clknet_4_12__leaf_clk_always`, which keeps its 41 shapes and gains a 16-shape branch to the new flop. Register skew
at SS is 59.5 ps (base), 59.7 ps (ECO B) and 59.7 ps (both ECOs). `signoff run --release` on run 16's results
gave `SIGNOFF PASS` for each configuration (29 passed for the base, 30 for each revision).

Run 17 made the same call in a clean clone of 3352870 with no locked limits beside it, as a new user would. It ended
with status 0 after 236 min, every project script passed, and each sign-off run gave every verdict of run 16's but
lock, which is not applicable there; its release runs passed too (28 passed for the base, 29 for each revision):

    SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its recorded figures equal run 16's in every row of `runs/signoff.csv`. Its base and ECO B equal run 16's byte for
byte (the GDS but for time stamps, the SPEF but for its date), and so does the base that release 1.0's sources
(0ffcfe2) built again in the same session; release 1.0's own files are gone with the machine that built them. Its
ECO A has run 16's netlist, wires and GDS, but its database and SPEF hold 34 filler cells in another order: the
ECO's edit list took its removals in an order that followed Python's string hashing. From commit 39ba242 that order
is sorted, and `make eco-patch-order-test` checks it (`runs/flow_17_nolock.rst`). Run 22 (`runs/flow_22_release.rst`)
built ECO A twice from release 1.1's ECO B with the sorted order: the two builds are the same bytes, and each has run
16's netlist, wires and GDS, with its fillers in the sorted order; `signoff run --release` on it passed (30 passed,
its figures equal to release 1.1's ECO A rows). `make signoff` runs the order test on both ECOs from commit 1b26276.

The pending list (`signoff/pending`) is empty. The RTL is frozen (sources of commit 025ab6f), the outline is fixed
at a 199.80 um square core in a 201.96 um die, and the netlist is frozen at the routed base (run 09, repeated
exactly by runs 11, 13, 14 and 15). The timing ECO found nothing to repair, so the signed base is the routed base.
ECO B (ready at 6 free FIFO entries and a sticky high-water flag) and then ECO A (the wider separation wins an exact
two-photon tie) were built on the routed database (plan, section Engineering change orders); the delivered second
revision, `pi0_rejector-eco_a`, carries both.

Figures below are release 1.1's, from runs 16 and 17 at 3352870, which gave the same figures, but where a row gives
its figure as run 14's (release 1.0, 0ffcfe2). The base's figures are the same in runs 09, 14, 15, 16 and 17.
`runs/signoff.csv` holds the recorded runs of run 16, which run 17 wrote again unchanged: the base's rows equal
run 14's, and the revisions' rows differ from run 14's only in slack, power and wire length.

| target | limit | base | second revision (ECO B and ECO A) | run | state |
|---|---|---|---|---|---|
| function: bench runs | all pass | 12 of 12 BENCH PASS | 12 of 12 BENCH PASS on the patched bench | signoff `bench` | met |
| gate-level simulation, synthesized and final netlists | all pass | 24 of 24 (12 runs from random starts and all ones) | 24 of 24 | signoff `gatesim` | met |
| line and branch coverage | 90% | 100% and 100% (529 lines, 224 branches) | 100% and 100% (534 lines, 226 branches) | signoff `coverage` | met |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 (default draw); survivors listed in doc/verification.rst, the two power-only ones caught by `clock_gating.py` | 29 of 30 and 18 of 20, the same survivors | signoff `mutants` | met, survivors listed |
| equivalence, final netlist against synthesized and RTL | proved | equiv 6 of 6; rtl 7 of 7, 3 of 21,277 points on random cycles | equiv 6 of 6; rtl 7 of 7 against the patched RTL, 3 of 21,280 points on random cycles | signoff `equiv`, `rtl` | met, 3 points on random cycles |
| crossings on the final netlist | every crossing listed and built | 8 of 8 | 8 of 8 | signoff `crossings` | met |
| cells at synthesis | about 50,000 | 64,818 at `LANES` = 3 (ceiling 100,000) | 64,923 | signoff `size`, runs/lanes.rst | nearest of 3 to 5 lanes |
| cycles per cluster | 8.0 | 8 | 8 | bench `workload` | met |
| latency, port register to decision register | 27 | 26 | 26 | bench `workload` | met |
| setup, SS, `func` at 943 ps, extracted | 0 ps | +41.5 ps | +23.9 ps (run 16; +23.7 ps in run 14) | signoff `slack` | met |
| ECO A's compare and select, one cycle at 943 ps, SS | 0 ps | +95.1 ps (ECO B, base rule) | +69.3 ps at `u_min_tree.best_q` | one-off report in runs/flow_14_release.rst | met |
| hold, FF, both modes, extracted | 0 ps | +9.9 ps (`func`), +11.2 ps (`shift`) | +8.1 ps (`func`), +11.2 ps (`shift`) (run 16; +7.9 and +11.6 ps in run 14) | signoff `slack` | met |
| slew, capacitance, fanout | Liberty's | worst slew 299 ps against 320 ps; every port buffered | worst slew 299 ps | signoff `electrical` | met |
| cells added and moved by each ECO | at most 300 | | ECO B 30 added, 0 moved; ECO A 186 added, 0 moved | scripts/eco_check.py, signoff `frozen` | met |
| macros, pins, grid, clock tree cells frozen by each ECO | unchanged | | unchanged (14 macros, 470 pins, 100,441 grid shapes, 510 clock tree cells) | scripts/eco_check.py, signoff `frozen` | met |
| starting utilization | 46% | 45.6% (199.80 um square core) | 45.6% | scripts/targets/utilization.py | met |
| die area, fixed at RTL freeze | 40,787 to 40,788 um2 | 40,788 um2 (201.96 um square) | 40,788 um2 | signoff `goals` | met |
| flops behind a functional gate | 85% | 97.0% (6,385 of 6,585) | 96.9% (6,385 of 6,586) | scripts/targets/gated_flops.py | met |
| clock gates closed and macros off when idle | every gate and macro | all 12 runs pass | all 12 runs pass | scripts/targets/clock_gating.py | met |
| SLVT share of cells | at most 28% | 5.7% of 72,007 cells | 5.7% of 72,178 cells | scripts/targets/slvt_share.py on the final database | met |
| clock skew over registers | 80 ps | 59.5 ps at SS, 54.2 ps at FF (extracted); macros lead their input registers by 40 to 74 ps, inside the 30 to 130 ps window | 59.7 ps at SS, 54.3 ps at FF; macros lead by 41 to 75 ps (run 16, clock wires as the base's; 58.7 and 53.4 ps in run 14, whose ECO routes rewired 23 to 25 clock nets) | scripts/targets/clock_skew.tcl on 6_final.spef | met |
| idle power against full-load cell power | at most 15% | 3.1% (0.826 mW idle, 26.92 mW at full load, macros aside) | 3.1% (0.828 mW idle, 26.99 mW) | scripts/targets/idle_power.py on two signoff `power` runs | met |
| static IR drop per rail | 2% | VDD 1.76% (12.4 mV), VSS 1.75% (12.2 mV), at 85.7 mW of which 58.8 mW in the macros | VDD 1.76%, VSS 1.75%, at 85.77 mW | signoff `ir`, fed at the bump points of the plan | met |
| routing, DRC, LVS | clean | no router marker; DRC clean on 89 of 441 windows and the grid clean over the whole die (`make grid-drc`); LVS 7 of 7 | no router marker; DRC clean on 89 of 441 windows; LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | met |
| scan chains shift through the final netlist | 16 chains | 16 of 16, 411 and 412 flops | 16 of 16, 411 and 412 flops, the new flag in chain 5 | scripts/targets/scan_shift.py on 6_final.v | met |
| no output unknown after reset (four-state simulation) | none | 0 unknown | 0 unknown | scripts/targets/four_state.py | met |

The verdicts and items of the sign-off runs are in `runs/signoff.rst`, and their figures in `runs/signoff.csv`.
ECO B's worst setup path ends at its new flag (`clu_valid` through 12 cells); in the second revision the register
port's read path and that path are within 0.1 ps of each other.

Closed:
- Release 1.0: the base and the second revision signed off from one `make signoff` on a clean checkout (run 14),
  every project script passing on base, ECO B and ECO A, and the views of both revisions written.
- Why the ECO routes rewired the clock tree and why ECO B's first attempt stopped at DRT-1231 (run 15's record):
  the router reports markers at the tree's non-default-rule nets against the rails on wires that its own checker
  passes, rips those nets up, and the rework tore up `net9548`, whose pins had no access points. The ECO route now
  holds every clock wire, and ECO B routed in one attempt with every clock net unchanged but the new flop's branch.
- Each revision's sign-off runs from the checkout's root with `revision.json` of its patched sources, so lock is
  judged inside the run (passed in run 15's base and ECO B runs); the separate lock runs are gone. The timing ECO is
  redone only when its inputs' content changes, so the views target no longer repeats it.
- Every cell of the layout pictures is attributed to its unit: `runs/placed.png` and `runs/routed_units.png`
  (run 15's base, the same as run 16's), and `runs/flow_16_routed_units_eco_a.png` (run 16's revision with both
  ECOs).
- Release 1.1 (sources 3352870): `make signoff` from a clean checkout ended with status 0 and signed off the base and
  both revisions beside the locked limits (run 16, lock passed inside each run) and without them (run 17, lock not
  applicable), with the same figures; `signoff run --release` passed on each configuration in both (29 and 30
  passed beside the limits, 28 and 29 without).
  Its base equals byte for byte what release 1.0's sources build (run 17: netlist, database, SPEF but for its date,
  GDS but for its time stamps).
- Release 1.2 carries the three-lane block unchanged: run 22 rebuilt its base in a clean clone of dd19a0b, with the
  derivative's grid and scan changes in the scripts, to release 1.1's bytes after detailed routing (netlists,
  databases, SPEF but for its date, GDS but for its time stamps) and signed it off again beside the locked limits
  (28 passed, `make signoff-base` status 0, `runs/signoff.csv` unchanged).
- The ECOs keep the frozen clock tree's wires and route in one attempt each (run 16): the route holds every clock wire,
  the placed cells keep clear of the clock wires' M1 and M2 shapes, and `scripts/eco_check.py` compares every clock
  net shape by shape; the retry on FLW-0938 stays as a logged guard and was not used.

Open:
- Release 1.1's own ECO A database and SPEF are not what the current scripts build: with the edit list sorted
  (39ba242), ECO A is the same bytes from build to build (run 22, two builds from release 1.1's ECO B), with run
  16's netlist, wires and GDS but its fillers in another order than run 16's. ECO B's sorted edit list holds run
  16's lines in another order, and ECO B has not been rebuilt with it; `make signoff` as a whole has not been run
  since the order test and the route lock were added to it (1b26276, 4fc8f75).
- The route stage's check leaves out markers within 50 nm of a tile's edge, where the checker cuts wires; sign-off's
  routing check covers the whole die.
- With the clock wires held, the router's first pass reports end-of-line markers between signal wires and held clock
  wires across the die (67 in ECO B), which the base's route did not have, and routes those signal nets again: 49 of
  ECO B's 230 changed nets keep their pins and were neither released nor checked again, and lie a median 23 um and up
  to 143 um from the nearest added cell (`scripts/eco_net_groups.py`), and each ECO
  needs a check round for the corner-spacing markers that such moves leave at clock wires. Each ECO route with a
  round takes about 40 min (two whole-die router passes of 16 to 19 min and 27 GB each).
- The SRAM timing and power rest on a typical-only view; the views and corners that rest on it are listed in
  `doc/integration.rst` (section Estimates resting on the SRAM model).
- DRC runs the deck on 89 of 441 windows, and 53,864 markers (base) in 16 rules that stock blocks also break are not
  judged by the sign-off. ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cell pins.
- `.ci/run` passed on 2b0ad60 in 10 min (clean clone, empty HOME), against the aim of 20, with the four-lane
  derivative's function checks beside the base's; earlier it passed on 4fc8f75 in 14 min (beside three builds),
  on 37198db in 15.1 min and on 3352870 in 12.3 min. Later commits change only records and documents.

## Four-lane derivative

`pi0_rejector_4lane` is a block of its own beside the released one: the delivered revision's function (ECO B and
ECO A) at the planned four lanes, six slots, one cluster every 6 cycles and 17 macros. Its RTL and testbench are this
checkout's with both ECO patches applied (`make sources-4lane`), `design_4lane.json` sets `PI0_LANES` = 4, and
`make BLOCK=pi0_rejector_4lane` runs each flow stage with `flow/config_4lane.mk`. Its RTL is frozen at the sources of
380594c and its outline is fixed, so its die area is a goal in its locked limits. `make signoff-4lane` builds it from
synthesis to GDS, applies the timing ECO, writes its views, signs it off with `--record` and `--release`, and runs
`make targets-4lane` and the whole-die grid check on the placed and the final database.

Release 1.2 is its release. Run 21 (`runs/flow_21_4lane_clone.rst`) called `make signoff-4lane` in a clean clone of
fd20458 beside the locked limits, and it ended with status 0 in 171.4 min: synthesis to GDS, a timing ECO that added
four hold buffers, views, the recorded sign-off with nothing pending, the release run, every project target and the
grid rules over the whole die. Run 22 (`runs/flow_22_release.rst`) made the same call in a clean clone of dd19a0b,
whose build inputs are fd20458's (between the two only records and documents changed), with the route lock shared
with two other builds: it ended with status 0, and its synthesized and final netlists, every stage's database, the
GDS (but for time stamps), the SPEF (but for its date), the SDC and all nine views equal run 21's, and its
`--record` left `runs/signoff.csv` unchanged. Later commits change only records, documents and the three-lane
block's `signoff` target. Its figures are the `pi0_rejector_4lane` rows of `runs/signoff.csv`. Run 19
(`runs/flow_19_4lane.rst`, 3c39be3) closed the grid and made the first closure pass, and run 20 (f5ef281) first
built the scan hold split.

    SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

![derivative, routed, cells by unit](runs/flow_22_4lane_routed_units.png)

Figures are runs 21 and 22's, which are the same.

| target | limit | derivative | run | state |
|---|---|---|---|---|
| cells at synthesis | 100,000 planned, 150,000 at most | 79,641 (74,731 logic, 7,892 registers) | signoff `size` | met |
| die area | 49,017 to 49,018 um2 | 49,018 um2 (221.40 um square, 219.24 um core) | signoff `goals` | met |
| cycles per cluster | 6 | 6 | bench `workload` at four lanes | met |
| latency | 25 | 24 | bench `workload` | met |
| bench runs, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 12 of 12; 100% of lines and branches; 29 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` | met |
| starting utilization | 46% | 46.10% | scripts/targets/utilization.py | met |
| setup, SS, `func`, extracted | 0 ps | +39.0 ps | signoff `slack` | met |
| hold, FF, both modes | 0 ps | +10.5 ps (`func`), +10.8 ps (`shift`) | signoff `slack` | met |
| static IR drop per rail | 2% | VDD 1.09%, VSS 1.67% at 103.5 mW | signoff `ir` | met |
| clock skew over registers | 80 ps | 41.5 ps at SS, 35.3 ps at FF (extracted); macros lead by 31.9 to 77.5 ps at SS | scripts/targets/clock_skew.tcl | met |
| idle power against full load | 15% | 2.7% (0.875 mW idle, 32.19 mW at full load) | scripts/targets/idle_power.py | met |
| flops behind a functional gate | 85% | 97.4% (7,690 of 7,892) | scripts/targets/gated_flops.py | met |
| clock gates shut and macros off when idle | every gate and macro | 12 of 12 runs at four lanes | scripts/targets/clock_gating.py | met |
| SLVT share | 28% | 4.9% of 82,429 cells | scripts/targets/slvt_share.py | met |
| scan chains through the final netlist | 16 | 16 of 16, 493 flops each | scripts/targets/scan_shift.py | met |
| four-state reset | no unknown | 0 of 840 samples | scripts/targets/four_state.py | met |
| routing, DRC, LVS | clean | 0 markers; DRC clean on 106 of 529 windows; LVS 7 of 7 | signoff `routing`, `drc`, `lvs` | met |
| grid rules over the whole die | clean | 0 markers on the placed and the final database | `make BLOCK=pi0_rejector_4lane grid-drc` | met |
| hand-off views | written, SDC read back | GDS, LEF, netlist, SPEF, `func` and `shift` SDC, Liberty at SS, TT and FF | `make BLOCK=pi0_rejector_4lane views` | met |

Closed in runs 19 to 22:
- Grid rules over the whole die (DR-26): a via on a 4 nm overlap between FIFO slices 0 and 1 had its cuts outside
  its metal. `flow/grid_trim.tcl` removes any such via and the strap piece that it alone held, for any outline; the
  three-lane block's grid is unchanged byte for byte.
- Rail-end M5 stripes beside macros (DR-25) are in the derivative's grid: VDD drop 1.73% to 1.14% at the same
  clock buffer (run 19), VSS 1.68% to 1.67%.
- Hold buffers (DR-27): stitching the chains by clock leaf after the tree and repairing scan hops inside one gate to
  14 ps (`SCAN_HOLD_MARGIN`) cut them from 7,379 (run 19) to 2,285 (run 21), with hold at FF +10.5 ps after the
  timing ECO's four buffers.
- Timing ECO, views, the recorded sign-off with the die area, and the release run, on the derivative's own results,
  from one make target in a clean clone (run 21), twice to the same bytes (run 22): release 1.2.

Open on the derivative:
- The earliest macro leads its input registers by 31.9 ps at SS, 1.9 ps inside the 30 to 130 ps window.
- Lanes whole (DR-24, kept open): the second attempt sizes each lane's fence from its cells and leaves the
  normalizer its ground; lanes stay whole at the same slack after the tree and global route, for 2.8% more wire and
  59.0 ps of skew against 44.8, and the register file's own fence stops global placement (RSZ-2008). The derivative
  stays unfenced.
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
lock,design,bench,coverage,mutants` and the same function checks of the four-lane derivative (after its sources copy
and a check that its committed vectors are what the model makes), the flow from synthesis through detailed placement
with its own checks,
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

`make signoff-4lane` runs outside CI. Its detailed route takes about 48 min and 34 GB (run 19), so it must not run
beside the block's `make signoff`; two builds on the machine can share one lock file with
`ROUTE_LOCK=/var/cache/route.lock`, which every detailed route and sign-off run takes.

`make signoff` runs outside CI. In run 14 a whole call took 192.6 min on eight threads: the base to GDS 63 min
(detailed routing 38 min, 28 GB), each ECO about 40 to 60 min (each route attempt about 22 min, 27.6 GB), and each
revision's sign-off run with the project scripts about 20 min (about 20 GB). Each sign-off run goes beside the next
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
