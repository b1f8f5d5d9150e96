Hand-off views
==============

The baseband places Anianiau-CFO as a hard macro, so it needs the macro's layout, an abstract
for its router, timing models for its timer and the block-level netlist, parasitics and
constraints for flat timing. ``make views`` builds all of them from the routed database into
``build/views/`` and then checks each one. The LEF, both Liberty models and both SDC files are
committed under ``views/``. The GDS, the netlist and the SPEF are not committed, and are rebuilt
from the checkout and the kit. The figures below come from the runs that this page names.

Views
-----

Every view comes from the last stage after routing, which is ``eco``
(``build/flow/eco/anianiau_cfo.odb`` and the GDS that the same stage streams or keeps). Another
stage with the same file names is taken with ``make views VIEWS_STAGE=NAME``.

========================  ==========================================================  ===========
file                      view                                                        corner
========================  ==========================================================  ===========
``anianiau_cfo.gds``      layout, a copy of the one the eco stage streams, with       none
                          the SRAMs as empty references to ``fakeram_256x128``
                          that the top fills with the SRAM layout
``anianiau_cfo.lef``      abstract with the outline, the pins on their layers (M4     none
                          on the east edge, M5 on the north and south edges), VDD
                          and VSS on the M7 straps, and obstructions over the
                          whole outline on M1 to M7
``anianiau_cfo.v``        final netlist, without fill and tap cells                   none
``anianiau_cfo.ss.lib``   timing model, library ``anianiau_cfo_ss``                   SS, 0.63 V, 100 C
``anianiau_cfo.ff.lib``   timing model, library ``anianiau_cfo_ff``                   FF, 0.77 V, 0 C
``anianiau_cfo.spef``     parasitics that both timing sessions read                   nominal RC
``anianiau_cfo.ss.sdc``   functional-mode constraints as the SS session applied them  SS
``anianiau_cfo.ff.sdc``   the same for the FF session                                 FF
========================  ==========================================================  ===========

Committed views and checksums
-----------------------------

The LEF, both Liberty models and both SDC files are committed under ``views/``. ``make
update-views`` copies them there from ``build/views/``, and their first line names the generator.
Sign-off's ``rebuilt`` check compares each committed file with the one that ``make views`` has
just built (the Liberty figures within 1% or 0.5 ps, the other files as text), so a sign-off run
fails when the committed views no longer belong to the database. In the release run all five were
equal to the rebuilt ones (``runs/release_1_0.rst``).

The GDS, the netlist and the SPEF are not committed. The release build of commit af798a9 (the
release 1.0 commit, ``make signoff`` in a fresh clone with an empty build folder) gave:

=====================  ===========  ================================================================
file                   bytes        SHA-256
=====================  ===========  ================================================================
``anianiau_cfo.gds``   117,520,652  ``8e64c09bd6d520743d2c52f48521a455e2c0ed93c4df1eda0c49743692a5b928``
``anianiau_cfo.v``     13,537,138   ``7fcda1bfbd535c6b3807bfa7ca34d61bd04263057fcb2c01624ffd3cfa5c88fa``
``anianiau_cfo.spef``  111,425,760  ``714c88f217acd21f1cef99e5168263c71f9cbf471f51962f28e37a879c14dee7``
=====================  ===========  ================================================================

The working build of the same flow gave the same GDS and netlist byte for byte. The SPEF carries
the time of its extraction in its ``*DATE`` line, so its checksum holds for that one file. Without
that line (``grep -v '^\*DATE' anianiau_cfo.spef | sha256sum``) it is
``dbc7ae9dcb71316c6a9278c347b9b6568196614d0aaccf42574276e558a60d1d`` in both builds.

How the timing views are made
-----------------------------

Each corner is timed in a session of its own that loads only that corner's cell libraries. With
both corners loaded in one session, the fast model would carry the slow clock-to-output delays and
hide hold misses at the top. Both sessions read one SPEF, which OpenROAD extracts from the eco
stage's DEF with the kit's rules (``rcx_patterns.rules``) and the platform's via resistance, as the
eco stage and sign-off do (``runs/flow_correlation.rst``). Each session reads the SPEF, the
constraints and the SPEF again, so that the port budgets pick their register on extracted wires,
times the inputs of a gate that carry one signal one at a time, as sign-off's timer does, and then
writes the model and the constraints.

The constraints are ``constraints/anianiau_cfo.sdc`` in functional mode (``scan_en`` and
``test_mode`` held at 0) with the clock trees propagated. The build copies that file to
``build/views/views_input.sdc`` without its ``set_driving_cell`` line, because the model would
otherwise count the driver of the clock port into every arc. The ``.sdc`` views are written by
the timer after reading that copy, so the port delays already name the register that sits at the
mean clock arrival of that corner. That register differs between SS and FF, and apart from the
list of libraries in the header it is the only difference between the two files.

The kit has a single set of RC rules, so one nominal extraction serves both corners.

Some points the top must allow for:

* The models keep no exception with ``-to`` or ``-through``. The reset pins therefore appear as
  plain combinational arcs to ``tone_tready``, ``est_valid`` and the AXI4-Lite ready outputs, and
  the top must bound those paths itself, as the block's SDC does.
* The SRAM has a typical Liberty view only, which the SDC derates by 10% in both sessions, as in
  sign-off. Model arcs that pass through an SRAM are estimates, and so are the macro's power and
  IR drop.
* The views' SDC has no driver on the inputs, so the FF session reads input hold against ideal
  edges (+7.2 ps against the release run's +10.0 ps with the SDC's driver).
* There is no model of the scan shift mode.

Port delays and their reference register
-----------------------------------------

Every input and output delay in the two SDC views names a register's clock pin with
``-reference_pin``. The block's constraints take their port budgets from the sign-off command's
SDC procedure ``at_mean_arrival``, which picks the register whose clock arrival lies nearest the mean arrival of
that clock over all registers (SRAMs and clock gates left out), the midpoint of early and late
with the 5% derate. The timer then counts each budget from the moment the clock reaches that
register, not from the edge at the clock pin. The register stands for the clock's mean insertion
delay inside the macro. Its name is picked again in every session and changes with each netlist,
so it means nothing to the baseband. In the views it is::

    set_input_delay 890.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axil.w_data_q[5]$_DFFE_PP_/CLK}] [get_ports {axil_wdata[0]}]

Each view picks its own register for each clock, and every delay of that clock names it.
``make views`` reads the arrivals back as its last step (``views-arrivals``). For each corner a
session of its own reads the database, the SPEF and the views' input SDC as the session that
wrote the view does. It finds the pin that the view names for each clock, and reads its early
and late arrival with ``report_arrival`` and the clock's mean with the sign-off command's SDC
procedure ``mean_clock_arrival``. It writes ``reference_arrivals_ss.rpt`` and
``reference_arrivals_ff.rpt`` beside the views. The step fails when the view's pin is not in the
design, when the pin has no arrival of the clock, or when the session picks another register
than the view names, which means that the view belongs to another database. The table below
is that report for release 1.0, from ``make views`` at commit a9ba3fa on the release database
(eco DEF SHA-256 ``ebe83d86...``).

========  ======  =======================================================  ======  ==================  =========
clock     corner  reference pin in the view                                delays  arrival, early and  mean
                                                                                   late (ps)
========  ======  =======================================================  ======  ==================  =========
clk_cfg   SS      ``u_axil.w_data_q[5]$_DFFE_PP_/CLK``                     212     253.81 to 293.71    273.76 ps
clk_cfg   FF      ``u_axil.ar_address_q[9]$_DFFE_PP_/CLK``                 212     160.75 to 183.92    172.33 ps
clk_core  SS      ``u_datapath.g_lane[0].u_lane.center[30]$_DFF_P_/CLK``   406     256.11 to 300.35    278.23 ps
clk_core  FF      ``u_datapath.u_accum.g_entry[0].entry[50]$_DFF_P_/CLK``  406     157.91 to 183.13    170.52 ps
========  ======  =======================================================  ======  ==================  =========

So the AXI4-Lite delays name ``u_axil.w_data_q[5]`` only in the SS view, and ``u_axil.ar_address_q[9]``
in the FF view. At each corner the midpoint of the reference register's arrival equals the mean to
0.01 ps. The views' SDC has no driver on the clock ports, so these means lie 12 to 13 ps (SS) and
6 ps (FF) below the release run's, which drives each clock port through the SDC's input buffer
(``clk_cfg`` 286.4 and 178.0 ps, ``clk_core`` 290.4 and 176.6 ps, in the integration notes).

A top that times the macro by its Liberty models needs none of this, because the model's arcs
count from the clock pins. A top that writes its own budgets at the macro's pins, or times the
block flat without the block's register names, should read every delay as counted from the
clock's mean insertion delay at the macro's clock pin. It replaces the reference by the clock edge
at the macro's pin plus that mean: an input delay grows by the mean and an output delay shrinks by
it. At SS, with the edge of ``clk_cfg`` at the macro's pin as time 0, the line above means that
``axil_wdata[0]`` must be stable at the pin 890 + 273.8 = 1,163.8 ps after the edge, and the
output budget of ``axil_rdata[0]`` leaves the baseband 890 - 273.8 = 616.2 ps before the next edge
at the pin. The top's own delay from the clock source to the macro's pin comes on top of both. A
top whose clock driver at the pin is as slow as the SDC's input buffer should take the release
run's means instead, for example 286.4 ps for ``clk_cfg`` at SS.

The two-lane derivative's views name registers of their own. The table below comes from the same
step on the derivative's release 1.1 build (the flow of commit ``d5f7c98``, eco DEF SHA-256
``30261664...``). Here too the midpoint of each reference register's arrival equals the mean to
0.01 ps.

========  ======  ========================================================  ======  ==================  =========
clock     corner  reference pin in the view                                 delays  arrival, early and  mean
                                                                                    late (ps)
========  ======  ========================================================  ======  ==================  =========
clk_cfg   SS      ``u_cfo.u_axil.request_data[19]$_DFFE_PP_/CLK``           212     237.53 to 273.84    255.68 ps
clk_cfg   FF      ``u_cfo.u_axil.ar_address_q[0]$_DFFE_PP_/CLK``            212     157.03 to 179.40    168.21 ps
clk_core  SS      ``u_cfo.u_table.act_first[37]$_DFF_P_/CLK``               406     237.95 to 278.99    258.47 ps
clk_core  FF      ``u_cfo.u_table.g_byte[71].value_q[7]$_DFF_P_/CLK``       406     159.63 to 186.28    172.95 ps
========  ======  ========================================================  ======  ==================  =========

Checks
------

``make views`` runs ``views-check``, which reads every view back with tools other than the one
that wrote it and fails on any mismatch, and then the arrival step of the section above. The
results below are those of the release database.

==================================================================  =========================
check                                                               result
==================================================================  =========================
GDS: one top cell, nothing outside the outline, 8 empty SRAM        pass, 317 labels
references, nothing on V7, M8, V8 or M9, a label for each port
on that port's LEF pin shape and metal
LEF: class BLOCK, size equal to the outline, one pin for each       pass, 315 pins
signal port with the same direction, each pin on M1 to M7 at an
edge, VDD and VSS, obstructions on M1 to M7 and nowhere above
Liberty at SS and FF: one pin for each port with its direction      pass, 315 pins each
clock-to-output of every output, model in a wrapper at 8 fF with    pass, 95 of 95 outputs
propagated clocks: SS slower than FF
setup arc at both corners on every connected functional input       pass, 194 inputs
netlist: the same ports as the routed design, linked with the kit   pass, 66,592 instances
SDC of each corner: read on the netlist, every object found         pass
SPEF, read at each corner: parasitics on every driver of a loaded   pass (212 drivers of
net, unread input ports included                                    unloaded nets have none)
reference arrivals at SS and FF: each clock's reference pin in the  pass, 2 clocks and 618
design, its arrival, the same register picked again                 delays at each corner
==================================================================  =========================

Each check was seen to fail on a planted fault, given through the ``VIEWS_CHECK_*`` variables of
``flow/views.mk``. These faults were planted in the views of an older routed database, when the
checks were written. They were a LEF without the ``est_valid`` pin, a LEF with that pin moved
by 1 um, an SS model without the ``est_last`` pin, SS and FF models swapped (all 95 outputs
reported as faster at SS), a GDS with a shape on M8, a netlist without the ``est_error`` port, an
SDC with a false path to a register that does not exist, and a SPEF without one loaded net. On the
release database, with the single SPEF of the eco stage, the SPEF fault was planted again on the
net of the input port ``axil_araddr[10]``, and the check failed with ``FAIL axil_araddr[10] drives
a loaded net without parasitics``. The comparison of two corner SPEF files, and its fault of one
doubled net capacitance, went with the second file. The setup-arc check failed first on the four
AXI4-Lite address bits below the word, which the design leaves unconnected, and now skips every
input that has no cell pin behind it. The arrival step failed on two sets of view copies given as
``VIEWS_ARRIVALS_SDC``. In one the ``clk_cfg`` delays name ``u_axil.w_data_q[55]``, which is not
in the design, and in the other the D pin of the reference register, where the session picks its
clock pin. Both stopped in the SS session.

Figures of the release database
-------------------------------

Release 1.0 is the database of the eco stage that the flow of commit 9566f08 builds, and its
sign-off run is the release run (``runs/release_1_0.rst``). It is byte for byte the database that
the closure sign-off ``whole3`` judged (``runs/closure_signoff.rst``). The views' figures come
from ``make views`` on it, and the slack is the worst over all path groups.

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +39.41 ps     +260.38 ps
hold slack, writing session             +27.33 ps     +7.16 ps
setup slack, read back on the netlist   +39.43 ps     +260.48 ps
hold slack, read back on the netlist    +27.37 ps     +7.19 ps
setup slack, release run                +39.43 ps     +251.46 ps
hold slack, release run                 +27.57 ps     +10.03 ps
model area                              21,263 um2    21,263 um2
======================================  ============  ============

The writing session and the read-back agree within 0.1 ps, and the SS setup slack equals the
release run's. The worst FF hold path of the views starts at ``tone_tlast``, whose input has no
driver in the views' SDC, and FF setup differs for the same reason.

The baseband top also needs the clock arrival and the reset-to-ready delays of this database. The
clock arrivals are late arrivals with the SDC's 5% derate, read by the project's clock check
(``make check-clocks``), and the sign-off means and the reset delays come from the release run.

=============================================  ========================  ========================
figure                                         SS                        FF
=============================================  ========================  ========================
``clk_core`` arrival, earliest, mean, latest   292.4, 315.0, 334.9 ps    179.3, 190.4, 212.3 ps
``clk_core`` port registers                    292.5 to 332.9 ps         179.9 to 200.2 ps
``clk_core`` mean, release run                 290.4 ps                  176.6 ps
``clk_cfg`` arrival, earliest, mean, latest    306.4, 307.3, 308.0 ps    188.5, 190.0, 190.9 ps
``clk_cfg`` port registers                     306.4 to 307.9 ps         188.5 to 190.8 ps
``clk_cfg`` mean, release run                  286.4 ps                  178.0 ps
``rst_core_n`` to ``est_valid``                252.4 ps                  141.2 ps
``rst_core_n`` to ``tone_tready``              226.5 ps                  127.4 ps
``rst_cfg_n`` to ``axil_wready``               186.1 ps                  114.5 ps
``rst_cfg_n`` to ``axil_awready``              170.5 ps                  105.5 ps
``rst_cfg_n`` to ``axil_arready``              168.3 ps                  104.1 ps
=============================================  ========================  ========================

The LEF places the 146 pins of the east edge on M4 and the 131 north and 38 south pins on M5. The
release run's static IR drop of 0.62% on the worse rail (VSS, 4.31 mV) assumes baseband M8 straps
of each rail every 21.6 um over the whole macro. It takes 31% of the 2% budget, so the baseband's
grid down to M8 may drop 1.38% at most. It rests on the SRAM's stated 1.5 mW and is an estimate.
The integration notes explain each of these figures.

Not checked here: the LEF's obstructions against the GDS, the model's arcs against flat timing of
a top, and the IR drop and DRC of the GDS, which belong to the block's sign-off.

Views of the two-lane derivative
--------------------------------

``make views DESIGN=anianiau_cfo_l2`` builds the same views of the derivative in
``build/anianiau_cfo_l2/views``, with the same checks and arrival step, and ``make update-views
DESIGN=anianiau_cfo_l2`` copies its LEF, both Liberty models and both SDC files to
``views/anianiau_cfo_l2.*``. Its sign-off configuration holds all five with ``rebuilt`` entries.
Release 1.1 is commit ``3b210b5``. In a fresh clone of it with an empty build folder, ``make
signoff DESIGN=anianiau_cfo_l2`` built:

================================  ===========  ================================================================
file                              bytes        SHA-256
================================  ===========  ================================================================
``anianiau_cfo_l2.synth.v``       18,205,777   ``d2580c4a035c54ca58cb10e57b23e5dbfe02e1563b7ff98e3ce4464725f50a28``
``anianiau_cfo_l2.def`` (eco)     122,622,719  ``3026166482f8de97ab08d90dfb20e2da977fc53d216ec8ce6e98bb3d0574af89``
``anianiau_cfo_l2.gds``           141,430,740  ``31a902bfdb96e73bbf45716f5e91f6094368e0d3a67d0eec57acb96ad58970ba``
================================  ===========  ================================================================

The working build of the same flow gave the same three files byte for byte. The synthesized
netlist is the one of the derivative's first pass, since its RTL is frozen. The checks of the
views passed on that database:

==================================================================  =========================
check                                                               result
==================================================================  =========================
GDS: outline, one top cell, empty SRAM references, nothing above    pass, 251.10 x 167.40 um
M7, a label on each port's pin
LEF: class BLOCK, size equal to the outline, one pin for each       pass, 315 pins
signal port, VDD and VSS, obstructions on M1 to M7
Liberty at SS and FF: one pin for each port                         pass, 315 pins each
clock-to-output SS slower than FF                                   pass, 95 of 95 outputs
setup arc at both corners on every connected functional input       pass, 194 inputs
netlist, SDC and SPEF read back at each corner                      pass, 78,327 instances
reference arrivals at SS and FF                                     pass, 2 clocks and 618
                                                                    delays at each corner
==================================================================  =========================

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +21.44 ps     +256.20 ps
hold slack, writing session             +22.26 ps     +8.41 ps
setup slack, read back on the netlist   +21.52 ps     +256.32 ps
hold slack, read back on the netlist    +22.37 ps     +8.41 ps
======================================  ============  ============

The derivative's clock arrivals, pins and IR drop for the baseband are in the integration notes,
section Two-lane derivative.

Views of release 1.2
--------------------

Release 1.2 is release 1.0 after ECO 1, and keeps the cell name ``anianiau_cfo``. ``make views
DESIGN=anianiau_cfo_eco1`` builds its views in ``build/anianiau_cfo_eco1/views`` from the ECO's
eco stage, with the same checks and arrival step, and ``make update-views
DESIGN=anianiau_cfo_eco1`` copies its LEF, both Liberty models and both SDC files to
``views/anianiau_cfo_eco1/``, where five ``rebuilt`` entries of its sign-off configuration hold
them. What changes for the baseband:

* The ID reads 0x43464F02, and ``SATURATED_COUNT`` is read at 0x034 (the interface description,
  section Release 1.2).
* The LEF is release 1.0's byte for byte: outline, pins, layers and obstructions are unchanged.
* The Liberty models, the SDC files, the netlist, the SPEF and the GDS change. The netlist has 17
  more flops and the patch's gates, the SDC files name their own reference registers, and the
  models carry the new timing.

Release 1.2 is commit ``e64105b``. In a fresh clone of it with an empty build folder, ``make
signoff DESIGN=anianiau_cfo_eco1`` rebuilt release 1.0's database on the way and built:

==========================================  ===========  ================================================================
file                                        bytes        SHA-256
==========================================  ===========  ================================================================
``anianiau_cfo.synth.v`` (resynthesized)    12,802,802   ``c4bb72aad8181e28f7123f43fd00285826426f8aed849845fc00547c7025e0ce``
``anianiau_cfo.def`` (eco)                  105,569,025  ``30b9f95277137b8cddb153a993300510258dd81b5a0a4254a014ba9299d23e77``
``anianiau_cfo.gds``                        119,690,068  ``05d969132a2800ab3642628f009a695f037d29622cec0a9cc4b0d5607d860229``
``anianiau_cfo.v`` (views)                  13,604,365   ``0d7db444e06b0f01e1b3dc476435d63de5be93c3c423e44037d95edb362459bf``
==========================================  ===========  ================================================================

The working build of the same flow gave the same files byte for byte. In the same clone release
1.0's synthesized netlist, eco DEF and GDS (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``) and
those of release 1.1 (``d2580c4a...``, ``30261664...``, ``31a902bf...``) came out as released, and
``make views`` of both gave their committed LEF, Liberty and SDC files byte for byte. The checks
of the ECO's views passed:

==================================================================  =========================
check                                                               result
==================================================================  =========================
GDS: outline, one top cell, empty SRAM references, nothing above    pass, 243.81 x 162.54 um
M7, a label on each port's pin
LEF: class BLOCK, size equal to the outline, one pin for each       pass, 315 pins
signal port, VDD and VSS, obstructions on M1 to M7
Liberty at SS and FF: one pin for each port                         pass, 315 pins each
clock-to-output SS slower than FF                                   pass, 95 of 95 outputs
setup arc at both corners on every connected functional input       pass, 194 inputs
netlist, SDC and SPEF read back at each corner                      pass, 67,016 instances
reference arrivals at SS and FF                                     pass, 2 clocks and 618
                                                                    delays at each corner
==================================================================  =========================

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +27.42 ps     +261.71 ps
hold slack, writing session             +23.04 ps     +7.42 ps
setup slack, read back on the netlist   +27.54 ps     +261.69 ps
hold slack, read back on the netlist    +23.11 ps     +7.49 ps
setup slack, release run                +27.54 ps     +252.76 ps
hold slack, release run                 +27.54 ps     +10.02 ps
======================================  ============  ============

The clock figures for the baseband are in the integration notes, section Release 1.2.

Views of release 1.3
--------------------

Release 1.3 is release 1.2 with islands of spare cells, and keeps the cell name ``anianiau_cfo``.
``make views DESIGN=anianiau_cfo_spare`` builds its views in ``build/anianiau_cfo_spare/views``
from its eco stage, with the same checks and arrival step, and ``make update-views
DESIGN=anianiau_cfo_spare`` copies its LEF, both Liberty models and both SDC files to
``views/anianiau_cfo_spare/``, where five ``rebuilt`` entries of its sign-off configuration hold
them. What changes for the baseband:

* No function changes. The ID still reads 0x43464F02, and every register, port and chain is
  release 1.2's.
* The netlist holds 731 more cells, all named ``spare_``: 689 spares with every input on their
  island's tie net and no load on their output, and 42 ``TIELOx1`` cells that hold them (the
  specification, section "Spare cells (release 1.3)"). Tools that count flops or check for
  unclocked registers see the 100 spare ``SDFHx1`` cells, whose clock pins are tied low.
* The LEF is release 1.2's byte for byte (and so release 1.0's). The Liberty models, the SDC files,
  the netlist, the SPEF and the GDS change: the SDC files name their own reference registers, and
  the models carry timing within a fraction of a picosecond of release 1.2's.

Release 1.3 is commit ``e03283f``. In a fresh clone of it with an empty build folder, ``make
signoff DESIGN=anianiau_cfo_spare`` rebuilt releases 1.0 and 1.2 on the way and built:

==========================================  ===========  ================================================================
file                                        bytes        SHA-256
==========================================  ===========  ================================================================
``anianiau_cfo.synth.v`` (release 1.2's)    12,802,802   ``c4bb72aad8181e28f7123f43fd00285826426f8aed849845fc00547c7025e0ce``
``anianiau_cfo.def`` (eco)                  105,639,823  ``55212625863eb3a0d8a6fd4ed09434995bf69304464ba3f7dd0f9e32efbca30f``
``anianiau_cfo.gds``                        119,882,888  ``c47546c8666f233d74507cc6540a8e8b5e3fcd88d530c08aec56ed3f0b147d08``
``anianiau_cfo.v`` (views)                  13,670,417   ``d049e1458ef3a0108b7f11b624a478020d0553d5efe3b6beeef754da203522e3``
==========================================  ===========  ================================================================

The working build of the same flow gave the same files byte for byte. In the same clone
releases 1.0, 1.1 and 1.2 came out as released: synthesized netlists, eco DEFs and GDS
(``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``; ``d2580c4a...``, ``30261664...``,
``31a902bf...``; ``c4bb72aa...``, ``30b9f952...``, ``05d96913...``), and ``make views`` of each gave
its committed LEF, Liberty and SDC files byte for byte. The checks of release 1.3's views passed
as those of release 1.2 did, with 67,747 instances read back, 901 drivers without parasitics and
none of them loaded (689 of them the spares' open outputs).

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +27.28 ps     +261.74 ps
hold slack, writing session             +22.01 ps     +7.45 ps
setup slack, read back on the netlist   +27.40 ps     +261.75 ps
hold slack, read back on the netlist    +22.08 ps     +7.47 ps
======================================  ============  ============

Views of release 1.6
--------------------

Release 1.6 has two macros. The one-lane macro is release 1.5 after the core reset ECO and keeps
the cell name ``anianiau_cfo``: ``make views DESIGN=anianiau_cfo_lp_eco`` builds its views in
``build/anianiau_cfo_lp_eco/views``, and ``make update-views DESIGN=anianiau_cfo_lp_eco`` copies
them to ``views/anianiau_cfo_lp_eco/``. The two-lane derivative is laid out again and keeps the cell
name ``anianiau_cfo_l2``: its views are built in ``build/anianiau_cfo_l2/views`` and copied to
``views/`` beside release 1.0's, as release 1.1's were. Five ``rebuilt`` entries of each sign-off
configuration hold them. What changes for the baseband:

* The AXI4-Lite readies fall before a core reset acts, and the core takes the reset on the fifth
  ``clk_core`` edge after ``rst_core_n`` falls, two edges later than before (the interface
  description, section Release 1.6).
* Not the LEF: each equals its former release's byte for byte (release 1.5's, which is release
  1.4's, and release 1.1's), with the same outline, pins, obstructions and supply straps.
* Not the registers, the ID or the cycle counts.
* The one-lane macro: eleven cells in the metal and base layers of two small areas, by the synchronizer
  and by the slave, and one more flop on chain 15 (158 flops, 15,744 in all). Every other cell stays
  where release 1.5 put it.
* The derivative: every mask, since it is placed, clocked and routed anew in release 1.1's
  floorplan, and new scan chains (16,376 flops).
* The Liberty models, the SDC files, the netlist, the SPEF and the GDS of both.

In a fresh clone of commit ``ea0767e`` with an empty build folder, ``make signoff`` of each level
built:

==============================================  ===========  ================================================================
file                                            bytes        SHA-256
==============================================  ===========  ================================================================
``anianiau_cfo.synth.v`` (one lane, the ECO's)  12,431,054   ``86cd8555f7ca42755679a804835f1ff74b1b536ee4de5a05d2b3a3b26004b27d``
``anianiau_cfo.def`` (eco)                      102,681,685  ``b0f63eb0e590cf15065d2893a8fb07417f8e896df6f3f0e7b21529a2b0557c35``
``anianiau_cfo.gds``                            115,533,004  ``ab8668fab0e1513347abdeafb083a708dba8f5e7a4dbf1db1056ce3ce9725fda``
``anianiau_cfo.v`` (views)                      13,356,711   ``dab787ff15de3e664dfc63d45e986914614400c12f1ec0008c2bc5546dc6dcbe``
``anianiau_cfo_l2.synth.v``                     17,763,236   ``70684bcbc3aae0f94a57ab3509d11959fe7e2a1965d46a1d2a96b3fd20ec01f5``
``anianiau_cfo_l2.def`` (eco)                   121,852,297  ``a8a47a1bcb6e1ad9ce3a99543146cf1d8f59cbc804e45b5fcbb495b4bac3eaa2``
``anianiau_cfo_l2.gds``                         139,826,876  ``0465db530d91d0e76c8032cd463f5dcb5b5b0f62a0c8b973a3b1863e3df66947``
``anianiau_cfo_l2.v`` (views)                   18,576,921   ``94e3f873cac652ab6b2547d07e70cbc9448f75fe6e17cb24b232073efbb6685e``
==============================================  ===========  ================================================================

The working build of the same flows gave the same files byte for byte, and the clone's LEF,
Liberty and SDC views equal the committed ones. The ECO's netlist to hand over is the views'
``anianiau_cfo.v``, written from its eco stage. The synthesized netlist is the ECO's reference,
which sign-off proves the final netlist against.

======================================  ==================  ==================
figure (SS / FF)                        one lane            derivative
======================================  ==================  ==================
setup slack, writing session            +30.13 / +271.91    +29.34 / +262.24
hold slack, writing session             +18.10 / +9.07      +21.01 / +5.79
setup slack, read back on the netlist   +30.20 / +271.84    +29.32 / +262.23
hold slack, read back on the netlist    +17.98 / +9.07      +21.01 / +5.79
======================================  ==================  ==================

The figures are in ps. The views' SDC has no driver on the inputs, so their FF hold differs from
sign-off's (+10.05 and +9.92 ps).

Views of release 1.5
--------------------

Release 1.5 is release 1.4's function implemented again from RTL with clock gates for power, and
keeps the cell name ``anianiau_cfo``. ``make views DESIGN=anianiau_cfo_lp`` builds its views in
``build/anianiau_cfo_lp/views`` from its eco stage, with the same checks and arrival step, and
``make update-views DESIGN=anianiau_cfo_lp`` copies its LEF, both Liberty models and both SDC
files to ``views/anianiau_cfo_lp/``, where five ``rebuilt`` entries of its sign-off configuration
hold them. What changes for the baseband:

* Every mask. The design was placed, clocked and routed anew in release 1.0's floorplan.
* Not the LEF: it is release 1.4's byte for byte (``make check-lef DESIGN=anianiau_cfo_lp``), with
  the same outline, pins, obstructions and supply straps.
* Not the registers or the ID (0x43464F03). The function is release 1.4's in every cycle.
* The scan chains: 15,743 flops in 16 chains, stitched anew by place and tree order, with 100
  spare flops off the chains. The tester's patterns change.
* The power: 22.8 mW on the workload at TT against release 1.4's 49.4 mW, 14.4 mW of it in the
  SRAMs (estimates, the integration notes, section Release 1.5).
* The Liberty models, the SDC files, the netlist, the SPEF and the GDS.

In a fresh clone of commit ``1725063`` with an empty build folder, ``make signoff
DESIGN=anianiau_cfo_lp`` built:

==========================================  ===========  ================================================================
file                                        bytes        SHA-256
==========================================  ===========  ================================================================
``anianiau_cfo.synth.v``                    12,466,269   ``ac6bb14eaa84ff4e3567fabee594e4b7fd69d1ba0077c122041ebd112f86e085``
``anianiau_cfo.def`` (eco)                  102,672,265  ``350c4f659bdef59e7fcedfa8ba4ec9332fc0bad5d54848bd642031ce78f81fe9``
``anianiau_cfo.gds``                        115,519,486  ``c6e68f226be7d6bb885c38774a5f172a4044e067b7349521e8a5969cbbd28355``
``anianiau_cfo.v`` (views)                  13,354,679   ``0e6222aab1fb2e01657ffb1bde516d10279c7880ec2dad3ce9dcab735b901bdb``
==========================================  ===========  ================================================================

The working build of the same flow gave the same files byte for byte, and the clone's LEF,
Liberty and SDC views equal the committed ones.

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +30.13 ps     +271.85 ps
hold slack, writing session             +17.44 ps     +8.98 ps
setup slack, read back on the netlist   +30.20 ps     +271.82 ps
hold slack, read back on the netlist    +17.31 ps     +8.98 ps
======================================  ============  ============

The views' SDC has no driver on the inputs, so their FF hold differs from sign-off's +10.05 ps.
The SS view's delays name ``u_datapath.u_coeff.far_coef[13]`` for ``clk_core``, at a midpoint
arrival of 263.0 ps, and ``u_axil.request_data[14]`` for ``clk_cfg``, at 272.1 ps.

Views of release 1.4
--------------------

Release 1.4 is release 1.3 after ECO 2, made in metal from release 1.3's spare cells, and keeps
the cell name ``anianiau_cfo``. ``make views DESIGN=anianiau_cfo_eco2`` builds its views in
``build/anianiau_cfo_eco2/views`` from its eco stage, with the same checks and arrival step, and
``make update-views DESIGN=anianiau_cfo_eco2`` copies its LEF, both Liberty models and both SDC
files to ``views/anianiau_cfo_eco2/``, where five ``rebuilt`` entries of its sign-off
configuration hold them. What changes for the baseband:

* The new field ``CANCEL_OFF`` (``CTRL[1]``, RW, cleared by the core reset), and the ID 0x43464F03
  (the interface description, section Release 1.4). Firmware that writes ``CTRL`` with bits
  other than ``MAP_VALID`` set must now write only the bits it means (the integration notes,
  section Release 1.4).
* Scan chain 12 grows by one flop, the spare flop ``spare_8_1_sdfh0`` that holds ``CANCEL_OFF``,
  just before ``u_sequencer.map_next_q[5]``. It now has 1,039 flops, and the design 15,743 in 16
  chains. The tester's patterns for chain 12, and every pattern that loads or unloads it, change.
  The other 15 chains are as in release 1.3. 99 spare flops remain off the chains.
* Only metal and via masks change. Every cell, fill included, is where release 1.3 put it, and
  the base layers, M1, M8 and M9 compare equal. M2 to M7 and V1 to V6 differ (``make check-masks
  DESIGN=anianiau_cfo_eco2``, ``build/anianiau_cfo_eco2/checks/masks.rpt``).
* The LEF is release 1.3's byte for byte (and so release 1.0's). The Liberty models and SDC files
  change: the new sink moves the mean clock arrival, so the SDC files name other reference
  registers, and the models' timing follows. The netlist, the SPEF and the GDS change.

Release 1.4 is commit ``c5a28d0``. In a fresh clone of it with an empty build folder, ``make
signoff DESIGN=anianiau_cfo_eco2`` rebuilt releases 1.0, 1.2 and 1.3 on the way and built:

==========================================  ===========  ================================================================
file                                        bytes        SHA-256
==========================================  ===========  ================================================================
``anianiau_cfo.synth.v`` (the reference)    12,735,200   ``691cb8c6ec88388661c0c6faf98b861c8bf2fcf661c615181e3cb2bbf6960ec9``
``anianiau_cfo.def`` (eco)                  105,657,936  ``f482608d3fe52596a40fe5b614aec2887172ca9cfa97f11f6766c928b768ded0``
``anianiau_cfo.gds``                        119,910,154  ``9b2db22e3f5ea48d79f83048c8a9223dbf16ed27adb5107f32a6408fa2ce5ee3``
``anianiau_cfo.v`` (views)                  13,671,232   ``62f6f0b1b899335e5cb7f4f724294243a89e48aaa564162b43cf452f7d346928``
==========================================  ===========  ================================================================

The reference netlist is the resynthesized ECO 2 RTL that the rewired netlist was proved against;
the netlist to hand over is the views' ``anianiau_cfo.v``, written from the eco stage. The working
build of the same flow gave the same files byte for byte. In the same clone releases 1.0, 1.1,
1.2 and 1.3 came out as released: synthesized netlists, eco DEFs and GDS (``7b375c23...``,
``ebe83d86...``, ``8e64c09b...``; ``d2580c4a...``, ``30261664...``, ``31a902bf...``;
``c4bb72aa...``, ``30b9f952...``, ``05d96913...``; release 1.3's ``55212625...`` and
``c47546c8...``), and ``make views`` of each gave its committed LEF, Liberty and SDC files byte for
byte.

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            +26.82 ps     +261.50 ps
hold slack, writing session             +21.84 ps     +7.14 ps
setup slack, read back on the netlist   +26.94 ps     +261.52 ps
hold slack, read back on the netlist    +21.92 ps     +7.17 ps
======================================  ============  ============

The checks of the views read back 67,747 instances, and 888 drivers without parasitics, none of
them loaded: the 674 spares left open, and the two cells whose nets the change removed among
them.

Rebuilding
----------

``make views`` rebuilds whatever is older than the routed database or the scripts, and always runs
the checks and the arrival step. The sessions run one at a time with ``VIEWS_THREADS`` threads
(4 by default).
``make clean-views`` removes ``build/views/``. A fault can be planted in a copy of a view and given
to the checks alone, for example::

    make views-check VIEWS_CHECK_LEF=build/views/faults/no_pin.lef
    make views-check VIEWS_CHECK_SPEF=build/views/faults/cut.spef
    make views-arrivals VIEWS_ARRIVALS_SDC=build/views/faults/bogus_%.sdc
