Release 1.5
===========

Release 1.5 is release 1.4's function implemented again from RTL for power (level
``anianiau_cfo_lp``). It adds a clock gate to each SRAM macro, to each read capture register and
to 13 idle register groups (``eco/lp/rtl.patch``, specification section "Power (release 1.5)"),
and runs the whole flow in release 1.0's outline, pin plan, SRAM places and power grid, with
release 1.3's spare islands placed before the trees. It draws 22.80 mW on the workload, against
release 1.4's 49.41 mW (``power.rst``).

Release build
-------------

Release 1.5 is commit 1725063. We cloned it into a new folder, with ``build/`` linked to a new,
empty folder, and ran ``make signoff DESIGN=anianiau_cfo_lp``. It built release 1.5's patched
copies, synthesis, the floorplan, placement, the spare islands, the trees, routing and the eco
stage, the hand-off views, the whole sign-off run and the own checks, and exited 0 in 26 minutes
15 seconds, with CI and the older releases' views running beside it::

    SIGNOFF PASS anianiau_cfo_lp: 31 passed; not applicable: frozen, antenna, levels
    scan check: 16 chains, 15743 flops, order and shift match, 100 spare flops left out, 8 fakeram_256x128 clock pins still
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    check-clocks: every figure within its limit in func_SS func_FF shift_SS shift_FF, 100 tie-held clock pins, exactly the spare flops of the map
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000, width +0.000 um from 1.5 times the height (site 0.054 um)  ok
    floorplan: 55145 instances, 20361 um2 over a core of 37892 um2, starting utilization 53.74% (target 54%, within 1 point)  ok
    workload cycles: pass, 16 PPDUs, worst turnaround 23 of 32, worst deadline 12404 of 13440 cycles
    macro gate check: every one of the 8 macro clock pins is driven through a buffer from a gate of its own on an ungated branch
    power-equivalence: gates opened: macro copy pilot_next user_ok, exit 0
    check-lef: build/anianiau_cfo_lp/views/anianiau_cfo.lef equals views/anianiau_cfo_eco2/anianiau_cfo.lef byte for byte
    spare map: 689 spares of 8 kinds on 42 islands, every standard cell within 18.0 um of each kind

On the same build we then ran ``signoff run signoff/anianiau_cfo_lp.toml --release``, which runs
every check and allows nothing open. ``signoff/pending`` and ``tb/pending`` do not exist. It gave
``SIGNOFF PASS``, 31 passed, not applicable: frozen, antenna, levels, with ``release`` true and
``not_run`` empty in its report, and ``record`` passed on its 18 figures against the ``--record``
run. The DRC draws below ran beside it, so its 18 minutes are those of a loaded machine::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  crossings    4 of 4 items passed, 135 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  macros       7 of 7 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  corners      11 of 11 items passed, 175 s
    PASS  slack        33 of 33 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  sdc          21 of 21 items passed, 655 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  rtl          7 of 7 items passed, 863 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1095 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 162 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_lp: 31 passed; not applicable: frozen, antenna, levels

Its synthesized netlist, eco DEF and GDS are those of the working build byte for byte
(``ac6bb14e...``, ``350c4f65...``, ``c6e68f22...``), and its LEF, Liberty and SDC views equal the
committed ones, so the figures of this record, which come from the working build, are the release
build's. The checksums are in the hand-off notes, section "Views of release 1.5".

In the same clone, after the release build, ``make eco DESIGN=anianiau_cfo_eco2`` built releases
1.0, 1.2, 1.3 and 1.4 from the empty folder, and ``make eco DESIGN=anianiau_cfo_l2`` the
derivative. In the working build, with the scripts of this commit, the same levels were rebuilt
from the stages whose inputs had changed (the tree stage of release 1.0 onwards, for the
clock-tree step and the settings). In both their synthesized netlists, eco DEFs and GDS came out
as released (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``; ``d2580c4a...``,
``30261664...``, ``31a902bf...``; ``c4bb72aa...``, ``30b9f952...``, ``05d96913...``;
``55212625...``, ``c47546c8...``; ``691cb8c6...``, ``f482608d...``, ``9b2db22e...``), and ``make
views`` of each in the working build gave its committed LEF, Liberty and SDC files byte for byte.

CI, ``.ci/run`` from a fresh clone of commit 97823ef with an empty ``HOME``, passed in 19.1
minutes on the loaded machine, and from a fresh clone of commit 5863e79, after the DRC draws, in
13.8 minutes on the idle machine. A last run, on commit 2ccf071, where the CI targets of the
releases share one target for the placed design, passed in 15.7 minutes. The commit after it
changes only the script that writes a power table, which CI does not run.

Layout runs
-----------

Every run below went from the same placement of the power-patched netlist through the tree, with
the spare islands placed after detailed placement (42 islands, 731 cells). The clock figures come
from ``make clock-gate``, which routes a copy of the tree stage as it stands and times it with
sign-off's extraction, at SS.

=================================  ============  =========  ============  ==============
macro gate and buffer              latest sink   skew       SRAM pins     eco stage
=================================  ============  =========  ============  ==============
gate two levels above the capture  343.4 ps      86.0 ps    257 to 266    not run
leaf, buffer by the macro pin
gate on the capture leaf, buffer   344.2 ps      51.1 ps    331 to 344    not run
by the macro pin
the same with the SLVT root        351.9 ps      69.8 ps    335 to 352    +41.6 / +10.06
buffer
gate and buffer beside the         315.0 ps      33.2 ps    305 to 312    +37.9 / +10.05
capture gate, SLVT root
the same in release 1.0's outline  312.8 ps      32.6 ps    285 to 313    +30.1 / +10.05
=================================  ============  =========  ============  ==============

The eco stage column gives the flow's worst setup at SS and hold at FF after the eco stage.

The first tree hung each macro gate on an ungated branch one level above the parent of the capture
leaf. On this tree that branch lies two buffer levels above the leaf, and the gate and buffer add
fewer stages than the two levels they skip, so the macro pins arrived 60 ps before the mean of the
sinks and the skew over them was 86 ps, over the 80 ps bound. We moved the gate onto the leaf net
that clocks the capture gate, which is ungated as well. With the BUFx6f by the macro's clock pin,
66 um north of the capture gate at the south end of the channel, the ICGx1 drove that wire, and
the macro pins were the latest sinks at 344.2 ps, 0.8 ps inside the 345 ps gate. The SLVT root
buffer of the derivative, taken for the margin, gave a different tree whose latest macro pin came
at 351.9 ps. With the BUFx6f beside the gate, the buffer drives the wire, as the macro buffer of
releases 1.0 to 1.4 did, and the pins arrive within the tree's spread.

The first three runs sized their own outline from the power-patched netlist, which is 99 um2
smaller than release 1.4's, and came out at 243.41 x 162.27 um. Their LEF differed from release
1.4's in the size and in every pin's place. The floorplan now takes release 1.0's die height for
this level, which gives release 1.0's outline (243.81 x 162.54 um) at a starting utilization of
53.7%, and the LEF then equals release 1.4's byte for byte.

The first tree stage also stopped in the scan re-stitch, at a scan net that placement repair had
driven through a CKINVDCx20 clock inverter, which the walk did not take as a repeater. The walk now
takes clock inverters too. The older releases have no such cell on a scan path, and their tree
stages rebuilt byte for byte.

Sign-off
--------

The first whole run on the working build (``signoff run signoff/anianiau_cfo_lp.toml``) passed
every check but ``record``, which found no row of the level in ``runs/signoff.csv``. The run with
``--record`` wrote the rows and passed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  crossings    4 of 4 items passed, 96 s
    PASS  macros       7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  slack        33 of 33 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 585 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  sdc          21 of 21 items passed, 586 s
    PASS  constrained  19 of 19 items passed, 588 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 846 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 860 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 180 s
    SIGNOFF PASS anianiau_cfo_lp: 30 passed; not applicable: frozen, antenna, levels, record

Its goals::

    power_mw                22.801 (at most 25)
    macro_power_mw          14.399 (at most 15)
    logic_power_mw          8.4023 (at most 10)
    workload_ns             2.6148e+05 (at least 2.6122e+05, at most 2.6174e+05)
    bench_loop_turnaround_cycles   23 (at most 32)
    bench_estimate_latency_cycles  12352 (at most 13440)
    die_area_um2            39629 (at most 39629)

The six faults were each caught by the bench: the two lane-order faults, release 1.0's bench, the
two CANCEL_OFF faults of ECO 2 and ``macro_gate_late``, whose macro gates open one cycle after the
access. The mutant draw caught 30 of 30 and 19 of 20 control mutants; the survivor is the lane's
``rst || seq_abort`` at ``cfo_lane.sv:362`` stuck at 0, the same one as in release 1.4.

Worst paths
-----------

Setup at SS is +30.2 ps, from ``u_datapath.g_lane[0].u_lane.stripped_group[1]`` to
``pilot2_im[12]``: the pilot product of the lane, a 12 by 12 bit multiply in one stage, the
lane's longest stage in every release. The gates add no stage to it. Hold at FF is +10.05 ps, on
the scan link from ``g_user[28].work_cfo[7]`` to ``g_user[29].work_cfo[8]``, a link across two
leaves that the flow pads to its 10 ps hold margin. Hold at SS is +27.6 ps and at TT +16.1 ps.

Clocks, hold cells and spares
-----------------------------

The own clock check on the final layout gives 312.8 ps of insertion at SS with 31.9 ps of skew
over every sink, the SRAM clock pins included (284.9 to 312.8 ps), and the ``clk_core`` port
registers within 17.5 ps of the mean. In shift mode the eight SRAM clock pins take no clock, since
their gates close with ``scan_en``. Sign-off's port skew is 13.3 ps at SS. The SRAM clock pins
arrive as follows (late arrival with the 5% derate, ``make check-clocks``):

================  =========  =========
SRAM              SS         FF
================  =========  =========
``u_sram_a0_s1``  306.9 ps   205.5 ps
``u_sram_a0_s2``  308.3 ps   207.2 ps
``u_sram_a1_s1``  312.8 ps   210.6 ps
``u_sram_a1_s2``  299.7 ps   199.5 ps
``u_sram_a2_s1``  293.8 ps   190.9 ps
``u_sram_a2_s2``  284.9 ps   187.3 ps
``u_sram_a3_s1``  301.5 ps   199.1 ps
``u_sram_a3_s2``  301.8 ps   199.5 ps
================  =========  =========

The mean arrival of all ``clk_core`` sinks is 298.4 ps at SS and 189.9 ps at FF.

``make hold-cells`` counts 2,007 hold cells on the SRAM inputs, against 1,600 on release 1.4's
final layout (``make hold-cells DESIGN=anianiau_cfo_eco2``), and 4,942 hold cells in all, against
5,056. The paths behind the 407 more SRAM input cells were not read.

The spare map passes: 689 spares and 42 tie cells on 42 islands, 100 of them flops, off the
chains with their clocks held by the tie cells, and every standard cell within 18 um of a spare of
each kind (the farthest, 17.31 um, from a BUFx2).

Checks of the release
---------------------

``make own-checks DESIGN=anianiau_cfo_lp`` runs, besides release 1.0's scan, four-state, clock,
Vt, outline and netlist workload checks:

- the spare map (above);
- ``check-macro-gates``, which holds every macro clock pin to a buffer and a gate of its own on an
  ungated branch (DR-30). With one macro moved onto its capture leaf in memory
  (``MACRO_GATE_FAULT=rehung``) it fails: ``its clock net clknet_leaf_4_u_sram_a0_s1__130_ has
  other loads``;
- the scan check with ``--still-macro``, which counts rising edges at the eight macro clock pins
  while the chains shift: none on release 1.5, 2,112 a macro on release 1.4's netlist, where the
  check fails (DR-33);
- ``check-lef``: the LEF equals release 1.4's byte for byte. Against the derivative's LEF it fails;
- ``power-equivalence``, release 1.4's RTL against release 1.5's (``power_equivalence.rst``,
  DR-32).

The netlist workload on the final netlist gives a worst turnaround of 23 cycles and a worst
deadline of 12,404 cycles, as release 1.4. The Vt check counts 8.1% SLVT among the logic cells.

DRC over the die
----------------

Every mask of this release is new, so every window of the die should be checked. Sign-off's DRC
checks a draw of 85 of the die's 425 windows of about 10 um, and a draw favours the windows that
hold more signal wiring. ``--seed N`` draws another 85.

We first drew seeds 1 to 30 only as far as sign-off writes their windows, stopping each run when
its deck started, and kept each draw's grid cells (``scripts/drc_windows.py
--write-draw-cells``). With the release run's draw, the greedy order of ``scripts/drc_windows.py
--greedy`` took seeds 6, 5, 20, 12, 8 and 7 first. We ran those six whole, two at a time beside the
release run, then drew seeds 31 to 90 the same way and ran the four that added the most to what
was already checked (38, 21, 72 and 44). ``make drc-draws DESIGN=anianiau_cfo_lp`` runs these ten
draws where they are missing and counts the windows::

    draw build/signoff/anianiau_cfo_lp: 85 windows on 85 grid cells, 85 new, 85 so far
    draw build/signoff/lp_drc_seed6: 85 windows on 85 grid cells, 53 new, 138 so far
    draw build/signoff/lp_drc_seed5: 85 windows on 84 grid cells, 31 new, 169 so far
    draw build/signoff/lp_drc_seed20: 85 windows on 85 grid cells, 21 new, 190 so far
    draw build/signoff/lp_drc_seed12: 85 windows on 85 grid cells, 12 new, 202 so far
    draw build/signoff/lp_drc_seed8: 85 windows on 85 grid cells, 8 new, 210 so far
    draw build/signoff/lp_drc_seed7: 85 windows on 85 grid cells, 6 new, 216 so far
    draw build/signoff/lp_drc_seed38: 85 windows on 85 grid cells, 4 new, 220 so far
    draw build/signoff/lp_drc_seed21: 85 windows on 84 grid cells, 5 new, 225 so far
    draw build/signoff/lp_drc_seed72: 85 windows on 85 grid cells, 5 new, 230 so far
    draw build/signoff/lp_drc_seed44: 85 windows on 85 grid cells, 5 new, 235 so far
    drc windows: 235 of 425 covered (55.3%), 190 never checked
    drc windows: 8 fakeram_256x128, 120 of the 190 never checked and 22 of the 235 checked lie more than half over them
    drc windows: 23 of the 190 never checked hold logic cells, 228 of the 235 checked
    drc-draws: FAIL, not every window of the die is checked

Every one of the ten draws passed its three items, with no marker outside the rules that stock
blocks break too (``drc          3 of 3 items passed``). The draws read the working build's GDS,
which is the release build's byte for byte (``c6e68f22...``).

So 235 windows are checked and 190 are not. The 91 draws that we drew as far as their windows
(the release run's and seeds 1 to 90) reach 264 windows between them: 246 with seeds 1 to 30, 262
with seeds 1 to 60 and 264 with seeds 1 to 90. The 161 windows that none of them reached hold
only fill and tap cells but for six, and 110 of them lie more than half over an SRAM, where the
die holds the macro's pins and little else. A draw reaches such a window so rarely that checking
them all would take several hundred more seeds, so the whole die stays unchecked in this
release, and the item stays open.

Not run
-------

No build with only some of the power changes was made. Shift-mode equivalence and a timed
netlist simulation were not run. The equivalence run does not cover the macro gates, the pair copy
gates, ``pilot_next_q`` and ``user_ok_q`` (``power_equivalence.rst``); the bench does.
