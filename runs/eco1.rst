ECO 1: saturation counter on release 1.0
========================================

ECO 1 adds ``SATURATED_COUNT`` at 0x034 and the ID 0x43464F02 to release 1.0 as a stage on its
routed eco-stage database (eco DEF ``ebe83d86...``, GDS ``8e64c09b...``). The figures below come
from the build of commit c1209f2, which the refactor of commit d47e48d rebuilt to the same eco DEF
and GDS (``30b9f952...`` and ``05d96913...``). The whole sign-off of that build with ``--record``
gave ``SIGNOFF PASS``, 31 checks passed, with antenna, levels and record not applicable (the kit
has no antenna rules, the block is one level, and the ECO's figures were recorded for the first
time).

Changed registers and cut points
--------------------------------

The equivalence checker compared release 1.0's synthesized netlist (the 17 new registers entered
as stubs with a constant input, so that every register pairs by name) with the patched RTL's,
register by register. It listed 34 points that differ, each with a counterexample, and left none
undecided:

* the data of ``u_table.response_data[0]`` to ``[15]``, whose read now includes word 13 and the
  new ID;
* the data of ``u_table.low_hit``, which keeps its name and now decodes word 13;
* the data of the 17 new flops, ``u_datapath.u_accum.sums_saturated`` and
  ``u_table.saturated_count_q[0]`` to ``[15]``.

A simulation of both netlists on the same 16,384 random states found no register outside this list
whose data differs. ``flow/eco_patch.py`` then walked each listed register's cone in the
new netlist and stopped at nets that the routed database computes alike. The simulation offered
773 candidate nets, and the SMT solver proved 498 of them and refuted 275. The refuted ones differ
on rare states only, most of them on the read of word 13, which is why no cut is taken on the
simulation alone. 41 cuts are complements and cost one inverter each. The cuts lie at:

* 432 nets of the table: the address decodes, ``word_select_q`` terms and the first terms of the
  tone map, pilot, RU and timing-scale sources, for the read data and the counter;
* 66 nets outside it: 8 of the four accumulators' bound compares, and the control nets that the
  flag and the counter take. The flag's cone is then 4 gates and one inverter.

Synthesis rebuilds the table module as a whole, and with word 13 in the low-register case it
builds the read trees of bits 0 to 15 anew above those first terms. So no net of the per-source
multiplexers above them is computed alike, and most of the 16 trees is copied. The list of
registers and cuts is ``eco1_cuts.txt`` (written by the patch stage).

Two other forms of the count's read were synthesized with the same script and taken through the
comparison and the cones, without layout. With the count on a mux of its own after the read
multiplexers, on all 32 bits, 33 registers changed (the upper 16 bits too, on states where two
decodes are set at once) and 1,537 gates were copied. With that mux on bits 15 to 0 only, 1,079
gates were copied, but the comparison left 1,002 points undecided, which the stage does not
accept. The patch keeps the count as word 13 of the low-register case, which copies 1,084.

Cells
-----

=======================================================  ======
cells                                                    count
=======================================================  ======
copied gates (1,043 from the new netlist, 41 inverters)  1,084
new flops (SDFHx1)                                       17
buffers from the repair of the copied logic              259
hold cells of the eco stage                              35
added in all (frozen ``cells_added``)                    1,395
removed, left without a load (frozen ``cells_removed``)  971
resized start cells (frozen ``cells_resized``)           1
moved start cells (frozen ``cells_moved``)               0
fill removed under the new cells, and refilled           5,755
nets routed again (frozen ``nets_rerouted``)             4,387
=======================================================  ======

Of the removed cells, 884 are gates of the table's old read trees and 87 top-level gates and
repair buffers that fed only them. The one resized start cell comes from the eco stage's hold
repair. The picture ``eco1_cells.png`` shows the new cells highlighted over the table's area,
east of the middle of the die (``make`` has no target for it: ``flow/eco1_picture.tcl``, run in
``openroad -gui`` with the environment that its first line names, then reduced to 16 colours).

.. image:: eco1_cells.png

The first patch stage left the copied logic as synthesis wrote it, with no buffers. The eco check
then read -640 ps of setup at SS on the counter, whose incrementer is a ripple chain of small
gates, and 24 slew misses. A repair that might not remove buffers, swap pins or rebuild logic was
taken back by the tool (worse than it began). Two changes closed it: the new flops are placed
beside the logic in front of them (the flag had been pulled halfway to the table by its load,
-320 ps), and the repair may rebuild the copied logic while every start cell is held with
``dont_touch``. New loads of a net that a buffer tree carries are hung on the branch nearest to
them (46 loads).

Clock leaves and scan chains
----------------------------

Each new flop takes the clock leaf and chain of the nearest flop that the RTL clocks on
``clk_core`` without a gate, two new flops a leaf at most, and goes into the chain just before
that flop:

====================================  ===================  ===================================
new flops                             leaf                 placed before, in the chain
====================================  ===================  ===================================
``sums_saturated``                    clknet_leaf_91       ``u_coeff.close_delay_user[5][4]``
``saturated_count_q[0]``, ``[1]``     clknet_leaf_175      ``u_sequencer.fail_table``
``saturated_count_q[2]``, ``[4]``     clknet_leaf_172      ``u_table.tlast_count_q[9]``
``saturated_count_q[3]``, ``[5]``     clknet_leaf_167      ``u_table.commit_pending_q``
``saturated_count_q[6]``, ``[8]``     clknet_leaf_179      ``u_ingress.captured_count[10]``
``saturated_count_q[7]``, ``[9]``     clknet_leaf_188      ``u_ingress.captured_count[11]``
``saturated_count_q[10]``, ``[11]``   clknet_leaf_174      ``u_table.table_count_q[10]``
``saturated_count_q[12]``             clknet_leaf_169      ``u_sequencer.last_latency[7]``
``saturated_count_q[13]``, ``[14]``   clknet_leaf_166      ``u_table.word_select_q[5]``
``saturated_count_q[15]``             clknet_leaf_170      ``u_sequencer.last_done_q``
====================================  ===================  ===================================

Chains 2, 9 and 10 grow to 1,039, 1,048 and 1,044 flops, and the chains hold 15,742 flops in all.
``make check-scan`` shifts through every chain of the ECO's netlist and passes (``scan check: 16
chains, 15742 flops, order and shift match``).

Clock figures (functional mode, ``clk_core`` unless named):

===================================  ==============  ===========
figure                               release 1.0     ECO 1
===================================  ==============  ===========
sign-off skew                        36.0 ps         40.4 ps
sign-off port registers from mean    18.9 ps         20.1 ps
sign-off mean arrival, SS            290.4 ps        292.4 ps
own check, latest arrival, SS        334.9 ps        338.5 ps
own check, ``clk_cfg`` latest, SS    308.0 ps        312.5 ps
own check, skew, SS                  42.6 ps         45.0 ps
own check, port registers, SS        22.5 ps         23.7 ps
===================================  ==============  ===========

The own check (``make check-clocks``) reads late arrivals with the 5% derate. Its limits are
350 ps, 80 ps and 30 ps, sign-off's for the port registers 44.65 ps. The tree keeps every buffer
(frozen ``clock_tree`` passes with the 17 flops excepted). ``clk_cfg`` gains no sink, so its later
arrival comes from the wiring that the incremental route laid beside its tree, not from a load.

Setup and hold
--------------

Setup slack at SS of the groups that the ECO touches, each session one corner as sign-off times
it (``make eco1-paths DESIGN=anianiau_cfo_eco1``):

==================  =====  ===========  ==========  ============================================
group               ends   release 1.0  ECO 1       worst end after
==================  =====  ===========  ==========  ============================================
accumulator loop    96     +149.7 ps    +142.4 ps   ``u_accum.conj_acc_re[14]``
read path           32     +81.3 ps     +29.9 ps    ``u_table.response_data[7]``
address decode      1      +493.6 ps    +506.9 ps   ``u_table.low_hit``
saturation flag     1      none         +86.9 ps    ``u_accum.sums_saturated``
saturation count    16     none         +129.2 ps   ``u_table.saturated_count_q[6]``
==================  =====  ===========  ==========  ============================================

The flag's compare taps cost the accumulator loop 7.3 ps. The read path lost 51 ps, because its
trees are copied and placed around the old gates' places. The design's worst setup at SS went from
+39.4 to +27.5 ps, at ``u_table.user_ok_q[5]``, whose source registers now also drive the copied
RU read terms.

The patch stage checked hold on its 205 new path ends and added no cell. The eco stage, on
sign-off's parasitics, then found 31 ends under its 10 ps margin and added 35 hold cells and one
size. Release 1.0's own eco stage had left every end at +10.07 ps or more, so these are ends that
the patch changed. The worst was ``u_table.act_first[292]`` at +1.4 ps, whose source inverter lost
its second load, a gate of the old read tree. Sign-off then read hold at +10.0 ps at FF.

Frozen check and sign-off figures
---------------------------------

Sign-off's frozen check compares the ECO's final DEF with release 1.0's eco DEF and keeps ports,
pins, pin order, outline, placement and clock tree. It passed 7 of 7 items with 971 removed cells
and 17 added flops excepted by name (``signoff/anianiau_cfo_eco1.frozen.toml``, written by ``make
frozen-table``). Its figures are in the table of cells above, and the four goals on them pass.

===================================  ============  ============
sign-off figure                      release 1.0   ECO 1
===================================  ============  ============
setup, SS                            +39.4 ps      +27.5 ps
hold, FF                             +10.0 ps      +10.0 ps
cell area                            10,255 um2    10,301 um2
wire length                          360,906 um    375,977 um
power, workload, TT (estimate)       49.43 mW      49.41 mW
static IR drop, VSS (estimate)       0.62%         0.62%
loop turnaround, RTL bench           23            23
deadline, RTL bench                  12,352        12,352
===================================  ============  ============

The equivalence checks passed on the ECO's netlist: ``equiv`` against the resynthesized netlist
and ``rtl`` against the patched RTL (288 of 48,429 points rest on random cycles, as for release
1.0). ``gatesim`` ran the patched bench on the final netlist and passed.

Own checks on the ECO's netlist
-------------------------------

``make own-checks DESIGN=anianiau_cfo_eco1`` passed every check: scan shift as above, four-state
(no unknown control output after reset), clocks, Vt mix (SLVT at most 25%), outline (243.81 by
162.54 um, as released) and the netlist workload. On the workload the loop turnaround is 23
cycles and the deadline 12,352 cycles with ``est_ready`` held high, equal to release 1.0's.

With the workload's random ``est_ready`` the deadline is 12,404 cycles, against 12,405 on release
1.0's routed netlist. In every such run the deadline is 12,352 plus the cycles in which the burst
waits on ``est_ready``: 52 here and 53 there. The two runs draw different ``est_ready`` patterns
from the same generator seed, since their netlists and benches differ. The same ECO netlist with generator seeds 2, 3 and 4 waited 42, 77 and 54 cycles and gave 12,394,
12,429 and 12,406, each again 12,352 plus the wait. The difference of one cycle is therefore the
draw, not the design.

Run times
---------

On the 15-core machine, with the layout tool at 8 threads: the patch stage (comparison, cones,
layout) takes about a minute and a half and the eco stage about 40 s, so ``make eco
DESIGN=anianiau_cfo_eco1`` on a built release 1.0 takes under 2 minutes; the views take about 3
minutes and the whole sign-off 18.5 minutes (``--record``).

Checks of the stage seen failing
--------------------------------

``flow/eco_patch.py`` stops when its simulation finds a register with a new data function that
the comparison did not list. Given a copy of the comparison's report without ``low_hit`` (the
failing case of DR-17, ``build/anianiau_cfo_eco1/faults/report_without_low_hit.json``), it
stopped with ``registers with a new data function that the comparison did not list:
u_table.low_hit$_DFFE_PP_``. The first chain list of the stage left a field out of each chain's
line, and ``make check-scan`` stopped on it (``unparsed line``); the eco check of the first two
patch stages failed on setup and slew, as above.

Not run
-------

* DRC covers part of the die. Besides the default draw of the ``--record`` run, eight draws
  (``signoff run signoff/anianiau_cfo_eco1.toml --only drc --seed N -j 3``, seeds 1 to 8, about
  1,100 to 1,230 s each, four at a time) passed with no marker outside the stock rules. Together
  the nine cover 211 of the 425 windows (``scripts/drc_windows.py``), and of the 214 never checked
  45 hold logic cells. 42 windows hold cells that the ECO added, and 40 of them were checked;
  windows (14, 3) and (15, 1) were not, and seeds 5 to 8 added none of the two.
* The register-clone and hold-cell reports (``make clone-report``, ``make hold-cells``) were not
  rerun on the ECO.
* Power and IR drop rest on the SRAM's typical-only model, as for release 1.0, and are estimates.
