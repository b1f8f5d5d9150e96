Own checks on the first one-lane routed design
==============================================

We ran the project's own checks (``make -k own-checks``, scripts of commit
b6ca329) on the routed database that the flow wrote at 00:21 UTC from the
one-lane build, with the flow files of commit 1c3fc41. That database has
76,447 cells besides fill and taps, 15,729 flops and the eight SRAMs. The
database before it (23:49 UTC, commit 7ea2ae5) gave the same verdicts, with
figures within 2.3 ps and 0.05 points of these. The
netlist checks simulate the netlist that the layout tool writes from it,
with zero-delay cell models generated from the kit's Liberty functions
(the kit's Verilog models name RVT cells only) and the behavioural SRAM of
``tb/models``. The SRAM model has no timing, so nothing here rests on the
SRAM's typical Liberty view.

Everything passed except the outline, whose die is not 3:2.

Results
-------

Clock figures are late arrivals of the rising edge, with the SDC's 5%
derate, on parasitics extracted with the kit's RC rules. Both modes gave
the same figures, since neither mode's case analysis changes a clock
arrival.

==============================================  ==================  ====================  ===========
figure                                          measured            limit                 result
==============================================  ==================  ====================  ===========
scan chains shifted, flops in listed order      16, 15,725          every chain           pass
control-output samples unknown after reset      0 of 1,804          0                     pass
clk_core insertion delay, SS / FF               338.2 / 210.9 ps    350 ps                pass
clk_cfg insertion delay, SS / FF                319.0 / 193.9 ps    350 ps                pass
skew over the sinks of both clocks, SS / FF     41.7 / 29.6 ps      80 ps                 pass
port registers from the mean, SS / FF (213)     21.0 / 13.4 ps      30 ps                 pass
clock-tree slew                                 not measured        none in the SDC       not checked
SLVT share, logic cells (4,404 of 76,447)       5.76%               25%                   pass
SLVT share, with fill and taps                  2.08%               25%                   pass
die, width over height                          1.4863              1.5 within a site     **fail**
starting utilization of the floorplan           53.96%              54% within 1 point    pass
estimate latency, netlist workload              12,352 cycles       13,440 cycles         pass
loop turnaround, netlist workload               23 cycles           32 cycles             pass
==============================================  ==================  ====================  ===========

The farthest port register from the mean is ``u_ingress.beat_data_q[100]`` at
SS (tone stream, north edge) and ``u_datapath.u_estimates.error_count[2]`` at
FF. The workload ends with::

    workload case_00 at one beat per 14 cycles: latency 12352 cycles, loop turnaround 23 cycles
    FIGURE estimate_latency_cycles 12352
    FIGURE loop_turnaround_cycles 23
    BENCH PASS

These are the counts that the specification gives for the RTL at one lane.

The outline
-----------

``check-utilization`` reported::

    die 242.784 x 163.350 um, width/height 1.4863, width -2.241 um from 1.5 times the height (site 0.054 um)  FAIL

The floorplan sizes the core to 3:2 (238.464 by 159.030 um, 1.4995) and then
adds the 2.16 um core margin on every side. The same margin on both axes
pulls the die ratio below 1.5, and the die comes out 2.24 um, about 41
sites, too narrow. The project's floorplan check holds the core ratio, not
the die's. The fix is to size the die to 3:2 and derive the core from it (at
this height, a die of about 245.0 um), which moves the outline. That is left
to the floorplan script and is not done here.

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

The outline half of ``check-utilization`` fails on the real die and passed
on a copy whose target was the measured ratio.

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
