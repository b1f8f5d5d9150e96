Loop turnaround and deadline on the routed netlist
==================================================

The requirements ask for cycle counts from netlist simulation of the sustained workload, showing
the loop turnaround and the 12 us deadline. We ran the testbench's workload on the routed netlist
with a cycle probe bound into it, and counted both figures for every PPDU of the workload. Every
loop turnaround is 23 cycles against the limit of 32, and the worst deadline is 12,407 cycles
(11.08 us at 893 ps) against 13,440.

The netlist is the one that the project's own checks simulate. The layout tool writes it from the
eco stage's database, the last stage of the flow, with fill and tap cells left out. The database
was built by the flow of commit 9566f08 (eco DEF with SHA-256 ``ebe83d86554beb0e...``) and is the
database of the release sign-off. That commit records that its rebuilt eco DEF is byte for byte
the one before it. We compared no file with the sign-off run's own copy here. The cells are zero-delay models made from the functions in the kit's Liberty files, and
the SRAMs are the project's behavioural model, so nothing here rests on the SRAM's typical timing
view.

The workload
------------

The workload is the ``workload`` run of the top-level testbench. After power-on it runs 15 PPDUs,
one after the other, and checks every estimate bit for bit against the reference model's
expectation in the case file.

====  =============================  =====  ==============================================
PPDU  case                           users  RU allocation (from the case's RU entries)
====  =============================  =====  ==============================================
1     ``ru26_all``                   37     37 RU26, the center RU26 included
2     ``ru996``                      1      1 RU996
3     ``mixed_a``                    15     1 RU242, 3 RU106, 4 RU52, 7 RU26
4     ``mixed_b``                    14     1 RU242, 1 RU106, 4 RU52, 8 RU26
5     ``mixed_c``                    10     1 RU484, 2 RU106, 2 RU52, 5 RU26
6     ``center_dc``                  12     2 RU242, 2 RU106, 2 RU52, 6 RU26
7     ``ru242_gaps``                 4      4 RU242 with 5-tone gaps
8     ``ru996_saturate``             1      1 RU996
9     ``empty_ru``                   8      1 RU242, 1 RU106, 6 RU26 (some nearly empty)
10    ``strip_extremes``             35     35 RU26
11    ``saturate_negative``          1      1 RU996
12    ``saturate_pilot``             1      1 RU996
13    ``ru26_spaced``                37     37 RU26 outside the tone plan, one free tone between them
14    ``ru26_all``, slow beats       37     as PPDU 1
15    ``ru26_all``, random ready     37     as PPDU 1
====  =============================  =====  ==============================================

The cases are described in the document "Test cases" (section "Cases"). PPDUs 1 to 13 are every
case that ends in a burst, and PPDUs 14 and 15 repeat the case with the most users.

Before each of PPDUs 1 to 14 the testbench loads the whole configuration over AXI4-Lite: the tone
map (64 words), ``CTRL.MAP_VALID``, the user count, the CFO scale, the RU and timing scale of every
user and the 32 pilot words. That is 101 writes for one user and 173 for 37, each taking about 18
``clk_core`` cycles with its response. The testbench then pulses ``ctl_table_commit`` and reads
``STATUS``, sends three beats outside any window (random data, ``tone_tlast`` at random, one a
cycle), pulses ``ctl_ppdu_start`` for one cycle and sends the 2,048 beats of the capture window.
After the burst it reads ``LAST_LATENCY``, ``LOOP_WORST`` and ``CAPTURED``. PPDU 15 keeps the table
of PPDU 14, so only 61 cycles pass between the ``est_last`` of PPDU 14 and its start.

``tone_tvalid`` is held high through the window, so the beats arrive one a cycle, the FFT's burst
rate, except in PPDU 14, which gets one beat every 14 cycles, the average rate. ``est_ready`` is
high in every cycle for PPDUs 1 to 14. For PPDU 15 it is drawn anew at every falling edge, high
with a chance of 40% from the testbench's seeded random numbers (seed 1), and the testbench does
not read the registers after that PPDU.

The probe
---------

``scripts/loop_probe.sv`` is bound into the netlist's top module and compiled only into the
netlist build of ``make netlist-workload``. It samples at every rising edge of ``clk_core``:

=====================================================  ===========================================
signals                                                used for
=====================================================  ===========================================
``ce_in``, ``we_in``, ``addr_in`` of the eight         the read of word 255 (tones 1020 to 1023),
``u_sram_aA_sS.u_macro``                               which all eight macros must make together
QN of ``u_sequencer.seq_swap$_DFF_P_``                 the swap into the canceller set
QN of ``u_sequencer.seq_final$_DFF_P_``                the load of the output set
``ctl_ppdu_start``, ``tone_tvalid``, ``tone_tready``,  the start, beat 2047 (the 2,048th beat
``tone_tlast``                                         accepted after the start)
``est_valid``, ``est_ready``, ``est_last``,            the ``est_last`` transfer, users and stalls
``est_error``                                          of the burst
=====================================================  ===========================================

The sequencer's flops are scan flops with only a QN output, and synthesis keeps every register in
its own polarity, so the QN pins carry the inverted commands. The probe takes them as active low
and fails a command that stays active for two cycles, which is what a wrong polarity would show
at once.

A turnaround counts from the cycle in which the macro pins present the read of word 255 to the
cycle in which the swap command is high. The sequencer's own turnaround counter, which gives
``LOOP_WORST``, starts one edge earlier, when the read is issued into the SRAM control registers,
and stops one edge earlier, when the swap flop is set, so both count the same number of cycles.
The deadline counts from the edge that accepts beat 2047 to the edge that accepts the
``est_last`` transfer, as the testbench does at the ports.

The probe prints a line for every swap and output-set load and one for every PPDU. A checker
(``scripts/workload_cycles.py``) reads them with the testbench's lines, writes the table below to
``build/checks/workload_cycles.txt`` and fails the target on:

* a turnaround over 32 cycles or a deadline over 13,440;
* a PPDU without exactly two swaps, after passes 1 and 2, and one output-set load after pass 3;
* a probe worst that differs from the ``LOOP_WORST`` that the testbench read, or a probe deadline
  that differs from the testbench's latency;
* a probe line that it cannot parse, a PPDU that never closes, a missing end line, a fault that
  the probe itself reported, or a PPDU other than the last without its testbench line.

Results
-------

``make netlist-workload`` gave, with the testbench's ``BENCH PASS``:

====  ==============  =====  =====  ======  ======  =======  ==========  ========  ======  ======
PPDU  case            users  idle   pass 1  pass 2  pass 3   LOOP_WORST  deadline  us      margin
====  ==============  =====  =====  ======  ======  =======  ==========  ========  ======  ======
1     ru26_all        37     --     23      23      23       23          12,352    11.030  1,088
2     ru996           1      1,898  23      23      23       23          12,316    10.998  1,124
3     mixed_a         15     2,402  23      23      23       23          12,330    11.011  1,110
4     mixed_b         14     2,366  23      23      23       23          12,329    11.010  1,111
5     mixed_c         10     2,221  23      23      23       23          12,325    11.006  1,115
6     center_dc       12     2,293  23      23      23       23          12,327    11.008  1,113
7     ru242_gaps      4      2,005  23      23      23       23          12,319    11.001  1,121
8     ru996_saturate  1      1,897  23      23      23       23          12,316    10.998  1,124
9     empty_ru        8      2,150  23      23      23       23          12,323    11.004  1,117
10    strip_extremes  35     3,121  23      23      23       23          12,350    11.029  1,090
11    saturate_neg.   1      1,898  23      23      23       23          12,316    10.998  1,124
12    saturate_pilot  1      1,898  23      23      23       23          12,316    10.998  1,124
13    ru26_spaced     37     3,194  23      23      23       23          12,352    11.030  1,088
14    ru26_all, slow  37     3,194  23      23      23       23          12,352    11.030  1,088
15    ru26_all, rand  37     61     23      23      23       not read    12,407    11.079  1,033
====  ==============  =====  =====  ======  ======  =======  ==========  ========  ======  ======

Pass 1 and pass 2 are the two loop turnarounds of the PPDU in cycles. Pass 3 is the count from the
last read of pass 3 to the load of the output set, which is not a loop turnaround and has no limit
of its own. Idle is the count from the ``est_last`` of the PPDU before to ``ctl_ppdu_start``. The
deadline is in cycles and in microseconds at 893 ps, and the margin is 13,440 less the deadline.
In PPDU 15 the burst saw ``est_ready`` low in 55 of its cycles.

Every turnaround of the 15 PPDUs is 23 cycles, 9 below the limit, and agrees with the
``LOOP_WORST`` of the 14 PPDUs whose register the testbench read. The turnaround does not depend
on the case, because the last RU ends at tone 1012 at the latest and the pipeline after the
accumulators sets it (section "Latency" of the specification). The beat rate does not move it
either, since the passes start only after the capture.

The worst deadline is PPDU 15, ``ru26_all`` with random ``est_ready``: 12,407 cycles (11.079 us),
1,033 cycles (7.7%) inside the limit. Its 55 cycles over PPDU 1 are exactly the 55 stalled cycles
of its burst. With ``est_ready`` held high, which is the condition that the specification states
for the bound, the worst is 12,352 cycles (11.030 us, margin 1,088) for the 37-user PPDUs 1, 13
and 14. The deadline grows by one cycle a user beyond the first, from 12,316 for one user, and the
slow beats of PPDU 14 do not change it, since it counts from the last beat. The netlist gives the
RTL's 12,352 and 23 cycles that the specification quotes, below its estimates of about 12,420 and
25.

Reproduce with ``make netlist-workload`` (also run by ``make own-checks``). It writes the netlist
and cell models when the database is newer, builds the testbench with the probe with four
threads, runs it on one, and took 1 min 57 s here. The log is ``build/checks/workload/workload.log``.

The check seen to fail
----------------------

We tied the D input of ``u_sequencer.seq_swap$_DFF_P_`` low in a copy of the netlist
(``build/checks/faults/swap_low.v``), so the swap command never comes, and ran
``make netlist-workload CHECK_NETLIST=build/checks/faults/swap_low.v`` with ``WORKLOAD_DIR`` and
``WORKLOAD_TABLE`` under ``build/checks/faults``. The testbench stopped after 20 failures, in PPDU
13, on wrong estimates and ``LOOP_WORST 0``. The checker printed, among 24 errors::

    WORKLOAD FAIL: probe: PPDU 1: read of the last word again before a swap or output load (cycle 13542)
    WORKLOAD FAIL: no probe end line
    WORKLOAD FAIL: PPDU 1: swaps after passes [], probe counted 0, expected exactly 2
    WORKLOAD FAIL: PPDU 13: no closing line
    workload cycles: FAIL, 24 errors
    netlist-workload: FAIL, see build/checks/faults/workload_swap_low/workload.log

The same D tied high (``swap_high.v``) holds the command active. The probe failed from the first
cycle after reset, took every read of the last word as followed by a swap in the same cycle, and
found no read left for the output-set load::

    WORKLOAD FAIL: probe: PPDU 0: swap without a read of the last word (cycle 22)
    WORKLOAD FAIL: probe: swap command held for two cycles (cycle 23)
    WORKLOAD FAIL: PPDU 1: swaps after passes [1, 2, 3], probe counted 3, expected exactly 2
    WORKLOAD FAIL: PPDU 1: output set loads after passes []
    WORKLOAD FAIL: PPDU 1 (case_00): probe worst 0, LOOP_WORST 255

The checks that no netlist fault reaches cheaply were each seen to fail on an edited copy of the
good log: a swap line with one word changed (``unparsed probe line`` and ``swaps after passes
[1]``), a swap line removed, the end line removed, a testbench ``LOOP_WORST`` of 22 (``probe worst
23, LOOP_WORST 22``), a turnaround of 33 (``turnaround after pass 2 of 33 cycles, over 32``) and a
deadline of 13,441 (``deadline 13441 cycles, over 13440``).

Not run
-------

* Simulation with timing. The netlist runs with zero-delay cells, so the counts are cycles of the
  logic only. Whether every path meets 893 ps is sign-off's static timing.
* Other start states. The simulation is two-state from a seeded random start (seed 1), one seed.
* Other ``est_ready`` patterns. Only PPDU 15 stalls the burst, at 40%, and no PPDU meets a burst
  still sending, so the *overrun* case and a next PPDU started during a burst are not in the
  workload. The deadline is defined with ``est_ready`` held high, and PPDU 15 is beyond that
  condition.
* The probe is compiled only into the netlist build. On the RTL the sequencer's own assertion
  checks every swap.

Two-lane derivative
-------------------

The derivative's ``workload`` run plays the same PPDUs from its own case set, which adds case 20
(``saturate_order``), so the workload has 16 PPDUs. ``make netlist-workload DESIGN=anianiau_cfo_l2``
binds a copy of the probe into the derivative's routed netlist of its first whole pass
(``derivative_first_pass.rst``), with every cell name under the top's instance ``u_cfo``::

    PPDU  testbench label                    users  idle  pass 1  pass 2  pass 3*  LOOP_WORST  deadline     us  margin  ready low
       1  case_00                               37     -      15      15       15          15      6208  5.544    7232          0
       2  case_01                                1  1900      16      16       16          16      6175  5.514    7265          0
       3  case_02                               15  2401      16      16       16          16      6189  5.527    7251          0
       4  case_03                               14  2367      15      15       15          15      6185  5.523    7255          0
       5  case_04                               10  2221      15      15       15          15      6181  5.520    7259          0
       6  case_05                               12  2295      16      16       16          16      6186  5.524    7254          0
       7  case_06                                4  2006      15      15       15          15      6175  5.514    7265          0
       8  case_07                                1  1899      16      16       16          16      6175  5.514    7265          0
       9  case_08                                8  2149      15      15       15          15      6179  5.518    7261          0
      10  case_16                               35  3123      15      15       15          15      6206  5.542    7234          0
      11  case_17                                1  1898      16      16       16          16      6175  5.514    7265          0
      12  case_18                                1  1899      16      16       16          16      6175  5.514    7265          0
      13  case_19                               37  3193      15      15       15          15      6208  5.544    7232          0
      14  case_20                                1  1900      16      16       16          16      6175  5.514    7265          0
      15  case_00 at one beat per 14 cycles     37  3193      15      15       15          15      6208  5.544    7232          0
      16  not read                              37    61      15      15       15    not read      6267  5.596    7173         59

    idle: cycles from the est_last of the PPDU before to ctl_ppdu_start
    pass 1, pass 2: loop turnaround in cycles, limit 32
    pass 3*: last read of pass 3 to the output set load, not a loop turnaround
    deadline: last beat to est_last in cycles, limit 13440; us at 893 ps
    ready low: cycles of the burst with est_valid high and est_ready low

Every loop turnaround is 15 or 16 of 32 cycles and agrees with ``LOOP_WORST``. The deadline is
6,208 of 13,440 cycles at worst with ``est_ready`` held high, on the 37-user RU26 PPDUs, which
leaves 7,232 cycles (54%), and 6,267 with the random ``est_ready`` of the last PPDU. At one lane
the same figures are 23 cycles and 12,352.

The table is that of the final testbench, in which every other workload commit comes one
``clk_core`` cycle later than before. That moves the idle column by two cycles and the random
``est_ready`` pattern of the last PPDU. With the earlier bench, in the derivative's first whole
pass, the last PPDU took 6,270 cycles. On release 1.0's netlist the final bench gives 23 cycles
and 12,352 as before, and 12,405 with random ``est_ready`` where the release run's bench gave
12,407.
