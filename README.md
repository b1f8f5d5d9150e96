# Anianiau-CFO

Anianiau-CFO is the uplink OFDMA multi-user CFO and timing estimator for one 80 MHz segment of a
Wi-Fi 7 access point. It takes the two HE-LTF symbols of a trigger-based PPDU from the FFT, stores
them in eight 256x128 SRAMs, and runs three estimation passes, cancelling the leakage between
neighbouring RUs in passes 2 and 3. The CFO (Q1.15 of the tone spacing) and timing offset (eighths
of a sample) of up to 37 users leave on a valid/ready port to the demodulator. It is a flat ASAP7
hard macro with one tone lane, closed at 1.12 GHz (893 ps) at the SS corner. The baseband places
four copies.

![routed layout](runs/layout.png)

The routed layout: the four SRAM pairs along the north edge with their channels, the logic below,
the estimate and AXI4-Lite pins on the east edge (`make layout-picture`).

## Status

The design is signed off: the whole sign-off run on the routed database gave `SIGNOFF PASS` in
both modes at SS, TT and FF (`runs/signoff_whole.rst`), and the project's own checks pass on the
same database (`runs/own_checks.rst`). The RTL is frozen (commit a33251d). The figures below come
from the sign-off run at commit c03b9fa and the own checks at commit 898d8da, on the routed
database of 00:37 UTC. `make signoff` in a fresh clone of commit c8d86f5 rebuilt the same design
from nothing and passed the whole sign-off, the own checks and the views in 16 minutes
(`runs/clean_signoff.rst`).

Open:

* The SRAM has a typical timing view only, so every figure on an SRAM path, the power and the IR
  drop are estimates.
* Sign-off's DRC ran on 85 of the die's 425 windows, as the command does for a die of this size.
* One control mutant survives (the lane's pipeline valid not cleared on an abort); it reaches only
  registers that the next pass start clears (`tb/README.rst`).
* With realistic leakage over many tones, the model shows that passes 2 and 3 gain little: the
  canceller corrects only the two tones at each RU edge, with a real coefficient
  (`tests/cases/README.rst`). The block does what the requirements ask; the gain is a question for
  the architecture.
* The deadline margin at one lane is 8% (12,352 of 13,440 cycles).

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS 0.63 V 100 C, 5% OCV | 893 ps | setup slack +36.9 ps | sign-off run |
| clk_cfg period | 1,786 ps | met (same run) | sign-off run |
| hold, FF and SS | 0 ps | +8.4 ps | sign-off run |
| scan shift mode, 100 MHz | met | setup +149.8 ps, hold +8.4 ps | sign-off run |
| uncertainty setup / hold | 27 / 8 ps | in the SDC, checked by `sdc` | sign-off run |
| port budgets (360, 400, 890 ps) | from the mean arrival | met, `sdc` and `slack` pass | sign-off run |
| clock insertion delay | at most 350 ps | 282 ps mean at SS; 322 ps latest, with 5% derate | sign-off run; own checks |
| clock skew, both clocks | at most 80 ps | 31 ps | sign-off run |
| port registers from the mean | within 30 ps | 10 ps | sign-off run |
| outline | 3:2, 54% start | 243.81 x 162.54 um, 54.0% | own checks |
| signal layers | M1 to M7 | M1 to M7, M8 and M9 empty | sign-off run |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | sign-off run (estimate) |
| SLVT share | at most 25% of cells | 4.9% of logic cells | own checks |
| loop turnaround | at most 32 cycles | 23 | bench on RTL and netlists |
| deadline, last tone to last estimate | at most 13,440 cycles | 12,352 | bench on RTL and netlists |
| synthesized size | about 50,000 cells | 56,915 | sign-off run |
| power, workload, typical corner | none | 49.5 mW (37.2 in the SRAMs) | sign-off run (estimate) |
| DRC, LVS, routing | clean | 0, pass, 0 violations | sign-off run |

The register clones of the SRAM control are measured in `runs/register_clones.rst`, and the choice
of one lane in `runs/lane_count.rst`.

## Documents

* `doc/specification.rst`: the specification, with the floorplan and clocking.
* `doc/interface.rst`: ports and registers, and the outcome where requests meet.
* `doc/integration.rst`: what the baseband top must provide.
* `doc/handoff.rst`: the hand-off views and how they are built.
* `doc/design_review.rst`: the review findings and their fixes.
* `runs/runs.rst`: the table of runs, and a record of each run that decided something.
* `tools/README.rst`: the tools, their versions and which tool runs each step.

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, Python 3 with NumPy, and the sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The ASAP7 platform
is taken from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, `signoff run signoff/anianiau_cfo.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, the equivalence check of
that netlist against the RTL, the early sign-off run on the placed design, and the floorplan and
scan check.

`make signoff` builds every stage from a clean checkout to GDS, runs the whole sign-off, the
project's own checks (`make own-checks`: scan shift, four-state reset, clocks, Vt mix, outline,
workload on the routed netlist) and the hand-off views (`make views`). Other targets: `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make model-test`, `make cases`,
`make bench-random`.
