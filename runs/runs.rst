Runs
====

Placed runs give setup and hold at SS with ideal clocks, 5% OCV and 27 ps of
setup uncertainty. The routed run gives sign-off's worst setup and hold over
SS, TT and FF with extracted parasitics. Area is the cell and SRAM area
without fill.

Overflow is the router's own total overflow at the end of a global route, as
the route and eco stages print it from commit 09eb0a9 on, and a row gives the
largest of its global routes. Earlier runs printed no such figure, and the
congestion report file that they named was never written, so their overflow
is not measured. The four release rows take the figure of rebuilds of both
releases with that flow, whose synthesized netlists, eco DEFs and GDS came
out byte for byte as released (*Global route overflow*).

======================  ==============  ========  ========  =========  ============  ========  ==========
run                     stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow      DRC       area (um2)
======================  ==============  ========  ========  =========  ============  ========  ==========
first placement, run 1  detailed place  -7.0      -7.0      not read   not run       not run   22,272
first placement, run 2  detailed place  +1.8      0         +24.6      not run       not run   22,243
own checks, one lane    route           not read  not read  not read   not read      not read  not read
routed, one lane        route and fill  +36.9     0         +8.4       not measured  0         22,242
clones, after           route and fill  +21.5     0         +8.8       not measured  0         22,242
clones, before          route and fill  +15.8     0         +9.0       not measured  0         22,317
sign-off, first         route and fill  +36.9     0         +8.4       not measured  0         22,081
sign-off, second        route and fill  +36.9     0         +8.4       not measured  0         22,081
clean make signoff      route and fill  +36.9     0         +8.4       not measured  0         22,081
IR feed points          route and fill  +21.5     0         +8.8       not read      0         not read
clones, own channels    route and fill  +42.0     0         +7.8       not measured  0         22,140
hold cells, after       route and fill  +36.2     0         +9.2       not measured  0         21,545
eco, unchanged          eco             +36.9     0         +8.4       not measured  0         22,081
eco, planted hold       eco             +37.2     0         +10.0      not read      0         22,087
eco, planted setup      eco             +41.4     0         +8.4       not read      0         22,082
closure, whole1         eco             +31.9     0         +8.6       not measured  1         21,625
closure, whole2         eco             +38.0     0         +8.8       not measured  0         21,637
closure, whole3         eco             +39.4     0         +10.0      not measured  0         21,491
clean make signoff, 2   eco             +39.4     0         +10.0      not measured  0         21,491
clones, release         eco             +39.4     0         +10.0      not read      0         not read
netlist workload        eco             not read  not read  not read   not read      not read  not read
release 1.0             eco             +39.4     0         +10.0      0             0         21,491
DRC draws, seeds 5-8    eco             not read  not read  not read   not read      0         not read
DRC draws, seeds 9-26   eco             not read  not read  not read   not read      0         not read
DRC draws, seeds 27-32  eco             not read  not read  not read   not read      0         not read
clones, single          eco             +36.7     0         +10.1      not measured  0         21,371
l2, no fences           detailed place  +22.2     0         not read   not run       not run   not read
l2, unit fences         detailed place  -9.1      -26.2     not read   not run       not run   not read
l2, first clock tree    clock tree      -2.3      -8.7      +10.0      not read      not run   not read
l2, SLVT root tree      clock tree      +16.8     0         +9.9       not read      not run   not read
l2, first whole pass    eco             +21.0     0         +10.0      not measured  0         23,174
l2, channel rails       eco             +11.5     0         +6.6       not read      0         not read
l2, band 3 quarters     eco             +16.7     0         +10.1      not measured  0         not read
l2, band 2.5 quarters   route           +10.6     0         +8.2       not measured  0         not read
l2, lane order          eco             +23.8     0         +10.1      not measured  0         23,106
l2, release 1.1 build   eco             +21.5     0         +10.0      0             0         23,089
l2, release 1.1 run     eco             +21.5     0         +10.0      0             0         23,089
release 1.0 at 1.1      eco             +39.4     0         +10.0      0             0         21,491
l2, DRC draws 1 to 24   eco             not read  not read  not read   not read      0         not read
SLVT counts by stage    eco             not read  not read  not read   not read      not read  not read
eco1, copy as made      eco check       -609.7    not read  +2.0       1             0         not read
eco1, held repair       eco check       -640.1    not read  +2.0       1             0         not read
eco1, whole --record    eco             +27.5     0         +10.0      1             0         21,537
release 1.2 run         eco             +27.5     0         +10.0      1             0         21,537
release 1.0 at 1.2      eco             +39.4     0         +10.0      0             0         21,491
l2 at 1.2               eco             +21.5     0         +10.0      0             0         23,089
eco1, DRC draws 1 to 8  eco             not read  not read  not read   not read      0         not read
spare stage, 10 x 6     eco check       +27.4     not read  +10.1      0             0         not read
sizing, round 1         estimate        -3045.6   not read  +27.8      not run       not run   not read
sizing, round 2         estimate        -359.0    not read  +20.0      not run       not run   not read
sizing, round 3         estimate        +70.0     not read  +18.6      not run       not run   not read
spare, first plan       eco             +27.3     0         +10.0      0             0         21,599
spare, second round     eco             +27.3     0         +10.0      0             0         21,614
spare, whole --record   eco             +27.4     0         +10.0      0             0         21,619
release 1.3 run         eco             +27.4     0         +10.0      0             0         21,619
release 1.0 at 1.3      eco             +39.4     0         +10.0      0             0         21,491
l2 at 1.3               eco             +21.5     0         +10.0      0             0         23,089
release 1.2 at 1.3      eco             +27.5     0         +10.0      1             0         21,537
spare, DRC draws 1-8    eco             not read  not read  not read   not read      0         not read
eco2 sizing, draft      estimate        +15.0     not read  +40.6      not run       not run   not read
eco2 sizing, NOR2 far   estimate        -24.6     not read  +31.7      not run       not run   not read
eco2 sizing, kept       estimate        +110.2    not read  +31.7      not run       not run   not read
eco2 capped at M4       route           not read  not read  not read   0             21,445    not read
eco2 first sign-off     eco             +26.9     0         +10.0      0             0         21,619
eco2 whole --record     eco             +26.9     0         +10.0      0             0         21,619
eco2 DRC draws 1-9      eco             not read  not read  not read   not read      0         not read
release 1.4 run         eco             +26.9     0         +10.0      0             0         21,619
release 1.0 at 1.4      eco             +39.4     0         +10.0      0             0         21,491
l2 at 1.4               eco             +21.5     0         +10.0      0             0         23,089
release 1.2 at 1.4      eco             +27.5     0         +10.0      1             0         21,537
release 1.3 at 1.4      eco             +27.4     0         +10.0      0             0         21,619
clean checkout 6897c02  eco             +26.9     0         +10.0      not read      0         21,619
lp gate 2 levels up     cts             +25.8     0         +9.9       not read      not run   not read
lp pin buffer           cts             +20.4     0         +10.0      not read      not run   not read
lp pin buffer, SLVT     eco             +41.6     0         +10.1      0             0         not read
lp buffer by gate       eco             +37.9     0         +10.1      0             0         not read
lp release 1.0 outline  eco             +30.1     0         +10.1      0             0         not read
lp first sign-off       eco             +30.2     0         +10.1      0             0         21,641
lp whole --record       eco             +30.2     0         +10.1      0             0         21,641
release 1.5 run         eco             +30.2     0         +10.1      0             0         21,641
lp DRC draws, 10 seeds  eco             not read  not read  not read   not read      0         not read
lp_eco first sign-off   eco             +30.2     0         +10.1      0             0         21,642
lp_eco whole --record   eco             +30.2     0         +10.1      0             0         21,642
lp_eco DRC, 2 seeds     eco             not read  not read  not read   not read      0         not read
l2_eco sign-off         eco             +21.4     0         +10.0      0             0         23,091
l2 new, own outline     eco             +15.7     0         +9.8       0             0         not read
l2 new, --record        eco             +29.3     0         +9.9       0             0         23,192
release 1.6 run, lp     eco             +30.2     0         +10.1      0             0         21,642
release 1.6 run, l2     eco             +29.3     0         +9.9       0             0         23,192
======================  ==============  ========  ========  =========  ============  ========  ==========

The two sign-off rows are the whole sign-off runs on the same routed database; the
first failed structure, crossings, IR drop and record on the configuration, and the
second passed. Their area is sign-off's cell area plus the SRAMs.
The two clone runs give the flow's own figures after repair on global-route
wires (setup at SS, hold at SS and FF), since sign-off was not run on them.

The rows from ``IR feed points`` on belong to the closure round. The IR feed points row gives the
flow's own figures at the end of routing, and its DRC is the router's count. The clones, hold
cells and eco rows give sign-off's slack from ``--only slack`` runs on their databases, the router's
count as DRC, and cells plus SRAMs as area. The three closure rows are whole sign-off runs on the
eco stage, with sign-off's DRC markers in its 85 windows and sign-off's cell area plus the SRAMs.

The rows after them are runs on the release database. The clones row gives a slack-only
sign-off run (``build/signoff/slack_clones``) beside the clone report, with the router's count as
DRC. The netlist workload row is the cycle table of ``make netlist-workload`` on the routed
netlist, which reads no layout figure. The release row is the ``--release`` run on a fresh clone
of commit af798a9 (``release_1_0.rst``), with sign-off's DRC markers in its 85 windows and
sign-off's cell area plus the SRAMs. The last row is four DRC draws on the same build
(``drc_draws.rst``), with the markers outside the stock rules as DRC, and the draws of seeds 9
to 26 and 27 to 32 are rows of that kind. The ``clones, single`` row is the one-register variant of the SRAM
control (``register_clones.rst``), built through the eco stage from commit af798a9 with its patch,
with the eco stage's own figures, the router's count as DRC and cells plus SRAMs as area.

The ``l2`` rows are the two-lane derivative (``derivative_first_pass.rst``). The two placement rows
are the flow's placed figures without and with the unit fences, and the clock-tree rows the tree
stage's own figures on placement wires. The first tree failed the clock gate at 346.2 ps, and the
kept tree, with an SLVT root buffer, passed it at 328.7 ps. The whole-pass row is the derivative's whole sign-off on its eco
stage, with sign-off's DRC markers in its 89 windows and sign-off's cell area plus the SRAMs.

The ``release 1.1 run`` row is the ``--release`` run on a fresh clone of commit 3b210b5 after its
``make signoff DESIGN=anianiau_cfo_l2`` (``release_1_1.rst``), and ``release 1.0 at 1.1`` the
``make signoff`` of release 1.0 in the same clone, both with sign-off's figures as above. The
SLVT row is ``make vt-stages`` on both designs' stage databases of commit 97db7e7
(``vt_counts.rst``), which reads no timing. The reference arrivals of the views come from
``make views`` runs, whose slack ``doc/handoff.rst`` gives. The DRC row is the derivative's 24
further draws on the release 1.1 database (``drc_draws.rst``), with the markers outside the stock
rules as DRC.
The channel-rails row is the derivative rebuilt through the eco stage with the M5 offset that
gives every SRAM channel two via columns a rail (``ir_drop.rst``). It gives the eco stage's own
check (setup at SS, hold at FF) and the router's count as DRC, since only sign-off's power and IR
checks ran on it.

The ``band`` and ``lane order`` rows put the SRAM pairs in lane order (``pair_order.rst``). The
two trial bands give the eco stage's own check, or the route stage's figures after its repair on
global-route wires, with the router's count as DRC. The ``lane order`` row is the whole ``make
signoff`` of the kept floorplan, and the ``release 1.1 build`` row the whole sign-off with ``--record`` of the flow that
release 1.1 builds (the lane order, the channel grid and the SLVT bar after the tree), both with
sign-off's DRC markers in its 89 windows and sign-off's cell area plus the SRAMs.

The ``eco1`` rows are ECO 1 on release 1.0's database (``eco1.rst``). The first two give the eco
check of the patch stage's database (setup at SS, hold at FF, on its own extraction), with the
router's count as DRC: the copied logic as synthesis wrote it, and after a repair that might not
remove buffers, swap pins or rebuild logic, which the tool took back. Their overflow is the patch
stage's incremental global route. The ``whole --record`` row is the whole sign-off of the kept
stage, with sign-off's DRC markers in its 85 windows and sign-off's cell area plus the SRAMs; its
overflow is the patch stage's, and the eco stage's global route after it read 0. The ``release
1.2 run`` row is the ``--release`` run on a fresh clone of commit e64105b after its ``make signoff
DESIGN=anianiau_cfo_eco1`` (``release_1_2.rst``). The two rows after it are releases 1.0 and 1.1
rebuilt in the same clone, whose netlists, eco DEFs, GDS and views came out byte for byte as
released, so they take their releases' sign-off figures; their overflow is their rebuild's. The
DRC row is eight further draws on the ECO's database, with the markers outside the stock rules as
DRC (``eco1.rst``).

The ``spare stage, 10 x 6`` row is the first spare stage, with its grid over the whole core and
islands in one free run of sites, read by the eco stage's own check (setup at SS, hold at FF) with
the router's count as DRC; its islands left cells 20.2 um from a spare, and its views failed on
the tie cells' names (``spare_cells.rst``). The ``sizing`` rows are the three rounds of ``make
spare-sizing``: WNS and hold are sizing case 1's worst mapped net, on parasitics estimated from
placement, judged at +2 ps and +6 ps.

The ``spare`` rows are release 1.3, spare islands on release 1.2's database (``spare_cells.rst``),
each a whole sign-off run with sign-off's DRC markers in its 85 windows and sign-off's cell area
plus the SRAMs; their overflow is the spare stage's incremental global route, and the eco stage
after it changed nothing. The first plan's run (42 islands of 13 cells, 546 in all) passed every
check but ``record``, for want of a recorded row. The second round's (663 cells) and the final
islands' (731 cells) ran with ``--record`` and passed. The ``release 1.3 run`` row is the ``--release`` run on a
fresh clone of commit e03283f after its ``make signoff DESIGN=anianiau_cfo_spare``
(``release_1_3.rst``). The three rows after it are releases 1.0, 1.1 and 1.2 rebuilt in the same
clone, whose netlists, eco DEFs, GDS and views came out byte for byte as released, so they take
their releases' sign-off figures; their overflow is their rebuild's. The DRC row is eight
further draws on the final islands.

The ``eco2`` rows are ECO 2 in metal on release 1.3's database (``eco2.rst``). The sizing rows
are the change mapped onto the spares and timed on parasitics estimated from placement: WNS is
the worst path through the canceller clear, and hold the worst mapped net at FF. The draft is
sizing case 2 of release 1.3, the second row the redesigned OR with the spares that the mapper
first took, and the kept row the change that was proved and built. The capped row is the metal
stage with the router capped at M4, which stopped with the router's count of violations given as
DRC. The two sign-off rows are whole runs on the stage's database with sign-off's DRC markers in
its 85 windows and sign-off's cell area plus the SRAMs: the first failed ``frozen`` on the V1 vias
of M1 and ``goals`` for want of the bench figures that it did not run, and the second, with
``--record``, passed. Their overflow is the metal stage's. The DRC row is nine further draws on
the same GDS. The ``release 1.4 run`` row is the ``--release`` run on a fresh clone of commit
c5a28d0 after its ``make signoff DESIGN=anianiau_cfo_eco2`` (``release_1_4.rst``). The four rows
after it are releases 1.0 to 1.3 rebuilt in the same clone, whose netlists, eco DEFs, GDS and
views came out byte for byte as released, so they take their releases' sign-off figures. The
``clean checkout 6897c02`` row is the clean-checkout build of 6897c02, ``make signoff
DESIGN=anianiau_cfo_eco2`` on that commit, which gave ``SIGNOFF PASS`` (``release_1_4.rst``). Its
eco DEF and GDS came out byte for byte as release 1.4's, so the row takes the release 1.4 run's
sign-off figures, as the rebuild rows do. Its overflow was not read.

The ``lp`` rows are release 1.5 (``release_1_5.rst``). The first two stopped after the tree stage
and give the flow's estimate there; the next three are the eco stage's own figures (setup at SS,
hold at FF). They differ in where the SRAM gates hang and where their buffers stand, and the last
of them in the outline. The two sign-off rows are whole runs on the same database: the first
failed only ``record``, for want of the level's rows, and the second, with ``--record``, passed.
Their area is sign-off's cell area plus the SRAMs. The ``release 1.5 run`` row is the
``--release`` run on a fresh clone of commit 1725063 after its ``make signoff
DESIGN=anianiau_cfo_lp`` (``release_1_5.rst``), whose overflow is its eco stage's. The DRC row is
ten further draws on the same GDS (``make drc-draws``).

The ``lp_eco`` and ``l2`` rows below them are release 1.6 (``release_1_6.rst``). The ``lp_eco``
sign-off rows are whole runs on the core reset ECO's database: the first failed only ``record``,
and the second, with ``--record``, passed. The DRC row is the two seeds that check the windows of
the ECO's changed wiring (``make check-drc-windows``). The ``l2_eco`` row is the same ECO on
release 1.1's database, whose whole run failed only ``equiv`` (135 registers undecided). The ``l2
new`` rows are the derivative laid out again: first in its own outline, which changed the LEF
(the eco stage's figures), then in release 1.1's, whose whole run with ``--record`` passed. Area
is sign-off's cell area plus the SRAMs. The two ``release 1.6 run`` rows are the ``--release`` runs
on a fresh clone of commit ea0767e after its ``make signoff`` of each level, whose eco DEFs and GDS
are the working build's byte for byte.

Records: ``derivative_first_pass.rst``, ``lane_order.rst``, ``first_placement.rst``, ``own_checks.rst``, ``routed_one_lane.rst``,
``register_clones.rst``, ``signoff_whole.rst``, ``clean_signoff.rst``, ``power_sources.rst``,
``hold_cells.rst``, ``flow_correlation.rst``, ``eco_stage.rst``, ``closure_signoff.rst``,
``drc_draws.rst``, ``workload_cycles.rst``, ``cancellation_gain.rst``, ``release_1_0.rst``,
``ir_drop.rst``, ``vt_counts.rst``, ``pair_order.rst``, ``release_1_1.rst``,
``route_overflow.rst``, ``eco1.rst``, ``release_1_2.rst``, ``spare_cells.rst``,
``release_1_3.rst``, ``eco2.rst``, ``eco2_own_checks.rst``, ``release_1_4.rst``, ``power.rst``,
``power_equivalence.rst``, ``release_1_5.rst``, ``release_1_6.rst``.
