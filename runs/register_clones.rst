Cloned registers
================

The sequencer keeps one copy of each SRAM control register per SRAM pair
(``sram_enable_sym1_pair0`` to ``pair3``, likewise ``sram_enable_sym2``,
``sram_write`` and the 8-bit ``sram_address``), so each copy drives only the
two SRAMs on either side of its channel. To see what the copies buy, we
built the design twice at ``LANES = 1`` from commit ``9c1e14d`` through
routing and fill, and measured the same registers in both databases:

* ``after`` is the design as committed.
* ``before`` is the same checkout with one patch to ``cfo_sequencer.sv``,
  which replaces the four copies of each control register by one register
  (``sram_enable_sym1_single``, ``sram_enable_sym2_single``,
  ``sram_write_single``, ``sram_address_single``) and feeds it to all four
  pairs. The patch was applied in a scratch checkout only and is not
  committed.

Both builds ran with the synthesis and layout thread counts at 4 instead of
8. The ``after`` build gave the same placed WNS (+28.7 ps) and routed cell
area (22,242 um2) as the routed one-lane record.

We also measured the canceller CFO set (``g_user[*].cancel_cfo`` in
``cfo_estimates``, read by ``cfo_coeff``) and the sequencer's tone-stream
registers (``ln_*``). Both were expected to need copies, because at two or
more lanes each of them reaches every lane.

Method
------

``scripts/clone_report.tcl`` reads a saved stage in the layout tool (see
``tools/README.rst``), with ``CLONE_STAGE`` set to ``place`` or ``route`` and
``CLONE_REPORT`` naming its output, and writes one line per flop. It reads
``constraints/anianiau_cfo.sdc`` in functional mode at SS with the
platform's ``setRC.tcl``. The placed stage uses ``estimate_parasitics
-placement`` and ideal clocks. The routed stage uses the layout tool's
extraction with the platform's RC rules and propagated clocks. For each flop
it gives:

* sinks: every input pin on its output net, including the scan input of the
  next flop on its chain,
* leaves: the function inputs reached through buffers, inverters and hold
  cells (scan inputs left out), and how many of them are SRAM pins,
* the worst setup slack of the paths that start at the flop, and of the
  paths that end at its ``D`` pin,
* its place, and the Manhattan distance from its output pin to the farthest
  SRAM pin among its leaves.

The tables give, for each register, the worst slack over its bits. Fanout is
read on the routed database and differs from the placed one only where
repair added buffers. Slack is in ps.

SRAM control
------------

=======================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
register                 run     bits  sinks   leaves  SRAM pins  from, placed  from, routed  to, placed  to, routed
=======================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
sram_address_single      before  8     1 to 2  8       8          464.9         487.9         367.0       495.4
sram_address_pair0       after   8     1 to 2  2       2          644.7         576.5         219.3       377.0
sram_address_pair1       after   8     1 to 2  2       2          669.4         516.3         219.4       374.9
sram_address_pair2       after   8     1 to 2  2       2          669.0         556.3         230.1       378.4
sram_address_pair3       after   8     1 to 2  2       2          658.6         550.4         233.4       383.8
sram_enable_sym1_single  before  1     3       5       4          516.1         548.8         425.7       499.6
sram_enable_sym1_pair0   after   1     3       2       1          700.6         547.5         253.4       437.3
sram_enable_sym1_pair1   after   1     3       2       1          709.8         522.1         263.3       438.8
sram_enable_sym1_pair2   after   1     3       2       1          706.4         567.7         332.1       466.6
sram_enable_sym1_pair3   after   1     2       2       1          608.0         603.9         334.5       466.6
sram_enable_sym2_single  before  1     3       5       4          521.1         593.4         477.0       525.7
sram_enable_sym2_pair0   after   1     3       2       1          653.5         523.1         240.8       391.9
sram_enable_sym2_pair1   after   1     3       2       1          655.3         477.8         252.7       392.6
sram_enable_sym2_pair2   after   1     3       2       1          653.3         557.4         323.2       414.0
sram_enable_sym2_pair3   after   1     3       2       1          704.4         550.8         314.3       410.2
sram_write_single        before  1     3       10      8          456.3         625.5         458.7       526.1
sram_write_pair0         after   1     2       4       2          634.2         597.6         346.6       444.1
sram_write_pair1         after   1     2       4       2          647.5         511.1         346.6       444.1
sram_write_pair2         after   1     1       4       2          642.0         553.6         359.8       449.0
sram_write_pair3         after   1     1       4       2          545.8         621.8         431.3       469.0
=======================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========

The copies cut the load of each control bit from eight SRAM pins to two
(address and write) and from four to one (enables). The leaves beyond the
SRAM pins are gates in the SRAM wrappers. At one lane this buys no margin
that is needed. The worst path out of the control registers had 456.3 ps of
slack with one register and 545.8 ps with the copies when placed. Routed,
it had 487.9 ps and 477.8 ps, which is within the spread between two
placements.

The copies cost slack on their input side. The address mux (write address
or tone counter) now loads 32 flops spread along the north edge instead of
8 in one spot, and repair buffered it. The worst path into the address
registers fell from 367.0 to 219.3 ps when placed and from 495.4 to
374.9 ps routed::

    Endpoint: u_sequencer.sram_address_pair0[3]$_DFF_P_
      54.5  346.2 ^ rebuffer1935/Y (INVx1_ASAP7_75t_L)
      27.4  373.6 v rebuffer4881/Y (INVx1_ASAP7_75t_L)
      37.9  411.5 ^ u_sequencer._2739_/Y (OAI22xp33_ASAP7_75t_L)
      27.9  439.4 v rebuffer2357/Y (INVx2_ASAP7_75t_L)
      45.1  484.5 ^ rebuffer2358/Y (INVx1_ASAP7_75t_L)
      74.4  559.0 ^ load_slew5243/Y (BUFx2_ASAP7_75t_L)
      37.1  596.1 ^ u_sequencer.sram_address_pair0[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     219.3   slack (MET)

Not every copy sits in its own channel. The channels lie at x = 25 to 39,
85 to 99, 145 to 159 and 205 to 219 um, and every copy is placed near the
top of a channel (y = 142 to 160 um), next to the SRAM address pins. But 7
of the 8 address bits of pair 0 and ``sram_write_pair0`` are in the
channel of pair 1, and 5 address bits of pair 3, ``sram_enable_sym1_pair3``
and ``sram_write_pair3`` are in the channel of pair 2. Those copies reach
their SRAMs across the backs of two SRAMs, 50 to 65 um away. The flow holds
no copy to its pair, and with this much slack the placer has no reason to
move them. In ``before`` the single registers sit together at about
(151, 75) um, at the foot of the channel of pair 2 just below the SRAM
row.

Canceller CFO set
-----------------

====================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
register              run     bits  sinks   leaves  SRAM pins  from, placed  from, routed  to, placed  to, routed
====================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
g_user[*].cancel_cfo  before  592   2 to 3  1 to 2  0          462.8         546.3         287.3       345.5
g_user[*].cancel_cfo  after   592   2       1       0          457.0         544.7         442.2       505.0
====================  ======  ====  ======  ======  =========  ============  ============  ==========  ==========

With one lane and one ``cfo_coeff`` each of the 592 CFO bits feeds one
function input (a gate of the neighbor-CFO mux in ``cfo_coeff``) plus the
scan input of its chain neighbor. In ``before``, 5 bits also feed a second
gate. There is nothing to clone at this lane count. The RTL behind these
registers is the same in both runs, so their differences come from two
placements of synthesized netlists that differ by 334 cells (56,923 against
56,589), mostly outside the sequencer.

Tone-stream registers
---------------------

=============  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
register       run     bits  sinks   leaves  SRAM pins  from, placed  from, routed  to, placed  to, routed
=============  ======  ====  ======  ======  =========  ============  ============  ==========  ==========
ln_valid       before  1     2       3       0          587.2         631.6         454.1       508.1
ln_valid       after   1     1       3       0          571.6         652.7         450.4       545.3
ln_pass_start  before  1     1       95      0          205.0         399.0         527.2       564.9
ln_pass_start  after   1     6       95      0          260.9         428.3         551.7       576.6
ln_pass        before  2     2 to 3  2       0          415.3         455.7         450.9       503.1
ln_pass        after   2     1       2       0          476.9         527.1         420.5       510.0
ln_group       before  2     1 to 2  15      0          163.4         363.2         749.4       758.3
ln_group       after   2     1       12      0          127.1         416.7         741.0       751.0
ln_slot        before  2     1 to 3  16      0          185.1         403.2         699.1       700.0
ln_slot        after   2     2 to 3  10      0          134.9         407.0         699.9       735.5
ln_tone        before  10    2       1       0          742.4         724.0         699.5       700.0
ln_tone        after   10    2       1       0          747.8         749.8         700.1       735.5
ln_user        before  6     2       1       0          735.7         749.8         734.7       749.8
ln_user        after   6     2       1       0          737.9         743.1         727.5       742.6
=============  ======  ====  ======  ======  =========  ============  ============  ==========  ==========

All 29 ``ln_*`` flops were measured, and the table shows the ones with the
most load and the two widest fields. The tone, user, sign and flag registers
feed one or two inputs each. ``ln_pass_start`` reaches 95 inputs through a
buffer tree, and ``ln_group`` and ``ln_slot`` steer the lane's mux that
picks its tone out of the SRAM words. Of all the registers measured here,
the tightest placed paths start at ``ln_group`` and ``ln_slot`` and end in
the lane's raw sample register, through a buffer that drives 50 loads::

    Startpoint: u_sequencer.ln_group[1]$_DFF_P_
    Endpoint: u_datapath.g_lane[0].u_lane.raw_sample[63]$_DFF_P_
    Fanout    Cap  Delay   Time   Description
        50   28.5   91.6  336.3 ^ load_slew5232/Y (BUFx3_ASAP7_75t_L)
         1   10.6  125.0  695.1 v u_datapath.g_lane[0].u_lane._18356_/Y (OR5x1_ASAP7_75t_L)
                          127.1   slack (MET)

Repair after the clock tree and on global-route wires brings these paths to
363 ps or more in the routed databases. These loads grow with the lane
count, so ``ln_group``, ``ln_slot`` and ``ln_pass_start`` are the registers
to clone per lane if the design moves to two or four lanes.

Copies held in their own channels
---------------------------------

The study above left 7 address bits and the write copy of pair 0 in the
channel of pair 1, and 5 address bits, the write copy and the symbol 1
enable of pair 3 in the channel of pair 2. The floorplan script now holds
each pair's copies in a placement region of its own (commit ``e8602cf``). It
traces the ``ce_in``, ``we_in`` and ``addr_in`` pins of the pair's two SRAMs
back through their inverters to the 11 flops, and puts the flops and the
inverters, 22 cells, into a region 5 um wide in the middle of the channel,
from 3 um below the lowest control pin up to the top of the core. The SRAM
control pins lie in the top 6 um of each SRAM, so the region stands right
beside them::

    pair 0: 22 control cells in x 29.65 to 34.65, y 151.74 to 160.38 um
    pair 1: 22 control cells in x 89.48 to 94.48, y 151.74 to 160.38 um
    pair 2: 22 control cells in x 149.31 to 154.31, y 151.74 to 160.38 um
    pair 3: 22 control cells in x 209.25 to 214.25, y 151.74 to 160.38 um

The region is inclusive, but the placer keeps every other cell out of a
region of any type. We tried a suggested region as well and got the same
placement. A first try that spanned the whole free width of the channel
(10 um) pushed the tone-stream port buffers (``input*``) out of the top of
every channel. It routed with 14.6 ps of setup slack at the end of the flow,
against 20.6 ps for the 5 um region, which leaves both sides of the channel
to the port and hold buffers.

``before`` is the routed database of commit ``0c689ec``, the one that the
whole sign-off passed on. It gives the same figures as ``after`` in the study
above. ``after`` is the same flow with the regions, built from synthesis to
fill at commit ``e8602cf``. Commit ``0005073``, which only adds a message to
the trace, gives the same floorplan. Both were built with the flow's 8
threads. The channel column names the pair whose channel holds the bits, and
"to SRAM pin" is the farthest SRAM pin of any bit, in um.

======================  ======  =======  ======  ======  ===========  ============  ============  ==========  ==========
register                run     channel  sinks   leaves  to SRAM pin  from, placed  from, routed  to, placed  to, routed
======================  ======  =======  ======  ======  ===========  ============  ============  ==========  ==========
sram_address_pair0      before  0, 1     1 to 2  2       72.2         644.7         576.5         219.3       377.0
sram_address_pair0      after   0        1 to 2  2       12.3         666.3         536.0         224.1       441.7
sram_address_pair1      before  1        1 to 2  2       14.9         669.4         516.3         219.4       374.9
sram_address_pair1      after   1        1 to 2  2       12.6         672.7         451.4         234.9       434.9
sram_address_pair2      before  2        1 to 2  2       14.0         669.0         556.3         230.1       378.4
sram_address_pair2      after   2        1 to 2  2       9.1          673.1         527.0         306.3       466.2
sram_address_pair3      before  2, 3     1 to 2  2       74.7         658.6         550.4         233.4       383.8
sram_address_pair3      after   3        2       2       13.1         669.0         540.9         282.7       433.1
sram_enable_sym1_pair0  before  0        3       2       9.5          700.6         547.5         253.4       437.3
sram_enable_sym1_pair0  after   0        3       2       6.4          701.0         545.7         210.4       473.6
sram_enable_sym1_pair1  before  1        3       2       3.2          709.8         522.1         263.3       438.8
sram_enable_sym1_pair1  after   1        3       2       5.0          706.5         454.5         221.6       466.8
sram_enable_sym1_pair2  before  2        3       2       5.1          706.4         567.7         332.1       466.6
sram_enable_sym1_pair2  after   2        3       2       5.4          708.4         532.7         294.3       498.4
sram_enable_sym1_pair3  before  2        2       2       51.2         608.0         603.9         334.5       466.6
sram_enable_sym1_pair3  after   3        3       2       5.0          706.0         529.5         286.9       480.8
sram_enable_sym2_pair0  before  0        3       2       4.0          653.5         523.1         240.8       391.9
sram_enable_sym2_pair0  after   0        3       2       6.6          697.1         549.3         268.3       434.9
sram_enable_sym2_pair1  before  1        3       2       2.9          655.3         477.8         252.7       392.6
sram_enable_sym2_pair1  after   1        3       2       5.3          707.2         467.7         279.9       428.5
sram_enable_sym2_pair2  before  2        3       2       3.5          653.3         557.4         323.2       414.0
sram_enable_sym2_pair2  after   2        3       2       8.5          698.7         532.3         350.0       461.0
sram_enable_sym2_pair3  before  3        3       2       7.1          704.4         550.8         314.3       410.2
sram_enable_sym2_pair3  after   3        3       2       5.5          707.3         532.0         341.9       443.5
sram_write_pair0        before  1        2       4       67.7         634.2         597.6         346.6       444.1
sram_write_pair0        after   0        2       4       8.0          604.5         529.6         368.0       514.4
sram_write_pair1        before  1        2       4       9.3          647.5         511.1         346.6       444.1
sram_write_pair1        after   1        1       4       8.0          655.3         467.8         379.9       507.2
sram_write_pair2        before  2        1       4       10.0         642.0         553.6         359.8       449.0
sram_write_pair2        after   2        2       4       8.4          617.4         521.8         449.7       539.2
sram_write_pair3        before  2        1       4       78.8         545.8         621.8         431.3       469.0
sram_write_pair3        after   3        2       4       8.9          618.1         535.5         441.5       521.6
======================  ======  =======  ======  ======  ===========  ============  ============  ==========  ==========

Every copy now sits in its own channel, and no copy is farther than 13.1 um
from an SRAM pin that it drives, against 78.8 um before. The fanout did not
change. Each address bit drives two SRAM pins, each enable one SRAM pin and
the read-pending gate in its wrapper, and each write copy two SRAM pins and
two wrapper gates.

The slack out of the copies does not follow the distance. Every path from a
copy to an SRAM is set by hold, since the SRAM view asks for 50 ps of hold at
its pins, and a short net gets more hold cells than a long one. The output
trees of the 44 copy flops held 111 hold cells before and 142 after, and the
worst routed slack out of the copies fell from 477.8 to 451.4 ps. A typical
path after the change is four hold cells long::

    Startpoint: u_sequencer.sram_address_pair1[6]$_DFF_P_
      65.0  265.2 ^ u_sequencer.sram_address_pair1[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      10.8  275.9 v _09265_/Y (INVx1_ASAP7_75t_L)
      56.8  332.7 v hold5627/Y (HB3xp67_ASAP7_75t_L)
      59.3  392.0 v hold5628/Y (HB3xp67_ASAP7_75t_L)
      56.0  448.1 v hold5629/Y (HB3xp67_ASAP7_75t_L)
      84.8  532.9 v hold5630/Y (HB1xp67_ASAP7_75t_L)
       0.0  532.9 v u_sram_a1_s1.u_macro/addr_in[6] (fakeram_256x128)
     470.0   slack (MET)

Into the copies, the worst routed slack rose from 374.9 to 428.5 ps, and the
worst placed slack moved from 219.3 to 210.4 ps. The address mux and the
enable and write logic each drive one copy in every channel, 60 um apart,
and their repair buffers join no region, so the input side still sees the
spread of the copies.

So at one lane the copies still buy nothing, now with each of them beside its
SRAMs. The least slack on any path into or out of them is 210 ps placed and
428 ps routed, and the paths that limit the design lie elsewhere. The regions
cost nothing that shows either. The flow and a sign-off timing run
(``signoff run signoff/anianiau_cfo.toml --only slack``, into
``build/signoff/slack_clones``) on the new database gave:

======================================  ============  ============
figure                                  before        after
======================================  ============  ============
flow, setup at SS after routing repair  +21.5 ps      +20.6 ps
flow, hold at SS and FF                 +8.8 ps       +8.6 ps
sign-off, worst setup                   +36.9 ps      +42.0 ps
sign-off, worst hold                    +8.4 ps       +7.8 ps
router DRC violations                   0             0
cell and SRAM area, without fill        22,081 um2    22,140 um2
======================================  ============  ============

The ``before`` sign-off figures come from the whole sign-off run on that
database. Both areas equal sign-off's cell area plus the SRAMs. In the
``after`` run the worst setup path runs inside the lane (``stripped[25]`` to
``pilot2_im[14]``) and the worst hold path from the ``axil_wstrb[1]`` port
at FF, and none of the 12 setup and hold items of the two modes names a
copy. Both differences lie within the spread between two placements.

The same database passed the floorplan and scan check at global placement
and after detailed placement (``make check-floorplan``), the early sign-off
run on the globally placed DEF (placement, exceptions, constrained and sdc
pass), sign-off's placement and
electrical checks (``--only placement,electrical``, 4 and 13 items), and the
equivalence check of the globally placed netlist against the RTL.

The floorplan and scan check (``scripts/check_floorplan.tcl``, run in CI on
the globally placed design) now also holds each pair's 11 control registers,
found by their RTL names, to that pair's channel and to the top 12 um of the
core. It passed on the placed stage of commit ``9344c35``. On a copy of that
stage with ``sram_write_pair0`` moved to x = 90 um, in the channel of pair 1,
it failed::

    FAIL u_sequencer.sram_write_pair0$_DFF_P_ at (90.00, 159.30) um is not beside the SRAMs of pair 0
    Error: check_floorplan.tcl, 453 floorplan check failed: 1 misses

Not measured
------------

Only ``LANES = 1`` was built. The script reads setup at SS in functional
mode only, so the hold, TT, FF and shift-mode slack of these registers was
not measured. The runs table gives the flow's own setup and hold figures for
the builds. Sign-off's extraction and timing were not run on the two builds
of the single-register study, and for the regions only the sign-off timing
run above was made, so the per-register slack comes from the layout tool's
extraction. The whole sign-off was not run on the database with the
regions. The slack of paths into and out of the SRAMs rests on the
typical-only SRAM Liberty view and is an estimate.
