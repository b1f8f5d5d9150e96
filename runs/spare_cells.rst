Spare cells (release 1.3)
=========================

Release 1.3 is release 1.2 with 42 islands of spare cells in its free row space, so that the next
change of function can be made in metal alone. The spare stage (``flow/spare.tcl``, settings in
``flow/spare_settings.tcl``) runs on release 1.2's final database (eco DEF ``30b9f952...``), which
rebuilt byte for byte first. It places the islands with every start cell fixed, ties every spare
input low through its island's tie cell, leaves every output open, routes the 42 tie nets into the
existing wiring and refills the rows. It is saved as the route stage of ``DESIGN=anianiau_cfo_spare``,
and the releases' own eco stage follows it. That stage found nothing to mend (``eco: unchanged``)
on every version of the islands. The final database is eco DEF ``55212625...``, and the whole
sign-off of it with ``--record`` gave ``SIGNOFF PASS`` (31 passed, antenna, levels and record not
applicable).

Mix and sizing
--------------

The mix was sized by mapping the specification's two sizing cases onto the placed islands, each gate to the
nearest free spare of its kind, and timing each mapped net on parasitics estimated from its
placement (``make spare-sizing DESIGN=anianiau_cfo_spare``). The specification's section "Spare
cells (release 1.3)" gives the mixes and both sizing tables, and ``spare_sizing_tables.rst`` every
gate, spare and net. It took three rounds, each judged on the sizing run of that stage:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - round
     - islands
     - result
   * - 1
     - 42 islands of the first mix, 546 cells
     - case 1: -3,045.6 ps at SS, 176 of 199 nets under the guard, 5 gates beyond 50 um, the
       16-bit carry spread over 18 islands. Case 2: a third OAI22 at 20.5 um against the reach of
       18 um, read-back at -41.5 ps
   * - 2
     - the 15 grid islands over the table one more AOI22, OAI22 and XOR2; the two nearest the
       status counters an 8-bit register bank (8 SDFHx1, 8 XOR2, 8 NAND2, 8 NOR2, 4 INV); 663
       cells
     - case 2 fits (read-back moved to the hold term). Case 1: -359.0 ps on the read select, whose
       hold-term inverters ran out near the table, -210.9 ps on the counter's carry through
       NOR2xp33 and NAND2xp5, -207.2 ps on the flag's 97 um set term
   * - 3
     - the table islands also two INVx1, a NOR2 and a BUFx2; the banks' NAND2 and NOR2 of drive
       x1, with two of each more for a carry look-ahead by nibble; 731 cells
     - both fit: case 1 153 cells (17 flops, 136 gates), worst +70.0 ps setup and +18.6 ps hold;
       case 2 13 cells, worst +15.0 ps and +40.6 ps. Case 1 proved equal to release 1.2's
       resynthesized netlist

The final mix, per island (NAND2 and NOR2 of drive xp5 and xp33, x1 on the bank islands):

==========  =====  =====  =====
cell        plain  table  bank
==========  =====  =====  =====
SDFHx1      2      2      10
NAND2       2      2      12
NOR2        2      3      13
INVx1       2      4      8
AOI22xp5    1      2      2
OAI22xp5    1      2      2
XOR2xp5     1      2      10
BUFx2       1      2      2
TIELOx1     1      1      1
cells       13     20     60
islands     27     13     2
==========  =====  =====  =====

Both cases in the final round, from ``make spare-sizing`` on DEF ``55212625...``:

======  =========================================  ===========  ==========  ============
case    cells by kind                              farthest     worst       worst hold
                                                   spare        setup, SS   FF
======  =========================================  ===========  ==========  ============
1       sdfh 17, nand 29, nor 33, inv 34, aoi 3,   35.5 um of   +70.0 ps    +18.6 ps
        oai 17, xor 16, buf 4 (153)                50 allowed
2       sdfh 1, nand 1, nor 2, inv 5, oai 4 (13)   12.3 um of   +15.0 ps    +40.6 ps
                                                   18 allowed
======  =========================================  ===========  ==========  ============

Each round also changed the cases where their own design was the cause: case 2's read-back went to
the hold term in round 2, and case 1's counter took a look-ahead by nibble, its read select three
gates instead of five and its flag a place beside the accumulator compares with a ``BUFx2`` on
each long net in round 3. The goal on cells added in the sign-off configuration followed the plan
of each round before the sign-off run that held it (546, then 663, then 731).

Islands placed
--------------

The first plan put a 10 x 6 grid over the whole core. Its rows fell 26.4 um apart, the north half
of them on the SRAM row and its keep-outs, and cells between the points were up to 18.6 um from a
spare of some kind. The grid is now fitted to the open part of the core south of the SRAM row: 10
x 3 points at 23.95 x 24.03 um, 30 islands, and 3 islands in each of the four channels, 28 um
apart from the channel's south end (DR-22). That is 42 islands, fewer than the first estimate of
about 70, because the SRAMs and their keep-outs take the north half of the core.

The first placement took the nearest single free run of sites, or two adjacent ones, whatever the
distance. The CORDIC, the lanes and the table leave only gaps of a few sites, so island 6_2 went
12 um from its point and 3_0 6.9 um, and CORDIC flops were 20.2 um from the nearest island. The
stage now keeps an island in one row or two only within 2 um of its point, and otherwise places
its cells one at a time, widest first, on the nearest free sites. From ``islands.txt`` of the
final stage:

================================================  ==========================
islands                                           count
================================================  ==========================
placed                                            42
in one row                                        18
split over two adjacent rows                      2 (ch2_1, ch2_2)
placed cell by cell                               22 (the bank islands
                                                  among them, over 17 and 18
                                                  rows)
centre more than 1 um from its point              12, farthest 1.80 um
farthest cell from its island's point             4.64 um (6_1)
================================================  ==========================

The spare map (``make check-spares``) measures, for each kind, the farthest standard cell from
the nearest spare of that kind, from centre to centre in a straight line. Every kind is within the
18 um reach, channels included (final stage, own checks of the working build)::

    spare count: 689 spares by structure (100 flops) and 42 tie cells on 42 islands, 689 spares placed by the spare stage on 42 islands
    reach SDFH     100 all    17.37   18.00  0  ok   rebuffer5248 (168.2, 74.1) from spare_6_2_sdfh1
    reach NAND2    104 all    16.98   18.00  0  ok   rebuffer6 (97.9, 2.3) from spare_4_0_nand0
    reach NOR2     119 all    17.27   18.00  0  ok   rebuffer6 (97.9, 2.3) from spare_4_0_nor0
    reach INV      122 all    16.66   18.00  0  ok   ...
    reach AOI22     57 all    17.59   18.00  0  ok   u_table._14842_ (171.2, 26.3) from spare_7_0_aoi0
    reach OAI22     57 all    17.36   18.00  0  ok   ...
    reach XOR2      73 all    17.19   18.00  0  ok   ...
    reach BUF       57 all    17.20   18.00  0  ok   ...
    spare map: 689 spares of 8 kinds on 42 islands, every standard cell within 18.0 um of each kind

The channel cells' worst is 16.04 to 16.70 um by kind. A kind is the cell's function whatever its
drive, since the banks' NAND2 and NOR2 are of drive x1.

Cells and wiring
----------------

=========================================================  ======
figure (final stage, sign-off ``frozen``)                   value
=========================================================  ======
cells added (spares and 42 tie cells)                       731
start cells moved, removed, resized                         0, 0, 0
fill cells removed under the islands, and refilled          2,923
tie nets routed by the stage                                42
nets rerouted, sign-off's figure                            104
tie wire                                                    433.3 um
=========================================================  ======

Besides the 42 tie nets, the detailed router rerouted 62 nets of logic beside them. The frozen
check keeps ports, pins, pin order, outline, placement, clock tree and logic, with ``spare_*`` as
the only exception, and passes. It notes 100 changes allowed in ``clock_tree`` and ``logic``: the
100 spare flops.

One fault of the first stage: the tie cell and its net had the same name (``spare_0_0_tie``). The
SPEF then named both, its reader took the cell for the net (``STA-1652 ... pin spare_8_1_tie:79
not found``), and the read-back of the views failed on every spare pin (``drives a loaded net
without parasitics``). The tie cell is now ``tie0``.

Sign-off and spares
-------------------

Sign-off needed no setting for the spares beyond the frozen table's ``except``. ``structure``,
``equiv``, ``rtl``, ``crossings``, ``constrained`` and ``clocks`` pass with no ``[[allow]]`` entry:
a spare flop whose clock pin is on a tie net is not reported as an unclocked or unconstrained end,
and no ``tool:`` item was needed. The project's own scan and clock checks would have stopped on
the spare flops (DR-20, DR-21). They now take the spare list of the map: the scan check leaves out
and counts the 100 spare flops and still shifts through the same 16 chains and 15,742 flops, and
the clock check counts 100 clock pins held by a tie cell, exactly the map's spare flops, in every
session. Each was seen failing on a planted fault (below).

Before and after
----------------

Release 1.2's figures are those of its release run (``release_1_2.rst``); release 1.3's those of
the ``--record`` run on the final stage.

======================================  ===============  ===============
figure                                  release 1.2      release 1.3
======================================  ===============  ===============
setup slack, SS, functional             +27.54 ps        +27.40 ps
hold slack, FF                          +10.02 ps        +10.02 ps
scan shift, setup SS / hold FF          +198.9 / +10.0   +198.9 / +10.0
``clk_core`` mean arrival, SS           292.4 ps         292.4 ps
skew, both clocks                       40.4 ps          40.4 ps
port registers from the mean            20.1 ps          20.1 ps
static IR drop (estimate)               0.62%            0.62%
power, workload, TT (estimate)          49.41 mW         49.41 mW
global route overflow                   0                0
cell area                               10,301 um2       10,383 um2
wire length                             375,977 um       376,411 um
======================================  ===============  ===============

The worst setup path is the same (``u_table.word_select_q[5]`` to ``u_table.user_ok_q[5]``), 0.14 ps
slower. The loss was not traced net by net. The tie wires of the islands, some of them laid among
the table's nets, are the only wiring that changed, besides 62 nets of logic that the router laid
again beside them. The spares hold no
clock pin of the tree and switch nothing, so the clocks, hold, power and drop are unchanged; the
cell area grows by the spares' 82 um2 and the wire by the tie wire. The eco stage's own check read
+27.28 ps at SS and +10.07 ps at FF on the final stage, against +27.42 and +10.07 ps on release
1.2.

Clone and hold-cell reports
---------------------------

``make clone-report`` and ``make hold-cells`` (with ``HOLD_SIGNOFF=`` empty, so without power)
ran on the eco stages of releases 1.2 and 1.3 in the working build. The 34 cloned and broadcast
registers of the clone report keep their copies, sinks, leaves and SRAM loads, and their worst
slack moves by at most 0.1 ps at SS and 0.3 ps at FF. The hold cells are the same 5,056 (602 on
scan paths, 1,600 on SRAM inputs, 2,595 register to register, 259 at ports). The hold-cell
report first stopped on release 1.3 (``invalid command name "NULL"``), because it took the tie
cell behind a spare flop's scan input for a flop and asked for its clock leaf. It now counts such
scan inputs apart (``scan inputs held by a tie cell, on no chain: 100``; 0 on release 1.2). With
the power of the ``--record`` run, the hold cells take 0.047 mW of the 49.41 mW.

Own checks seen failing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - planted fault
     - what the check printed
   * - a spare input moved off its tie net (``make check-spares SPARE_FAULT=input``)
     - ``spare FAIL: spare_3_1_nand0 (...) is not a spare: input A on u_datapath...``
   * - a spare output given a load (``SPARE_FAULT=output``)
     - ``spare FAIL: spare_3_1_inv0 (...) is not a spare: output Y drives 1 loads``
   * - a spare flop put on a chain (a copy of the chain list, ``SCAN_CHAINS=``)
     - ``spare FAIL: spare_3_1_sdfh0 (...) is not a spare: flop on a scan chain``
   * - the reach, on the first stage's islands
     - ``NAND2xp5_ASAP7_75t_L: 45 cells over the reach of 18.0 um, farthest ... at 19.08 um``
   * - a functional flop dropped from its chain (``SCAN_CHAINS=`` a planted copy)
     - ``scan_bench: 1 scan flops on no chain (u_sram_a1_s2.read_data[58]$_DFFE_PP_)``
   * - a spare flop missing from the spare list (``SPARE_LIST=`` a planted copy)
     - ``tie-held clock pins, spare flops of the map 84 83 FAIL``
   * - case 1 without its ``low_hit`` cut (``SIZING_CASE1=`` a planted copy)
     - not equivalent at ``u_table.low_hit`` (the checker's verdict is in ``tools/verdicts.rst``)

The fault runs of the map, scan and clock checks ran on the first version of the islands (84 spare
flops), which differs from the final one only in the count of cells.

DRC
---

Besides the default draw of the ``--record`` run, draws with seeds 1 to 8 (``signoff run
signoff/anianiau_cfo_spare.toml --only drc --seed N -j 3``, 1,464 to 1,772 s each, two or four at
a time) passed with no marker outside the stock rules. ``scripts/drc_windows.py --cells spare_``
counts the windows of 10 um that they covered::

    drc windows: 211 of 425 covered (49.6%), 214 never checked
    drc windows: 47 of the 214 never checked hold logic cells, 208 of the 211 checked
    drc windows: 58 hold cells named spare_*, 52 of them checked; not checked: (1, 1) (1, 6)
      (2, 15) (6, 3) (15, 1) (23, 4)

So 6 of the 58 windows that hold spare cells were not checked. All three windows of the register
banks were. By island, 39 of the 42 have at least one window checked, and three have none: 0_0,
0_2 and 2_1, plain islands at the west end. Seeds 5 to 8 added 27 windows, 4 of them with spares.

Run times
---------

On this machine (15 cores, layout at 8 threads): the spare stage about 15 s, the eco stage after
it about 50 s, the whole sign-off 23.5 minutes (with two DRC draws beside it) and a sizing run
about 35 s. The release build's times are in ``release_1_3.rst``.

One more whole sign-off run on the final islands was started by mistake, by ``make -n signoff``,
whose recipe calls make and so runs the sign-off command for real. Its ``faults`` check failed
(``antenna_order_reversed``: no bench item went from pass to fail), because the fault's build,
``make eco-sources``, inherited the dry run and applied no patch. Every other check passed. It
decided nothing and is not in the runs table.

Not run
-------

* Case 2 has no proof, since no RTL of it exists. Its first form was checked against its
  equations by simulation; its read-back at the hold term (round 2) was derived from the netlist
  and not simulated. Both cases' timing rests on parasitics estimated from placement, and their
  wiring was not routed.
* DRC covers part of the die (above).
* Equivalence in shift mode and netlist simulation with timing were not run on release 1.3, as on
  release 1.2.
