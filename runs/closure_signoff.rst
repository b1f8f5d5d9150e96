Closure sign-off on the eco stage
=================================

The closure round brought five changes into the flow at once: the SRAM control copies held in
their own channels (``register_clones.rst``), the scan chains stitched again in clock-tree order
(``hold_cells.rst``), the eco stage with timing that agrees with sign-off (``eco_stage.rst``,
``flow_correlation.rst``), the IR feed points as a generated file (``power_sources.rst``) and
the lane's unit testbench. Each had passed the sign-off checks that it touches on its own
database, but none had seen the whole sign-off together with the others. We merged them, built the
design from synthesis to the eco stage and ran the whole sign-off three times, each on the
database of the fixes that the run before it called for.

Three runs
----------

``whole1`` ran on the database of commit 404cfef and failed two checks::

    FAIL  drc          3 of 4 items passed, 1116 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (132.96, 25.25) in anianiau_cfo; stock blocks have none
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 10389, recorded as 10846 (within 217)
            fail wire_length_um: 3.6205e+05, recorded as 3.52e+05 (within 7.04e+03)

The record check compares a run with the figures of the last recorded one, and the cell area and
wire length had moved by design: the scan chains in clock-tree order took out 8,000 hold cells and
added 29% of scan wire. The later runs record their figures anew.

The own checks on the same database failed the scan shift::

    SCAN FAIL: chain 4 scan_out is 1 after 1038 shifts, expected 0
    SCAN FAIL: 2108 mismatches

and the floorplan and scan check at the tree and route stages::

    FAIL chain 4 does not end on scan_out[4]
    FAIL chain 5 does not end on scan_out[5]

``whole2`` ran on the database of commit 299df81 with ``--record`` and passed (28 checks). The
hold-cell classes on it showed the register-to-register class grown to 4,924 cells, so ``whole3``
ran on the database of commit 0e85454, with ``--record`` again, and passed::

    PASS  drc          3 of 3 items passed, 1301 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 822 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  mutants      2 of 2 items passed
            note: survivor 93 (control): rtl/cfo_lane.sv:362: 'rst || seq_abort' stuck at 0
    SIGNOFF PASS anianiau_cfo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make -k own-checks``) and the views (``make views``) passed on the ``whole3``
database as well.

Causes and fixes
----------------

**DRC marker.** The marker lies on the B pin of an OR2x2 in the CORDIC. The router had used that
M1 pin as a jumper: it dropped two V1 vias on it, 36 nm apart, and joined them with an M1 wire of
18 nm width that covers a V0 of the cell, where the merged M1 no longer has the V0's width::

    - u_datapath.u_cordic._00026_ ( ... ( u_datapath.u_cordic._08154_ B ) ...
      NEW M1 ( 132957 25245 ) ( * 25263 )
      NEW M1 ( 132957 25227 ) ( * 25245 )
      NEW M1 ( 132957 25263 ) VIA12
      NEW M1 ( 132957 25227 ) VIA12

The router's own checker has no V0 rule, so only the kit's deck sees it. Of the 23,836 M1 wires in
that database, any one that runs over a V0 can break the rule, and only 85 of the 425 windows had
been checked. We now route signals from M2 up (commit 299df81), so M1 carries the cells and the
router's pin access alone. The next database had no M1 wire, routed with no violation and
gained 1 ps of setup slack (its global route overflow was not measured). The window that held
the marker passed in ``whole2`` and ``whole3``, and four further draws passed (``drc_draws.rst``).

**Scan chains 4 and 5.** When the tree stage stitches a chain again, it cuts the path to
``scan_out`` where it leaves the functional loads of the old last flop, walking back through
repeaters. On this placement the repair before the tree had fed ``scan_out[4]`` through an
inverter from a net that the functional logic had already inverted once, so the walk passed one
inverter, cut there, and left chain 4 with an odd number of inversions. Chain 5 had the same
shape. The cut now keeps an even number of inverters before the port (commit 08e0fec). After it
both checks passed::

    scan check: 16 chains, 15725 flops, order and shift match
    floorplan check passed

**Hold cells.** The layout tool's hold repair pads every end near the margin, not only the ends
under it. On the ``whole2`` database that left 4,924 register-to-register hold cells. The
clock-tree and route stages now pad only the ends under the margin, as the eco stage already did,
and the eco stage keeps 6 ps of hold (commit 0e85454). The details are in ``hold_cells.rst``.

Figures
-------

Sign-off's figures, worst over both modes and SS, TT and FF unless a corner is named.

=========================================  ============  ============  ============
figure                                     whole1        whole2        whole3
=========================================  ============  ============  ============
verdict                                    FAIL          PASS          PASS
setup slack, SS                            +31.9 ps      +38.0 ps      +39.4 ps
hold slack, FF                             +8.6 ps       +8.8 ps       +10.0 ps
scan shift mode setup, SS                  +205.2 ps     +200.1 ps     +197.6 ps
clock latency (largest mean), SS           303.8 ps      290.1 ps      290.4 ps
clock skew                                 37.6 ps       35.3 ps       36.0 ps
port registers from the mean               20.9 ps       18.7 ps       18.9 ps
clock-pin slew, TT                         30.0 ps       30.2 ps       29.8 ps
static IR drop, worse rail                 0.65%         0.61%         0.62%
power, workload, TT                        49.42 mW      49.45 mW      49.43 mW
placed cells                               68,776        69,046        66,584
cell area (SRAMs aside)                    10,389 um2    10,401 um2    10,255 um2
utilization                                57.5%         57.5%         57.1%
wire length                                362.1 mm      362.7 mm      360.9 mm
router violations                          0             0             0
DRC markers judged (85 windows)            1             0             0
=========================================  ============  ============  ============

The power, IR drop and every path through an SRAM rest on the SRAM's typical-only view and are
estimates.

Not checked here
----------------

The ``whole1`` run's timing, clocks and IR figures describe a database with two broken scan
chains and are kept only for comparison. The runs share one machine and were not repeated
elsewhere. ``make signoff`` from a clean checkout is recorded in ``clean_signoff.rst``.
