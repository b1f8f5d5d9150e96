Routed one-lane design
======================

With ``LANES = 1`` the flow now runs from synthesis to a routed, filled
database and a GDS: clock trees after placement, setup and hold repair at SS
and FF behind the tree and again on global-route wires, detailed routing on
M2 to M7, then filler cells. Sign-off's timing group (``signoff run
--only timing``) was run on the routed DEF. Its SRAM figures rest on the
typical-only Liberty view and are estimates. The whole sign-off run (DRC,
LVS, IR drop, power, equivalence of the routed netlist) has not been run.

Five misses on the way
----------------------

Each of these was read on a routed layout and mended in the flow before the
run below.

#. Hold at FF failed on 1,044 endpoints (worst -30 ps, ingress tone
   registers into the SRAM write data), since the flow repaired hold at SS
   alone. The FF libraries are now loaded as a second corner.
#. The router found no access point on any SRAM pin (DRT-0073, 1,944 pins).
   The macros now stand on the 48 nm grid of their M4 pins.
#. Clock slew at TT was 110 ps (limit 60) on 64 ingress register pins, whose
   leaf cluster ran 75 um down an SRAM channel. Leaf clusters are now held to
   30 um across. Hung on the capture flops' leaf net, each SRAM clock pin then
   slowed that net to 107 ps, so it now has a buffer of its own beside the
   leaf buffer.
#. HB4xp67 hold cells left two M1 corner-spacing faults at their input pins
   in the channels. Hold repair now uses HB1 to HB3.
#. Sign-off extraction found no wire on the nets between the delay buffers
   that balance ``clk_cfg`` to ``clk_core``, while each net bore the name of
   its driving buffer. The nets now have names of their own.

The die was 1.486 to 1 with equal margins around a 3:2 core. The floorplan
now sizes the core inside a 3:2 die.

Result
------

====================================  ==============================
figure                                value
====================================  ==============================
synthesized cells, flops              56,923, 15,729
SLVT share, synthesized / routed      11.9% / 4.9% of logic cells
die, core                             243.81 x 162.54, 239.49 x 158.22 um
starting utilization, routed          54.0%, 59%
cells after routing (no fill, taps)   75,698, of which 13,974 hold cells
clock tree, clk_core at SS            299 to 321 ps, 22 ps of skew
clk_cfg root delay                    6 buffers, mean arrival 6.6 ps early
setup WNS, placed (ideal clocks, SS)  +28.7 ps, TNS 0
router violations                     0
sign-off setup / hold slack           +36.9 / +8.4 ps (all modes, SS TT FF)
====================================  ==============================

The worst placed path runs in the CORDIC, from ``g_stage[5].vector[62]`` to
``g_stage[6].vector[61]`` through 25 cells. Most hold cells sit on scan
paths (QN to the next SI) and on the SRAM inputs at FF, as the plan foresaw.

The timing group passed every item: slack, clocks (insertion, skew, slew
and port registers within 30 ps of the mean), electrical, parasitics,
corners, constraints and exceptions::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.893 setup_slack_ns=0.036949 hold_slack_ns=0.008365
