Release 1.4
===========

Release 1.4 is commit c5a28d0: release 1.3 after ECO 2, wired in metal from its spare cells
(``eco2.rst``). We cloned the commit into a new folder, with ``build/`` linked to a new, empty
folder, and ran ``make signoff DESIGN=anianiau_cfo_eco2``. It built release 1.0's database from
synthesis through its eco stage, release 1.2's and release 1.3's, then ECO 2's patched copies and
reference netlist, the change and its proof, the metal stage and the repair stage's report, the
hand-off views, the whole sign-off run and the own checks with their three DRC draws, and exited 0
in 49 minutes 13 seconds. On the same build we then ran ``signoff run
signoff/anianiau_cfo_eco2.toml --release``, which runs every check and allows nothing open.
``signoff/pending`` and ``tb/pending`` do not exist. The machine has 15 cores and 47 GB; the layout
tool runs at its pinned 8 threads and the views at 4. CI ran beside most of ``make signoff``, and
the views of the earlier releases and the derivative's rebuild beside the release run, so their
times are those of a loaded machine.

The first ``--release`` run stopped with ``No space left on device``: a search for DRC seeds in the
working build (``eco2.rst``) had gone on past its end and filled the disk, and it stopped before
its verdict. We removed the search's folders and ran it again.

Verdicts
--------

================================================  ==================================================
run                                               verdict
================================================  ==================================================
``make signoff DESIGN=anianiau_cfo_eco2``         ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels; ``record`` passes on its 17
                                                  figures against the ``--record`` run
``make signoff``, views                           ``views: ok``, with the reference arrivals
``make signoff``, own checks                      all pass (lines below)
``signoff run ... --release``                     ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels; ``release`` true, ``not_run``
                                                  empty (16 minutes)
================================================  ==================================================

Check lines of the ``--release`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  macros       7 of 7 items passed, 122 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  design       14 of 14 items passed, 149 s
    PASS  electrical   13 of 13 items passed, 150 s
    PASS  crossings    4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  frozen       12 of 12 items passed, 204 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  clocks       16 of 16 items passed, 459 s
    PASS  constrained  19 of 19 items passed, 459 s
    PASS  sdc          21 of 21 items passed, 460 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  power        4 of 4 items passed, 634 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 148 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_eco2: 32 passed; not applicable: antenna, levels

Own checks of the ``make signoff`` run on release 1.4::

    spare map: 674 spares of 8 kinds on 42 islands tied and open, 15 used spares wholly in the logic (inputs held on a tie net: 0); reach: 883 cells beyond 18.0 um in 2 kinds (BUF, OAI22), listed in build/anianiau_cfo_eco2/checks/spares_beyond.txt
    scan_bench: chain 12 gained spare_8_1_sdfh0 before u_sequencer.map_next_q[5]$_DFFE_PP_, the other 15 chains as in build/anianiau_cfo_spare/flow/route/scan_chains.txt
    scan check: 16 chains, 15743 flops, order and shift match, 99 spare flops left out, chain 12 longer by one than in build/anianiau_cfo_spare/flow/route/scan_chains.txt
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    check-clocks: every figure within its limit in func_SS func_FF shift_SS shift_FF, 99 tie-held clock pins, exactly the spare flops of the map
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000 ... ok
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01% ... ok
    workload cycles: pass, 16 PPDUs, worst turnaround 23 of 32, worst deadline 12404 of 13440 cycles
    workload cycles: pass, 8 PPDUs, worst turnaround 23 of 32, worst deadline 12352 of 13440 cycles
    mask comparison: 38 layers, 12 of them differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), every one in the allowed list (M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6)
    drc windows: every draw read build/anianiau_cfo_eco2/flow/eco/anianiau_cfo.gds (9b2db22e3f5ea48d)
    drc windows: 38 windows hold the changed wiring, every one of them checked

The second workload line is the run with ``CANCEL_OFF`` set, whose cases are those that the bit
changes. The three DRC draws of seeds 9, 12 and 20 each passed with no marker outside the stock
rules. The spare map reports, and does not judge, the reach of the spares that remain.

Figures
-------

=======================================  ==================================================
figure                                   release build
=======================================  ==================================================
setup slack, SS, functional              +26.94 ps (release 1.3: +27.40 ps)
hold slack, FF                           +10.02 ps (release 1.3: +10.02 ps)
scan shift, setup SS / hold FF           +198.9 / +10.0 ps
clock mean arrival, ``clk_core``, SS     292.5 ps, skew 40.7 ps
port registers from the mean             20.1 ps (``clk_core``, SS), limit 44.65 ps
static IR drop                           0.62%, limit 2%, an estimate
power, workload, TT                      49.41 mW, of it 37.16 mW in the SRAMs, an estimate
frozen figures                           0 added, 0 removed, 0 resized, 0 moved, 45 nets
                                         rerouted (goal 92)
mutants, coverage                        30/30, control 19/20; lines and branches 100%
DRC                                      0 markers outside the stock rules in 85 windows, and
                                         in three more draws
=======================================  ==================================================

The control mutant that survives is the lane's ``stripped_valid`` (``cfo_lane.sv`` line 362), as
in every release; the lane's unit testbench in CI catches it.

Worst paths
-----------

Setup at SS runs from ``u_table.word_select_q[5]`` to ``u_table.user_ok_q[5]``, the commit check
of user 5, with +26.94 ps, the path of releases 1.2 and 1.3 (+27.54 and +27.40 ps). No cell of it
changed, and none of its nets is among the 43 that the stage re-laid. It lost 0.46 ps, which was
not traced net by net; the new clock sink on a ``clk_core`` leaf moves the tree's arrivals by a
fraction of a picosecond. The paths that the change made keep more: the canceller clear +126.2
ps, the read terms +307.4 ps and the new flop's data +303.1 ps at SS (``eco2.rst``).

Hold at FF runs from ``u_estimates.g_user[29].work_cfo[9]`` to ``cancel_cfo[9]`` of the same user,
+10.02 ps, the path and figure of releases 1.0 to 1.3. The canceller clear that ECO 2 changed
feeds the same registers' data and clock gates, and its hold end rose from +75.3 to +123.8 ps,
since the new gates delay the clear's earliest change too. The new paths' hold is +31.7 ps at
worst, the scan link from the new flop into ``u_sequencer.map_next_q[5]``.

Byte for byte
-------------

In the same clone, ``make signoff DESIGN=anianiau_cfo_eco2`` rebuilt release 1.0's synthesized
netlist, eco DEF and GDS (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``), release 1.2's
(``c4bb72aa...``, ``30b9f952...``, ``05d96913...``) and release 1.3's eco DEF and GDS
(``55212625...``, ``c47546c8...``) as released, and release 1.4's reference netlist, eco DEF, GDS
and view netlist (``691cb8c6...``, ``f482608d...``, ``9b2db22e...``, ``62f6f0b1...``) equal to the
working build's. Then ``make eco DESIGN=anianiau_cfo_l2`` gave release 1.1's (``d2580c4a...``,
``30261664...``, ``31a902bf...``), and ``make views`` for releases 1.0, 1.1, 1.2 and 1.3 built LEF,
Liberty and SDC files equal byte for byte to the committed views of all four. Release 1.4's own
views equal its committed ones (``rebuilt`` passes), and its LEF is release 1.3's byte for byte.

CI
--

``.ci/run`` in a fresh clone of commit 03c2ea0, which adds records to the release commit, passed
with an empty ``HOME``. It ran pinned to three cores beside ``make signoff`` of this release and
took 34.3 minutes. After releases 1.0, 1.1, ECO 1's patched bench and release 1.3's lock and
design it ran ``signoff run signoff/anianiau_cfo_eco2.toml --only lock,design,bench``, which
passed (``bench`` 16 of 16 in 78 s). Run again from a fresh clone of the same commit on the idle
machine after the release run, with an empty ``HOME`` and no pinning, it passed in 11.6 minutes
(``bench`` of release 1.4 16 of 16 in 64 s). The commits after 03c2ea0 up to baea2ef change
documents and records only.

Clean-checkout build of 6897c02
-------------------------------

Commit 6897c02 edits the metal stage (``flow/eco2.tcl``) and the proof's recipe
(``flow/eco2.mk``), so it changes what ``make signoff DESIGN=anianiau_cfo_eco2`` runs. That command
was run on 6897c02 from a clean checkout, and it gave the same DEF (``f482608d...``) and GDS
(``9b2db22e...``) as the release build, and ``SIGNOFF PASS``. Only its verdict and the two
checksums are recorded here.

Not run
-------

DRC on the windows of release 1.4 that hold none of the changed wiring beyond the four draws;
equivalence in shift mode and netlist simulation with timing; the register-clone and hold-cell
reports on release 1.4.
