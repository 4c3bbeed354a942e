Flow run 17: release 1.1 built without the locked limits, and the base compared with release 1.0
===============================================================================================

Run 16 built release 1.1's sources (commit 3352870) with ``make signoff`` in a clean clone beside the locked limits.
Run 17 makes the same call in a clean clone that has no locked limits beside it, as a new user of the repository
would, and builds release 1.0's base (commit 0ffcfe2) again to compare it byte for byte with release 1.1's base.

The build without the locked limits
-----------------------------------

``make signoff`` in a clean clone of 3352870 at ``/var/cache/nolock/pi0``, with nothing beside the clone but its
build folder, ``build/`` a link to an empty folder under ``/var/cache``, eight threads, started at 04:19. Beside it
ran release 1.0's base build to global routing (04:20 to 04:45, below), from 08:10 release 1.0's detailed route
(while the call wrote its views), and four short runs of ``flow/eco_patch.py`` (below). Nothing else changed the
clone.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - base to GDS, timing ECO
     - ready at 05:30 (71 min). 64,818 cells at synthesis, 0 router markers; the timing ECO found nothing to repair.
       ``6_final.odb``, ``6_final.v`` and ``1_2_yosys.v`` equal run 16's byte for byte, ``6_final.spef`` equals it
       but for its ``*DATE`` line, and ``6_final.gds`` equals it but for the time stamps of its library and cell
       records (compared as below)
   * - base sign-off run with ``--record``, project scripts
     - ``SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
       record``. Lock: "there is no ../shared/lock, so nothing was compared". Every project script passed: register
       skew 59.5 ps at SS and 54.2 ps at FF, ``eco_clock_clearance_test`` PASS (11 of 71 freed cells under clock
       wires before legalisation, 0 after)
   * - ECO B
     - 30 cells added, 19 removed, 3 reconnected, none under a clock wire. Routed at attempt 1: 207 nets in 1325 s,
       0 markers. Check round 1 on 10 new markers at clock nets: 9 signal nets in 1270 s, 0 markers, and the next
       check found none at a clock net. ``eco_check.py`` PASS: 512 clock nets compared shape by shape, one with a
       branch to the new flop; 230 nets with other wires, 89 of them with other pins. Done at 06:52
   * - ECO B sign-off run
     - ``SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
       record``. Every project script passed; register skew 59.7 ps at SS, 54.3 ps at FF
   * - ECO A
     - 186 cells added, 26 removed, 15 reconnected. Routed at attempt 1: 541 nets in 1113 s, 0 markers. Check round
       1 on 5 new markers at clock nets: 4 signal nets in 1109 s, 0 markers; the next check found none.
       ``eco_check.py`` PASS: every one of the 512 clock nets unchanged; 358 nets with other wires, 216 of them with
       other pins; 186 new nets. Done at 07:52
   * - ECO A sign-off run
     - ``SIGNOFF PASS pi0_rejector-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
       record``. Every project script passed; register skew 59.7 ps at SS and 54.3 ps at FF before and after
   * - views
     - the base's and ECO A's views written and each mode's SDC read back (``views check: PASS``); the base's
       views target kept the timing ECO's results (``eco-timing: inputs unchanged``)
   * - the call
     - ``signoff: make signoff ended with status 0`` at 08:15, after 236.3 min (run 16: 212.3 min). The base took 4 min longer
       than in run 16, with release 1.0's first stages beside it, and each of the four ECO router runs 1.4 to 4.3
       min longer, with nothing else of this session beside them; that cause was not looked into

The recorded runs wrote ``runs/signoff.csv`` in the clone, which equals run 16's file as committed: every figure of
the three configurations came out the same (setup +41.5, +23.3 and +23.9 ps at SS; hold +9.9, +8.1 and +8.1 ps at
FF; 85.70, 85.70 and 85.77 mW). Lock was not applicable in each run, where run 16 passed it; every other check gave
the verdict of run 16.

``signoff run --release`` on this build, from the clone's root as the README gives it, the base's and ECO B's
side by side from 09:01 and ECO A's after them (09:38 to 10:02)::

    SIGNOFF PASS pi0_rejector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pi0_rejector-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Bytes against run 16
--------------------

Each result compared with run 16's (``/var/cache/pi0_release``, built in the previous session on this machine):
``6_final.odb`` and ``6_final.v`` with ``cmp``, ``6_final.spef`` without its ``*DATE`` line, and ``6_final.gds``
by SHA-256 with the modification and access times of its BGNLIB and BGNSTR records set to zero (197 records; a
one-off script, not committed, that gave another digest when one byte of a copy was changed).

.. list-table::
   :header-rows: 1

   * - result
     - odb
     - netlist
     - SPEF
     - GDS
   * - base
     - equal
     - equal
     - equal
     - equal
   * - ECO B
     - equal
     - equal
     - equal
     - equal
   * - ECO A
     - differs
     - equal
     - 34 lines of the name map differ
     - equal

ECO A's DEF (written by the flow with the odb) equals run 16's but for its header, so every instance, wire and
via is where it was; the odb and the SPEF differ in the order of 34 filler cells. The cause is
``flow/eco_patch.py``: its sweep of gates that no longer drive anything took its queue from a Python set of net
names, whose order follows Python's string hashing, which changes from run to run. ECO A's edit list
(``eco_patch.tcl``) holds the same 1,583 lines in both runs, but its 26 removals came in another order, and the
database then handed the freed instance slots to the fillers in another order. ECO B's list happened to come out in
run 16's order.

From commit 39ba242 the sweep's queue is sorted. ``make eco-patch-order-test FUNCTIONAL_VARIANT=eco_a``
writes the edit list of a built ECO under Python hash seeds 1 and 2 in a folder of its own and compares them; on
this build it failed with 3352870's ``eco_patch.py`` ("the edit lists under hash seeds 1 and 2 differ: FAIL") and
passed with the sorted queue, for ECO A (1,583 edits, 26 removals) and ECO B (354 edits, 19 removals). With the
sorted queue ECO A's and ECO B's edit lists have the same lines as release 1.1's in another order, so the next build
of the ECOs gives databases whose instance order differs from release 1.1's; that build has not been made.
``make signoff`` does not run the test.

Release 1.0's base
------------------

Release 1.0's own files are gone with the machine that built them, so its sources were built again: ``make groute``
in a clean clone of 0ffcfe2 (04:20 to 04:45, beside the first stages of the call above), then, once the call's
last router run had ended, ``make eco-timing`` in the same clone (08:10 to 08:45; detailed routing 1761 s), eight
threads. Its signed base (the timing ECO's folder, which found nothing to repair) against release 1.1's from the
call above, compared as in the section before:

.. list-table::
   :header-rows: 1

   * - result
     - release 1.0's sources built again against release 1.1's base
   * - ``1_2_yosys.v`` (synthesis)
     - equal
   * - ``6_final.odb``, ``6_final.v``, ``6_final.sdc``
     - equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final.gds``
     - equal but for the time stamps of its 197 library and cell records

The SHA-256 digests are those that run 16's record gives (``6_final.odb`` 407107c0e3a8005f...,
``6_final.spef`` without ``*DATE`` 4948daa80ff8eea3...; the GDS with zeroed time stamps 46d2d0a87627af60...). So
release 1.1's base is, byte for byte, what release 1.0's sources build on this machine at eight threads. It was not
compared with the files that run 14 wrote for release 1.0; run 15 compared its base with those, and found them equal,
on the machine that built them.
