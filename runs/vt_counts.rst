SLVT counts from synthesis to the eco stage
===========================================

The first pass of the two-lane derivative gives two SLVT figures that seem not to fit: 17.3% of
the synthesized cells, from the cell count of the synthesis stage, and 9.70% of the routed logic
cells, from ``make check-vt``. Release 1.0 shows the same gap at a smaller scale (11.9% and
8.20%). The SLVT cells themselves fall from 11,726 to 7,742 in the derivative and from 6,800 to
5,462 at one lane. We counted them at every stage of both designs and followed each one by its
instance name into the next stage. Both figures are right, and no figure in the first-pass record
was changed.

What the two figures count
--------------------------

The cell count of the synthesis stage divides the SLVT cells by every instance of the netlist,
the eight SRAMs included (11,726 of 67,620). ``make check-vt`` divides by the standard cells of
the eco stage without fill and taps (7,742 of 79,827), and gives the share with fill and taps in
a second line. Both denominators therefore hold the flops, clock gates and gates. The SRAMs make
no difference at the second decimal, since 11,726 of 67,612 is also 17.34%. The eco row of
``make vt-stages`` equals ``make check-vt`` for both designs::

    cells                                   LVT     SLVT      RVT   SLVT %
    logic (no fill, no taps)              72085     7742        0    9.70%  ok
    all, fill and taps included          429702    18563        0    4.14%  ok

Where the SLVT cells went
-------------------------

The flow bars every SLVT cell from repair (the repair list in the flow settings), so when a
repair step sizes an SLVT gate it can only pick an LVT cell. Three steps size cells: the
timing-driven global placement, which buffers and sizes as it places, the setup repair behind the
clock tree, and the repair on global-route wires. The last two size cells on paths that already
meet timing as well, for area, and the tree stage of the derivative resized 9,012 cells
(5,417 at one lane, both from the stage logs). The tree stage's repair also takes out buffers and
rebuilds some logic, and 82 SLVT cells at one lane and 102 at two left the design that way. Every
other SLVT cell of a stage stands under the same name in the next, as SLVT or as LVT. The eco
stage changed no SLVT cell in either design.

In the derivative most of the loss comes from global placement. It turned 3,691 SLVT cells into
LVT, 3,093 of them with the same function and size. At one lane the same step turned only 179.
The derivative's global placement ended at -11.96 ps of placed setup slack and the one-lane one
at +16.29 ps (the stage logs), but we have not found why the placer sized twenty times as many
SLVT cells.

The count also goes the other way. At two lanes the clock-tree stage adds 669 SLVT cells, all
BUFx24. The flow asks for an SLVT root buffer at two lanes (*Two-lane derivative: first whole
pass*, section Clock-tree gate), and the tree builder puts one at the root of each of its 666
trees, one for each clock port and one for each of the 664 clock gates of the synthesis cell
count. Two more stand inside the trees, and one is a repair buffer (``rebuffer9332``), because
the tree stage lifts the bar on that cell for the tree builder and the setup repair that follows
in the same session still finds it lifted. So the comment in the flow settings, that repair adds
LVT cells only and the SLVT share stays where synthesis left it, is wrong in its second half, and
at two lanes its first half has that one exception.

The layout also adds cells, nearly all LVT: hold cells (5,366 at two lanes), clock trees, port
buffers and repair buffers, a net 12,215 cells at two lanes and 9,669 at one. Over the synthesized
cells the routed SLVT cells would make 11.45% at two lanes, so the swaps to LVT take the share
from 17.34% to 11.45% and the added cells from there to 9.70%. At one lane the two steps are
11.95% to 9.60% and then 8.20%.

Counts by stage
---------------

From ``make vt-stages``. Cells are all standard cells but fill and taps, and SRAMs are left out.

=============  ======  ======  ======  =====  ======  ======  ======  =====
stage          1 lane                         2 lanes
-------------  -----------------------------  -----------------------------
\              cells   SLVT    share   hold   cells   SLVT    share   hold
=============  ======  ======  ======  =====  ======  ======  ======  =====
synthesis      56,915  6,800   11.95%  0      67,612  11,726  17.34%  0
floorplan      56,915  6,800   11.95%  0      67,612  11,726  17.34%  0
global place   59,971  6,621   11.04%  0      71,687  8,035   11.21%  0
place          60,303  6,621   10.98%  0      72,088  8,035   11.15%  0
clock tree     66,209  5,485   8.28%   4,643  78,705  7,920   10.06%  4,244
route          66,476  5,462   8.22%   4,910  79,414  7,742   9.75%   4,953
eco            66,584  5,462   8.20%   5,018  79,827  7,742   9.70%   5,366
=============  ======  ======  ======  =====  ======  ======  ======  =====

With fill and taps counted, the eco stage's share is 3.06% at one lane and 4.14% at two, since
routing adds SLVT fill cells (7,794 and 10,821 at the eco stage).

SLVT cells of the stage before, by name:

=============  ==================  =======  =====  ==================  =======  =====
stage          1 lane                              2 lanes
-------------  ----------------------------------  ----------------------------------
\              to LVT (same size)  removed  new    to LVT (same size)  removed  new
=============  ==================  =======  =====  ==================  =======  =====
global place   179 (115)           0        0      3,691 (3,093)       0        0
clock tree     1,054 (671)         82       0      682 (27)            102      669
route          23 (11)             0        0      178 (0)             0        0
eco            0                   0        0      0                   0        0
=============  ==================  =======  =====  ==================  =======  =====

Floorplan and placement changed no SLVT cell. Both designs keep well inside the specification's
limit of 25% at every stage.

Runs
----

* ``make vt-stages`` and ``make vt-stages DESIGN=anianiau_cfo_l2`` with ``scripts/vt_stages.tcl``
  of commit 59849a7, about a minute each. They read the synthesized netlists and the stage DEFs
  of both designs as the flow of commit 97db7e7 builds them. Every stage's input stamp matched
  that commit's files, so make rebuilt nothing.
* ``make check-vt`` for both designs on the same eco stages: 8.20% and 9.70%.
* Given an eco DEF in which one SLVT cell's master was renamed to ``NOR2x1_ASAP7_75t_XL``, the
  script stopped with ``master NOR2x1_ASAP7_75t_XL has no threshold voltage that the kit names``
  and wrote no report.

Not done: we did not try a global placement with SLVT open to its sizing, or without its sizing,
to learn why the derivative's placement swapped 3,691 cells. The flow was not rebuilt for this
record.

Fix that followed
-----------------

The tree stage now bars the SLVT root buffer again as soon as the trees stand, so its repair adds
LVT buffers only, and the settings comment says that the share can only fall below synthesis's,
the trees' root buffers aside. Release 1.0's root buffer is LVT, and its synthesized netlist, eco
DEF and GDS came out byte for byte as released. The derivative's tree stage, built with the lane
order of its SRAM pairs (``pair_order.rst``), then holds 668 SLVT BUFx24, all of them tree
buffers (666 roots and two in the trees). The first pass's tree stage held 669, one of them a
repair buffer, and a trial floorplan without the fix held 671.
