ECO 1
=====

ECO 1 adds the saturation counter to release 1.0 (the specification's section "ECO 1: saturation
counter (release 1.2)"). Release 1.0's RTL, model and testbench stay as released. This folder
holds the changes to them as patches, which ``make eco-sources DESIGN=anianiau_cfo_eco1`` applies
in this order to copies under ``build/anianiau_cfo_eco1/src``:

``rtl.patch``
    The flag in ``cfo_accum``, the count beside the failure counters in ``cfo_table``, the new ID
    and the decode of word 13, and the ports between them.

``model.patch``
    The reference model's count, and the case generator's ``--eco`` set.

``bench.patch``
    The testbench's checks of the count and the ID, and its ``saturation`` run.

``cases/`` holds the ECO's own cases (its README says how they are generated), and ``eco.mk`` the
make rules of the copies and of the ECO's patch stage on release 1.0's database.

ECO 2
=====

ECO 2 adds ``CANCEL_OFF`` (``CTRL[1]``) on release 1.3 (the specification's section "ECO 2:
cancellation off (release 1.4)"). Its patches are kept in ``eco2/`` and change ECO 1's patched
copies, so ``make eco-sources DESIGN=anianiau_cfo_eco2`` copies the sources under
``build/anianiau_cfo_eco2/src``, applies ECO 1's three patches in the order above, and then ECO
2's in this order:

``eco2/rtl.patch``
    The bit ``cancel_off_q`` beside ``map_valid_q`` in ``cfo_table`` and its read back, the new
    ID, the port through ``cfo_datapath``, and the swap term of the canceller clear in
    ``cfo_estimates``.

``eco2/model.patch``
    The reference model's bit and its timing at the swaps, the case header's ``CTRL`` write, and
    the case generator's ``--cancel-off``, ``--eco2`` and ``--cost``.

``eco2/bench.patch``
    The testbench's runs of the bit. ``eco.mk`` applies each patch of ``eco2/`` that exists, so
    the copies build without it.

The rest of ``eco2/`` serves the testbench and the layout. ``swap_cases.py`` writes the bench's
expected estimates for each value of the bit at the two swaps into ``swaps/``, ``swap_probe.sv``
is the probe that ``make eco2-faults`` binds to confirm where each ``CTRL`` write meets a swap,
and ``faults/`` holds two faulty copies of ``rtl.patch`` (the bit ignored, and taken one cycle
late) that the testbench must fail on. ``change.txt`` is the netlist change in metal: each gate
wired from a spare cell of release 1.3, and each existing pin that it cuts over. ``flow/eco2.mk``
maps it onto the spares, proves it against the resynthesized ECO 2 netlist and runs the metal
stage with it.

Release 1.5
===========

Release 1.5 adds clock gates to release 1.4's function (the specification's section "Power
(release 1.5)"). ``make eco-sources DESIGN=anianiau_cfo_lp`` applies ECO 1's and ECO 2's patches
as above and then ``lp/rtl.patch``, which adds the SRAM wrappers' macro and capture gates and the
gates of the idle register groups. ``lp/faults/gate_late.patch`` is a copy of it whose macro
gates open one cycle late, which the testbench must fail on. ``lp/faults/settings_reset_missed.patch``
is another copy whose table settings gate lacks its ``rst`` term, so ``shadow_count_q``,
``shadow_cfo_scale_q``, ``map_valid_q`` and ``cancel_off_q`` keep their power-up value through
the reset, and the equivalence of release 1.5 with release 1.4 (``make power-equivalence-fault
DESIGN=anianiau_cfo_lp``) must find it.

Core reset change (release 1.6)
===============================

The core reset change holds the core reset's assertion back two ``clk_core`` cycles and closes
the AXI4-Lite readies before the reset acts (the specification's section "Core reset change
(release 1.6)"). It is an ECO on release 1.5 (``anianiau_cfo_lp_eco``), and the two-lane
derivative (``anianiau_cfo_l2``) is laid out again with it. Its patches in ``reset/`` come after
release 1.5's for the ECO and straight on the sources for the derivative:

``reset/rtl.patch``
    The held stages and ``reset_ahead`` output of ``cfo_reset_sync``, the ``clk_cfg`` register
    ``core_reset_ahead_q`` in ``cfo_axil`` and the readies and handshakes gated with it.

``reset/bench.patch``
    The testbench's ``reset_entry`` run, its check of the readies on every edge at which the core
    is in reset, and the reset-entry figures of the other reset runs moved by the two cycles.

``flow/reset_eco.mk`` holds the make rules of the ECO's patch stage on release 1.5's database.
