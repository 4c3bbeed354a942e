Flow run 11: the base from a clean checkout, and the ECO route's check rounds
=============================================================================

Run 11 rebuilt the base from a clean checkout of 1ac82e5 into an empty ``build/`` under /var/cache, on a machine whose
earlier results were gone, eight threads throughout::

    make eco-timing                                                   69 min 10 s (synthesis to GDS, timing ECO)
    make place ir-estimate grid-drc cts groute finish eco-timing      10 min 55 s (their reports; stages up to date)
    make signoff-base                                                 24 min 29 s (sign-off run and project scripts)
    make views                                                         8 min 42 s

These are the targets that ``make signoff`` runs for the base, in two calls, because the ECO stages were being
changed at the time (below). The flow's inputs are the same at 1ac82e5 and at the commit of this record.

Base
----

The rebuild repeats run 09 exactly: the same 64,818 synthesized cells, the router's 0 markers, and the timing ECO
again found nothing to repair (slow setup +41.5 ps, fast hold +9.9 ps). The sign-off run wrote the same 19 figures
to ``runs/signoff.csv`` as run 09's, so the file did not change::

    SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare with in a clone outside the project's working folder and reports N/A there;
it passes in the working checkout (``signoff run ... --only lock``). Every project script passed on the result::

    clock_skew: clk_core skew 42.4 ps over registers, limit 80 ps: PASS                        (slow)
    clock_skew: 14 macro clock pins at slow lead their input registers by 48.1 to 71.3 ps, window 30 to 130 ps, 0 outside: PASS
    clock_skew: clk_core skew 40.4 ps over registers, limit 80 ps: PASS                        (fast)
    idle_power: idle / full load 3.1%, limit at most 15%: PASS
    scan_shift: 16 of 16 chains shift their own pattern in the traced length and polarity: PASS
    four_state: 0 of 840 output samples X or Z after the release point, limit 0: PASS
    clock_gating: 12 of 12 runs keep every gate shut and every macro off while idle and open each in the workload: PASS
    gated_flops: 6385 of 6585 flops behind a functional gate, 97.0%, target at least 85%: PASS
    slvt_share: SLVT share 5.7%, limit at most 28%: PASS
    utilization: (cells at synthesis + macros) / core = 45.60%, target 46 +- 1%: PASS
    GRID DRC PASSED

The views of the base were written and their SDCs read back (``make views``). Stage times and peak memory on this
machine:

========================  ===========  ===========
stage                     elapsed      peak memory
========================  ===========  ===========
synthesis                 3 min 30 s   0.6 GB
global placement          3 min 34 s   1.8 GB
clock tree                4 min 3 s    1.9 GB
global route              7 min 24 s   2.9 GB
detailed route            40 min 51 s  28.0 GB
final report              3 min 18 s   3.2 GB
========================  ===========  ===========

Detailed routing took 41 min here against 1 h 36 min in run 09 on the earlier machine, with the same result.

ECO route check rounds (not finished)
-------------------------------------

Run 10 showed that the held route's scratch router does not apply the corner-to-corner spacing rule against the
held wires. From 6e29a39 each held route is followed by the router's checker on the merged database, over the box
of the routed nets' guides, and the signal nets of both sides of each marker are routed again together, for up to
three rounds (``flow/eco_hold_route.tcl``, check rounds). ``make eco-b`` on run 11's base gave, at its first check::

    [INFO FLW-0944] checker: 102 markers at routed nets, of 684, in the box 45860 3110 156490 157630 in 131 s
    [INFO FLW-0943] check round 1: 151 signal nets at 102 markers routed again together

Of the 684 markers in the box, 582 touch no routed net. Most of these name a single net and line up on the
checker's tile edges (for example 8 Metal Spacing markers at x = 55.872 um on M3); they are not counted, since a
marker between two wires that did not change stood at the start, which sign-off judged clean. Of the 130 markers
with two nets, 119 are Corner Spacing, the class that sign-off reported in run 10.

The first attempt ran the checker over the whole die in the route session, beside the base's sign-off run, and was
killed when the machine ran out of memory. The second, over the box, was killed the same way after check round 1:
the scratch route of the 151 nets peaked at 46.0 GB while the route session still held the checker's data, and a CI
run was going beside it. The checker now runs in a session of its own that ends before the next scratch route. That
version was then run through ``make eco-b`` (a53626e) on run 11's base. The route's first check again found 102
markers at routed nets; the three check rounds brought them to 77 and, after the fourth check, to 54, in the box
19070 3110 192970 160480 (805 markers in the box, most of them single-net markers on tile edges). The stage then
stopped, as it must, at::

    [ERROR FLW-0986] 54 routing markers left in .../eco_route_drc_check4_routed.rpt, against 0 at the start

after 1858 s of routing, so ECO B's sign-off run did not start, and ECO A was not built. Rerouting both nets of a
marker with every other neighbour still held as special wiring leaves the scratch router blind to the same rule
against the next neighbour, so each round moves part of the violations instead of clearing them. Neither ECO
revision was rebuilt or signed off in run 11.
