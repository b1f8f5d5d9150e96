Release 1.6
===========

Release 1.6 closes the AXI4-Lite readies before a core reset acts. In releases 1.0 to 1.5 the slave
learned of the core reset through ``core_reset_q``, one ``clk_cfg`` register behind the core's
synchronized reset, and registered its readies again from it. The readies therefore stayed high on
the first two ``clk_cfg`` edges at which the core was in reset, and a host access taken there was
answered with SLVERR. The change is in ``eco/reset/rtl.patch`` (specification, section "Core reset
change (release 1.6)"). The one-lane macro gets it as an ECO on release 1.5's routed database
(``anianiau_cfo_lp_eco``), and the two-lane derivative is laid out again with it
(``anianiau_cfo_l2``).

The mend
--------

The core's reset synchronizer holds the assertion back two more ``clk_core`` stages and releases
as before, and the slave registers the second synchronizer stage on ``clk_cfg`` and gates the
port readies and its handshake terms with that register. The register takes the second stage and
not the first, because sign-off's reset crossing check allows a synchronizer's first stage to feed
nothing but its second. With the register one stage later, one held stage leaves a ``clk_cfg``
phase in which the readies are still high on the first edge of the reset, so the assertion is held
back two stages. The core now takes the reset on edge f+5 for a pin that falls just after edge f,
and the last access can be taken on f+3 or f+4.

Testbench
---------

``eco/reset/bench.patch`` applies to release 1.5's bench and to the derivative's. It adds the
``reset_entry`` cases, which run at the end of the ``reset_sweep`` run (and alone as
``+test=reset_entry``), since sign-off's design check allows 12 bench runs and release 1.5's bench
already has 12. For each ``clk_cfg`` phase and each delay of 0 to 7 cycles, a write of
``SHADOW_TSCALE[u]`` and a read of ``CTRL`` are raised that many cycles after ``rst_core_n`` falls,
with a reset of 8 cycles. A handshake on an edge at which the core is in reset fails. One taken
after the reset must be OKAY and the write must read back. One taken before it may be OKAY or
SLVERR. The check of the readies during a core reset now applies on every edge at which the core is
in reset (the fifth edge with the pin low through the second after it rises), where it applied
only after 8 edges of the pin. The other reset runs take the entry two edges later, and a write
whose halves straddle the readies' fall must get SLVERR, as the specification says of a split
write. With the mend both levels print::

    core reset entry after a clk_cfg edge, write and read answers by delay: EE EE EE EE oo oo oo oo
    core reset entry between clk_cfg edges, write and read answers by delay: EE EE EE oo oo oo oo oo

Upper case is an answer to a handshake before the reset, lower case one after it. Without the
mend (the copies made with ``eco/reset/rtl.patch`` moved away), the bench fails on both levels:

==============  ============  ==================================================================
level           bench items   runs that fail
==============  ============  ==================================================================
derivative      10 of 14      ``reset_entry``, ``reset_sweep``, ``core_reset``, ``refusals``
one lane        11 of 17      the same four, ``saturation`` and ``cancel_off``
==============  ============  ==================================================================

Each fails the check "AXI ready high while the core is in reset", and ``reset_entry`` also finds
accesses taken in reset (raised 4 and 5 cycles after the pin in one phase, 3 and 4 in the other).
That run was still a run of its own then. Sign-off's fault ``reset_readies_late`` plants the same
copies, and the bench catches it. ``make bench-random`` (the reset runs from three random start
states) passed on the ECO and on the derivative's new sources.

ECO on release 1.5
------------------

``flow/reset_edits.tcl`` wrote 39 edits on release 1.5's eco-stage database (eco DEF
``350c4f65...``, rebuilt byte for byte): ten new cells, four loads of the old reset moved to the
held one, and the loads of the three registered readies moved to their gates. The patch stage
first stopped in detailed placement, because the five cells that go beside the synchronizer
start on one place and the fill removed around each place (1 um by half a row) left too little
room. The stage takes ``ECO_ROOM`` now, 4 for this ECO and 1, as before, for ECO 1::

    reset patch: 0 cells removed, 10 cells added, 3 of them flops
    reset flop u_core_reset_sync.g_hold.stage3_n$_DFF_P_: leaf clknet_leaf_130_clk_core, off the chains, 0.0 um from u_core_reset_sync.stage2_n$_DFF_P_
    reset flop u_axil.core_reset_ahead_q$_DFF_P_: leaf clknet_leaf_7_clk_cfg, scan before u_axil.core_reset_q$_DFF_P_, 0.0 um away
    reset fill removed: 537 cells
    reset repair: 11 cells added in all
    reset hold: 0 delay cells on 15 new path ends
    reset changed: 19 nets routed again
    eco: unchanged, nothing to repair, the route stage's database and GDS are kept as they are

The first whole sign-off run of the ECO ran on copies made before the bench patch was merged,
since ``make signoff`` of the level did not remake them, and failed the bench. ``make signoff`` of
the ECO now builds its resynthesized netlist and copies. The next run passed every check but
``record``, which had no row yet, and the ``--record`` run passed (``SIGNOFF PASS``, 31 passed).

================================  ==============  ==============
figure                            release 1.5     ECO
================================  ==============  ==============
setup slack, SS                   +30.2 ps        +30.2 ps
hold slack, FF                    +10.05 ps       +10.05 ps
clock skew (sign-off)             25.5 ps         25.5 ps
power, workload (estimate)        22.80 mW        22.81 mW
IR drop (estimate)                0.47%           0.47%
scan flops                        15,743          15,744
cells added / moved / resized     (new layout)    11 / 0 / 0
mutants, all and control          30/30, 19/20    30/30, 19/20
================================  ==============  ==============

DRC of the changed wiring. The patch stage lists the 19 nets that it routes again, whose wiring
touches 15 of the die's 425 windows. The ECO's sign-off draw checked 8 of them. We drew seeds 1 to
25 as far as their windows (sign-off's DRC, stopped once the windows were written), and seeds 23
and 16 cover the other 7. Both ran whole and passed, and ``make check-drc-windows
DESIGN=anianiau_cfo_lp_eco`` reports ``15 windows hold the changed wiring, every one of them
checked``. Before the seeds it failed with 7 windows not checked.

Derivative
----------

The same ECO on release 1.1's database (level ``anianiau_cfo_l2_eco``, commit 52fb48a) placed 14
cells, moved none and kept setup at +21.4 ps and hold at +10.05 ps. Its whole sign-off run passed
30 checks and failed ``equiv``::

    ERROR equiv        5 of 6 items passed, 887 s
            error registers: 135 of 16382 registers' next states are undecided: u_cfo.u_datapath.g_lane[0].u_lane.pilot1_re[0], ...

The 135 registers are the lanes' pilot products and the coefficient and CORDIC products.
Synthesis of the changed RTL mapped the whole derivative anew (67,127 cells against release 1.1's
67,620, 415 fewer in the lanes), so the reference's multipliers no longer match the structure of
release 1.1's, which the ECO keeps, and the proof stops at its conflict limit. A run of ``equiv``
with ``patience = 3`` gave the same 135 undecided registers after 1,897 s, with the same conflict
limit. On release 1.5 the resynthesized multipliers matched, and the ECO's ``equiv`` passed.

The derivative was therefore laid out again from the changed sources. The first run sized its own
outline from the new netlist (250.696 x 167.13 um), so its LEF differed from release 1.1's in the
size and every pin. The floorplan now takes release 1.1's die height for the derivative, as it takes
release 1.0's for release 1.5, and the LEF equals release 1.1's byte for byte.

=====================  ===============  ===============  ===============
figure                 release 1.1      own outline      1.1's outline
=====================  ===============  ===============  ===============
die (um)               251.10 x 167.40  250.70 x 167.13  251.10 x 167.40
setup slack, SS (eco)  +21.5 ps         +15.67 ps        +29.34 ps
hold slack, FF (eco)   +10.0 ps         +9.79 ps         +10.05 ps
LEF                    -                differs          equal
=====================  ===============  ===============  ===============

The whole sign-off run of the new layout, with ``--record``, passed (``SIGNOFF PASS``, 30 passed,
``equiv`` among them in 206 s), and so did its own checks::

    scan check: 16 chains, 16376 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    check-clocks: every figure within its limit in func_SS func_FF shift_SS shift_FF
    vt check: SLVT at most 25% of the cells
    workload cycles: pass, 16 PPDUs, worst turnaround 16 of 32, worst deadline 6248 of 13440 cycles
    check-lef: build/anianiau_cfo_l2/views/anianiau_cfo_l2.lef equals views/anianiau_cfo_l2.lef byte for byte

================================  ==============  ==============
figure                            release 1.1     release 1.6
================================  ==============  ==============
setup slack, SS                   +21.5 ps        +29.3 ps
hold slack, FF                    +10.0 ps        +9.92 ps
synthesized cells                 67,612          67,119
cell area                         11,853 um2      11,956 um2
wire length                       507,305 um      504,815 um
power, workload (estimate)        52.00 mW        52.24 mW
mutants, all and control          30/30, 20/20    30/30, 20/20
================================  ==============  ==============

Release builds
--------------

Release 1.6 is commit ea0767e. We cloned it into a new folder, with ``build/`` linked to a new,
empty folder, and ran ``make signoff DESIGN=anianiau_cfo_lp_eco``. It built release 1.5 from
nothing on the way (eco DEF ``350c4f65...``, as released), then the ECO's copies, synthesis, patch
stage and eco stage, the views, the whole sign-off run and the own checks, with the two DRC seeds
of ``check-drc-windows``, and exited 0 in 46.8 minutes, with CI and a rebuild of the older releases
beside it::

    SIGNOFF PASS anianiau_cfo_lp_eco: 32 passed; not applicable: antenna, levels
    scan check: 16 chains, 15744 flops, order and shift match, 100 spare flops left out, 8 fakeram_256x128 clock pins still
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    check-clocks: every figure within its limit in func_SS func_FF shift_SS shift_FF, 100 tie-held clock pins, exactly the spare flops of the map
    vt check: SLVT at most 25% of the cells
    workload cycles: pass, 16 PPDUs, worst turnaround 23 of 32, worst deadline 12415 of 13440 cycles
    macro gate check: every one of the 8 macro clock pins is driven through a buffer from a gate of its own on an ungated branch
    check-lef: build/anianiau_cfo_lp_eco/views/anianiau_cfo.lef equals views/anianiau_cfo_eco2/anianiau_cfo.lef byte for byte
    spare map: 689 spares of 8 kinds on 42 islands, every standard cell within 18.0 um of each kind
    drc windows: 15 windows hold the changed wiring, every one of them checked

On the same build ``signoff run signoff/anianiau_cfo_lp_eco.toml --release`` gave ``SIGNOFF
PASS``, 32 passed, not applicable: antenna, levels, with ``release`` true and ``not_run`` empty.
``signoff/pending`` and ``tb/pending`` do not exist. The clone's synthesized netlist, eco DEF and
GDS are the working build's byte for byte (``86cd8555...``, ``b0f63eb0...``, ``ab8668fa...``), so
the working build's figures above are the release build's. The worst deadline with random
``est_ready`` on the netlist is 12,415 cycles, against 12,404 for release 1.5. We did not trace the
11 cycles. The bench's own workload run gives 12,352 on both, and the bound is 13,440.

In the same clone, ``make signoff DESIGN=anianiau_cfo_l2`` built the derivative's copies,
synthesis, every layout stage, the views, the whole sign-off run and the own checks, and exited 0
in 41.7 minutes, some minutes of which were a pause that kept its sign-off run from
overlapping the one-lane macro's release run::

    SIGNOFF PASS anianiau_cfo_l2: 31 passed; not applicable: frozen, antenna, levels
    scan check: 16 chains, 16376 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    check-clocks: every figure within its limit in func_SS func_FF shift_SS shift_FF
    vt check: SLVT at most 25% of the cells
    workload cycles: pass, 16 PPDUs, worst turnaround 16 of 32, worst deadline 6248 of 13440 cycles
    check-lef: build/anianiau_cfo_l2/views/anianiau_cfo_l2.lef equals views/anianiau_cfo_l2.lef byte for byte

On the same build ``signoff run signoff/anianiau_cfo_l2.toml --release`` gave ``SIGNOFF PASS``, 31
passed, not applicable: frozen, antenna, levels, with ``release`` true and ``not_run`` empty. Its
synthesized netlist, eco DEF and GDS are the working
build's byte for byte (``70684bcb...``, ``a8a47a1b...``, ``0465db53...``), and both levels' LEF,
Liberty and SDC views equal the committed ones. The checksums are in the hand-off notes, section
"Views of release 1.6".

CI, ``.ci/run`` from a fresh clone of commit ea0767e with an empty ``HOME``, passed in 22.4
minutes beside the release build and the older releases' rebuild.

In the working build, with the scripts of this commit, ``make eco DESIGN=anianiau_cfo_eco2`` rebuilt
releases 1.0, 1.2, 1.3 and 1.4 from the stages whose inputs had changed (all of them, for the
settings), and their synthesized netlists, eco DEFs and GDS came out as released (``7b375c23...``,
``ebe83d86...``, ``8e64c09b...``; ``c4bb72aa...``, ``30b9f952...``, ``05d96913...``;
``55212625...``, ``c47546c8...``; ``691cb8c6...``, ``f482608d...``, ``9b2db22e...``), as did
release 1.5 (``350c4f65...``).

Not run or open
---------------

* DRC of the whole die: the derivative's masks are all new, and its release run checked a draw of
  85 windows.
* Equivalence in shift mode and netlist simulation with timing were not run.
* Release 1.1 is no longer built from this checkout; it builds at its commit 3b210b5. The views of
  releases 1.0 to 1.5 were not built again (their layouts were, below).
