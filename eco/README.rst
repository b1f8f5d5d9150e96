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
