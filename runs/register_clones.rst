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
  paths that end at its ``D`` pin.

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

Not measured
------------

Only ``LANES = 1`` was built. The script reads setup at SS in functional
mode only, so the hold, TT, FF and shift-mode slack of these registers was
not measured. The runs table gives the flow's own setup and hold figures for
the two builds. Sign-off's extraction and timing were not run on either
database, so the routed slack comes from the layout tool's extraction. The slack of paths
into and out of the SRAMs rests on the typical-only SRAM Liberty view and is
an estimate.
