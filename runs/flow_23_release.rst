Flow run 23: release 1.3, the three-lane block with the register port mend
===========================================================================

The register port's two faults (DR-30, DR-31) were mended in the RTL (124c4a8), so every laid-out block was built
again from synthesis. Run 23 built the three-lane block in a clean clone of 124c4a8 under ``/var/cache`` with an
empty build folder, at eight threads, beside run 24 (the derivative, ``runs/flow_24_4lane.rst``), with one route lock
shared by both (``ROUTE_LOCK=/var/cache/route.lock``). It called the steps of ``make signoff`` one by one: ``make
place ir-estimate grid-drc cts ir-estimate-cts groute route finish eco-timing``, then ``make eco-b``, the order test,
``make eco-a`` beside ``make views``, the order test and ``make views-eco-a``. Once the base was built, the clone was
brought to 320ee01 for the sign-off runs (``make signoff-base``, ``signoff-eco-b``, ``signoff-eco-a``) and the release
runs, which need its testbench and scripts.

Between 124c4a8 and 320ee01 the RTL differs only in the form of one assertion in ``reg_port``, which synthesis drops:
320ee01's synthesis, run in another clone, gave the same ``1_2_yosys.v``, ``1_2_yosys.sdc``, ``1_synth.odb`` and
``1_synth.sdc`` byte for byte as run 23's. The dates of the RTL files were kept when the clone was brought forward,
so that no flow stage ran again. No other file that a flow stage reads changed (``constraints/``, ``flow/``,
``design.json``).

The clones stood apart from the locked limits, so the base's recorded sign-off run found no lock to compare
(``lock`` not applicable). The limits were placed beside the clones before the revisions' runs, which compared them.

Base
----

.. code-block:: text

   cells at synthesis 65,310 (61,286 logic), 6,059 hold buffers after the tree (5,996 in run 09)
   after the tree:  setup +28.3 ps SS, hold +16.7 ps FF; global route: setup +26.4 ps, hold +19.8 ps
   detailed route 40.4 min, 28.1 GB, 0 markers
   [INFO FLW-0960] no cell added, resized or rewired, the routed base is the result      (timing ECO)
   SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 16)
     - run 23
   * - cells at synthesis
     - 64,818
     - 65,310
   * - setup at SS, ``func``, extracted
     - +41.5 ps
     - +39.0 ps (``u_reg_port.access_address[6]`` to ``read_hold_q[7]``)
   * - hold at FF, ``func`` and ``shift``
     - +9.9 ps, +11.2 ps
     - +7.8 ps, +8.0 ps
   * - worst slew
     - 299 ps
     - 270 ps
   * - register skew at SS, FF
     - 59.5, 54.2 ps
     - 39.5, 35.2 ps
   * - macro lead at SS
     - 40 to 74 ps
     - 43.4 to 75.7 ps
   * - static drop VDD, VSS
     - 1.76%, 1.75%
     - 1.58%, 1.60%
   * - power on the workload
     - 85.7 mW
     - 85.8 mW
   * - idle against full-load cell power
     - 3.1%
     - 3.0%
   * - SLVT share
     - 5.7%
     - 4.7%
   * - gated flops
     - 97.0% (6,385 of 6,585)
     - 96.9% (6,385 of 6,586)
   * - coverage, lines and branches
     - 529 and 224
     - 538 and 229, all reached
   * - mutants
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - crossings
     - 8 listed
     - 9 items, the reg side's synchronized reset into the request synchronizer among them

The new worst setup path ends at ``read_hold_q``, whose load now waits for a read (``~copy_write_q``). The power-up
runs from random flops passed from all ones and 300 seeds each (``scripts/targets/power_up.py``), and every other
project script passed in ``make signoff-base``.

ECO B and ECO A
---------------

ECO B's route stopped at a pin without access point (DRT-1231) in its first attempt, and the guard routed it again:
``routed at attempt 2``. The clock check then compares the markers beside the clock wires with the base's, and each
round routes the signal nets of the new ones again:

.. code-block:: text

   round 0: 556 markers at the start, 573 in the result, 21 new off the tiles' edges, 17 of them at a clock net
   round 1: 556 markers at the start, 557 in the result, 5 new off the tiles' edges, 1 of them at a clock net
   round 2: 556 markers at the start, 561 in the result, 9 new off the tiles' edges, 5 of them at a clock net
   round 3: 556 markers at the start, 557 in the result, 5 new off the tiles' edges, 1 of them at a clock net
   eco-functional: new markers at clock nets after 3 check rounds

The remaining markers are M3 corner-spacing markers between a lane's clock leaf and a signal net. The one of round 1
(``clknet_leaf_3_g_lane[0]`` against ``net8591``) came back in round 3 after round 2's repair had moved the trouble to
five others (among them ``clknet_leaf_4_g_lane[0]`` against ``_058720_``). Release 1.1's ECO B needed one round. ECO B
therefore did not complete, ECO A, which starts from it, was not built, and neither was signed off. The base's views,
which the sequence writes beside ECO A, and the base's release run were not made either. The session's time did not
allow a fourth attempt with another cause found; the ECO scripts are unchanged.

Run 25 (``runs/flow_25_release.rst``) found why the markers came back, mended the check rounds, and built and signed
off ECO B and ECO A on this base, with its views and release runs.
