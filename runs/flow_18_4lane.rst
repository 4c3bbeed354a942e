Flow run 18: first full pass of the four-lane derivative
========================================================

Run 18 builds ``pi0_rejector_4lane`` (four lanes, six slots, the delivered revision's function) from its first
synthesis to GDS and signs it off, and checks that the released three-lane block still builds and signs off as in
run 16. Every stage ran with eight threads in ``/work/main`` (``make BLOCK=pi0_rejector_4lane synth floorplan place
cts groute route finish``) with the flow of commit 4ed4f13; the later commits of this run change no setting that the
derivative's stages read, as long as ``LANE_REGIONS`` is not set.

Synthesis and size
------------------

The derivative's RTL is the checkout's with both ECO patches applied (``make sources-4lane``), at ``PI0_LANES`` = 4.
Its first synthesis took 3 min:

.. code-block:: text

   PASS  size         2 of 2 items passed
           pass cells: 74731 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=79641 logic_cells=74731 registers=7892

The trial synthesis at four lanes had given 77,137 cells. The block's RTL at four lanes with a two-entry read-ahead
gives 77,463 today; the third read-ahead entry adds 1,479 cells and 321 registers, and the two ECOs 699 cells and one
register (one-off syntheses with the flow's settings in a scratch folder, the read-ahead depth forced to 2 in a copy).
The split by unit is in the plan, section Four-lane derivative. The first pass called for no RTL change, so the RTL
is frozen at the sources of 380594c.

Outline
-------

``scripts/targets/utilization.py --side`` on the synthesized database:

.. code-block:: text

   utilization: cells at synthesis 10218.47 um2, 17 macros 11938.08 um2
   utilization: core side at 46% sqrt(22156.55 / 0.46) = 219.47 um, nearest multiple of 1.08 um 219.24 um (46.10%)

The core is 219.24 um square in a 221.40 um die (49,018 um2). The floorplan check passed every item, with 17.37 um
pin channels between and beside the lane macro pairs and 5 x 5 bumps over the die (13 VDD, 12 VSS).

Placement
---------

Global placement took 6.6 min. At SS with scan flops, clock gates, 5% OCV and 30 ps setup uncertainty the worst setup
slack is +27.6 ps in the flow's constraints (``func`` with ``scan_en`` free), against a bar of -47 ps. The worst path
of each class (``flow/path_classes.tcl``, written into ``3_placed_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - depth
     - worst path
   * - window bus to lanes 0, 1, 2, 3
     - 453.8, 455.6, 419.3, 424.6
     - 4 to 5
     - ``u_normalizer.window[*]`` to ``g_lane[N].u_lane.window_q[*]``
   * - macro read to lanes 0, 1, 2, 3
     - 458.6, 478.0, 487.4, 480.9
     - 2
     - ``g_part[*].u_ram.u_macro/rd_out`` to ``template_word``
   * - compressor tree
     - 80.1
     - 12
     - ``g_lane[3].u_lane.template_word[129]`` to ``product_part_q[104]``
   * - running minimum (ECO A's tie rule)
     - 63.2
     - 16
     - ``u_pair_track.kept_residual[2]`` to ``kept_residual[0]``
   * - decision stage
     - 112.8
     - 12
     - ``u_reg_file.cfg_ratio[14]`` to ``u_decision.ratio_pair_q[21]``
   * - ECO B's high-water flag
     - 156.5
     - 16
     - ``u_core_reset_sync`` to ``u_fifo.high_water``
   * - cluster port in, ready out
     - 48.5, 163.6
     - 7, 4
     - ``clu_valid`` to ``u_fifo.level[6]``
   * - decision port in, out
     - 27.6, 118.8
     - 7, 3
     - ``dec_ready`` to ``u_decision.queue_q[1][14]``

No class needed a fix. The placed picture (``runs/flow_18_4lane_placed.png``) attributes every cell to its unit.
The lanes lie inward of their macro rows, but lane 1 splits in two lobes and lane 2 reaches the middle beside the
minimum tree, for the reason found on the released placement (below).

Lane regions
------------

In the released three-lane placement 2,316 of lane 0's 11,887 cells stand east of the first macro of lane 1. They
are lane 0's back end (cycles 11 to 14 and the tag pipeline: ``scale_pair_q``, ``square_q``, ``cluster_sum_q``,
``residual_sum_q``, ``result_residual``, ``tag_q``). They were placed there by global placement, pulled with every
lane's back end toward the minimum tree (22 nets, ``best_q`` at (172, 89) um) and the normalizer's registers shared
by all lanes (26 nets: ``sum_squares``, ``residual_shift``, the slot bits). Only 44 nets join them to lane 0's own
front end.

``flow/lane_regions.tcl`` fences each lane into one region from its macros to a 21.6 um corridor along the midline,
gives the lanes the resizer's new cells before detailed placement and removes the regions before the clock tree. A
trial in a clone with ``LANE_REGIONS=1`` (``runs/flow_18_4lane_placed_fenced.png``) kept every lane whole:

.. list-table::
   :header-rows: 1

   * - placement
     - placed setup WNS, SS
     - core clock skew after the tree, SS
   * - without fences (run 18)
     - +27.6 ps
     - 52.5 ps
   * - with fences
     - -0.8 ps
     - 83.8 ps (limit 80), latest the cluster port register ``u_fifo.port_data_q[26]``

With fences the normalizer and the cluster port logic are pushed into the corridor and the strip beside the FIFO, and
the port register's subtree comes 84 ps after the earliest lane register, so ``make cts`` failed on skew and the
trial stopped there. The first pass is placed without fences, and keeping the lanes whole stays open.

Clock tree and global route
---------------------------

.. code-block:: text

   4_cts   slow  setup WNS     25.2 ps  TNS        0.0 ps  hold WNS     36.0 ps
           fast  setup WNS    201.0 ps  TNS        0.0 ps  hold WNS     19.8 ps
   clock_skew: clk_core skew 52.5 ps over registers, limit 80 ps: PASS
   clock_skew: 17 macro clock pins at slow lead their input registers by 38.5 to 69.6 ps, window 30 to 130 ps
   5_1_grt slow  setup WNS     25.4 ps   fast hold WNS 19.5 ps; overflow 0 on every layer

The four lane gates, the FIFO gate and the other groups each sit at their group's centroid, 15 gates in all, with
596 tree buffers. The tree took 6,970 hold buffers and global routing 550 more (the block: 5,996 and 342). The
congestion map (``runs/flow_18_4lane_congestion.png``) is hottest in the pin channel between the first and the
middle macro pair of each row and at the middle of the die, with no overflow.

Route and finish
----------------

Detailed routing took 54 min and 33.5 GB, and ended with 0 markers (11,160, 5,167, 1,582, 35 and 0 over the passes).
Global routing to GDS took 81.5 min. The final database has 88,026 cells. On the extracted wires the flow's
constraints give +35.0 ps setup at SS (``u_normalizer.window[189]`` to ``merge_rows[53]``) and +8.2 ps hold at FF.

Sign-off
--------

``signoff run signoff/pi0_rejector_4lane.toml --record`` beside the locked limits, both modes, 29 min:

.. code-block:: text

   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_cluster=6 bench_latency_cycles=24 synth_cells=79641 die_area_um2=49018
            power_mw=104.73 setup_slack_ns=0.03498 hold_slack_ns=0.008157

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 36 of 36: setup +35.0 ps at SS (``func``), hold +8.2 ps at FF (``shift``, ``scan_in[1]`` to a lane 2 ``SI``)
   * - ir
     - VDD 1.73% (12.1 mV) at ``clkbuf_3_2__f_clk_norm`` (51.95, 123.93) um; VSS 1.68% at lane 1's part 2 macro
       (194.59, 199.51) um
   * - power
     - 104.7 mW on the workload at TT
   * - coverage, mutants
     - 100% of 543 lines and 231 branches; 29 of 30 and 18 of 20 caught
   * - drc
     - deck on 106 of 529 windows, clean; 62,314 markers in 16 rules that stock blocks break are not judged
   * - goals
     - 6 cycles per cluster (at most 6), latency 24 (at most 25)

Nothing failed, so the derivative has no pending row. ``record`` wrote its 19 figures into ``runs/signoff.csv``.

The calibrated drop estimate after the clock tree (``make BLOCK=pi0_rejector_4lane ir-estimate-cts``) gave VDD 1.77%
at the same clock buffer and VSS 1.66% at the same macro, within 0.04 points of the sign-off. Both rails keep more than
10% of the limit (0.27 and 0.32 points), so the grid needs no denser straps and stays the block's. The VDD worst point
is a normalizer clock buffer on a rail end beside FIFO column 2, where a row cut at the macro's halo leaves the rails
past the last M5 stripe; the VSS one lies beyond the last bump row and column. The rail-end stripes tried in a
scratch folder took the estimate to 1.17% on VDD.

Project targets on the derivative
---------------------------------

``make targets-4lane`` (15 min) ended with status 0:

.. code-block:: text

   idle_power: standard-cell power idle 0.8913 mW, full load 33.44 mW (macros and pads aside)
   idle_power: idle / full load 2.7%, limit at most 15%: PASS
   clock_skew: clk_core skew 47.0 ps over registers, limit 80 ps: PASS          (SS; 42.4 ps at FF)
   clock_skew: 17 macro clock pins at slow lead their input registers by 44.5 to 78.8 ps, window 30 to 130 ps
   scan_shift: 16 of 16 chains shift their own pattern in the traced length and polarity: PASS   (493 flops each)
   four_state: 0 of 840 output samples X or Z after the release point, limit 0: PASS
   clock_gating: 12 of 12 runs keep every gate shut and every macro off while idle and open each in the workload: PASS
   gated_flops: 7690 of 7892 flops behind a functional gate, 97.4%, target at least 85%: PASS
   slvt_share: SLVT share 4.7%, limit at most 28%: PASS
   utilization: (cells at synthesis + macros) / core = 46.10%, target 46 +- 1%: PASS

``make BLOCK=pi0_rejector_4lane grid-drc``, the rule deck over the whole die on the placed grid, failed:

.. code-block:: text

   FAIL  V7.AUX.1V7.AUX.1 : V7 must be inside M7 and M8: 14
   grid_drc: layers [40, ..., 90], 14 markers in 1 judged rules, 356700 in via array rules

The 14 markers lie at x 7.99 to 8.33 um, y 89.06 to 89.08 um, just above FIFO slice 0 (its top edge at 88.70 um),
where an M7 strap of the SRAM grid ends inside a core VDD M8 strap and the via between them is 14 nm tall. The
sign-off's DRC ran on 106 of 529 windows and did not take that one, so the miss is this check's alone. The block's
grid is clean over the whole die; on the larger die the FIFO macros stand at other heights against the same strap
pitch.

The released block
------------------

A clean clone of 4ed4f13 (with the outline as a setting, the path classes in the placed report and the derivative's
hooks) built the block from synthesis to GDS. Its files equal run 16's byte for byte: ``1_2_yosys.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``,
``6_final.v``, ``6_final.sdc``, the SPEF but for its ``*DATE`` line, and the GDS with its time stamps set to zero
(SHA-256 46d2d0a87627af60..., as in run 17). ECO B's and ECO A's synthesized netlists from the sources of 380594c
equal run 16's too. The sign-off runs with this checkout's configurations on run 16's results (identical to the
rebuilt base), beside the locked limits:

.. code-block:: text

    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's ``record`` check compared its figures with run 16's rows of ``runs/signoff.csv`` and passed 21 of 21
items. ECO B and ECO A were judged on run 17's results, since this machine's build folder holds only a partial ECO A
and an ECO B of another build; run 17's ECO B equals run 16's byte for byte.

Not run
-------

- No whole ``make signoff`` of the released block: its base was rebuilt to GDS and compared, and its three
  configurations were signed off on run 16's results, which equal the rebuilt base.
- The derivative has no timing ECO, no hand-off views and no release run.
- The lane fences were not taken past the clock tree.
