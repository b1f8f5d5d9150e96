Two-lane derivative: first whole pass
=====================================

The first pass of ``anianiau_cfo_l2`` ran from its first synthesis through the eco stage and
GDS, the project's own checks and the whole sign-off, with ``make ... DESIGN=anianiau_cfo_l2`` in
``build/anianiau_cfo_l2``, at 8 threads. The flow took about two minutes from floorplan to the eco
stage. The shared RTL is that of release 1.0 and the derivative adds only its top, so the pass
called for no RTL change.

First synthesis
---------------

``make synth DESIGN=anianiau_cfo_l2`` (``cell_count.rpt``) against the one-lane netlist of
release 1.0, with the plan's 68,000 cells and 16,379 flops:

=======================  ==============  ==============  ==============  ==============
unit                     cells, 1 lane   flops, 1 lane   cells, 2 lanes  flops, 2 lanes
=======================  ==============  ==============  ==============  ==============
top level                2,264           0               2,274           0
u_axil                   421             157             427             157
reset synchronizers      4               4               4               4
lanes                    13,036          2,155           23,587          2,768
u_accum                  1,624           520             1,902           520
u_coeff                  3,159           471             3,182           508
u_cordic                 7,803           615             7,807           615
u_estimates              5,654           2,726           5,650           2,726
u_ingress                904             667             904             667
u_sequencer              2,443           401             2,444           401
SRAM wrappers            2,537           840             2,536           840
u_table                  17,074          7,173           16,903          7,173
total                    56,923          15,729          67,620          16,379
=======================  ==============  ==============  ==============  ==============

The second lane adds 10,551 cells and 613 flops, the lane sum 278 cells in the accumulators and
the per-lane coefficient registers 37 flops. SLVT takes 17.3% of the synthesized cells (11.9% at
one lane).

Outline and floorplan
---------------------

The floorplan sizes the outline from the scan netlist as for release 1.0: 10,496 um2 of cells with
their scan twins and 11,236 um2 of SRAMs at 54% give a die of 251.10 by 167.40 um and a core of
246.78 by 163.08 um (40,245 um2). ``make check-utilization`` reads 54.00% and a width of exactly
1.5 times the height.

The first placement used the release's floorplan alone, spread to the new width. The placer put
both lanes in the west half (centroids at x = 43 and 91 um), because the register file took the
east, and the CORDIC in the southwest; placed setup was +22.2 ps. We then fenced the units as the
plan asks, judging each try at placement:

=====================================================  ==========  ============================================
try                                                    placed WNS  what we read
=====================================================  ==========  ============================================
no fences                                              +22.2 ps    lanes west of the middle, table east
lane fences only                                       -19.2 ps    coefficient unit 66 um from lane 1's copies
lanes, coefficient unit between them, sums south       -91.3 ps    estimate sets pushed west, CORDIC to them
plus estimate sets east of the sums                    -11.8 ps    capture flops pulled out of channels 2 and 3
plus a fence for each channel                          -9.1 ps     kept; TNS -26.2 ps, repaired after the tree
=====================================================  ==========  ============================================

With the estimate sets in the west, every CORDIC result crossed to 37 users' working registers
(``low_product[8]`` to ``work_timing[9]``, -91.3 ps). With the lanes right under the row and the
channels free, the read-capture flops of pairs 2 and 3 moved up to 60 um out of their channels,
and the SRAM clock pins, which hang beside their capture flops' leaf, then came 125 to 137 ps after
that buffer. ``make check-floorplan DESIGN=anianiau_cfo_l2 CHECK_STAGE=place`` passes with the
fences removed: between 98.1% (the estimate sets) and 100% of each fence's cells lie within 5 um of it. Given a
floorplan whose lane 0 fence was moved 60 um west, it failed with::

    FAIL fence_lane0: 0 of 11710 cells within 5 um of the fence, fewer than 95%

``runs/place_l2.png`` is the placed design.

Clock-tree gate
---------------

``make clock-gate`` routes and extracts a copy of the clock-tree stage as it stands and holds the
latest ``clk_core`` arrival at SS to 345 ps. On release 1.0's tree it reads 335.0 ps, the release
run's own figure, so the gate reads a tree as sign-off does. Timed on placement wires the same
trees read about 40 ps more, and on global-route wires about 30 ps more.

=============================================  ==============  ===============  ==========
tree                                           latest, SS      mean, SS         skew, SS
=============================================  ==============  ===============  ==========
first tree, BUFx24 LVT root                    346.2 ps, FAIL  318.3 ps         53.5 ps
trunk may also take BUFx16f                    353.5 ps, FAIL  not kept         49.5 ps
BUFx24 SLVT root (kept)                        328.7 ps        308.8 ps         45.0 ps
=============================================  ==============  ===============  ==========

The latest sinks of the first tree were gated user registers of the estimate sets in the
southeast corner, 250 um from the clock pin, behind a clock gate and two more buffers. All 714
sinks at 335 ps or later were gated. The stronger trunk buffers made the tree slower, and the SLVT
root buffer took 17.5 ps off the latest arrival, so it stays, and the gate passes with 16.3 ps to
spare. Given a limit of 320 ps (``CLOCK_GATE_INSERTION=320``) on the kept tree, it failed with::

    Error: check_clocks.tcl, 233 clock check failed in func at SS: clk_core insertion delay (16228 sinks) 328.7 ps against 320

Routing and eco stage
---------------------

The route stage ended at +7.4 ps of setup and +8.7 ps of hold on global-route wires, with no
router violation. On the extracted route the eco stage found 20 hold endpoints under its 6 ps
guard (worst +2.4 ps at FF) and no setup or electrical miss. It added 413 hold cells and routed
836 nets again, with no router violation, and left +20.91 ps of setup at SS and +10.04 ps of hold
at FF.

Own checks
----------

All on the eco stage, with ``DESIGN=anianiau_cfo_l2``:

* ``make check-scan``: 16 chains, 16,375 flops, order and shift match.
* ``make check-four-state``: no unknown control output after reset.
* ``make check-clocks``: ``clk_core`` latest 331.5 ps and mean 311.8 ps at SS, skew over both
  clocks 43.8 ps, port registers 24.1 ps (SS) and 13.5 ps (FF) from the mean, in both modes.
* ``make check-vt``: SLVT 9.70% of the logic cells.
* ``make check-utilization``: 251.100 by 167.400 um, 54.00%.
* ``make hold-cells``: 5,366 hold cells, 1,924 of them on SRAM inputs, 2,535 register to register,
  625 on scan paths and 282 on ports (release 1.0: 5,018, of them 1,600 on SRAM inputs).
* ``make netlist-workload``: loop turnaround 16 of 32 cycles at worst, deadline 6,208 of 13,440
  cycles, 6,270 with random ``est_ready`` (``workload_cycles.rst``).
* ``make clone-report``: no candidate needs a copy (``register_clones.rst``).
* ``make equivalence``: the placed netlist is equivalent to the RTL.

Whole sign-off
--------------

``signoff run signoff/anianiau_cfo_l2.toml`` took 21 minutes. Every check passed but ``record``,
since ``runs/signoff.csv`` had no row for the derivative yet::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  macros       7 of 7 items passed, 134 s
    PASS  bench        13 of 13 items passed, 142 s
    PASS  crossings    4 of 4 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  corners      11 of 11 items passed, 326 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  gatesim      18 of 18 items passed, 743 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 864 s
    PASS  power        4 of 4 items passed, 927 s
    PASS  exceptions   3 of 3 items passed, 1013 s
    PASS  constrained  19 of 19 items passed, 1013 s
    PASS  clocks       16 of 16 items passed, 1013 s
    PASS  sdc          21 of 21 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 174 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for anianiau_cfo_l2: run once with --record, and commit it
    figures: bench_estimate_latency_cycles=6208 bench_loop_turnaround_cycles=16 synth_cells=67612 die_area_um2=42034 core_area_um2=40245 cell_area_um2=11938 wire_length_um=5.2352e+05 power_mw=52.134 period_ns=0.893 setup_slack_ns=0.020975 hold_slack_ns=0.010023 timed_endpoints=69202 exceptions=11 excepted_endpoints=28 max_delays_ns=21.129

We then ran ``signoff run signoff/anianiau_cfo_l2.toml --record`` on the same build, which wrote
the derivative's rows into ``runs/signoff.csv`` and repeated every check with the same figures
(setup +20.975 ps, hold +10.023 ps, 52.13 mW, IR drop 1.30%, clock skew 38.5 ps, port registers
20.5 ps from the mean, mutants 90% and 95%), in 21 minutes::

    PASS  faults       2 of 2 items passed, 155 s
    SIGNOFF PASS anianiau_cfo_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

After the run, ``make views DESIGN=anianiau_cfo_l2`` built the derivative's hand-off views from the
same eco stage in ``build/anianiau_cfo_l2/views``, and their checks passed (Liberty worst slack
+20.91 ps setup at SS and +7.18 ps hold at FF, the netlist and SDC of each corner agreeing). They
are not committed.

Not run in this pass: ``make signoff`` from a clean checkout of the derivative (its stages ran one
by one in one build folder), DRC draws beyond sign-off's default draw of 89 of 442 windows, and a
``--release`` run.
