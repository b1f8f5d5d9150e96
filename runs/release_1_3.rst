Release 1.3
===========

Release 1.3 is commit e03283f: release 1.2 with islands of spare cells (``spare_cells.rst``). We
cloned the commit into a new folder, with ``build/`` linked to a new, empty folder, and ran ``make
signoff DESIGN=anianiau_cfo_spare``. It built release 1.0's database from synthesis through its eco
stage, then ECO 1's patched copies, their synthesis, the patch and eco stages of release 1.2, then
the spare stage and the eco stage of release 1.3, its hand-off views, the whole sign-off run and
the own checks, and exited 0 in 36 minutes 21 seconds. On the same build we then ran ``signoff run
signoff/anianiau_cfo_spare.toml --release``, which runs every check and allows nothing open.
``signoff/pending`` and ``tb/pending`` do not exist. The machine has 15 cores and 47 GB; the layout
tool runs at its pinned 8 threads and the views at 4. Two DRC draws ran beside most of ``make
signoff``, and the derivative's rebuild and the views of the three earlier releases beside
the release run, so their times are those of a loaded machine.

Verdicts
--------

================================================  ==================================================
run                                               verdict
================================================  ==================================================
``make signoff DESIGN=anianiau_cfo_spare``        ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels; ``record`` passes on its 17
                                                  figures against the ``--record`` run
``make signoff``, views                           ``views: ok``, with the reference arrivals
``make signoff``, own checks                      all pass (lines below)
``signoff run ... --release``                     ``SIGNOFF PASS``, 32 passed, not applicable:
                                                  antenna, levels; ``release`` true, ``not_run``
                                                  empty (20 minutes)
================================================  ==================================================

Check lines of the ``--release`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  bench        14 of 14 items passed, 146 s
    PASS  macros       7 of 7 items passed, 170 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  crossings    4 of 4 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  corners      11 of 11 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  frozen       8 of 8 items passed, 308 s
            note: clock_tree: frozen.except allows 100 changes
            note: logic: frozen.except allows 100 changes
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  clocks       16 of 16 items passed, 671 s
    PASS  exceptions   3 of 3 items passed, 671 s
    PASS  constrained  19 of 19 items passed, 671 s
    PASS  sdc          21 of 21 items passed, 672 s
    PASS  gatesim      20 of 20 items passed, 779 s
    PASS  power        4 of 4 items passed, 831 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 953 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  rtl          7 of 7 items passed, 1000 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 175 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_spare: 32 passed; not applicable: antenna, levels

Own checks of the ``make signoff`` run on release 1.3's netlist::

    spare map: 689 spares of 8 kinds on 42 islands, every standard cell within 18.0 um of each kind
    scan_bench: 100 spare flops of build/anianiau_cfo_spare/checks/spares.txt left out
    scan check: 16 chains, 15742 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    func   SS  tie-held clock pins, spare flops of the map        100       100  ok
    func   FF  tie-held clock pins, spare flops of the map        100       100  ok
    shift  SS  tie-held clock pins, spare flops of the map        100       100  ok
    shift  FF  tie-held clock pins, spare flops of the map        100       100  ok
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000 ... ok
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01% ... ok
    workload cycles: pass, 16 PPDUs, worst turnaround 23 of 32, worst deadline 12404 of 13440 cycles

The utilization is that of release 1.0's floorplan, which releases 1.2 and 1.3 keep.

Figures
-------

=======================================  ==================================================
figure                                   release run
=======================================  ==================================================
setup slack, SS, functional              +27.40 ps
hold slack, FF                           +10.02 ps
scan shift, setup SS / hold FF           +198.9 / +10.0 ps
clock mean arrival, ``clk_core``, SS     292.4 ps, skew 40.4 ps
port registers from the mean             20.1 ps (``clk_core``, SS), limit 44.65 ps
static IR drop                           0.62% (VSS; VDD 0.58%), limit 2%, an estimate
power, workload, TT                      49.41 mW, of it 37.16 mW in the SRAMs, an estimate
frozen figures                           731 added, 0 removed, 0 resized, 0 moved, 104 nets
                                         rerouted
mutants, coverage                        30/30, control 19/20; lines and branches 100%
DRC                                      0 markers outside the stock rules in 85 windows
=======================================  ==================================================

The control mutant that survives is the lane's ``stripped_valid`` (``cfo_lane.sv`` line 362), as
in releases 1.0 and 1.2; the lane's unit testbench in CI catches it.

Worst paths
-----------

Setup at SS runs from ``u_table.word_select_q[5]`` to ``u_table.user_ok_q[5]``, the commit check
of user 5, with +27.40 ps, as in release 1.2 (+27.54 ps). The path keeps its cells and wires: its
start flop's output also drives ECO 1's copied read terms, which is why it has been the worst
since release 1.2 (``release_1_2.rst``). Its loss of 0.14 ps was not traced net by net. The
tie wires of the islands, some of them laid among the table's nets, are the only wiring that
changed, besides 62 nets of logic that the router laid again beside them.

Hold at FF runs from ``u_estimates.g_user[29].work_cfo[9]`` to ``cancel_cfo[9]`` of the same user,
+10.02 ps, the path and figure of releases 1.0 and 1.2, held at the eco stage's 10 ps margin. The
spare stage adds no load to any clock or data net of logic, so no hold end moved.

Byte for byte
-------------

In the same clone, ``make signoff DESIGN=anianiau_cfo_spare`` rebuilt release 1.0's synthesized
netlist, eco DEF and GDS (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``) and release 1.2's
(``c4bb72aa...``, ``30b9f952...``, ``05d96913...``) as released, and release 1.3's eco DEF and GDS
(``55212625...``, ``c47546c8...``) equal to the working build's. Then ``make eco DESIGN=anianiau_cfo_l2`` gave release 1.1's
(``d2580c4a...``, ``30261664...``, ``31a902bf...``), and ``make views`` for release 1.0, release
1.1 (``DESIGN=anianiau_cfo_l2``) and release 1.2 (``DESIGN=anianiau_cfo_eco1``) built LEF, Liberty
and SDC files equal byte for byte to the committed views of all three, and release 1.2's view
netlist equal to its release's (``0d7db444...``). Release 1.3's own views equal its committed
ones (``rebuilt`` passes), and its LEF is release 1.2's byte for byte.

CI
--

``.ci/run`` in a fresh clone of commit c7d532e, which adds the release's records to the release
commit, passed with an empty ``HOME`` in 12.8 minutes. After releases 1.0, 1.1 and ECO 1's
patched bench it ran ``signoff run signoff/anianiau_cfo_spare.toml --only lock,design``, which
passed (``lock`` 2 of 2, ``design`` 14 of 14).

Not run
-------

Further DRC draws on release 1.3 besides those of ``spare_cells.rst``; equivalence in shift mode
and netlist simulation with timing; the clock gate before routing (release 1.3 keeps release
1.0's tree). The register-clone and hold-cell reports ran on the working build after the release
(``spare_cells.rst``).
