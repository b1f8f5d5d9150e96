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
