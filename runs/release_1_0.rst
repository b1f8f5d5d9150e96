Release 1.0
===========

Release 1.0 is commit af798a9. We cloned it into a new folder, with ``build/`` linked to a new,
empty folder, and ran ``make signoff``. It built the design from synthesis through the eco stage
to GDS, then the hand-off views, the whole sign-off run and the own checks, and exited 0. On the
same build we then ran ``signoff run signoff/anianiau_cfo.toml --release``, which runs every check
and allows nothing open, and a recording run (``--record``) that wrote ``runs/signoff.csv`` again.
That file came out the same as the committed one, figure for figure, so it stays as it is.
``signoff/pending`` and ``tb/pending`` do not exist, so nothing was open. The machine has 15 cores
and 47 GB. The flow runs at its pinned 8 threads, the views at 4, and sign-off with its default
job count.

Verdicts
--------

=============================================  ==============================================
run                                            verdict
=============================================  ==============================================
``make signoff``, sign-off run                 ``SIGNOFF PASS anianiau_cfo: 30 passed; not
                                               applicable: frozen, antenna, levels, faults``
``make signoff``, views                        ``views: ok``
``make signoff``, own checks                   all pass (lines below)
``signoff run ... --release``                  ``SIGNOFF PASS anianiau_cfo: 30 passed; not
                                               applicable: frozen, antenna, levels, faults``
``signoff run ... --record``                   ``SIGNOFF PASS anianiau_cfo: 29 passed; not
                                               applicable: frozen, antenna, levels, faults,
                                               record``
=============================================  ==============================================

The four checks that do not apply: nothing is frozen (no ECO configuration), the kit has no
antenna rules, the design is one flat level with no hardened block, and no project fault is
listed. The release run's own report (``report.json``) gives ``"release": true`` and an empty
``not_run`` list.

Wall time of each stage
-----------------------

The times come from a time stamp on every line that ``make signoff`` printed.

==========================  ============  ==================================================
stage                       wall time     output
==========================  ============  ==================================================
synthesis and cell count    9 s           56,915 cells
floorplan                   1 s
global placement            8 s
placement                   4 s
clock trees                 19 s
routing                     14 s          0 router violations
eco                         65 s          two OpenROAD extractions and the eco check
hand-off views              106 s         ``views: ok``
sign-off run                12 min 50 s   ``SIGNOFF PASS``
own checks                  2 min 3 s     all pass
whole ``make signoff``      18 min 48 s   peak memory 10.9 GB
``--release`` run           12 min 44 s   ``SIGNOFF PASS``
``--record`` run            11 min 15 s   ``SIGNOFF PASS``, 15 figures written
==========================  ============  ==================================================

In the ``--release`` run the longest checks were ``ir`` (752 s from the start of the run),
``rtl`` (716 s), ``mutants`` (701 s), ``power`` (652 s) and ``drc`` (647 s), which run side by
side.

Same database as before
-----------------------

The build is byte for byte the working build of the flow of commit 9566f08, which the closure
sign-off ``whole3`` judged (``closure_signoff.rst``). The SHA-256 of the synthesized netlist
(``7b375c23...``), the eco DEF (``ebe83d86...``) and the GDS (``8e64c09b...``) are equal in both
builds, and so are the netlist and the SPEF of the views apart from the SPEF's date line. The five
committed views equal the rebuilt ones, as the ``rebuilt`` check shows. ``doc/handoff.rst`` gives
the full checksums and sizes.

Report excerpts
---------------

From the ``--release`` run::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 180 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 509 s
    PASS  drc          3 of 3 items passed, 647 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 47320 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 701 s
            note: survivor 93 (control): rtl/cfo_lane.sv:362: 'rst || seq_abort' stuck at 0, in the logic of u_datapath.g_lane[0].u_lane.stripped_valid
    PASS  rtl          7 of 7 items passed, 716 s
            note: not a full proof: 283 of 48378 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 752 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Items of the same run:

======================  ===========================================================================
item                    result
======================  ===========================================================================
setup, func SS          +39.4 ps, ``u_cordic.g_stage[5].vector[41]`` to ``g_stage[6].vector[34]``
setup, func TT / FF     +185.1 ps / +251.5 ps
setup, shift SS         +197.6 ps (``rst_core_n`` to ``est_valid``, the bounded reset path)
hold, func FF           +10.0 ps, ``g_user[29].work_cfo[9]`` to ``g_user[29].cancel_cfo[9]``
hold, func SS / TT      +27.6 ps / +16.0 ps
clock arrival, mean     290.4 ps (``clk_core``, SS), skew 36.0 ps
port registers          18.9 ps from the mean (``clk_core``, SS), limit 44.65 ps
clock pin slew, TT      29.8 ps, limit 60 ps, 0 of 15,729 pins over
static IR drop          VDD 0.58%, VSS 0.62% (4.31 mV), limit 2%, an estimate
power, workload, TT     49.43 mW, of it 37.16 mW in the SRAMs, an estimate
DRC                     0 markers outside the stock rules in 85 windows, 47,320 in stock rules
mutants                 30 of 30 and 19 of 20 caught
coverage                1,028 of 1,028 lines, 373 of 373 branches
gate-level simulation   9 runs on the synthesized and the final netlist, each from seeds 1 to 3
                        and all ones
======================  ===========================================================================

From the own checks of ``make signoff``::

    scan check: 16 chains, 15725 flops, order and shift match
    four-state check: no unknown control output after reset, bresp and rresp known while valid
    vt check: SLVT at most 25% of the cells
    die 243.810 x 162.540 um, width/height 1.5000, width +0.000 um from 1.5 times the height (site 0.054 um)  ok
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01% (target 54%, within 1 point)  ok
    workload cycles: pass, 15 PPDUs, worst turnaround 23 of 32, worst deadline 12407 of 13440 cycles

The clock check gave ``clk_core`` at 334.9 ps latest (derated, SS) against 350 ps, and a skew of
42.6 ps (SS) and 33.0 ps (FF) against 80 ps. The cycle table of the workload
(``build/checks/workload_cycles.txt``) is the same file as the one in ``workload_cycles.rst``, and
``make clone-report`` on this build wrote the same reports as those behind
``register_clones.rst``.

Not run or open
---------------

* The DRC deck ran on the default draw of 85 windows. Four further draws on this database were
  run before and four more on this build after it (``drc_draws.rst``). All passed, and 214 of the
  425 windows, 134 of them mostly over the SRAMs, were never checked.
* The SRAM has a typical-only timing view, so SRAM paths, power and IR drop are estimates.
* The ``rtl`` check proved 48,095 of 48,378 compare points (15,446 of 15,729 register next
  states) against the RTL. The other 283, of which the note names bits of the lane's conjugate
  product ``conj_im`` first, rest on 64 random runs of 20,000 cycles with no difference.
* One control mutant survives in sign-off's draw, as in ``README.md``.
* The release was built on this machine only.

After the two-lane derivative
-----------------------------

The derivative's commits change the build scripts, the testbench, the case set (case 20,
``saturate_order``) and the sign-off configuration (two faults of the accumulation order). After
them, ``make eco`` rebuilt release 1.0's synthesized netlist, eco DEF and GDS with the same
SHA-256 (``7b375c23...``, ``ebe83d86...``, ``8e64c09b...``), and a whole ``signoff run
signoff/anianiau_cfo.toml`` on that build at commit 1b50b6a, with the final bench, took 20 minutes::

    SIGNOFF PASS anianiau_cfo: 31 passed; not applicable: frozen, antenna, levels

The figures are those of the release run (setup +39.43 ps, hold +10.03 ps, 49.4 mW, IR drop
0.62%, skew 36.0 ps). The ``faults`` check now applies and passes, and the bench's extra tests
catch every mutant of the general draw (30 of 30; control 19 of 20, the lane survivor above).
No ``--release`` run was made after these commits.
