Flow run 14: release 1.0, one make signoff from a clean checkout of 0ffcfe2
===========================================================================

Run 14 is one call of ``make signoff`` in a clone of 0ffcfe2, with ``build/`` a link to an empty folder under
/var/cache, eight threads throughout and nothing else on the machine. It rebuilt the base from synthesis to GDS,
applied the timing ECO, built ECO B and then ECO A on the routed database, ran the recorded sign-off run of each
revision with the project's scripts, and wrote the hand-off views of the base and of the revision that carries both
ECOs. The call started at 03:09 and ended at 06:21 with ``signoff: make signoff ended with status 0`` after
192.6 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - base, synthesis to placement
     - 03:09 to 03:17
     - 64,818 cells at synthesis, as in runs 09, 11 and 13
   * - base, clock tree and global route
     - 03:17 to 03:30
     -
   * - base, detailed route, fill, extraction, GDS
     - 03:30 to 04:12
     - 0 router markers after the router's passes (14,649, 1,559, 789, 28, 0 violations)
   * - timing ECO
     - 04:12 to 04:13
     - nothing to repair, the base stands unchanged
   * - ECO B (patch, synthesis, placement, route, checks)
     - 04:14 to 05:14
     - the route's first attempt stopped at DRT-1231 on net9548 as in runs 12 and 13 (FLW-0938, 88 nets released);
       the second attempt released 118 nets and routed 235 in 1289 s with 0 markers
   * - base sign-off run with ``--record``, then the project's scripts
     - 04:13 to 04:26, scripts to 04:34; ECO B's route waited for the route lock until 04:26
     - ``SIGNOFF PASS pi0_rejector: 28 passed``
   * - ECO A (patch, synthesis, placement, route, checks)
     - 05:14 to 05:54; its route waited for the route lock until 05:26
     - the route's first attempt routed 566 nets (140 of them released) in 1323 s with 0 markers
   * - ECO B sign-off run with ``--record``, then the project's scripts
     - 05:14 to 05:26, scripts to 05:34
     - ``SIGNOFF PASS pi0_rejector-eco_b: 28 passed``
   * - ECO A sign-off run with ``--record``, then the project's scripts
     - 05:54 to 06:07, scripts to 06:16
     - ``SIGNOFF PASS pi0_rejector-eco_a: 28 passed``
   * - views of the base and of ECO A
     - 05:54 to 06:21
     - every view written, both modes' SDC read back on their own without a warning

The times are those of the logs in the clean checkout's build folder. The base's views target depends on the
timing ECO, which make runs again each time: from 05:54 to 06:08 it copied the base's results into the timing ECO's
folder again and found nothing to repair, so the signed base's files came out byte for byte the same (``cmp`` of
``6_final.odb``, ``.spef``, ``.v`` and ``.gds`` against the base's). No step read that folder in those minutes, but
the repeat costs 14 min and rewrites a folder that a sign-off run may read; it is listed as a weakness below.

Verdicts
--------

Each revision's sign-off run, from the make call::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The revisions' runs read their configuration from a copy of the sources in the build folder, where no lock is beside
them, so lock is not applicable there; the make target runs the lock check of each revision's configuration from
the checkout on its own, and both gave ``SIGNOFF PARTIAL ... 1 passed`` (lock passed, the rest left out by
``--only``).

The project's scripts on each revision, from the same call:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - ECO B
     - ECO A (both ECOs)
   * - ``idle_power.py``
     - 3.1%, pass
     - 3.1%, pass
     - 3.1%, pass
   * - ``clock_skew.tcl``, clk_core at SS and FF
     - 59.5 and 54.2 ps, pass
     - 57.8 and 52.6 ps, pass
     - 58.7 and 53.4 ps, pass
   * - ``clock_skew.tcl``, macro lead at SS and FF
     - 49.3 to 73.7 and 40.4 to 57.8 ps, pass
     - 49.5 to 73.9 and 40.6 to 57.9 ps, pass
     - 49.4 to 73.8 and 40.6 to 57.8 ps, pass
   * - ``scan_shift.py``
     - 16 of 16 chains, pass
     - 16 of 16 chains, pass
     - 16 of 16 chains, pass
   * - ``four_state.py``
     - 0 of 840 samples, pass
     - 0 of 840 samples, pass
     - 0 of 840 samples, pass
   * - ``clock_gating.py``
     - 12 of 12 runs, pass
     - 12 of 12 runs, pass
     - 12 of 12 runs, pass
   * - ``gated_flops.py``
     - 6,385 of 6,585, 97.0%, pass
     - 6,385 of 6,586, 96.9%, pass
     - 6,385 of 6,586, 96.9%, pass
   * - ``slvt_share.py``
     - 5.7%, pass
     - 5.7%, pass
     - 5.7%, pass
   * - ``utilization.py``
     - 45.60%, pass
     - 45.58%, pass
     - 45.60%, pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO B
     - ECO A (both ECOs)
   * - setup, SS, ``func``
     - +41.5 ps
     - +23.7 ps (``clu_valid`` to the new flag)
     - +23.7 ps (register port read path)
   * - hold, FF, ``func`` and ``shift``
     - +9.9 and +11.2 ps
     - +7.9 and +12.4 ps
     - +7.9 and +11.6 ps
   * - power on the workload's steady stretch
     - 85.70 mW
     - 85.70 mW
     - 85.77 mW
   * - static drop, VDD and VSS
     - 1.76% and 1.75%
     - 1.76% and 1.75%
     - 1.76% and 1.75%
   * - signal wire
     - 452,585 um
     - 453,082 um
     - 453,813 um
   * - cells at synthesis
     - 64,818
     - 64,914
     - 64,923
   * - cells added, removed, moved against the revision's start (``eco_check.py``)
     -
     - 30, 19, 0
     - 186, 26, 0
   * - nets with other wires than at the start (of them clock nets)
     -
     - 237 (25)
     - 403 (23)
   * - equivalence of the routed database to the patched netlist (``eco_patch.py``)
     -
     - 7,725 endpoints, pass
     - 7,725 endpoints, pass
   * - DRC markers in the 16 stock rules, not judged
     - 53,864
     - 53,890
     - 53,958

The base's and ECO B's recorded figures equal those already in ``runs/signoff.csv`` (runs 09 and 13), so their rows
did not change. ECO A's rows were recorded for the first time with the detailed router's ECO route: setup
+23.7 ps (was +21.5 ps with the held route of run 10), hold +7.9 ps (was +7.4 ps), 85.77 mW, 453,813 um.

Worst paths
-----------

From ``flow/worst_paths.tcl`` on each revision's final database with its extracted wires (``final_paths_slow.txt``
and ``final_paths_fast.txt`` of the make call):

.. list-table::
   :header-rows: 1

   * - revision
     - path
     - slack
     - from, to
     - what dominates
   * - base
     - setup 1, 2, 3 at SS
     - +41.5, +43.3, +45.3 ps
     - ``u_reg_port.access_address[0]`` to ``u_reg_port.read_hold_q[1]``, ``[2]``, ``[4]``
     - the register port's read multiplexer, 17 cells, 828 ps of data path (cells 775 ps, wires 53 ps); no cell
       over 11% of it
   * - base
     - hold 1 at FF
     - +9.9 ps
     - ``u_reg_port.access_write_data[0]`` to the SI of ``g_lane[2].u_lane.template_word[9]``
     - one scan hop, the flop's own clock to output (43 ps)
   * - ECO B
     - setup 1, 2, 3 at SS
     - +23.7, +23.8, +24.9 ps
     - ``clu_valid`` to the new ``u_fifo.high_water``; then the read path to ``read_hold_q[1]`` and ``[2]``
     - the flag's set logic behind the port's input budget (12 cells, 423 ps after a start at 727 ps); the read
       path lost 17.7 ps against the base, as ``access_address[0]`` drives one more load (fanout 6 to 7) and its
       nets were routed again
   * - ECO B
     - hold 1 at FF
     - +7.9 ps
     - the new ``u_fifo.high_water`` to the SI of ``g_lane[2].u_lane.template_word[151]``
     - the new flop's scan hop in chain 5
   * - ECO A
     - setup 1, 2, 3 at SS
     - +23.7, +23.8, +24.9 ps
     - the read path to ``read_hold_q[1]``, ``clu_valid`` to ``u_fifo.high_water``, the read path to
       ``read_hold_q[2]``
     - as in ECO B; ECO A's own cells are not on the worst paths (below)
   * - ECO A
     - hold 1 at FF
     - +7.9 ps
     - as in ECO B
     - as in ECO B

The routed picture of ECO A is ``runs/flow_14_routed_eco_a.png`` (``flow/gds_picture.py`` on its GDS); the base's
routed picture of run 14 is byte for byte ``runs/routed.png``. The congestion picture in the project is run 09's
(``runs/flow_09_congestion.png``); run 14's was written in its build folder and not compared with it.

ECO A's compare and select
--------------------------

The compare and select of the two-photon running minimum stays a one-cycle path at 943 ps: the constraints hold no
exception on ``u_min_tree``. A one-off report on each revision's final database at SS with its extracted wires and
the sign-off constraints (``report_checks -path_delay max`` to the D pins of ``u_min_tree.best_q`` and of both kept
hypotheses, with the project's corner loader) gave:

.. list-table::
   :header-rows: 1

   * - endpoints
     - ECO B (base rule)
     - ECO A (wider separation wins a tie)
   * - ``u_min_tree.best_q`` (46 D pins)
     - +95.1 ps
     - +69.3 ps
   * - ``u_min_tree.u_pair_track.kept_hypothesis``
     - +174.2 ps
     - +181.3 ps
   * - ``u_min_tree.u_single_track.kept_hypothesis``
     - +242.7 ps
     - +344.0 ps

The report's script, run as ``DB=<results>/6_final.odb SPEF=<results>/6_final.spef openroad -no_init -no_splash
-exit min_paths.tcl`` for each revision's results (not committed as a project script)::

    # One-off: worst setup slack at SS into the endpoints that ECO A changed, on a revision's final database.
    set root <checkout>
    set platform /opt/orfs/flow/platforms/asap7
    set_thread_count 2
    cd $root
    source scripts/targets/corner_design.tcl
    load_corner_design $platform $::env(DB) slow
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc
    set_propagated_clock [all_clocks]
    foreach pattern {u_min_tree.best_q* u_min_tree.u_pair_track.kept_hypothesis* u_min_tree.u_single_track.kept_hypothesis*} {
      set pins [get_pins -quiet "${pattern}/D"]
      puts "min_paths: $pattern [llength $pins] D pins"
      report_checks -path_delay max -to $pins -format end -group_path_count 3
      report_checks -path_delay max -to $pins -fields {fanout} -digits 1
    }

The tie rule costs 25.8 ps on the residual select, which keeps 69.3 ps of slack and is not among the worst paths
of the revision.

Release runs
------------

After the make call, ``signoff run --release`` on each configuration, one at a time, each with its own ``--out``
under /var/cache and nothing else on the machine: the base's from the clean checkout's root, the revisions' from their
copies of the sources, as the make target runs them::

    signoff run signoff/pi0_rejector.toml -D results=<checkout>/build/flow/results/asap7/pi0_rejector/eco --release
    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (06:23 to 06:35)

    signoff run signoff/pi0_rejector_eco_b.toml -D results=<...>/eco_b -D start=<...>/eco --release
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults  (06:35 to 06:47)

    signoff run signoff/pi0_rejector_eco_a.toml -D results=<...>/eco_a -D start=<...>/eco_b --release
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults  (06:47 to 07:01)

Each report gives ``release: true`` with nothing left out. Record passed in all three: the figures lie within the
check's bounds of ``runs/signoff.csv`` as recorded by the make call. The base's run compared the lock and passed it.

Weaknesses seen in this run
---------------------------

- Each ECO's route attempt is a whole-die pass of the detailed router (about 22 min, 27.6 GB). ECO B's first attempt
  stops at DRT-1231 on a pin 61 um from any new cell in every run so far (12, 13 and 14), and the stage's second
  attempt is what routes it; ECO A routed at its first attempt in this run.
- The views target of the base runs the timing ECO again (above), 14 min of a whole call, and rewrites the folder
  that the base's sign-off run reads. Its output was the same bytes here.
- The sign-off runs of the revisions report lock as not applicable; the lock rests on the make target's separate
  ``--only lock`` run of each configuration from the checkout, and on the release runs below.
- CI on a clean clone of 45af59a, on this machine with ``/usr/bin/python3`` at 3.13.5 first on the path, failed
  the model test that regenerates the committed vectors: ``edges/clusters.mem`` differed in one cluster, because
  ``sum()`` adds floats with compensation from Python 3.12 on. 00eba51 makes the model add those floats from left
  to right, which writes the committed vectors byte for byte under 3.11.7 and 3.13.5; CI on a clean clone of
  00eba51 then passed in 11.3 min with an empty HOME. The sign-off and the flow do not use the model, so run 14's
  results stand.
