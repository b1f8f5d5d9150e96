ECO 2 in metal (release 1.4)
============================

Release 1.4 is release 1.3 with ``CANCEL_OFF`` (``CTRL[1]``) and the ID 0x43464F03, wired from 15
of release 1.3's spare cells with no cell added, removed, resized or moved (the specification,
section "ECO 2: cancellation off (release 1.4)"). The change list is ``eco/eco2/change.txt``. Make
maps it onto the spares with the sizing script, proves the rewired netlist against the
resynthesized ECO 2 RTL (``make proof DESIGN=anianiau_cfo_eco2``), and then runs the metal stage
(``flow/eco2.tcl``) on release 1.3's final database (eco DEF ``55212625...``), which rebuilt byte
for byte first. The releases' repair stage runs on a copy of the metal stage and found nothing to
mend, so the final database is the metal stage's.

Redesign of the draft
---------------------

The draft was sizing case 2 of release 1.3. Its canceller clear passed a spare inverter and an
OAI22xp5 with both A pins on one net, whose rising output went through two series PMOS into the
64 um of the six clear buffers, and the worst path through the clear fell from +227.7 to +15.0 ps
estimated. We kept the draft's control bit and read terms and wrote the OR as a NOR2 of the clear
and of NOR2(swap complement, ``CANCEL_OFF`` complement), then an inverter. Each switches through
one transistor. Estimated on placement parasitics at SS (the sizing script, as ``make
spare-sizing`` runs it):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - form of the OR
     - clear, SS (ps)
     - why it was left or kept
   * - draft: inverter and OAI22xp5
     - +15.0
     - below release 1.3's worst of +27.4 ps
   * - NOR2 and inverter, the mapper's spares (NOR2 by the driver, inverter 47 um away by the
       buffers)
     - -24.6
     - a NOR2xp33 drove 49 um
   * - NOR2 and inverter both by the buffers (island 4_1)
     - +99.4
     - the NOR2 is 37.6 um from the clear's driver, beyond the reach of 18 um
   * - NOR2 and inverter by the driver, a BUFx2 by the buffers (island 4_1)
     - +110.2
     - kept: every gate within the reach, the inverter drives 48 um and the BUFx2 the buffers

The kept change has 15 gates: the ``CANCEL_OFF`` flop and four gates of its next state, six gates
of the two read terms and four of the clear. Its sizing tables are ``eco2_change_tables.rst``.
Every gate lies within 12.3 um of the place that it serves, every mapped net meets release 1.2's
guards (+2 ps setup, +6 ps hold) with +110.2 ps at worst, and the design's worst estimated path
(+13.4 ps, elsewhere) is the same before and after the change.

The proof
---------

The equivalence checker compared release 1.3's netlist with the change wired in against the
resynthesized ECO 2 RTL (``build/anianiau_cfo_eco2/flow/synth``), register by register, with
``scan_en`` held low and the spare flop named as the register ``u_table.cancel_off_q`` that it
stands for. Every point was decided, and the netlists were proved equivalent (the checker's own
verdict line is in ``tools/verdicts.rst``). With the cut of ``rebuffer4191/A`` left out of the
change (``make proof-fault DESIGN=anianiau_cfo_eco2``), the proof failed as it must: the
checker found the canceller registers of users 32 to 36, which that buffer feeds, not equivalent.
Sign-off's ``equiv`` check later proved the final netlist equal to the same reference.

Layer plan
----------

Before the route, ``scripts/eco2_layers.py`` read from release 1.3's DEF the nets that the change
makes or whose pins it moves (``build/anianiau_cfo_eco2/change/layers.txt``): 15 new nets and 22
existing ones. These are the nine nets that the gates read, the nets of the nine pins that the
change cuts over, the clock leaf ``clknet_leaf_155_clk_core``, the scan link ``_00084_``, the scan
enable branch ``net3647`` and the tie nets of islands 4_1, 6_1, 7_1 and 8_1. Six of them
(``net4089``, ``_00045_``, ``_00046_``, ``_06992_``, ``u_table._05754_`` and
``u_table.eco1_07259_``) are wired up to M7, so the changed layers are M2 to M7 and V1 to V6, and
the frozen table holds M8, M9, V7 and V8. The goal on re-laid nets is the plan's 37 with an
allowance of 55 from the spare stage's 62 (92, derived in the configuration's comment).

The stage keeps the wiring of every net whose pins change. The router joins each new pin to the
nearest wire of its net and takes a cut pin off its old net's wire, so it re-lays only what no
longer serves. Capping the router at M4 does not cap the change alone: the router then takes every
net already wired above M4 as off its layers. With the change capped at M4 (``make metal-capped
DESIGN=anianiau_cfo_eco2``) it left 14,794 violations after 13 rounds and 21,445 after the stage's
second try, and the stage stopped. So the change is routed on the releases' signal layers, M2
to M7, and stays within the planned set.

Sign-off's ``frozen`` check failed in the first run with M1 in the held layers. M1 carries no wire
in either release, but the check counts a V1 via's M1 enclosure as M1's, and each pin that the
change joins or leaves gains or loses one (36 vias). The mask comparison shows M1's drawn shapes
unchanged, since each enclosure lies on its pin. M1 left the held list, with this reason in the
configuration.

The stage removes the two nets that the change leaves with only their driver (``net10790`` and
``u_table.eco1_06727_``, whose loads were cut over to the new read terms), and the router had
already taken their wires. It made or wired otherwise 43 nets (``relaid_nets.txt`` in its
folder): the 35 of the plan that remain and 8 others near them (``net1399``, ``_02329_``,
``net3946``, ``u_table._01035_``, ``u_table._03553_``, ``u_table._06378_``,
``u_table.eco1_06370_`` and ``u_table.eco1_07828_``). Sign-off counts 45 re-laid nets, these 43
and the two removed, against the goal of 92. The DEF has the same components, pins, vias and
special nets as release 1.3's, line for line. Global route overflow was 0 and the router left no
violation. The removal changed the DEF (``d9b00c46...`` to ``f482608d...``) and not the GDS
(``9b2db22e...``), the views or any timing figure.

Before and after
----------------

Release 1.3's figures are its release run's (``release_1_3.rst``), release 1.4's those of its
release build's sign-off run (``release_1_4.rst``, the same as the first run's) and of ``make
eco2-paths``, all on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - release 1.3
     - release 1.4
     - why it moved
   * - canceller clear, setup SS (ps)
     - +245.1
     - +126.2
     - three gates and 48 um more on the clear
   * - canceller clear, hold FF (ps)
     - +75.3
     - +123.8
     - the same gates delay the clear's earliest change too
   * - read terms, setup SS (ps)
     - +479.8
     - +307.4
     - two gates before the hold terms of ``response_data[1:0]``, timed at the core period
   * - read terms, hold FF (ps)
     - +62.9
     - +39.8
     - ``_06973_``, the execute cycle's complement, reaches the new OAI22 over 6.8 um
   * - new flop data, setup SS / hold FF (ps)
     - untimed
     - +303.1 / +69.2
     - the flop was tied
   * - new flop output, hold FF (ps)
     - untimed
     - +31.7
     - the scan link into ``u_sequencer.map_next_q[5]``
   * - worst setup, SS functional (ps)
     - +27.40
     - +26.94
     - the worst path lies elsewhere; its clock arrival moved with the new sink
   * - worst hold, FF (ps)
     - +10.02
     - +10.02
     - unchanged
   * - worst setup, shift mode (ps)
     - +198.9
     - +198.9
     - unchanged
   * - clock skew (ps)
     - 40.4
     - 40.7
     - one more sink on a leaf
   * - clock insertion, SS (ps)
     - 292.4
     - 292.5
     - one more sink on a leaf
   * - port registers' spread (ps)
     - 20.1
     - 20.1
     - unchanged
   * - power (mW)
     - 49.41
     - 49.41
     - 15 cells of 57,000 switch
   * - IR drop (%)
     - 0.62
     - 0.62
     - unchanged
   * - global route overflow
     - 0
     - 0
     -

Changed masks
-------------

The mask comparison flattens both GDS files, merges each layer and compares them. M2 to M7 and V1
to V6 differ, which are the planned layers. Every other layer is equal, M1, the base layers and
M8 and M9 among them.

DRC draws
---------

Sign-off's DRC runs its deck on 85 of the die's 425 windows a draw. 38 windows hold wiring of the
43 re-laid nets, and the default draw checked 16 of them. We drew seeds 1 to 9 whole, and
seeds 10 to 20 only as far as sign-off writes the windows that it draws, to find which cover the
rest. Seeds 9, 12 and 20 with the default draw check all 38, and ``make own-checks
DESIGN=anianiau_cfo_eco2`` runs those three whole beside the release run's draw (``make
check-drc-windows``). Window (24, 4), at the east edge, came only with seed 20, and (23, 4) first
with seed 12. Every draw that ran whole passed with no marker outside the stock rules.

Run times
---------

In the release build (``release_1_4.rst``) the change's mapping, timing estimates and proof took
about 30 s, the metal stage 9 s (3 s of routing), the repair stage's report and the check of the
final database 43 s, the views about 6 minutes, the whole sign-off about 20 minutes and ``make
signoff`` as a whole 49 minutes, releases 1.0 to 1.3 included. A DRC draw alone takes 5 to 6
minutes.

What was not run
----------------

Sign-off has no antenna rules for the kit (``antenna`` is not applicable), and no antenna repair
was needed or made, so no net jumps a layer for it.

Equivalence in shift mode, and a netlist simulation with timing. The own checks and the release
run are recorded in ``eco2_own_checks.rst`` and ``release_1_4.rst``.
