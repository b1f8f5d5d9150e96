Whole sign-off runs of the routed one-lane design
=================================================

We ran ``signoff run signoff/anianiau_cfo.toml`` whole, in both modes (``func`` and ``shift``) at
SS, TT and FF, on the routed and filled database of 00:37 UTC (flow files of commit 29c313b, RTL
unchanged since commit 64516ad apart from the lane count of a33251d). The first run failed four
checks; after the configuration was corrected the second run, at commit c03b9fa, gave
``SIGNOFF PASS``. The SRAM has a typical timing view only, so every figure on a path through an
SRAM, the power and the IR drop are estimates.

First run: four failures
------------------------

::

    FAIL  structure    5 of 6 items passed, 75 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    FAIL  crossings    3 of 4 items passed, 184 s
            fail unlisted/func: 87 crossings with no [[crossing]] entry: ...
            u_axil.request (clk_cfg) to u_table.request_seen_q (clk_core) ...
    ERROR ir           1 of 2 items passed, 822 s
            error drop/VDD: power.sources: ['M7', 5.248, 162.0] lies on no wire of VDD
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for anianiau_cfo

* The address bits 1 and 0 of AXI4-Lite are read by nothing, because every register is 32 bits
  wide and word aligned (the interface says so). They are now listed under ``[[allow]]`` with that
  reason.
* The crossings were the planned synchronous hand-over between the AXI4-Lite slave and the core.
  ``clk_cfg`` is ``clk_core`` divided by two from the same source, and the SDC times the two
  together, so the configuration now declares them related and leaves those paths to timing
  (the ``slack`` check, which passed).
* The IR feed points were generated for the die before it became exactly 3:2; the top row lay
  above the end of the M7 straps. The generator now keeps to the rows where every strap runs
  (154 points a rail, 21.6 um pitch).
* The record had no earlier figures; the second run was made with ``--record``.

A rerun of structure, crossings, power and ir alone passed before the second whole run.

Second run: SIGNOFF PASS
------------------------

::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  drc          3 of 3 items passed, 689 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 47442 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 331 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
            and no device was extracted
    PASS  ir           2 of 2 items passed, 715 s
    PASS  rtl          7 of 7 items passed, 698 s
            note: not a full proof: 286 of 48378 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 753 s
            note: survivor 93 (control): rtl/cfo_lane.sv:362: 'rst || seq_abort' stuck at 0
    SIGNOFF PASS anianiau_cfo: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

==========================================  ================  ====================
figure                                      measured          target
==========================================  ================  ====================
setup slack, worst (func, SS)               +36.9 ps          0 at 893 ps
setup slack, shift mode (SS)                +149.8 ps         0 at 10 ns
hold slack, worst (FF, both modes)          +8.4 ps           0
clock insertion delay (SS)                  282 ps            350 ps
clock skew                                  31 ps             80 ps
port registers from the mean                10 ps             30 ps
clock slew at the registers (TT)            29.4 ps           60 ps
IR drop, worst rail                         0.62% (4.3 mV)    2%
power, typical corner                       49.5 mW           none
router violations, DRC markers judged       0, 0              0
synthesized cells                           56,915            150,000 (1.5 x lock)
die                                         243.81 x 162.54   3:2
utilization, routed                         58.7%             54% at the start
estimate latency (bench, RTL and netlists)  12,352 cycles     13,440
loop turnaround                             23 cycles         32
==========================================  ================  ====================

The power is at sign-off's default corner for power (the typical one), from the workload run of
the bench on the final netlist; 37.2 mW of it is the eight SRAMs at the specification's 1.5 mW
each plus their Liberty figures.

What was not checked
--------------------

* DRC ran on 85 of 425 windows of the die, as the command does for a die of this size. The other
  windows were not checked.
* The ``rtl`` check left 286 compare points in the lane's conjugate product to 20,000 random
  cycles instead of a proof.
* Equivalence and ``rtl`` compare the functional mode only; the shift mode rests on the project's
  scan shift simulation (``own_checks.rst``).
* The one surviving control mutant (lane pipeline valid not cleared on abort) reaches only
  registers that the next pass start clears; the bench README gives the reasoning. No test kills
  it.
