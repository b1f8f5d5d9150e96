Whole sign-off from a clean checkout
====================================

We ran ``make signoff`` in a fresh clone of commit c8d86f5, with an empty build folder, on this
machine's installed tools. It rebuilt every stage from synthesis to the routed, filled GDS, ran
the whole sign-off, the project's own checks and the hand-off views, and exited 0 after 15 minutes
32 seconds (eight threads in the layout steps).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan check: 16 chains, 15725 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    func   SS  skew over the sinks of both clocks                35.0      80.0  ok
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000, width +0.000 um from 1.5 times the height  ok
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01%  ok
    FIGURE estimate_latency_cycles 12352
    FIGURE loop_turnaround_cycles 23
    views: ok, in build/views/

The ``record`` check compared the rebuilt design's main figures with ``runs/signoff.csv`` from the
second whole run (``signoff_whole.rst``) and found all 17 within 2%, so the clean rebuild gives the
same design. The own checks gave the figures of ``own_checks.rst``.

Not checked here: a machine other than this one, and the CI entry point (``.ci/run``), which runs
only the stages through global placement.

After the closure round
-----------------------

We ran ``make signoff`` again in a fresh clone of commit 145d7cd, with an empty build folder, now
through the eco stage. It exited 0 after 28 minutes 19 seconds, with four DRC draws and the CI run
sharing the machine. The eco stage mended the same six hold ends as in the working checkout, and
the eco DEF and GDS came out byte for byte equal to those of the ``whole3`` database
(``closure_signoff.rst``)::

    eco found: 0 setup endpoints under 2.0 ps, 6 hold endpoints under 6.0 ps, 0 electrical violations
    eco changed: 108 cells added, 228 nets routed again
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    scan check: 16 chains, 15725 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    func   SS  skew over the sinks of both clocks                42.6      80.0  ok
    func   SS  port registers from the mean (215 sinks)          22.5      30.0  ok
    vt check: SLVT at most 25% of the cells
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01%  ok
    FIGURE estimate_latency_cycles 12352
    FIGURE loop_turnaround_cycles 23
    views: ok, in build/views/

The ``record`` check compared the figures with ``runs/signoff.csv`` as the ``whole3`` run recorded
them, and all 17 agree (setup slack +39.4 ps and hold slack +10.0 ps, the same to the femtosecond).
The clone does not stand beside the locked limits, so its ``lock`` check was not applicable; the
locked copy is compared in the working checkout, where ``whole3`` passed it.

Not checked here: a machine other than this one. The CI entry point (``.ci/run``) was run on the
next commit in a fresh clone with an empty home folder and passed in 11 minutes 41 seconds.

