Flow run 13: make signoff from a clean checkout of 65f0fce
==========================================================

Run 13 is ``make signoff`` in a clone of 65f0fce, with ``build/`` a link to an empty folder under /var/cache, eight
threads throughout. 65f0fce carries the ECO route of run 12 (``runs/flow_12_eco_route.rst``); the flow's inputs for
the base are those of 1ac82e5.

First call
----------

The first call (23:11 to 01:06) built the base from synthesis to GDS in about 58 min (detailed routing 0 markers after
five passes), the timing ECO found nothing to repair, and the base's sign-off run with ``--record`` and the
project's scripts passed::

    SIGNOFF PASS pi0_rejector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    idle_power: idle / full load 3.1%, limit at most 15%: PASS
    clock_skew: clk_core skew 59.5 ps over registers, limit 80 ps: PASS                        (slow)
    clock_skew: 14 macro clock pins at slow lead their input registers by 49.3 to 73.7 ps, window 30 to 130 ps, 0 outside: PASS
    clock_skew: clk_core skew 54.2 ps over registers, limit 80 ps: PASS                        (fast)
    clock_skew: 14 macro clock pins at fast lead their input registers by 40.4 to 57.8 ps, window 30 to 130 ps, 0 outside: PASS
    scan_shift: 16 of 16 chains shift their own pattern in the traced length and polarity: PASS
    four_state: 0 of 840 output samples X or Z after the release point, limit 0: PASS
    clock_gating: 12 of 12 runs keep every gate shut and every macro off while idle and open each in the workload: PASS
    gated_flops: 6385 of 6585 flops behind a functional gate, 97.0%, target at least 85%: PASS
    slvt_share: SLVT share 5.7%, limit at most 28%: PASS
    utilization: (cells at synthesis + macros) / core = 45.60%, target 46 +- 1%: PASS

The recorded figures equal run 09's, so ``runs/signoff.csv`` did not change. The skew figures are run 09's too
(``runs/flow_09_route.rst``); run 11's record gives 42.4 and 40.4 ps for the same base, its logs are gone, and that
figure is not confirmed by any run since. The lock check reports N/A in a clone outside the project's working
folder; it passes in the working checkout (release run below). The base's views were written.

ECO B's route in that call was killed by the kernel's out-of-memory handler during its first attempt's second pass
(``openroad`` at 27.1 GB resident). The cause was outside the make call: the base's release run (below) had been
started beside it while the base's final scripts were still running, and the machine's use reached 43.4 GB of its
47. ECO A, its sign-off run and its views were therefore not made, and the call ended with status 1.

Release run of the base
-----------------------

On the first call's base results, from the project's working checkout, so that the lock is compared::

    signoff run signoff/pi0_rejector.toml -D results=<run 13's eco folder> --release --out <own folder>
    SIGNOFF PASS pi0_rejector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Second and third calls
----------------------

``make signoff`` was called again in the same checkout at 01:07, with nothing else on the machine. The base's flow
stages found their results up to date, and the timing ECO, the base's sign-off run and the later steps ran again.
The memory record of the first call showed that a sign-off run alone reaches about 20 GB and a detailed route 28 GB,
so a sign-off run and an ECO route side by side fit only while the sign-off run's largest step is over before the
route's passes begin. That call was stopped at 01:12, in its base sign-off run, and 755a7ca makes each recorded
sign-off run take the route lock that the ECO routes take, so that an ECO's route waits for the sign-off run beside
it. The third call, at 755a7ca in the same checkout (``git pull``; the base's flow inputs did not change), started
at 01:33.

In the third call ECO B was built as in run 12: the route's first attempt stopped at the same DRT-1231, the second
routed 235 nets in 1193 s with 0 markers, and the checks gave the same figures (slow setup +23.8 ps, fast hold
+7.9 ps; 30 added, 19 removed, 0 moved; 237 nets with other wires, 25 of them clock nets). ECO B's sign-off run with
``--record`` ended::

    SIGNOFF PASS pi0_rejector-eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (setup +23.7 ps at SS, hold +7.9 ps at FF, 85.70 mW, 453,082 um of
signal wire), replacing run 10's. The make target's separate lock run for the revision failed in this clone, since a
``--only lock`` run that has no lock to compare with judges nothing; a clone beside the working checkout, where the
lock is found, is needed for the whole target to end with status 0. ECO A's build had started beside the sign-off run
when this record was written, and the session ended before it, ECO A's sign-off run and the views were made; the
call was stopped with them.
