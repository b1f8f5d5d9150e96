Own checks of release 1.4
=========================

Release 1.4 wires 15 spare cells of release 1.3 into the logic in metal, one of them the spare
flop ``spare_8_1_sdfh0`` as the ``CANCEL_OFF`` register on a ``clk_core`` leaf and in chain 12.
We first ran the own checks (``make -k own-checks DESIGN=anianiau_cfo_eco2``) on the first
final database of the metal stage (eco DEF ``d9b00c46...``, GDS ``9b2db22e...``) against release
1.3's (eco DEF ``55212625...``, GDS ``c47546c8...``), in 4.6 minutes. Two checks failed there: the
scan check could not read the stage's chain list, and 20 windows with changed wiring had not been
drawn by sign-off's DRC. The stage then wrote the list as text and removed the two nets that the
change leaves without a load (eco DEF ``f482608d...``, the same GDS), the DRC window check came to
read the 43 nets that the stage made or wired otherwise, and make came to run three further DRC
draws. In the release build of commit c5a28d0 every own check passed (``release_1_4.rst``).

What the checks hold
--------------------

The spare map, the scan check and the clock check read the list of ``used_spares.txt`` that the
stage writes. A used spare must drive a load and have no input on a tie net, unless the gate
still follows every other input with that input held (a NOR2 with one input low is an
inverter), and a used flop keeps no tied input and stands on a chain. The spares left must be
tied and open, and with the used ones they must add up to each island's count. The reach of the
spares left is reported for the next change, with the cells beyond 18 um listed in
``spares_beyond.txt``, and is not judged. The scan check takes release 1.3's chains as its base
and allows exactly one used spare flop added to one chain.

``make check-masks`` flattens and merges every GDS layer of both releases and XORs them. The
layers that may differ are the changed layers of the layer plan that the stage reads from
release 1.3's DEF before the route (``ECO2_CHANGED_LAYERS`` overrides them), and the report quotes
them. ``make check-drc-windows`` finds the 10 um windows of sign-off's DRC grid (25 by 17) that
hold wires, vias or patches of the nets in ``relaid_nets.txt`` and lists those that no draw of
release 1.4 has checked (DR-25). It first runs sign-off's DRC with seeds 9, 12 and 20, each in a
folder of its own, which with the release run's draw check every such window. A draw whose sign-off report gives another GDS than the final
one fails it.

Results
-------

The release 1.3 column was run on copies of release 1.3's final database with the same checks, and
the release 1.4 column comes from the release build.
The mask comparison there compares release 1.3's GDS with itself, and the DRC windows are those
of its 42 tie nets under its nine draws.

==================================  ===============================  ================================
check                               release 1.3                      release 1.4
==================================  ===============================  ================================
spares tied and open                689 (100 flops)                  674 (99 flops)
used spares wholly in the logic     none                             15, no input held on a tie net
spare reach, 18 um                  every kind within                BUF 23.15 um (544 cells),
                                                                     OAI22 22.01 um (339 cells)
scan chains and flops               16, 15,742                       16, 15,743, chain 12 one longer
spare flops left out of the chains  100                              99
tie-held clock pins                 100 in each of four sessions     99 in each of four sessions
``clk_core`` sinks                  15,595                           15,596
layers that differ                  0 of 38                          12 of 38, all in the plan
DRC windows of the changed wiring   58, 52 checked                   38, all 38 checked
==================================  ===============================  ================================

The 12 layers that differ are M2 to M7 and V1 to V6, which is the layer plan's list. M1, V0, the
front-end layers, M8 and M9 are equal. The clock figures of release 1.4 equal release 1.3's within
0.2 ps (``clk_core`` insertion delay 338.5 ps at SS, skew 45.0 ps, port registers 23.7 ps from
the mean).

The cells beyond the reach lie around the two islands whose only spares of a kind the change
took: the ``BUFx2`` of island 4_1 (cells at x 101 to 117 um, y 30 to 44 um) and both ``OAI22`` of
island 8_1 (x 201 to 211 um, y 32 to 44 um).

The chain list
--------------

The stage first wrote the header of the chain that grew as a Tcl list, so its ports came out in
braces (``chain 12 clk_core {scan_in[12]} {scan_out[12]} 1039``), which the scan check does not
parse. The stage now writes the line as text, and the release build's scan check read::

    scan_bench: chain 12 gained spare_8_1_sdfh0 before u_sequencer.map_next_q[5]$_DFFE_PP_, the other 15 chains as in build/anianiau_cfo_spare/flow/route/scan_chains.txt
    scan check: 16 chains, 15743 flops, order and shift match, 99 spare flops left out, chain 12 longer by one than in build/anianiau_cfo_spare/flow/route/scan_chains.txt

DRC windows
-----------

The default draw of the release run checks 16 of the 38 windows that hold wiring of the 43
re-laid nets, and seeds 9, 12 and 20 the other 22 (``eco2.rst``)::

    drc windows: 43 nets of build/anianiau_cfo_eco2/flow/route/relaid_nets.txt, wires and patches on M2 M3 M4 M5 M6 M7
    drc windows: 38 windows hold the changed wiring, every one of them checked

The two nets whose last loads the change cut, ``net10790`` and ``u_table.eco1_06727_``, are
removed by the stage with their wires.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - planted fault
     - what the check printed
   * - the new flop taken off its chain, the flop after it on the flop's scan input
       (``make check-scan SPARE_FAULT=chain``, with the unbraced chain list)
     - ``SCAN FAIL: chain 12 scan_out is 1 after 1040 shifts, expected 0`` and 847 mismatches
   * - the input of a used gate moved onto its tie net (``make check-spares SPARE_FAULT=held``)
     - ``spare FAIL: spare_4_1_buf0 (BUFx2_ASAP7_75t_L) is not wholly in the logic: every input held``
   * - an unused spare's input moved onto the logic (``SPARE_FAULT=input``)
     - ``spare FAIL: spare_3_1_nand0 (NAND2xp5_ASAP7_75t_L) is not a spare: input A on
       u_datapath.g_lane\[0\].u_lane._06704_``
   * - an unused spare's output given a load (``SPARE_FAULT=output``)
     - ``spare FAIL: spare_3_1_inv0 (INVx1_ASAP7_75t_L) is not a spare: output Y drives 1 loads``
   * - the used flop named as a spare in a copy of the spare list (``SPARE_LIST=``)
     - ``tie-held clock pins, spare flops of the map 99 100 FAIL``
   * - one spare flop missing from a copy of the spare list (``SPARE_LIST=``)
     - ``tie-held clock pins, spare flops of the map 99 98 FAIL``
   * - release 1.3's GDS with one ``OR5x1`` moved by a site (``make check-masks MASK_FAULT=moved``)
     - ``mask comparison: FAIL, 14 layers differ outside the allowed list (...): 1/0, 2/0, GATE,
       10/0, 11/0, 12/0, 13/0, 16/0, 17/0, V0, M1, 88/0, 98/0, BOUNDARY``
   * - release 1.3's draws given for release 1.4
     - ``drc windows: FAIL, the draw .../anianiau_cfo_spare read
       build/anianiau_cfo_spare/flow/eco/anianiau_cfo.gds of another content``
   * - release 1.3's tie nets under its nine draws
     - ``drc windows: FAIL, 58 windows hold the changed wiring, 52 of them checked, 6 not checked
       yet``, the six windows of the spare cells record

No used spare of release 1.4 holds an input on a tie net, so the rule for held inputs was seen
failing only on a scratch copy of release 1.3's database with spares wired by hand: a NAND2 with
input B low and an AOI22 with A2 and B2 low gave ``output does not follow input A with B held``
and the same for A1 and B1, and a NOR2 with B low passed.

Not run
-------

* The held-input rule on release 1.4 itself, since no used spare holds an input on a tie net.
* DRC on the windows of release 1.4 that hold none of the changed wiring, beyond the four draws.
