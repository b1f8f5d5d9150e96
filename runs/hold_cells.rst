Hold cells of the routed design
===============================

The routed one-lane database of 00:37 UTC, which passed the whole sign-off,
held 13,828 cells that hold repair had inserted, against 15,729 flops. We
sorted them by what each one delays, found that two in three of them sat on
scan links between flops on different clock leaves, and moved the scan chain
order after the clock tree so that neighbours on a chain share a leaf. The
rebuilt design has 6,004 hold cells and meets hold at FF in both modes.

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

Not run on the new layout: the whole sign-off, and with it the equivalence
check of the routed netlist, DRC, LVS, IR drop, antenna and the crossing
check. Sign-off's slack, power, electrical and clocks checks are the only
ones that saw it.
