Integration notes
=================

Anianiau-CFO is placed four times in the baseband, once per 80 MHz segment. Each copy is the same
hard macro with the same views. This page gives what the baseband top must provide and what it can
expect at the macro's pins.

Clocks
------

``clk_core`` (893 ps) and ``clk_cfg`` (1,786 ps) come from one source. ``clk_cfg`` is divided by
two at the baseband top, and its rising edges must line up with every other ``clk_core`` rising
edge at the macro's pins. The macro times every path between the two as one core period, so a
phase error between them at the pins comes straight off that budget. Both pins are at the
southwest corner, where the segment's clock spine lands.

Inside the macro both trees are built to one insertion delay of at most 350 ps with at most 80 ps of
skew. The port budgets count from the mean clock arrival at the macro's registers. The FFT and the
demodulator are balanced to that same insertion delay, and the Liberty views of the macro give the
arrival at each port.

The figures on this page belong to release 1.0, the database of the eco stage that the flow of
commit 9566f08 builds. Its sign-off run is the release run (``runs/release_1_0.rst``), and it is
byte for byte the database that the closure sign-off ``whole3`` judged. The table gives the clock
arrival at the registers, counted from the clock pin. The first columns are the late arrival with
the SDC's 5% derate, as the project's clock check reads it on the release database
(``make check-clocks``). The last column is the mean arrival that the release run computes for the
port budgets. The port registers are those that take a port of the clock's interface through logic
or drive one. The ``clk_core`` sinks include the clock pins of the eight SRAMs.

========  ======  ================  ========  ========  ========  =================  =============
clock     corner  sinks             earliest  mean      latest    port registers     sign-off mean
========  ======  ================  ========  ========  ========  =================  =============
clk_core  SS      15,578            292.4 ps  315.0 ps  334.9 ps  292.5 to 332.9 ps  290.4 ps
clk_core  FF      15,578            179.3 ps  190.4 ps  212.3 ps  179.9 to 200.2 ps  176.6 ps
clk_cfg   SS      159               306.4 ps  307.3 ps  308.0 ps  306.4 to 307.9 ps  286.4 ps
clk_cfg   FF      159               188.5 ps  190.0 ps  190.9 ps  188.5 to 190.8 ps  178.0 ps
========  ======  ================  ========  ========  ========  =================  =============

In the clock check the skew over the sinks of both clocks is 42.6 ps at SS and 33.0 ps at FF, and
the ``clk_core`` port registers lie within 22.5 ps (SS) and 10.5 ps (FF) of their clock's mean. The
release run reads a skew of 36.0 ps and ``clk_core`` port registers within 18.9 ps of the mean at
SS. Sign-off's mean is the midpoint of the early and the late arrival, each with its 5% derate, so
it lies below the clock check's mean of the late arrivals. The SDC's port budgets count from that
midpoint too, and the balancing of the FFT and the demodulator should take it, or the arrival at
each port from the Liberty views.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and can be asserted at any time, without regard to
the clocks, and released at any time. Both clocks must run while a reset is low. The minimum
lengths are 8 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_cfg`` cycles for ``rst_cfg_n``.
The block leaves reset two cycles of its own clock after the pin rises. From release 1.6 the core
enters its reset on the fifth ``clk_core`` edge after ``rst_core_n`` falls, and the AXI4-Lite
readies fall before it. The bench's
``reset_sweep`` run applies both resets at these lengths, alone and together, and passes on the RTL
and on the synthesized and final netlists in the release run.

After ``rst_core_n`` the host must reload the tone map, set ``CTRL.MAP_VALID``, load the shadow
table and commit it before the next PPDU. Until then every PPDU fails with cause *table*.

A reset pin reaches its domain's ready or valid outputs through logic alone, so that they fall as
soon as the reset is asserted. The top must bound these paths itself, because the Liberty models
keep them only as plain arcs. The delays below are the longest through the macro in the release
run's timing, pin to pin, with the SDC's input driver and 5% derate.

==============  ================  ========  ========
reset pin       output            SS        FF
==============  ================  ========  ========
``rst_core_n``  ``est_valid``     252.4 ps  141.2 ps
``rst_core_n``  ``tone_tready``   226.5 ps  127.4 ps
``rst_cfg_n``   ``axil_wready``   186.1 ps  114.5 ps
``rst_cfg_n``   ``axil_awready``  170.5 ps  105.5 ps
``rst_cfg_n``   ``axil_arready``  168.3 ps  104.1 ps
==============  ================  ========  ========

Timing views
------------

The Liberty models at SS and FF and their SDC files come from ``make views`` on the release
database. The worst slack over all path groups is:

==================================  ==========  ==========
figure                              SS          FF
==================================  ==========  ==========
setup slack, Liberty view session   +39.41 ps   +260.38 ps
hold slack, Liberty view session    +27.33 ps   +7.16 ps
setup slack, release run            +39.43 ps   +251.46 ps
hold slack, release run             +27.57 ps   +10.03 ps
==================================  ==========  ==========

The views' SDC has no driver on the inputs, so the FF figures of the views differ from sign-off's.

The SRAM has a typical Liberty view only. The SDC derates its arcs by 10% (0.90 early, 1.10 late)
at every corner, in the views as in sign-off. Every figure on an SRAM path, the power and the IR
drop are therefore estimates.

Host programming
----------------

1. Write the 64 ``TONE_MAP`` words for the segment's tone plan, then set ``CTRL.MAP_VALID``.
2. For each trigger frame, write ``SHADOW_USERS``, ``SHADOW_CFO_SCALE``, ``SHADOW_RU[u]``,
   ``SHADOW_TSCALE[u]`` and the ``SHADOW_PILOT`` words.
3. Wait for ``BVALID`` of the last shadow write, then pulse ``ctl_table_commit``.
4. Check ``STATUS``: ``TABLE_VALID`` set and ``COMMIT_REFUSED`` clear (or ``COMMIT_PENDING`` set if
   a PPDU was still busy, in which case the commit is applied at the next start).
5. Pulse ``ctl_ppdu_start`` before the first HE-LTF tone of the PPDU leaves the FFT.

Every ``ctl_ppdu_start`` ends in exactly one ``est_last`` transfer on the estimate port, unless a
core reset drops the PPDU.

Pins and layers
---------------

The tone stream is on the north edge, with the 32 bits of each antenna above the SRAM pair that
stores it. The estimate port, the control inputs and AXI4-Lite are on the east edge, clocks and
resets at the southwest corner, and the scan ports on the south edge. In the LEF view
(``anianiau_cfo.lef``) the 146 east pins are on M4 and the 131 north and 38 south pins on M5.
Signals use M2 to M7, and M1 only inside the cells. M8 and M9 are left free over the whole macro
for the baseband's grid.

Power
-----

The macro's supply pins are its M7 straps (VDD and VSS), one of each rail every 10.8 um across
the whole core height. The baseband's M8 straps cross them and feed the macro through vias at the
crossings. The macro's IR-drop analysis assumes baseband M8 straps of each rail at a pitch of
21.6 um over the whole macro, the VDD straps at 10.8 um above the macro's south edge and every
21.6 um from there, and the VSS straps half a pitch above them. Every crossing of such a strap
with an M7 strap is a feed point, where the M8 strap lies within the length of the M7 straps. A
coarser baseband grid feeds the macro at fewer points and raises its drop. The static IR-drop
figure of the macro's sign-off takes those crossings as its feed points, with each SRAM at 1.5 mW,
and is held to 2% per rail. The baseband's own drop down to M8 adds to it, so the baseband must
budget its share of the total.

The two macros assume the same M8 pitch and phase and differ only in their size:

=================================  =============================  =============================
                                   release 1.0                    two-lane derivative
=================================  =============================  =============================
M7 straps a rail                   22                             23
VDD straps of M8 (y, um)           10.8 to 140.4, 7 straps        10.8 to 162.0, 8 straps
VSS straps of M8 (y, um)           21.6 to 151.2, 7 straps        21.6 to 151.2, 7 straps
feed points, VDD / VSS             154 / 154                      184 / 161
own drop, VDD                      0.58% (4.04 mV)                0.72% (5.03 mV)
own drop, VSS                      0.62% (4.31 mV)                0.75% (5.27 mV)
left to the baseband, worse rail   1.38%                          1.25%
run                                release run                    release 1.1 run
=================================  =============================  =============================

The drops are of the 0.7 V typical supply, with the workload's power and each SRAM at 1.5 mW. The
release figures come from the release run (run record *Release 1.0*), and a run of sign-off's
power and IR checks alone on the same database gave them again. The derivative's come from the
release run of its release 1.1 build, with two via columns a rail in every SRAM channel (run
record *Static IR drop of the two-lane derivative*, section On the final floorplan). In both macros
the worst drop lies in an SRAM channel, beside the SRAM clock buffers. The SRAM has a typical
Liberty view only, so these power and IR figures are estimates.

Two-lane derivative
-------------------

A baseband that places ``anianiau_cfo_l2`` instead of ``anianiau_cfo`` connects the same ports,
clocks, resets and scan chains, programs it the same way and times it from its own views
(``views/anianiau_cfo_l2.*``). What differs is below. The figures belong to the release 1.1 build
(``runs/release_1_1.rst``).

Outline
  The die is 251.10 by 167.40 um (42,034 um2), against 243.81 by 162.54 um, still 3:2. The SRAM
  row stays along the north edge and the clock and reset pins at the southwest corner.

Pins
  The edges, layers and counts are those of release 1.0 (146 east pins on M4, 131 north and 38
  south on M5), at positions spread to the wider die. The SRAM pairs stand in lane order, so the
  ``tone_tdata`` bits on the north edge are grouped by antenna in the order 0, 2, 1, 3 from west
  to east: bits 0 to 31 at x = 27.2 to 38.8 um, 64 to 95 at 88.9 to 100.5 um, 32 to 63 at 150.6 to
  162.2 um and 96 to 127 at 212.3 to 223.9 um. The FFT's tone bus must be routed to that order.

Insertion delays
  The derivative's trees are deeper and wider. Read with the project's clock check
  (``make check-clocks DESIGN=anianiau_cfo_l2``, late arrivals with the 5% derate) and from the
  sign-off run:

  ========  ======  ================  ========  ========  ========  =============
  clock     corner  sinks             earliest  mean      latest    sign-off mean
  ========  ======  ================  ========  ========  ========  =============
  clk_core  SS      16,228            267.1 ps  292.8 ps  316.4 ps  269.8 ps
  clk_core  FF      16,228            177.9 ps  192.5 ps  207.9 ps  178.7 ps
  clk_cfg   SS      159               285.0 ps  286.0 ps  288.3 ps  267.0 ps
  clk_cfg   FF      159               183.4 ps  184.9 ps  186.7 ps  173.3 ps
  ========  ======  ================  ========  ========  ========  =============

  The skew over both clocks' sinks is 49.4 ps at SS, and the ``clk_core`` port registers lie within
  25.7 ps of the mean. The sign-off mean of ``clk_core`` is 20.6 ps lower than release 1.0's at SS,
  so a baseband that balances its FFT and demodulator to one macro must balance them again for the
  other.

IR feed points
  The same M8 pitch and phase, with 184 VDD and 161 VSS feed points (154 a rail for release 1.0),
  as the table in the power section gives. The macro's own drop is 0.75%, so the baseband keeps
  1.25% of the 2%.

Power
  52.0 mW on the sustained workload at TT (37.2 mW of it in the SRAMs at 1.5 mW each), against
  49.4 mW, an estimate for the same reason as release 1.0's.

Release 1.2
-----------

Release 1.2 replaces release 1.0's macro in place. It keeps the cell name ``anianiau_cfo``, the
ports, the pins and their places, the outline, the power grid and its feed points, the clocks,
modes and port budgets, and the scan ports. Its LEF is release 1.0's byte for byte. A baseband
changes the following for it. The figures belong to the ECO's sign-off build
(``runs/eco1.rst``).

Views
  Take the Liberty models and SDC files of ``views/anianiau_cfo_eco1/``, the GDS and netlist of
  the ECO's ``make views``, and keep the LEF. The worst slack of the Liberty view sessions is
  +27.42 ps setup at SS and +7.42 ps hold at FF (release 1.0: +39.41 and +7.16 ps).

Firmware
  ``ID`` reads 0x43464F02. ``SATURATED_COUNT`` at 0x034 counts the PPDUs whose sums saturated
  (the interface description, section Release 1.2). Firmware that finds the count rising over
  many PPDUs lowers the FFT's gain for the wide RUs. A read of 0x034 now answers OKAY, so firmware
  that probed the address for SLVERR must not do so any more. Everything else is programmed as
  above.

Clocks
  The 17 new flops hang on existing ``clk_core`` leaves, so the trees keep their buffers. Sign-off
  reads the mean ``clk_core`` arrival at SS 2.0 ps later than release 1.0's (292.4 against
  290.4 ps), the skew at 40.4 ps and the port registers within 20.1 ps of the mean. The port
  budgets count from the placed macro's own mean, so a top balanced to release 1.0's mean sees
  them move by 2.0 ps at SS.

Scan
  The chains keep their ports and clocks. Chains 2, 9 and 10 hold 1, 10 and 6 more flops
  (the specification gives the lengths), which the tester's patterns must follow.

Power
  49.4 mW on the sustained workload at TT and a static drop of 0.62%, as for release 1.0 (both
  estimates, for the SRAM's sake).

Release 1.3
-----------

Release 1.3 is release 1.2 with islands of spare cells in its free row space, and replaces the
macro in place. It keeps the cell name ``anianiau_cfo``, the ports, pins, outline, power grid and
feed points, clocks, modes, port budgets, scan chains and ID (0x43464F02), and its function is
release 1.2's. Its LEF is release 1.2's byte for byte. What changes for a baseband:

Views
  Take the Liberty models and SDC files of ``views/anianiau_cfo_spare/``, and the GDS, netlist and
  SPEF of ``make views DESIGN=anianiau_cfo_spare``. The netlist holds 663 more cells, all named
  ``spare_``, with their inputs tied low and their outputs open (the specification, section
  "Spare cells (release 1.3)").

Firmware, clocks and scan
  Nothing changes. No spare flop is on a clock tree or a chain, so the tester's patterns and the
  chain lengths of release 1.2 hold.

Using a spare in a metal-only change
  A metal-only change keeps every base layer and rewires spares from M1 up. Take the nearest free
  spare of each kind from the list that ``make check-spares`` writes
  (``build/anianiau_cfo_spare/checks/spares.txt``). Move each input that the change uses off the
  island's tie net onto its new net, and leave the other inputs tied, so that the tie cell keeps
  holding them. A spare flop needs three more connections, made as ECO 1 made them for its new
  flops:

  * its ``CLK`` goes to the nearest leaf net of its clock that no clock gate drives (an ungated
    leaf), with at most two new loads on one leaf, so that the leaf's arrival and the skew at the
    port registers stay within their budgets;
  * it joins the nearest chain on that clock just before the nearest chain flop on the same leaf:
    its ``SI`` takes that flop's scan input, that flop's ``SI`` takes the spare's ``QN``, and its
    ``SE`` goes on that flop's scan-enable net. The chain grows by one and inverts once more, as
    every ``SDFHx1`` stage does, and the tester's patterns follow the new chain list;
  * its ``D`` comes from the change's logic, and its ``QN`` (the flop has no ``Q``) feeds it,
    with an inverter spare where the polarity needs one.

  Hold on the new paths must be met without new cells, from the island's ``BUFx2`` spares used as
  delays or a longer route. The change then gets a sign-off configuration of its own whose
  ``[frozen]`` table keeps ``base_layers`` against release 1.3's database.

Power
  The spares only leak, so the power and static drop of release 1.2 stand (both estimates, for
  the SRAM's sake). The release run of release 1.3 gives its own figures in the release history
  (``doc/release_history.rst``, section "Release 1.3: spare cells").

Release 1.4
-----------

Release 1.4 is release 1.3 after ECO 2, which adds ``CANCEL_OFF`` (``CTRL[1]``) and raises the ID
to 0x43464F03 (the interface description, section Release 1.4). The change is made in metal from
release 1.3's spare cells, so the macro replaces release 1.3's in place.

Firmware
  A ``CTRL`` write now stores bit 1 as well as ``MAP_VALID``. Firmware that sets ``MAP_VALID``
  with other bits set, or with all ones, must write 0x1 instead, and firmware that uses the bit
  keeps its value and writes it again with every ``MAP_VALID`` write. A tone-map reload leaves the
  bit as it is, and a core reset clears it.

When to set ``CANCEL_OFF``
  Passes 2 and 3 correct each RU's edge tones with the neighbours' CFOs from pass 1. That goes
  wrong when the RU table does not match what the users sent, or when a neighbour's first estimate
  is bad (a weak or absent user, or strong interference on its RU). A baseband that suspects
  either sets the bit and gets pass 1's estimates, with no new PPDU format and no change of table.
  Set before the PPDU starts, the bit holds for its whole span. Set or cleared while a PPDU runs,
  it acts from the next swap, as the specification's section "ECO 2: cancellation off (release
  1.4)" states cycle by cycle.

What it costs
  We ran the reference model over the cases of ``tests/cases`` with and without the bit, with each
  user leaking into 3 tones on either side of its RU (the cases' own signals) and into the whole
  symbol::

      make eco-sources DESIGN=anianiau_cfo_eco2
      python3 build/anianiau_cfo_eco2/src/model/gen_cases.py --cost runs/cancel_off_cost.rst

  The RMS CFO error of the sent estimates moves as follows (Q1.15 LSB of the tone spacing, one
  LSB being about 2.4 Hz at 78.125 kHz):

  ==============  =====  ================  ================
  case            users  reach 3, on/off   reach 1023, on/off
  ==============  =====  ================  ================
  ru26_all        37     7.3 / 9.5         23.9 / 23.2
  mixed_a         15     11.4 / 13.7       21.8 / 23.5
  empty_ru        8      15.6 / 17.6       40.9 / 45.5
  ru26_spaced     37     16.4 / 17.1       33.0 / 39.7
  center_dc       12     7.1 / 6.6         21.8 / 20.3
  ==============  =====  ================  ================

  With the bit set, the error of the allocations with many small RUs grows by up to 2.3 LSB with
  short leakage and by up to 6.7 LSB with leakage over the whole symbol. In a few cases it falls
  instead (``center_dc`` by 0.5 and 1.5 LSB, ``ru26_all`` by 0.7 LSB with leakage over the whole
  symbol), because there the cancellation adds more error than it removes. The single-RU and
  RU242 cases do not change, and no timing estimate changes, because no pilot lies on the two edge
  tones that the cancellation corrects. The full table is in
  ``runs/cancel_off_cost.rst``. Not run: other seeds, noise levels or leakage models, and the RTL
  or a netlist with the bit set on these signals.

Release 1.5
-----------

Release 1.5 implements release 1.4's function again from RTL with clock gates for power. Its
ports, pin places, outline, power grid and feed points, registers and ID (0x43464F03) are release
1.4's, and its LEF is release 1.4's byte for byte, so the macro replaces release 1.4's in place.
Firmware does not change.

Power
  On the sustained workload at TT one macro draws 22.8 mW, against release 1.4's 49.4 mW, so the
  four instances of a 320 MHz channel draw 91.2 mW instead of 197.6 mW. 48.0 mW of the 91.2 mW is
  the specification's fixed allowance of 1.5 mW for each of the 32 SRAMs. The rest is the SRAM
  model's own 9.6 mW and the logic's 33.6 mW. The SRAM figures rest on a model that charges every
  clock edge of a macro, and on the allowance, so all of these are estimates (``runs/power.rst``).
  The static drop of one macro is 0.47% at the workload's power.

Clocks
  Sign-off's mean ``clk_core`` arrival at the port registers is 275.0 ps at SS, 211.2 ps at TT and
  176.2 ps at FF, and ``clk_cfg``'s 286.6, 220.1 and 181.9 ps. The top balances the FFT and the
  demodulator to these, as to release 1.4's. The SRAMs now take their clock through a gate and a
  buffer, and no SRAM is clocked while ``scan_en`` is high.

Scan
  The design has 15,743 flops in 16 chains, stitched anew, so the tester's patterns change. 100
  spare flops stand off the chains with their clocks held.

Release 1.6
-----------

Release 1.6 replaces release 1.5 with its core reset ECO (``anianiau_cfo_lp_eco``) and release
1.1's derivative with a new layout of it (``anianiau_cfo_l2``). Each keeps its former release's
LEF byte for byte, pin places, outline, power grid, feed points, registers and ID, so it replaces
that macro in place, and firmware does not change. The host sees one difference: no AXI4-Lite
access is taken on an edge at which the core is in reset. An access raised during a core reset
waits and is served once the core is out of it.

The one-lane macro's power, clocks and scan are release 1.5's, with one more flop on the chains
(15,744). The derivative draws 52.2 mW on the workload (estimate), its mean ``clk_core`` arrival
at the port registers is 275.9 ps at SS, and its 16,376 flops are stitched anew.
