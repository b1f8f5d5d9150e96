Release 1.2
===========

Release 1.2 is commit e64105b: release 1.0's macro after ECO 1 (``eco1.rst``). We cloned the
commit into a new folder, with ``build/`` linked to a new, empty folder, and ran ``make signoff
DESIGN=anianiau_cfo_eco1``. It built release 1.0's database from synthesis through its eco stage,
then the patched copies, their synthesis, the ECO's patch and eco stages, its hand-off views, the
whole sign-off run and the own checks, and exited 0 in 28 minutes 40 seconds. On the same build we
then ran ``signoff run signoff/anianiau_cfo_eco1.toml --release``, which runs every check and
allows nothing open. ``signoff/pending`` and ``tb/pending`` do not exist. The machine has 15 cores
and 47 GB; the layout tool runs at its pinned 8 threads and the views at 4. The derivative's
rebuild and a CI run ran beside parts of these runs, so their times are those of a loaded machine.

Verdicts
--------

================================================  ==================================================
run                                               verdict
================================================  ==================================================
``make signoff DESIGN=anianiau_cfo_eco1``         ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels
``make signoff``, views                           ``views: ok``, with the reference arrivals
``make signoff``, own checks                      all pass (lines below)
``signoff run ... --release``                     ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels; ``release`` true, ``not_run``
                                                  empty (20 minutes)
================================================  ==================================================

The kit has no antenna rules and the design is one flat level. Against the ECO's ``--record`` run
(``eco1.rst``) the ``record`` check now applies, and passes on all 17 recorded figures.

Check lines of the ``--release`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  macros       7 of 7 items passed, 150 s
    PASS  design       14 of 14 items passed, 161 s
    PASS  bench        14 of 14 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    4 of 4 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  frozen       7 of 7 items passed, 305 s
            note: placement: frozen.except allows 971 changes
            note: clock_tree: frozen.except allows 17 changes
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  routing      6 of 6 items passed, 600 s
    PASS  exceptions   3 of 3 items passed, 762 s
    PASS  clocks       16 of 16 items passed, 763 s
    PASS  constrained  19 of 19 items passed, 763 s
    PASS  sdc          21 of 21 items passed, 763 s
    PASS  gatesim      20 of 20 items passed, 837 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  rtl          7 of 7 items passed, 936 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1051 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_eco1: 32 passed; not applicable: antenna, levels

Own checks of the ``make signoff`` run on the ECO's netlist::

    scan check: 16 chains, 15742 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000 ... ok
    workload cycles: pass, 16 PPDUs, worst turnaround 23 of 32, worst deadline 12404 of 13440 cycles

Figures
-------

=======================================  ==================================================
figure                                   release run
=======================================  ==================================================
setup slack, SS, functional              +27.54 ps
hold slack, FF                           +10.02 ps
scan shift, setup SS / hold FF           +198.9 / +10.0 ps
clock mean arrival, ``clk_core``, SS     292.4 ps, skew 40.4 ps
port registers from the mean             20.1 ps (``clk_core``, SS), limit 44.65 ps
static IR drop                           0.62%, limit 2%, an estimate
power, workload, TT                      49.41 mW, of it 37.16 mW in the SRAMs, an estimate
frozen figures                           1,395 added, 971 removed, 1 resized, 0 moved
mutants, coverage                        30/30, control 19/20; lines and branches 100%
DRC                                      0 markers outside the stock rules in 85 windows
=======================================  ==================================================

The control mutant that survives is the lane's ``stripped_valid`` (``cfo_lane.sv`` line 362), as
in release 1.0; the lane's unit testbench in CI catches it.

Worst paths
-----------

Setup at SS runs from ``u_table.word_select_q[5]`` to ``u_table.user_ok_q[5]``, the commit check
of user 5, with +27.5 ps::

    u_table.word_select_q[5]$_DFFE_PP_/QN (SDFHx1)   fanout 8, slew 119 ps   0.4242
    rebuffer147/Y (INVx1)                             fanout 6                0.4954
    rebuffer146/Y (HB1xp67)                                                   0.5550
    ...
    u_table.user_ok_q[5]$_DFF_P_/D                                            1.0834
    slack (MET)                                                               0.0275

The same end had +89.3 ps in release 1.0 (read in a one-corner session on each database, as
``make eco1-paths`` reads), so the patch took 62 ps from it. The path starts at a decode flop
whose output and release 1.0's buffers behind it now also drive copied read terms, with 8 loads
and a slew of 119 ps at the flop. Its clock leaf,
``clknet_leaf_166``, also took two of the new flops. The path is the commit check, not a read.

Hold at FF runs from ``u_estimates.g_user[29].work_cfo[9]`` to ``cancel_cfo[9]`` of the same user,
+10.0 ps: a path that the ECO did not touch, held at the eco stage's 10 ps margin as in release
1.0. The ends that the patch had brought under that margin got their 35 hold cells in the eco
stage (``eco1.rst``).

Byte for byte
-------------

In the same clone, ``make signoff DESIGN=anianiau_cfo_eco1`` rebuilt release 1.0's synthesized
netlist, eco DEF and GDS (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``) as released, and
``make eco DESIGN=anianiau_cfo_l2`` gave release 1.1's (``d2580c4a...``, ``30261664...``,
``31a902bf...``). ``make views`` and ``make views DESIGN=anianiau_cfo_l2`` then built LEF,
Liberty and SDC files equal byte for byte to the committed views of both releases. The ECO's
netlist, eco DEF and GDS equal those of the working build (``doc/handoff.rst``, section Views of
release 1.2).

CI
--

``.ci/run`` in a fresh clone of commit c76aadd, which adds run records and ``patch`` among CI's
packages to the release commit, passed with an empty ``HOME`` in 17.0 minutes, while the release
run was going on.
It ran the lock, design and bench of the ECO's patched copies after releases 1.0 and 1.1.

Not run
-------

Further DRC draws on the ECO, the register-clone and hold-cell reports on it, and the clock gate
before routing (the ECO keeps release 1.0's tree).
