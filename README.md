# Anianiau-CFO

Anianiau-CFO is the uplink OFDMA multi-user CFO and timing estimator for one 80 MHz segment of a
Wi-Fi 7 access point. It takes the two HE-LTF symbols of a trigger-based PPDU from the FFT, stores
them in eight 256x128 SRAMs, and runs three estimation passes, cancelling the leakage between
neighbouring RUs in passes 2 and 3. The CFO (Q1.15 of the tone spacing) and timing offset (eighths
of a sample) of up to 37 users leave on a valid/ready port to the demodulator. The block is a flat
ASAP7 hard macro with one tone lane, closed at 1.12 GHz (893 ps) at the SS corner, and the baseband
places four copies. The specification, interface, integration notes, hand-off views and design
review are in [doc/](doc/), and [runs/runs.rst](runs/runs.rst) holds the table of runs with a
record of each run that decided something.

![release 1.5 layout](runs/layout_lp.png)

Release 1.5 as routed, with the SRAMs along the north edge and the logic below them
(`make layout-picture DESIGN=anianiau_cfo_lp`).

## Release 1.5

The current release is 1.5, level `anianiau_cfo_lp`. It implements release 1.4's function again
from RTL, with ECO 1 and ECO 2 included and the ID 0x43464F03, and takes out the power that the
workload does not need. Each SRAM macro is clocked through a gate of its own only in its access
cycles, the read capture registers load through a gate, and 13 gates hold 1,319 idle flops of
the table, the sequencer and the ingress still. Every mask is new. The outline, pins, registers
and LEF are release 1.4's, so the macro replaces release 1.4's as it stands, with new scan chains.
The changes are one patch on top of ECO 2's (`eco/lp/rtl.patch`), so releases 1.0 to 1.4 still
build byte for byte.

Release 1.5 is commit 1725063. In a fresh clone of it, `make signoff DESIGN=anianiau_cfo_lp` passed
in 26 minutes and `signoff run signoff/anianiau_cfo_lp.toml --release` gave `SIGNOFF PASS` with
nothing open. Its power goals pass (`runs/release_1_5.rst`, `runs/power.rst`).

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +30.2 ps | release run |
| hold, FF and SS | 0 ps | +10.05 ps at FF | release run |
| scan shift mode, 100 MHz | met | setup +177.9 ps, hold +10.05 ps | release run |
| clock insertion delay | at most 350 ps | 275.0 ps mean at SS, 312.8 ps latest with 5% derate | release run, `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 25.5 ps (31.9 ps late arrivals with the 5% derate, SRAM clock pins included) | release run, `make check-clocks` |
| port registers from the mean | within 30 ps | 13.3 ps | release run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), 53.7% start, as release 1.0 | release run, `make check-utilization` |
| LEF | release 1.4's | equal byte for byte | `make check-lef` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.47% (estimate) | release run |
| loop turnaround | at most 32 cycles | 23 | release run (RTL), `make netlist-workload` |
| deadline | at most 13,440 cycles | 12,352 (12,404 with random `est_ready`) | release run (RTL), `make netlist-workload` |
| power, workload, typical corner | at most 25.0 mW | 22.8 mW (release 1.4: 49.4) | release run goal |
| SRAM power, allowance included | at most 15.0 mW | 14.4 mW (release 1.4: 37.2) | release run goal |
| logic power | at most 10.0 mW | 8.4 mW (release 1.4: 12.2) | release run goal |
| spare reach, every kind | at most 18 um | 17.31 um | `make check-spares` |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | release run |
| DRC windows of the die | all 425 | 235, over the release draw and 10 seeds | `make drc-draws` |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20 caught, lines 100%, branches 99.2% | release run |

Every figure of the table comes from the release build of commit 1725063, whose netlist, eco DEF
and GDS are those of the working build byte for byte, and the own checks' figures from its `make
own-checks`. The power figures rest on the SRAM model and are estimates.

Closed in release 1.5:

* The release run passes with nothing in `signoff/pending` or `tb/pending`, and the three power
  goals pass.
* The locked testbench passes on the RTL and on the synthesized and final netlists.
* DR-30 to DR-33 each have their test or run (`doc/design_review.rst`).
* The gates whose enable is their registers' load enable are proved against release 1.4's RTL
  (`make power-equivalence`, `runs/power_equivalence.rst`).
* Releases 1.0 to 1.4 rebuild byte for byte.

Open in release 1.5:

* Sign-off's DRC has checked 235 of the die's 425 windows, over the release run's draw and ten
  seeds, all clean. The 161 windows that 91 draws never reached lie mostly over the SRAMs or hold
  only fill and taps, which sign-off's draw rarely picks (`runs/release_1_5.rst`).
* The macro gates, the SRAM pairs' address copies, `pilot_next_q` and `user_ok_q` have new enables
  and rest on the testbench, not on a proof.
* The SRAM has a typical timing view only, and its model charges every clock edge, so power and IR
  drop are estimates.
* One control mutant of the lane survives in sign-off's draw (19 of 20), as in every release.
  The testbench is locked in this release.
* Three branches are not covered, each the hold branch of a register that a gate now clocks only
  when it changes.
* Not run: equivalence in shift mode and netlist simulation with timing.

## Releases

| release | level (`DESIGN`) | commit | content |
| --- | --- | --- | --- |
| 1.5 | `anianiau_cfo_lp` | 1725063 | release 1.4's function implemented again with clock gates for power |
| 1.4 | `anianiau_cfo_eco2` | c5a28d0 | ECO 2, `CANCEL_OFF` wired in metal from release 1.3's spares |
| 1.3 | `anianiau_cfo_spare` | e03283f | release 1.2 with 42 islands of spare cells for metal-only changes |
| 1.2 | `anianiau_cfo_eco1` | e64105b | ECO 1 on release 1.0, the `SATURATED_COUNT` register |
| 1.1 | `anianiau_cfo_l2` | 3b210b5 | the two-lane derivative, with release 1.0 kept as it was |
| 1.0 | `anianiau_cfo` | af798a9 | the one-lane macro |

The earlier releases' builds, sign-off runs, results and open items are given in
[doc/release_history.rst](doc/release_history.rst).

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools, whose names,
versions and steps are given in [tools/README.rst](tools/README.rst), as well as OpenROAD,
Verilator, Python 3 with NumPy, and the sign-off command `signoff`. Only the `SIGNOFF PASS` of
`signoff` counts as signed off. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

Every target builds release 1.0 by default, in `build/`. `DESIGN=NAME` on the make command line
builds another level of the table above in `build/NAME`, and its `make eco` first builds the
databases that it starts from where they are missing.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs: the model's self-test, the lane's unit testbench, and for releases 1.0 and 1.1 sign-off's lock, design, bench, mutants and coverage, the flow through global placement, the IR feed point check, equivalence of the placed netlist, the early sign-off run and the floorplan and scan check, then lock, design and bench of releases 1.2 and 1.4 on ECO 1's and ECO 2's patched copies, lock and design of release 1.3, and for release 1.5 lock, design and bench on its patched copies with its flow through global placement and the same placed-design checks |
| `make signoff` | every stage from a clean checkout to the eco stage and its GDS, the views, the whole sign-off and the own checks |
| `signoff run signoff/NAME.toml --release` | the release run on that build |
| `make own-checks` | scan shift, four-state reset, clocks, Vt mix, outline, and the workload on the routed netlist with its cycle table |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | one stage of the flow |
| `make views`, `update-views` | the hand-off views and the committed copies under `views/` |
| `make clock-gate` | a routed and extracted copy of the clock-tree stage, its latest arrival held to 345 ps |
| `make hold-cells`, `clone-report`, `vt-stages`, `power-sources` | reports on the routed design |
| `make model-test`, `cases`, `bench-random`, `bench-lane` | the reference model, its cases and the testbenches |
| `make spare`, `check-spares`, `spare-sizing`, `spare-picture` | release 1.3's spare stage, map, sizing cases and picture |
| `make proof`, `proof-fault`, `metal`, `metal-capped` | release 1.4's proof and metal stage, each with its failing variant |
| `make islands`, `check-macro-gates`, `check-lef`, `power-equivalence`, `power-equivalence-fault`, `drc-draws` | release 1.5's spare islands, its macro gate and LEF checks, its equivalence with release 1.4 and its DRC draws over the die |
| `make check-masks`, `check-drc-windows`, `netlist-workload-cancel-off`, `eco2-paths`, `eco2-faults`, `eco2-picture` | release 1.4's own checks, paths, faulty RTL runs and picture |
