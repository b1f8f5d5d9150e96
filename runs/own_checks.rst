Own checks on the one-lane routed design
========================================

We ran the project's own checks (``make -k own-checks``) on three routed
databases of the one-lane build. The first two, written at 23:49 and 00:21
UTC with the flow of commits 7ea2ae5 and 1c3fc41, failed the outline. The
third, written at 00:37 UTC with the flow of commit 29c313b, passes every
check. It has 75,690 cells besides fill and taps, 15,729 flops and the
eight SRAMs.

The netlist checks simulate the netlist that the layout tool writes from
the database, with zero-delay cell models generated from the kit's Liberty
functions (the kit's Verilog models name RVT cells only) and the behavioural
SRAM of ``tb/models``. The SRAM model has no timing, so nothing here rests
on the SRAM's typical Liberty view.

The outline
-----------

On the first two databases ``check-utilization`` reported::

    die 242.784 x 163.350 um, width/height 1.4863, width -2.241 um from 1.5 times the height (site 0.054 um)  FAIL

The floorplan sized the core to 3:2 (238.464 by 159.030 um, 1.4995) and
then added the 2.16 um core margin on every side. The same margin on both
axes pulls the die ratio below 1.5, and the die came out 2.24 um, about 41
sites, too narrow. The project's floorplan check holds the core ratio, not
the die's. Commit 29c313b sizes the die to 3:2 and fits the core inside it
for 54%::

    die 243.810 x 162.540 um, width/height 1.5000, width +0.000 um from 1.5 times the height (site 0.054 um)  ok
    floorplan: 56923 instances, 20465 um2 over a core of 37892 um2, starting utilization 54.01% (target 54%, within 1 point)  ok

Results
-------

Clock figures are late arrivals of the rising edge, with the SDC's 5%
derate, on parasitics extracted with the kit's RC rules. Both modes gave
the same figures, since neither mode's case analysis changes a clock
arrival. The 00:37 database also comes from a new synthesis (commit
f171c21), so its cell counts differ.

==============================================  ==================  ==================  ====================
figure                                          00:21 database      00:37 database      limit
==============================================  ==================  ==================  ====================
scan chains shifted, flops in listed order      16, 15,725          16, 15,725          every chain
control-output samples unknown after reset      0 of 1,804          0 of 1,804          0
clk_core insertion delay, SS / FF               338.2 / 210.9 ps    322.0 / 204.0 ps    350 ps
clk_cfg insertion delay, SS / FF                319.0 / 193.9 ps    300.0 / 183.3 ps    350 ps
skew over the sinks of both clocks, SS / FF     41.7 / 29.6 ps      35.0 / 32.6 ps      80 ps
port registers from the mean, SS / FF           21.0 / 13.4 ps      12.4 / 7.7 ps       30 ps
clock-tree slew                                 not measured        not measured        none in the SDC
SLVT share, logic cells                         5.76%               4.86%               25%
SLVT share, with fill and taps                  2.08%               1.83%               25%
die, width over height                          **1.4863**          1.5000              1.5 within a site
starting utilization of the floorplan           53.96%              54.01%              54% within 1 point
estimate latency, netlist workload              12,352 cycles       12,352 cycles       13,440 cycles
loop turnaround, netlist workload               23 cycles           23 cycles           32 cycles
==============================================  ==================  ==================  ====================

The port registers are the 215 clk_core registers (213 on the 00:21
database) that take a tone, estimate, control or scan input through logic
or drive such an output. The farthest from the mean on the 00:37 database
are ``u_datapath.u_estimates.est_timing[1]`` at SS and
``u_datapath.u_cordic.g_stage[3].timing`` at FF. On the netlist, the
workload ends with::

    workload case_00 at one beat per 14 cycles: latency 12352 cycles, loop turnaround 23 cycles
    FIGURE estimate_latency_cycles 12352
    FIGURE loop_turnaround_cycles 23
    BENCH PASS

These are the counts that the specification gives for the RTL at one lane.

How each check was seen to fail
-------------------------------

Every fault was planted in a copy under ``build/checks/faults``, never in
the design. The faults were run on the database of 23:49 UTC, so their
figures are from that database.

=====================  ===============================================  ================================================
check                  fault                                            seen
=====================  ===============================================  ================================================
check-scan             two flops of chain 3 swapped in the netlist      positions 100 and 500 hold the wrong bit
check-scan             chain 3 cut at position 500 (SI tied low)        821 mismatches past the cut and at scan_out 3
check-four-state       ``rst_cfg_n`` tied high at its input buffer      ``axil_bvalid`` and ``axil_rvalid`` unknown
check-clocks           skew limit cut to 20 ps                          41.1 ps at SS fails
check-clocks           SDC copy with ``set_max_transition               88.9 ps at ``u_sram_a0_s1.u_macro/clk`` at SS
                       -clock_path 10``                                 fails, over 20,121 tree pins
check-vt               SLVT limit cut to 5%                             5.71% fails
check-utilization      utilization target moved to 56%                  53.96% fails
netlist-workload       ``est_cfo[0]`` and ``est_cfo[1]`` crossed at     BENCH FAIL on estimate values
                       the port
=====================  ===============================================  ================================================

The outline half of ``check-utilization`` failed on the real die of the
first two databases, as above.

Not checked
-----------

* Clock-tree slew. The SDC sets no ``set_max_transition -clock_path``, so
  ``check-clocks`` does not measure it on the design. The 88.9 ps above was
  read only to see the check fail.
* Timing in simulation. All three simulations run without delays, so scan
  shift hold and reset recovery are left to static timing.
* Four-state coverage. One start from all X was run, with both resets at
  their minimum lengths and released one clk_core cycle apart. Each reset
  alone, resets in mid-traffic and random start states are covered only by
  the testbench on RTL.
* The workload runs in two states from a seeded random start (seed 1), one
  seed only.
* One set of extracted parasitics serves both SS and FF, since the kit has
  one RC rule file.
