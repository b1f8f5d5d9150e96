Cloned registers
================

The sequencer keeps one copy of each SRAM control register per SRAM pair: the 8-bit
``sram_address_pairN``, ``sram_enable_sym1_pairN``, ``sram_enable_sym2_pairN`` and
``sram_write_pairN`` for pairs 0 to 3, 44 flops in all. Each copy drives only the two SRAMs of its
pair, and the floorplan holds it in a region 5 um wide in that pair's channel, beside the SRAM
control pins. Two other register sets reach many loads and were candidates for copies: the
canceller CFO set (``g_user[*].cancel_cfo`` in ``cfo_estimates``, read by ``cfo_coeff``) and the
sequencer's tone-stream registers (``ln_*``). At one lane they are broadcast registers with a single
copy each.

The figures below come from the release database, the eco stage as the flow of commit ``9566f08``
builds it (``build/flow/eco/anianiau_cfo.odb``, eco DEF SHA-256 ``ebe83d86554beb0e``), timed on
the stage's own SPEF (``eco.spef``), which is extracted in OpenROAD as sign-off extracts it. The
flow of that commit rebuilds the eco DEF byte for byte, so this is the database that the release
sign-off judges. The ``single`` rows come from the one-register variant, built and timed in the
same way (see The one-register variant below).

Method
------

``make clone-report`` runs ``scripts/clone_report.tcl`` with ``CLONE_STAGE=eco`` in two layout-tool
sessions, one corner each, and writes ``build/checks/clones/SS.rpt`` and ``FF.rpt``. We keep one
corner to a session because with both corners loaded the fast corner took the slow corner's
delays. Each session reads the SPEF, then ``constraints/anianiau_cfo.sdc`` in functional mode with
the tree built (propagated clocks), then the SPEF again, and times the inputs of a gate one at a
time. The hand-off views read the design in the same way, and the record *Flow timing against
sign-off* shows why each step is needed for slack that agrees with sign-off. The SS session
gives setup slack and the FF session hold slack.

For each flop the report gives:

* sinks: every input pin on its output net, including the scan input of the next flop on its chain,
* leaves: the function inputs reached through buffers, inverters and hold cells (scan inputs left
  out), and how many of them are SRAM pins,
* the Manhattan distance from its output pin to the farthest SRAM pin among its leaves, in um,
* the worst slack of the paths that start at the flop ("out") and of the paths that end at its
  ``D`` pin ("in").

Hold paths out of a flop that end at a scan input are left out, because the chain link sets their
slack and not the register's load. A second block of the report gives one line per register, with
the fanout ranges over its bits, the farthest SRAM pin and the worst slack of any bit. The tables
below copy those lines. Slack is in ps. The target fails where a session stops on an error or
writes no report. Given a corner that it does not know, it ended with::

    Error: clone_report.tcl, 60 CLONE_CORNER must be SS or FF, not TT
    clone-report: no report at TT, see build/checks/clones/TT.log
    clone-report: FAIL

The one-register variant
------------------------

The variant is kept as ``runs/register_clones_single.patch``. It changes ``rtl/cfo_sequencer.sv``
so that one ``sram_*_single`` register of each kind (8 address bits, both enables and the write,
11 flops) drives all four pairs, and it leaves the SRAM control regions out of
``flow/floorplan.tcl``. We applied it with ``git apply`` to a scratch checkout of commit af798a9,
with a build folder of its own, set the thread count to 4 in ``flow/settings.tcl`` and in the
synthesis script to share the machine, and ran ``make eco`` and then ``make clone-report`` there.
The patched RTL is on no branch.

The floorplan's regions must go because they no longer mean anything. Before the floorplan was
patched we ran it once on the variant's netlist, and it did not stop. It traces 11 control flops
back from the SRAM pins of each pair, and it found the same 11 single flops for every pair, so its
count passed four times::

    pair 0: 22 control cells in x 29.65 to 34.65, y 151.74 to 160.38 um
    pair 1: 22 control cells in x 89.48 to 94.48, y 151.74 to 160.38 um
    pair 2: 22 control cells in x 149.31 to 154.31, y 151.74 to 160.38 um
    pair 3: 22 control cells in x 209.25 to 214.25, y 151.74 to 160.38 um

Each group took the cells away from the one before, so the DEF held one group,
``sram_control_pair3``, with all 22 cells, and three empty regions. The variant would have had
its registers at the east end of the SRAM row. The release flow is not changed for this, since it
builds only the per-pair design.

The variant's synthesized netlist has 15,696 flops against the release's 15,729 (33 fewer) and
the same die, 243.81 by 162.54 um. The eco stage reported::

    eco found: 0 setup endpoints under 2.0 ps, 3 hold endpoints under 6.0 ps, 11 electrical violations
    eco changed: 223 cells added, 467 nets routed again
    eco router violations: 0
    corner slow: worst setup slack 36.66 ps, worst hold slack 26.21 ps
    corner fast: worst setup slack 258.64 ps, worst hold slack 10.05 ps
    eco check: every endpoint meets setup and hold at both corners, no electrical violation

Its eco DEF has SHA-256 ``b5314339b66e5c4c...`` and 65,004 cells (66,592 in the release). The
whole build from synthesis took about two minutes of wall time.

SRAM control
------------

The ``single`` rows are the one-register variant, in which one ``sram_*_single`` register of each
kind feeds all four pairs. The ``release`` rows are the per-pair copies of the release database.
Both were built by the flow of commit af798a9 through the eco stage and timed by ``make
clone-report``, so the rows compare directly.

=======================  =======  ====  ======  ======  =========  ===========  =========  ========  ========  =======
register                 run      bits  sinks   leaves  SRAM pins  to SRAM pin  setup out  setup in  hold out  hold in
=======================  =======  ====  ======  ======  =========  ===========  =========  ========  ========  =======
sram_address_single      single   8     2       8       8          209.7        428.7      328.9     19.6      29.2
sram_address_pair0       release  8     2       2       2          12.3         515.9      191.1     43.6      79.1
sram_address_pair1       release  8     2       2       2          12.6         460.8      190.4     40.3      75.0
sram_address_pair2       release  8     2       2       2          9.1          509.9      256.3     45.1      54.8
sram_address_pair3       release  8     2       2       2          13.1         513.3      232.9     42.6      56.3
sram_enable_sym1_single  single   1     3       5       4          209.0        556.8      385.9     19.9      42.8
sram_enable_sym1_pair0   release  1     3       2       1          6.4          522.5      307.1     35.0      96.4
sram_enable_sym1_pair1   release  1     3       2       1          5.0          479.7      300.6     35.5      99.4
sram_enable_sym1_pair2   release  1     3       2       1          5.4          521.6      357.4     39.5      71.2
sram_enable_sym1_pair3   release  1     3       2       1          5.0          531.1      352.6     29.8      72.5
sram_enable_sym2_single  single   1     3       5       4          197.1        444.7      438.0     16.5      33.0
sram_enable_sym2_pair0   release  1     3       2       1          6.6          544.4      266.3     33.7      95.3
sram_enable_sym2_pair1   release  1     3       2       1          5.3          472.2      262.1     29.7      96.5
sram_enable_sym2_pair2   release  1     3       2       1          8.5          533.5      328.6     30.3      64.7
sram_enable_sym2_pair3   release  1     3       2       1          5.5          534.9      324.7     33.6      65.3
sram_write_single        single   1     3       10      8          212.0        494.5      417.2     19.3      94.2
sram_write_pair0         release  1     2       4       2          8.0          520.6      298.2     39.1      119.0
sram_write_pair1         release  1     2       4       2          8.0          451.8      337.9     37.8      101.0
sram_write_pair2         release  1     2       4       2          8.4          511.8      346.3     35.1      94.5
sram_write_pair3         release  1     2       4       2          8.9          522.9      341.6     44.5      95.8
=======================  =======  ====  ======  ======  =========  ===========  =========  ========  ========  =======

The hold cells below are those that hold repair inserted behind each register, counted by launching
register from the cell list of ``scripts/hold_cells.tcl``, run as ``make hold-cells`` runs it but
without the power figures, on each eco database.

====================  =======  ========
register              single   release
====================  =======  ========
sram_address_*        10       103
sram_enable_sym1_*    1        13
sram_enable_sym2_*    2        14
sram_write_*          0        12
all SRAM control      13       142
====================  =======  ========

At one lane the copies buy short, light SRAM control nets and hold margin, and no setup margin
that the design needs. Each address and write bit drives two SRAM pins instead of eight, and each
enable one instead of four. No copy is farther than 13.1 um from an SRAM pin that it drives, where
the single registers sit together at about (148 to 153, 74 to 95) um, below the middle of the
SRAM row, and reach SRAM pins up to 212.0 um away. Setup out of the registers does not decide
between the two, since the worst is 428.7 ps for the single address and 451.8 ps for a copy, and
either is more than 390 ps above the design's worst path. Setup into the registers favours the
single variant, which reads 328.9 ps into the address where the copies read 190.4 ps. There the
address mux feeds 8 flops instead of 32. At FF the single registers keep 16.5 ps or more
of hold out against 29.7 ps for the copies. Hold repair put 13 cells behind the single registers
against 142 behind the copies, since their wires of about 200 um to the SRAMs already give most of
the hold delay that the SRAM pins ask for.
The worst paths of the whole design are +36.7 ps of setup (SS, in a lane's pilot product) and
+10.1 ps of hold (FF, a scan input in ``u_table``) in the variant, against +39.4 ps and +10.1 ps in
the release (+10.0 ps in sign-off). Neither path passes the SRAM control, so the difference is that of two placements.

Out of the copies, setup is set by hold padding. The SRAM view asks for 50 ps of hold at its
pins, so every path from a copy to its SRAMs carries a chain of hold cells. A typical path is::

    Startpoint: u_sequencer.sram_write_pair1$_DFF_P_
     2    1.3   67.0  360.6 ^ u_sequencer.sram_write_pair1$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3    2.6   21.8  382.3 v _09615_/Y (INVx1_ASAP7_75t_L)
     1    0.8   63.3  445.7 v hold5698/Y (HB3xp67_ASAP7_75t_L)
     1    0.7   61.2  506.8 v hold5699/Y (HB3xp67_ASAP7_75t_L)
     1    0.6   59.3  566.1 v hold5700/Y (HB3xp67_ASAP7_75t_L)
     2   11.9   95.9  662.0 v hold5701/Y (HB1xp67_ASAP7_75t_L)
                 1.1  663.1 v u_sram_a1_s2.u_macro/we_in (fakeram_256x128)
                      451.8   slack (MET)

At FF the hold out of the copies is 29.7 ps or more. For the enables it is set by the
``read_pending`` flop in the SRAM wrapper (29.7 ps for ``sram_enable_sym2_pair1``) and not by the
SRAM pin (39.5 ps on the same copy).

The tightest paths of the control set run into the address copies, at 190.4 ps. The write address
comes from the ingress beat counter and fans out through the address mux and repair buffers to a
copy in each of the four channels. The copy's clock also arrives 57 ps before the launching
flop's (251.2 against 308.4 ps)::

    Startpoint: u_ingress.beat_index_q[0]$_DFFE_PP_
    Endpoint: u_sequencer.sram_address_pair1[3]$_DFF_P_
      0.0  308.4 ^ u_ingress.beat_index_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     30.7  717.6 ^ u_sequencer._2739_/Y (OAI22xp33_ASAP7_75t_L)
     52.1  769.7 ^ rebuffer2237/Y (BUFx2_ASAP7_75t_L)
     63.9  833.6 ^ rebuffer4673/Y (BUFx3_ASAP7_75t_L)
     28.4  862.0 v rebuffer4148/Y (INVx1_ASAP7_75t_L)
     43.6  905.6 ^ rebuffer4149/Y (INVx2_ASAP7_75t_L)
      1.5  907.1 ^ u_sequencer.sram_address_pair1[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    251.2 1144.2   clock network delay (propagated)
    190.4   slack (MET)

That still leaves 150 ps more than the design's worst path, so the copies cost nothing that
limits the block at one lane.

Broadcast registers
-------------------

====================  ====  ======  ======  =========  ========  ========  =======
register              bits  sinks   leaves  setup out  setup in  hold out  hold in
====================  ====  ======  ======  =========  ========  ========  =======
g_user[*].cancel_cfo  592   2       1       444.6      382.6     32.9      10.1
ln_group              2     8 to 9  11      186.8      734.7     39.7      24.1
ln_ltf_neg            1     2       1       749.7      731.6     26.3      25.2
ln_pass               2     3       2       345.6      371.3     33.0      33.0
ln_pass_start         1     4       95      307.3      454.6     54.4      24.9
ln_pilot              1     2       1       752.6      739.0     25.1      22.3
ln_psign              1     2       1       732.8      752.0     25.5      25.0
ln_shift              1     2       2       711.3      744.3     19.7      28.0
ln_slot               2     6 to 7  10      190.6      704.4     80.5      26.3
ln_tone               10    2       1       713.4      704.4     19.0      13.0
ln_used               1     2       1       713.3      711.1     29.2      24.4
ln_user               6     2       1       696.4      738.7     23.4      22.7
ln_valid              1     3       3       514.8      468.2     59.9      16.8
====================  ====  ======  ======  =========  ========  ========  =======

With one lane and one ``cfo_coeff``, each of the 592 CFO bits feeds one function input (a gate of
the neighbor-CFO mux) and the scan input of its chain neighbor, so there is nothing to clone. The
hold into ``g_user[29].cancel_cfo[9]`` (10.1 ps at FF) is sign-off's worst hold path of the whole
design. It runs from ``work_cfo[9]`` of the same user through one gate, and the capture clock,
behind the user's canceller clock gate, arrives 33 ps after the launch clock. It is a short path
between two registers of one user, not a sign of load.

All 29 ``ln_*`` flops were measured. ``ln_pass_start`` reaches 95 inputs through a buffer tree,
and ``ln_group`` and ``ln_slot`` steer the lane's mux that picks a tone out of the SRAM words. The
paths out of these two are the tightest of the registers here. The worst one out of ``ln_group``
(186.8 ps) ends in the lane's raw sample register, through two buffers of 21 loads each, and
``ln_slot`` follows at 190.6 ps. These loads grow with the lane count, so ``ln_group``,
``ln_slot`` and ``ln_pass_start`` are the registers to clone per lane if the design moves to two or
four lanes.

Sign-off cross-check
--------------------

We ran ``signoff run signoff/anianiau_cfo.toml --only slack -j 4 --out build/signoff/slack_clones``
on the same database::

    PASS  slack        36 of 36 items passed, 339 s
    figures: period_ns=0.893 setup_slack_ns=0.039433 hold_slack_ns=0.010026

The report's SS session finds the same worst setup endpoint as sign-off, 0.02 ps apart::

    worst setup slack of the design: 39.41 ps at u_datapath.u_cordic.g_stage[6].vector[34]$_DFF_P_/D

Sign-off's worst hold path ends at a measured register, ``g_user[29].cancel_cfo[9]/D`` at FF, with
10.03 ps. The report gives 10.1 ps for that flop and a probe session with the report's set-up gave
10.10 ps, so the two agree within 0.07 ps. We then compared the slack into every one of the 665
measured flops with sign-off's slack at the same ``D`` endpoint, from that run's endpoint list.
At SS the report read between 0.14 ps less and 0.27 ps more setup slack than sign-off, and at FF
between 0.10 ps less and 0.21 ps more hold slack, which includes the report's rounding to 0.1 ps.
The comparison was made once with a short script that is not kept. The slack out of a flop has
no single endpoint in sign-off's list, so it was not compared.

History
-------

The first single-register study (at commit ``9c1e14d``) built the design twice at ``LANES = 1`` through
routing and fill, once as committed and once with a patch to ``cfo_sequencer.sv`` that fed one
register to all four pairs. That patch lived in a scratch checkout and was never committed. The
copies cut the SRAM pins per control bit from eight to two and from four to one. At one lane they
bought no margin that was needed, and they cost slack on the input side, where the address mux
fed 32 flops instead of 8. That study also found 7 address bits and the write copy of pair 0 in the
channel of pair 1, and 5 address bits and two one-bit copies of pair 3 in the channel of pair 2, up
to 78.8 um from their SRAMs.

The channel study (commit ``e8602cf``) gave each pair's 22 control cells (the 11 flops and their
inverters) a placement region in the middle of its own channel. The farthest copy came to 13.1 um
from its SRAM pins, the fanout did not change, and the sign-off timing run on that database gave
+42.0 ps of setup and +7.8 ps of hold. The floorplan and scan check has held each pair's copies to
its channel since, and it was seen to fail on a copy moved into the next channel (commit
``9344c35``).

Both studies timed their routed databases with the layout tool's extraction, which stays in the
database unless it is written out and read back as a SPEF. The report script did not do that, so
its "routed" figures were timed on pin loads alone. Run on the route stage of this build with that
step as it was, the script warned ``The design is placed, but its wires have no parasitics`` and
gave 421.9 ps into ``sram_address_pair1``. With the extraction read back it gave 181.8 ps, and the
eco stage on sign-off's parasitics gives 190.4 ps. So the routed slack of both studies rests on no
wire load at all, and on this path it read 240 ps too much. The release figures above replace it.
This record first kept that study's ``placed`` and ``routed`` rows as the ``before`` figures,
noting that only their fanout compared. They are replaced by the ``single`` rows, which were built
and timed as the release rows were. The old rows read 367.0 ps (placed) and 495.4 ps
(routed) into ``sram_address_single`` where the rebuilt variant reads 328.9 ps, and 625.5 ps
(routed) out of ``sram_write_single`` where it reads 494.5 ps.
The fanout and distance figures of both studies do not depend on timing and stand. The script's
route stage now reads its extraction back through a SPEF.

Not measured
------------

Only ``LANES = 1`` was built, so the case for copies of the tone-stream registers at two or four
lanes rests on the loads seen here. The report times functional mode only, setup at SS and hold at
FF, so hold at SS, setup at FF, the TT corner and shift mode were not measured per register. The
one-register variant went through the eco stage and the clone report only. Sign-off, the views and
the own checks other than the hold cell count were not run on it, and no check holds its
floorplan. The whole sign-off was not run for this record. The
slack of paths into and out of the SRAMs rests on the typical-only SRAM Liberty view and is an
estimate.

Two-lane derivative
-------------------

At two lanes one copy of some registers reaches both lanes. The candidates are the sequencer's
tone-stream registers (``ln_*``) and the coefficient unit's four flags ``strip_ltf_neg``,
``strip_psign``, ``product_pilot`` and ``product_first``, which are the last stages of the delay
lines ``strip_delay_ltf_neg[6]``, ``strip_delay_psign[6]``, ``product_delay_pilot[7]`` and
``product_delay_first[7]``. The canceller CFO set keeps one reader, the neighbour-CFO multiplexer
of ``cfo_coeff``, and is listed for comparison only.

We took the derivative without new copies through placement and the eco stage (the flow of the
derivative's first whole pass, ``derivative_first_pass.rst``) and ran ``make clone-report
DESIGN=anianiau_cfo_l2`` on its eco stage and SPEF, one corner a session as above. The worst setup
slack of the whole design in that session is +20.91 ps at SS, in lane 1's pilot product
(``g_lane[1].u_lane.pilot1_im[11]``), and the worst hold slack +10.03 ps at FF.

====================  ====  ======  ======  =========  ========  ========  =======
register              bits  sinks   leaves  setup out  setup in  hold out  hold in
====================  ====  ======  ======  =========  ========  ========  =======
ln_group              2     4       4       158.7      744.1     30.0      25.1
ln_ltf_neg            1     2       1       701.6      751.7     17.5      25.2
ln_pass               2     2 to 3  2       233.1      308.0     30.1      25.6
ln_pass_start         1     3       97      233.8      545.4     65.7      33.8
ln_pilot              1     2       1       711.0      755.2     14.3      24.0
ln_psign              1     2       1       670.9      752.8     39.8      24.8
ln_shift              1     2       3       663.3      740.2     22.9      25.1
ln_slot               2     6 to 7  8       157.8      718.7     87.0      24.3
ln_tone               10    2       1       739.6      705.5     24.3      14.5
ln_used               1     2       1       732.5      727.7     31.9      27.5
ln_user               6     2       1       638.2      751.8     38.5      23.9
ln_valid              1     4       4       506.2      329.9     36.0      30.3
strip_ltf_neg         1     4       150     239.4      755.3     52.8      24.5
strip_psign           1     6       80      415.9      751.5     32.7      25.5
product_pilot         1     7       6       522.0      753.5     73.4      25.2
product_first         1     3       2       587.6      752.4     53.8      24.8
g_user[*].cancel_cfo  592   2       1 to 2  313.9      176.0     38.5      37.8
====================  ====  ======  ======  =========  ========  ========  =======

No path needs a copy, so none was made and the shared RTL stays that of release 1.0. The tightest
paths out of a candidate leave ``ln_slot`` (157.8 ps) and ``ln_group`` (158.7 ps), which steer
both lanes' tone muxes, and ``strip_ltf_neg`` reaches 150 inputs through its buffer tree with
239.4 ps to spare. Each of them is more than 135 ps above the design's worst path, and the lanes'
own pilot products, not the registers that feed them, set that path. Hold out of every candidate is
at least 14.3 ps at FF (``ln_pilot``). Since no copy was made there are no ``after`` figures; a
later change that brings one of these paths within reach of the worst path should be measured the
same way before and after.
