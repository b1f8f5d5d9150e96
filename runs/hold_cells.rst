Hold cells of the routed design
===============================

The routed one-lane database of 00:37 UTC, which passed the whole sign-off,
held 13,828 cells that hold repair had inserted, against 15,729 flops. We
sorted them by what each one delays, found that two in three of them sat on
scan links between flops on different clock leaves, and moved the scan chain
order after the clock tree so that neighbours on a chain share a leaf. The
rebuilt design has 6,004 hold cells and meets hold at FF in both modes. On
the closure database, register to register became the largest class, and
there the cause was the hold repair itself, which padded ends that already
met its margin. With that mended the final database has 5,018 hold cells.

Method
------

``make hold-cells`` runs ``scripts/hold_cells.tcl`` in the layout tool on the
routed database. A hold cell is an instance that hold repair inserted, which
the repair names ``hold<N>``. The count matches the repair's own log lines in
the tree and routing stages (44 + 11,045 + 51 + 2,688 before, 53 + 3,755 +
20 + 2,176 after). The earlier
routed record counted 13,974 cells of the HB delay masters instead. That
figure also takes in 173 other HB cells (103 port buffers, 69 from setup and
slew repair, one from synthesis) and leaves out 27 hold cells that the repair
built from BUFx2 and BUFx4.

Each hold cell is followed forward through further hold cells to the pins it
delays, and back through hold cells, buffers and inverters to the pin or port
that drives it. Its class is

* port, if it starts at an input other than ``scan_in`` or ends at an output
  other than ``scan_out``,
* otherwise SRAM input, scan path or register to register, by the pins it
  ends on, in that order where they fall in more than one class (282 cells
  before, 6 after).

Scan path means the scan input of a flop or a ``scan_out`` port. Register to
register is every other pin, almost all of them flop data inputs. Area is the
master's footprint. Power is the cell's total in the instance table of a
sign-off power run on the same database (``signoff run ... --only power``,
given as ``HOLD_SIGNOFF``), and its share is of that run's workload power,
which adds the SRAMs' stated power to the table. The script refuses a power
run whose table lists a different number of hold cells. The script also
follows every scan input back to the flop that launches into it and counts
the links whose two flops hang on one clock leaf, the cell that drives their
clock pins.

Cause
-----

On the old database::

    scan links on one leaf:      5219, with      0 hold cells
    scan links across leaves:  10490, with   9109 hold cells

To see why, we stopped a copy of the tree stage just before hold repair and
read the hold slack at FF of every scan input, with the flow's SDC and
placement parasitics. The 5,219 links on one leaf had at least +11.9 ps, so
none was below the repair's 10 ps margin. Of the 10,490 links across leaves,
7,463 were below it and 1,765 were negative, although the nominal clock
arrival at the two flops differed by 0.0 ps at the median (3.6 ps either way
at the 10th and 90th percentiles).

So it was not the clock skew. Nor was it the scan input's hold time at FF
(6.2 and 7.1 ps in the two paths below), which is the same pin of the same
cells on both kinds of link, or the margin, which every link on one leaf
cleared. Common-path credit is on in the flow and in sign-off alike, and it
is what separates the two kinds. A link on one leaf gets the whole shared
clock path back (28.2 ps here)::

    168.4 ^ clkbuf_leaf_7_u_table__03078_/Y       (launch)
    196.6 ^ clkbuf_leaf_7_u_table__03078_/Y       (capture)
    -28.2   clock reconvergence pessimism
     14.4   slack (MET)

A link whose capture flop hangs on another branch shares only the top three
buffers and gets 9.1 ps back. The rest of the two clock paths, about 110 ps
on each side, keeps the 5% early and late derate, some 11 ps, and that takes
the link below the margin::

     62.5 ^ clkbuf_2_0__f_clk_core/Y              (last shared buffer)
    168.4 ^ clkbuf_leaf_7_u_table__03078_/Y       (launch, behind a clock gate)
    192.6 ^ clkbuf_leaf_315_clk_core/Y            (capture)
     -9.1   clock reconvergence pessimism
      4.1   slack (MET), below the 10 ps margin

The chains were stitched after the first global placement, by location, in
15 strips about 16 um wide on average, while the tree builder clusters leaves up to
30 um across and puts the gated registers on subtrees of their own. Two
neighbours on a chain therefore landed on different leaves two times in three.

Fix
---

The tree stage now stitches every chain again once the trees are built and
before timing repair, so that both setup and hold repair see the new order.
Each chain keeps its flops, its clock and its ports. Its flops are taken
subtree by subtree down the clock tree, subtrees in the order in which the
location stitch met them, and within a leaf each flop is followed by its
nearest neighbour. The repeaters that fed only the old scan inputs (140) are
removed. The tree stage writes the new chain list, which the scan shift
check and the floorplan check of the tree and routed stages read.

The stage reports::

    scan links on one clock leaf: 13910 of 15709, was 5219; scan wire 38453 um, was 29803; repeaters dropped 140

Each chain now passes each of its leaves once, so the 1,799 links across
leaves are the fewest that this split of flops into chains allows. The scan
flops hang on 1,318 leaves, and 478 of them reach into two or more chains.
The scan wire (Manhattan distance between neighbours) grows by 29%.

Results
-------

Hold cells by class on the routed database, before and after. Power and
share are those of the workload in the sign-off power run on each database.

=====================  ======  ======  ==========  ==========  =========  =========
class                  before  after   area        area        power, mW  power, mW
                       cells   cells   before um2  after um2   before     after
=====================  ======  ======  ==========  ==========  =========  =========
scan path              9,145   570     561.7       33.9        0.066      0.002
SRAM input             1,616   1,592   134.3       131.4       0.035      0.035
register to register   2,708   3,442   160.9       204.6       0.010      0.012
port                   359     400     28.1        30.6        0.008      0.009
all                    13,828  6,004   885.0       400.5       0.119      0.059
=====================  ======  ======  ==========  ==========  =========  =========

The design as a whole:

==============================================  ===============  ===============
figure                                          before           after
==============================================  ===============  ===============
hold cells inserted, tree stage                 11,089           3,808
hold cells inserted, routing stage              2,739            2,196
cells, without fill and taps                    75,698           67,764
cell and SRAM area                              22,081.5 um2     21,544.7 um2
routed utilization (cells and SRAMs / core)     58.3%            56.9%
routed wire                                     352.0 mm         361.5 mm
SLVT share of logic cells                       4.86%            7.88%
router violations                               0                0
workload power, TT                              49.47 mW         49.43 mW
share of hold cells in it                       0.24%            0.12%
worst hold slack, FF, func and shift            +8.4 ps          +9.2 ps
worst setup slack, SS                           +36.9 ps         +36.2 ps
scan shift, 16 chains                           pass             pass
==============================================  ===============  ===============

Hold cells took little of the power (0.12 of 49.47 mW), so the gain is in
cells and area, and the power fell by only 0.035 mW.

The SLVT share rose although hold repair adds LVT cells only. The setup
repair behind the tree, which also swaps SLVT cells to LVT where slack
allows, sized the design differently on the new order (5,292 cells resized
against 8,332), and 2,828 cells that ended LVT before are SLVT now. The
share stays well inside the specification's 25%.

The register-to-register class grew by 734 cells, 692 of them on data inputs
that had none before, most in ``u_datapath.u_estimates``. We have not
isolated the cause. It is not a lighter scan branch on the launching flops,
since their ``QN`` nets did not get shorter (median half-perimeter 2.9 um
before, 3.7 um after). The faster SLVT cells left on data paths are a
candidate that we did not check.

Runs
----

* Before: the routed database of 00:37 UTC, which ``make route`` found up
  to date with the flow of commit 0c689ec. Power
  from ``signoff run signoff/anianiau_cfo.toml --only power -j 4`` into
  ``build/signoff/power_before`` (522 s). The slack figures are those of the
  whole sign-off run on the same database (``runs/signoff_whole.rst``).
* After: ``make route`` with the flow of commit 8c5c661. ``--only slack``
  into ``build/signoff/slack_after`` passed its 36 items (304 s), and
  ``--only power -j 2`` into ``build/signoff/power_after`` passed (457 s).
* ``make check-scan`` passed on the routed netlist with the new chain list::

      scan check: 16 chains, 15725 flops, order and shift match

  With the old chain list against the new netlist it failed, as it should::

      SCAN FAIL: chain 0 position 3 (u_datapath.u_cordic.g_stage[1].vector[67]$_DFF_P_) holds 1, expected 0

* ``make check-floorplan CHECK_STAGE=route`` passed with the new chain list,
  and reported 15,698 failures with the old one.
* ``make hold-cells`` refused the old power run against the new database::

      power table build/signoff/power_before/power/instances.tsv lists 13828 hold cells, the database has 6004: not the same layout

* ``--only electrical,clocks -j 4`` into ``build/signoff/electrical_after``
  passed 13 and 16 items (276 and 574 s): no slew or capacitance miss, clock
  skew 31.9 ps, mean clk_core insertion 283 ps at SS, port registers within
  12.4 ps of the mean.
* ``make -k own-checks`` on the new database passed every check: scan
  shift, four-state reset, clocks (insertion, skew and port registers in
  both modes at SS and FF), Vt mix, outline and the workload on the routed
  netlist (``BENCH PASS``, latency 12,352 cycles, loop turnaround 23).

Not run on that layout: the whole sign-off, and with it the equivalence
check of the routed netlist, DRC, LVS, IR drop, antenna and the crossing
check. Sign-off's slack, power, electrical and clocks checks are the only
ones that saw it. The whole sign-off ran on the closure databases below.

Register to register, on the closure database
---------------------------------------------

With the SRAM control regions, the eco stage and routing from M2 up merged
as well, the database of commit 299df81 (``whole2`` in
``closure_signoff.rst``) gave::

    hold scan path                 633       37.8      0.001     0.00
    hold SRAM input               1600      130.5      0.037     0.07
    hold register to register     4924      295.4      0.013     0.03
    hold port                      323       24.8      0.008     0.02
    hold all hold cells           7480      488.5      0.059     0.12

Register to register was now the largest class, and had grown from 2,708 to
4,924 cells. The eco stage's work had already shown why: the layout tool's
hold repair, as the tree and route stages called it, pads every end near the
margin and not only the ends under it (2,372 cells for 92 ends on one
database, against 94 with the ends under the margin alone). The tree and
route stages now pad only the ends under the margin, through the same hook
as the eco stage (commit 0e85454).

That leaves less hold slack after detailed routing: the eco stage found
+3.81 ps at FF and 6 ends under its hold guard of 6 ps, which it keeps so
that flat timing at a top, which can read hold inside a block a few ps
worse, still meets it. It padded them to the 10 ps margin with 108 cells,
routed 228 nets again with no violation, and left +10.07 ps::

    eco found: 0 setup endpoints under 2.0 ps, 6 hold endpoints under 6.0 ps, 0 electrical violations
    eco changed: 108 cells added, 228 nets routed again
    eco router violations: 0
    corner fast: worst setup slack 251.59 ps, worst hold slack 10.07 ps

=====================  ========  ========  ===========  ===========  =========  =========
class                  cells     cells     area um2     area um2     power, mW  power, mW
                       whole2    whole3    whole2       whole3       whole2     whole3
=====================  ========  ========  ===========  ===========  =========  =========
scan path              633       596       37.8         35.7         0.001      0.001
SRAM input             1,600     1,600     130.5        130.5        0.037      0.037
register to register   4,924     2,563     295.4        158.1        0.013      0.004
port                   323       259       24.8         21.1         0.008      0.006
all                    7,480     5,018     488.5        345.3        0.059      0.048
=====================  ========  ========  ===========  ===========  =========  =========

==============================================  ===============  ===============
figure (sign-off, whole run)                    whole2           whole3
==============================================  ===============  ===============
placed cells                                    69,046           66,584
cell area, SRAMs aside                          10,401 um2       10,255 um2
utilization                                     57.5%            57.1%
workload power, TT                              49.45 mW         49.43 mW
worst hold slack, FF, func and shift            +8.8 ps          +10.0 ps
worst setup slack, SS                           +38.0 ps         +39.4 ps
==============================================  ===============  ===============

Against the database that the first sign-off passed, the hold cells fell
from 13,828 to 5,018, the placed cells from 75,698 to 66,584, and the cell
area from 10,846 to 10,255 um2. The largest class is now register to
register (2,563 cells). By the register that launches into them, 1,767 sit
on the commit's one-cycle copy of the shadow user table into the active one
(1,150 from the gated shadow bytes into ``act_pilot`` and ``act_tscale``,
617 from ``shadow_first_q`` and ``shadow_last_q``), and 523 on the copies
between the estimate sets in ``u_estimates``. These are flop-to-flop paths
with a mux at most, and the shadow and active banks have clock gates of
their own, so launch and capture never share a leaf. We did not try to cut the
class further: the cells take 0.004 mW, and hold is the check that a top
reads worse.
