Release 1.1
===========

Release 1.1 is commit 3b210b5. It holds release 1.0 as released and adds the two-lane derivative
``anianiau_cfo_l2``. We cloned the commit into a new folder, with ``build/`` linked to a new, empty
folder, and ran ``make signoff DESIGN=anianiau_cfo_l2``. It built the derivative from synthesis
through the eco stage to GDS, then its hand-off views, the whole sign-off run and the own checks,
and exited 0. On the same build we then ran ``signoff run signoff/anianiau_cfo_l2.toml
--release``, which runs every check and allows nothing open. ``signoff/pending`` and
``tb/pending`` do not exist, and the release run's own report (``report.json``) gives
``"release": true`` and an empty ``not_run`` list. The machine has 15 cores and 47 GB. The flow runs at its pinned 8
threads, the views at 4, and sign-off with its default job count. Four DRC draws of two cores each
(``drc_draws.rst``) ran beside both runs the whole time, so the times below are those of a loaded
machine.

Verdicts
--------

========================================================  ======================================================================
run                                                       verdict
========================================================  ======================================================================
``make signoff DESIGN=anianiau_cfo_l2``, sign-off run     ``SIGNOFF PASS``, 31 passed, not applicable: frozen, antenna, levels
``make signoff``, views                                   ``views: ok``, with the reference arrivals
``make signoff``, own checks                              all pass (lines below)
``signoff run ... --release``                             ``SIGNOFF PASS``, 31 passed, not applicable: frozen, antenna, levels
========================================================  ======================================================================

The three checks that do not apply: nothing is frozen (no ECO configuration), the kit has no
antenna rules, and the design is one flat level with no hardened block. The derivative lists two
faults of its own (``one_lane_results`` and ``lane_pairs_swapped``), and both were caught.

Check lines of the ``make signoff`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        13 of 13 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  crossings    4 of 4 items passed, 203 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  macros       7 of 7 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  gatesim      18 of 18 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 947 s
    PASS  constrained  19 of 19 items passed, 948 s
    PASS  clocks       16 of 16 items passed, 948 s
    PASS  sdc          21 of 21 items passed, 949 s
    PASS  rtl          7 of 7 items passed, 966 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1082 s
    PASS  power        4 of 4 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 85 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_l2: 31 passed; not applicable: frozen, antenna, levels

Check lines of the ``--release`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  bench        13 of 13 items passed, 114 s
    PASS  macros       7 of 7 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    4 of 4 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  corners      11 of 11 items passed, 390 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  gatesim      18 of 18 items passed, 870 s
    PASS  routing      6 of 6 items passed, 973 s
    PASS  power        4 of 4 items passed, 974 s
    PASS  exceptions   3 of 3 items passed, 1000 s
    PASS  constrained  19 of 19 items passed, 1000 s
    PASS  clocks       16 of 16 items passed, 1001 s
    PASS  sdc          21 of 21 items passed, 1001 s
    PASS  rtl          7 of 7 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1127 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 82 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anianiau_cfo_l2: 31 passed; not applicable: frozen, antenna, levels

The own checks of ``make signoff``::

    scan check: 16 chains, 16375 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    func   SS  clk_core insertion delay (16228 sinks)           316.4     350.0  ok
    func   FF  clk_core insertion delay (16228 sinks)           207.9     350.0  ok
    vt check: SLVT at most 25% of the cells
    die 251.100 x 167.400 um, width/height 1.5000, width -0.000 um from 1.5 times the height (site 0.054 um)  ok
    floorplan: 67620 instances, 21732 um2 over a core of 40245 um2, starting utilization 54.00% (target 54%, within 1 point)  ok
    workload cycles: pass, 16 PPDUs, worst turnaround 16 of 32, worst deadline 6267 of 13440 cycles

Latency on the routed netlist
-----------------------------

``make netlist-workload`` (part of the own checks) runs the top-level bench's sustained workload
on the routed netlist of this build, with zero delay. The first 15 PPDUs keep ``est_ready`` high
and the 16th draws it at random, as the workload does:

=========================  ===========================  ============================
figure                     ``est_ready`` held high      ``est_ready`` random
=========================  ===========================  ============================
loop turnaround, worst     16 of 32 cycles              15 of 32 cycles (passes 1, 2)
deadline, worst            6,208 of 13,440 cycles       6,267 of 13,440 cycles
margin                     7,232 cycles (54%)           7,173 cycles (53%)
=========================  ===========================  ============================

On the RTL the sign-off bench gives the same 16 and 6,208 cycles.

Worst paths
-----------

Worst setup, SS, functional mode, +21.5 ps (``timing/func/SS/setup.rpt``)::

    Startpoint: u_cfo.u_datapath.g_lane[0].u_lane.stripped_group[0]$_DFF_P_
    Endpoint: u_cfo.u_datapath.g_lane[0].u_lane.pilot1_im[14]$_DFF_P_
       0.2947 ^ u_cfo.u_datapath.g_lane[0].u_lane.stripped_group[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.3617 ^ u_cfo.u_datapath.g_lane[0].u_lane.stripped_group[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       0.5592 ^ u_cfo.u_datapath.g_lane[0].u_lane._19029_/CON (FAx1_ASAP7_75t_L)
       0.8281 v u_cfo.u_datapath.g_lane[0].u_lane._23051_/Y (AO21x2_ASAP7_75t_L)
       1.0913 v u_cfo.u_datapath.g_lane[0].u_lane.pilot1_im[14]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
       1.1321 ^ u_cfo.u_datapath.g_lane[0].u_lane.pilot1_im[14]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       0.0215   slack (MET)

The path is the lane's pilot product: the stripped antenna group selects the operands of a
multiply and sum that ends in the pilot register, 24 cells and 797 ps of data path within one
cycle. Both registers sit on gated leaves, and the launching leaf arrives 56 ps after the
capturing one, of which 27 ps come back as common-path credit. It is the same path as the worst of
the first pass, in the same lane.

Worst hold, FF, functional mode, +10.0 ps (``timing/func/FF/hold.rpt``)::

    Startpoint: u_cfo.u_datapath.u_estimates.g_user[1].work_cfo[3]$_DFF_P_
    Endpoint: u_cfo.u_datapath.u_estimates.g_user[1].send_cfo[3]$_DFF_P_
       0.1673 ^ u_cfo.u_datapath.u_estimates.g_user[1].work_cfo[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.2002 ^ u_cfo.u_datapath.u_estimates.g_user[1].work_cfo[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.2100 v u_cfo.u_datapath.u_estimates.g_user[1].send_cfo[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       0.2018 ^ u_cfo.u_datapath.u_estimates.g_user[1].send_cfo[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0080    0.2098   clock uncertainty
      -0.0141    0.1957   clock reconvergence pessimism
       0.0100   slack (MET)

The load of a user's output set copies the working CFO through one inverter. The two registers
sit behind different clock gates, and the output set's leaf arrives 34.5 ps after the working
set's. With 14.1 ps of common-path credit, the 42.7 ps of data path meets hold by 10.0 ps over the
8 ps of uncertainty, which is just the 10 ps hold margin of the flow's repair.

Wall time of each stage
-----------------------

From the time stamps of the build's files and logs. In the ``--release`` run the longest checks
were ``ir`` (1,161 s from the start of the run), ``drc`` (1,127 s), ``mutants`` (1,092 s) and
``rtl`` (1,078 s), which run side by side.

==========================  ============  ==================================================
stage                       wall time     output
==========================  ============  ==================================================
synthesis and cell count    9 s           67,612 cells, the first pass's netlist
floorplan                   4 s           M5 offset 1.788 um
global placement            12 s
placement                   6 s
clock trees                 29 s
routing                     25 s          0 router violations
eco                         81 s          two OpenROAD extractions and the eco check
hand-off views              167 s         ``views: ok``, reference arrivals
sign-off run                about 23 min  ``SIGNOFF PASS``
own checks                  about 3 min   all pass
whole ``make signoff``      31 min
``--release`` run           21 min        ``SIGNOFF PASS``
==========================  ============  ==================================================

Same database as before
-----------------------

The clone's synthesized netlist (``d2580c4a...``), eco DEF (``30261664...``) and GDS
(``31a902bf...``) are byte for byte those of the working build whose whole sign-off with
``--record`` wrote the derivative's rows of ``runs/signoff.csv``, and the five committed views
equal the rebuilt ones, as the ``rebuilt`` check shows. ``doc/handoff.rst`` gives the full
checksums and sizes.

Release 1.0 after this release
------------------------------

The flow changes of this release touch shared scripts (the flow settings, the floorplan, power
grid and clock-tree scripts, the floorplan check and the views' make file), each guarded or shown
to leave release 1.0 alone. In the same fresh clone of 3b210b5 we then ran ``make signoff`` for
release 1.0, from an empty build folder of its own. It exited 0 in 33 minutes:

* its synthesized netlist, eco DEF and GDS are those of release 1.0 byte for byte
  (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``), and so are all five of its views
  against the committed ones (compared with ``cmp``);
* ``SIGNOFF PASS anianiau_cfo: 31 passed; not applicable: frozen, antenna, levels``, with
  ``record`` passing 17 of 17 figures against release 1.0's rows (setup +39.4 ps, hold +10.0 ps,
  49.37 mW, wire 360,906 um);
* the own checks all pass with release 1.0's figures (clock insertion 334.9 ps at SS, SLVT
  8.20%, utilization 54.01%, turnaround 23 of 32 cycles, deadline 12,352 cycles with
  ``est_ready`` high and 12,405 with it random, as in ``workload_cycles.rst``);
* the views' new arrival step gives the arrivals of the hand-off notes (``clk_cfg`` 273.76 and
  172.33 ps, ``clk_core`` 278.23 and 170.52 ps).

Not run
-------

The register-clone report and the hold-cell report were not run again on this build (they are
the first pass's, ``register_clones.rst`` and ``derivative_first_pass.rst``). Equivalence in shift
mode and netlist simulation with timing were not run, as for release 1.0. DRC beyond sign-off's
default draw is in ``drc_draws.rst``.
