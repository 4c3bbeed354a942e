Flow run 22: release 1.2, the derivative built again and the three-lane block rebuilt
====================================================================================

Run 22 made three builds side by side on this machine, each in a clean clone with an empty build folder under
``/var/cache``, eight threads, and one route lock shared by all three
(``ROUTE_LOCK=/var/cache/main_build/route.lock``), so that no two detailed routes or sign-off runs went at once:

- the four-lane derivative, ``make signoff-4lane`` in a clean clone of dd19a0b, to compare with run 21
  (``runs/flow_21_4lane_clone.rst``, a clean clone of fd20458);
- the three-lane block's base, from synthesis through the timing ECO and ``make signoff-base``, in a clean clone of
  dd19a0b, to compare with release 1.1 (run 16's results, ``runs/flow_16_release.rst``);
- ECO A twice from release 1.1's ECO B (run 16's results), each in a work folder of its own, with the sorted edit
  list of commit 39ba242 (section ECO A below).

Between fd20458 and dd19a0b only ``README.md``, ``doc/design_review.rst`` and the records under ``runs/`` changed,
none of which a build step reads, so run 22's derivative build has run 21's inputs.

Compared as in run 17 (``runs/flow_17_nolock.rst``): databases, netlists, SDC, DEF, LEF and Liberty with ``cmp``,
the SPEF without its ``*DATE`` line, and the GDS by SHA-256 with the modification and access times of its library
and cell records set to zero. The comparison is a one-off shell and Python script, not committed; it reported a
difference on a copy of a netlist with one character changed and on a copy of a GDS with one bit flipped.

Four-lane derivative
--------------------

.. code-block:: text

   [INFO FLW-0904] Scan chains stitched again by clock leaf, 7888 flops, 29673 um of hops against 32113 um,
     424 buffers left without load removed
   [INFO FLW-0935] 2123 hold buffers inserted after the tree
   detailed route 39.5 min, 33.0 GB, 0 markers
   [INFO FLW-0953] 4 cells added, 4 of them hold buffers, 0 resized, 0 removed      (timing ECO, as in run 21)
   SIGNOFF PASS pi0_rejector_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pi0_rejector_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   targets-4lane: ended with status 0
   grid-drc on the placed and on the final database: GRID DRC PASSED
   signoff-4lane: ended with status 0          (202 min from an empty build folder, with the lock shared)

Every file that the flow writes into the base's results folder (33 files: each stage's database and SDC from
``1_synth.odb`` to ``6_final.odb``, ``1_2_yosys.v``, ``6_final.v`` and ``6_final.def``) equals run 21's, and so do
the timing ECO's ``6_final.odb``, ``6_final.v``, ``6_final.sdc`` and ``1_2_yosys.v``, its SPEF but for the date and
its GDS but for the time stamps. All nine views equal run 21's: the LEF, the netlist, the ``func`` and ``shift`` SDC
and the three Liberty models with ``cmp``, the SPEF and GDS as above. The recorded sign-off run wrote the same 19
figures as run 21's, and ``runs/signoff.csv`` in the clone was unchanged after it. Its report holds the same 103
figures as run 21's but the RTL simulation's run time, and the same 253 items with the same verdicts and texts but
the log folders that three of them name. Its routed picture by unit,
``runs/flow_22_4lane_routed_units.png``, is run 21's byte for byte.

Release 1.2 is declared on this: the derivative's build target, run twice in clean clones beside the locked limits,
ends with status 0 and SIGNOFF PASS, die area included, with ``--release`` passing, the whole-die grid check clean
and the views written, and the two builds are the same bytes.

Three-lane block
----------------

The clone's call was ``make synth floorplan place ir-estimate grid-drc cts ir-estimate-cts groute``, then ``make
route finish eco-timing`` and ``make signoff-base``, with the shared lock. The first call named ``finish`` without
``route``, as ``make signoff`` did, and its detailed route started outside the lock beside ECO A's route (about 27
GB each on a 47 GB machine); it was stopped one minute in and the route run again under the lock. From commit
4fc8f75 ``make signoff`` names ``route`` before ``finish``.

.. code-block:: text

   grid-drc on the placed database: GRID DRC PASSED
   detailed route 34.6 min, 28.1 GB
   [INFO FLW-0960] no cell added, resized or rewired, the routed base is the result      (timing ECO)
   SIGNOFF PASS pi0_rejector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff-base: status 0 (the recorded sign-off run and final-targets: idle power 3.1%, skew 59.5 ps at SS
     and 54.2 ps at FF, macros lead by 49.3 to 73.7 ps at SS, 16 of 16 chains shift, no unknown after reset,
     12 of 12 clock-gating runs, 97.0% gated flops, SLVT 5.7%, utilization 45.60%, clock clearance test PASS)

The synthesized netlist, the floorplan, placement, clock tree, detailed route and final databases, the final netlist,
the timing ECO's results (which are the routed base), the SPEF but for its date and the GDS but for its time stamps
equal release 1.1's (run 16's). The global-route database ``5_1_grt.odb`` is the exception: it is eight bytes shorter
than run 16's, at a count that is one lower, with the same log line for line but for run times. Run 16's differs in
the same file from each of the four other builds of the base kept on this machine (run 17's and its build of release
1.0's sources among them), whose detailed-route and final databases all equal run 16's. Read with OpenDB, its
instances (name, master, location, orientation, status), nets with their pins, route guides, blockages, block
properties and every pin's preferred access points are the same as run 16's; the field that differs was not traced.
The recorded sign-off run left ``runs/signoff.csv`` unchanged in the clone, so its figures equal release 1.1's.

ECO A
-----

ECO A's database and SPEF were not the same bytes from build to build in release 1.1 (run 17), because its edit list
took its removals in an order that followed Python's string hashing; commit 39ba242 sorts that order. Each build here
is ``make eco-a FUNCTIONAL_WORK=FOLDER`` from ``/work/main`` (build 1 at dd19a0b, build 2 at 4fc8f75, which changes
only the ``signoff`` target), in a work folder of its own under ``/var/cache``, each starting from a copy of release
1.1's ECO B (run 16's results), at eight threads.

.. code-block:: text

   build 1: eco_patch 1583 edits, 26 removals; routed at attempt 1 (19.5 min); check round 0: 5 new corner-spacing
     markers at clock nets, round 1 routed them again: 222 markers at the start, 222 in the result, 0 new;
     eco_check PASS
   build 2: the same edit list; routed at attempt 1 (17.2 min); check round 0 the same 5 markers, round 1: 222 at
     the start, 222 in the result, 0 new; eco_check PASS (186 added, 26 removed, 0 moved, 0 resized)

``make eco-patch-order-test`` on build 1 (ECO A from its ECO B) and on release 1.1's ECO B (from the signed base)
passed: the edit lists under hash seeds 1 and 2 are equal (1583 edits and 26 removals; 354 edits and 19 removals).
Each sorted list holds the same lines as run 16's list, in another order.

Build 1 against run 16's ECO A: the synthesized and final netlists, the DEF and the GDS but for time stamps are the
same, and the database and SPEF are not, as between runs 16 and 17.

The two builds are the same bytes: the synthesized netlist, the edit list, ``6_1_fill.odb``, ``6_final.odb``,
``6_final.v``, ``6_final.def`` and ``6_final.sdc`` with ``cmp``, the SPEF but for its date and the GDS but for its time
stamps. ECO A is now repeatable from a given ECO B. Not done: ECO B and ECO A built twice in a row from the routed
base at this commit, which would also take ECO B's sorted edit list (same lines, another order than run 16's) through
its route; and ``make signoff`` as a whole with the order test inside it.

``signoff run signoff/pi0_rejector_eco_a.toml --release`` on build 1, from the checkout's root with build 1's start,
results and sources copy (its ``revision.json`` written by ``scripts/revision_design.py``), beside the locked limits:

.. code-block:: text

   SIGNOFF PASS pi0_rejector-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared the run's figures with release 1.1's ECO A rows of ``runs/signoff.csv`` and passed 21
of 21 items, so the sorted-order ECO A signs off with release 1.1's figures. A first call of the same run stopped its
``drc`` check with an error when the disk filled (``errno=28`` writing a DRC window, 7 MB free): the builds of this
session and older build folders had filled it. The build folders of runs 17, 18 and 20 and two scratch folders were
removed, leaving 34 GB free,
and the run was made again in a new ``--out`` folder, with the result above.

Machine
-------

CI's ``.ci/run`` ran beside these builds on a clean clone of 4fc8f75 with an empty HOME and passed in 14 min, and
again on 2b0ad60, with the machine otherwise idle, in 10 min.
