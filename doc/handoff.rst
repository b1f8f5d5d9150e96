Hand-off views
==============

The baseband places Anianiau-CFO as a hard macro, so it needs the macro's layout, an abstract
for its router, timing models for its timer and the block-level netlist, parasitics and
constraints for flat timing. ``make views`` builds all of them from the routed database into
``build/views/`` and then checks each one. None of them is committed. They are rebuilt from the
checkout and the kit, and the figures below come from the run that this page names.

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
``anianiau_cfo.ss.spef``  parasitics of the session that wrote the SS model           nominal RC
``anianiau_cfo.ff.spef``  parasitics of the session that wrote the FF model           nominal RC
``anianiau_cfo.ss.sdc``   functional-mode constraints as the SS session applied them  SS
``anianiau_cfo.ff.sdc``   the same for the FF session                                 FF
========================  ==========================================================  ===========

How the timing views are made
-----------------------------

Each corner is timed in a session of its own that loads only that corner's cell libraries. With
both corners loaded in one session, the fast model would carry the slow clock-to-output delays and
hide hold misses at the top. The session reads the routed database, extracts parasitics with the
kit's rules (``rcx_patterns.rules``), writes the SPEF and reads it back, and then writes the model
and the constraints.

The constraints are ``constraints/anianiau_cfo.sdc`` in functional mode (``scan_en`` and
``test_mode`` held at 0) with the clock trees propagated. The build copies that file to
``build/views/views_input.sdc`` without its ``set_driving_cell`` line, because the model would
otherwise count the driver of the clock port into every arc. The ``.sdc`` views are written by
the timer after reading that copy, so the port delays already name the register that sits at the
mean clock arrival of that corner. That register differs between SS and FF, and apart from the
list of libraries in the header it is the only difference between the two files.

The kit has a single set of RC rules, so both SPEF files carry the same nominal extraction. The
extractor reduces a few nets in a different way with each corner's libraries, so the files are not
identical byte for byte, but every net has the same total capacitance in both.

Some points the top must allow for:

* The models keep no exception with ``-to`` or ``-through``. The reset pins therefore appear as
  plain combinational arcs to ``tone_tready``, ``est_valid`` and the AXI4-Lite ready outputs, and
  the top must bound those paths itself, as the block's SDC does.
* The SRAM has a typical Liberty view only, derated by 10% in both sessions. Model arcs that pass
  through an SRAM are estimates.
* There is no model of the scan shift mode.

Checks
------

``make views`` ends with ``views-check``, which reads every view back with tools other than the one
that wrote it and fails on any mismatch.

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
netlist: the same ports as the routed design, linked with the kit   pass, 75,698 instances
SDC of each corner: read on the netlist, every object found         pass
SPEF of each corner: parasitics on every driver of a loaded net     pass (209 drivers of
                                                                    unloaded nets have none)
SPEF at SS and FF: same nets, same total capacitance within 0.1%    pass, 78,609 nets
==================================================================  =========================

Each check was seen to fail on a planted fault, given through the ``VIEWS_CHECK_*`` variables of
``flow/views.mk``. The faults were a LEF without the ``est_valid`` pin, a LEF with that pin moved
by 1 um, an SS model without the ``est_last`` pin, SS and FF models swapped (all 95 outputs
reported as faster at SS), a GDS with a shape on M8, a netlist without the ``est_error`` port, an
SDC with a false path to a register that does not exist, a SPEF with one net's capacitance
doubled, and a SPEF without one loaded net. The setup-arc check failed first on the four AXI4-Lite
address bits below the word, which the design leaves unconnected, and now skips every input that
has no cell pin behind it.

Figures of the run
------------------

These come from the route database written at 00:37 UTC on 24 December 2026. The slack is the
worst over all path groups, with the SPEF of the same session.

======================================  ============  ============
figure                                  SS            FF
======================================  ============  ============
setup slack, writing session            6.36 ps       249.87 ps
hold slack, writing session             18.70 ps      3.82 ps
setup slack, read back on the netlist   27.73 ps      249.88 ps
hold slack, read back on the netlist    18.75 ps      6.95 ps
slowest clock-to-output (tone_tready)   542.3 ps      307.2 ps
model area                              21,853 um2    21,853 um2
======================================  ============  ============

The two timers do not rank the setup paths alike at SS. On the endpoint that both report
(``u_datapath.u_coeff.near_coef[6]``) they agree within 0.5 ps, but the writing session also finds
a CORDIC stage-1 path at 6.36 ps that the read-back does not list first. The models come from the
writing session.

Not checked here: the LEF's obstructions against the GDS, the model's arcs against flat timing of
a top, and the IR drop and DRC of the GDS, which belong to the block's sign-off.

Rebuilding
----------

``make views`` rebuilds whatever is older than the routed database or the scripts, and always runs
the checks. The sessions run one at a time with ``VIEWS_THREADS`` threads (4 by default).
``make clean-views`` removes ``build/views/``. A fault can be planted in a copy of a view and given
to the checks alone, for example::

    make views-check VIEWS_CHECK_LEF=build/views/faults/no_pin.lef
    make views-check VIEWS_CHECK_SPEF=build/views/faults/cut_%.spef

where ``%`` stands for the corner in the SPEF's name.
