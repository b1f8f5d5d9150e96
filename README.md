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

The design is signed off: the whole sign-off run on the database of the eco stage, the last stage
of the flow, gave `SIGNOFF PASS` in both modes at SS, TT and FF (`whole3` in
`runs/closure_signoff.rst`), and the project's own checks and the hand-off views pass on the same
database. The RTL is frozen (commit a33251d) and the outline is a locked goal of the specification.
The figures below come from that run and from the own checks on the database that the flow of
commit 0e85454 builds; the records that give them were written at commit 10d7082.

The closure round after the first sign-off held each SRAM control copy beside its SRAMs, stitched
the scan chains again in clock-tree order and padded only the hold ends under the margin (hold
cells from 13,828 to 5,018, `runs/hold_cells.rst`), added the eco stage with timing that agrees
with sign-off within 0.35 ps (`runs/eco_stage.rst`, `runs/flow_correlation.rst`), moved signal
routing to M2 and up after sign-off's DRC found a V0 rule broken by an M1 wire, and made the IR
feed points a generated file that CI holds to the floorplan (`runs/power_sources.rst`).

Open:

* The SRAM has a typical timing view only, so every figure on an SRAM path, the power and the IR
  drop are estimates.
* Sign-off's DRC runs on 85 of the die's 425 windows a draw. The default draw and four more
  (`--seed 1` to `4`) passed on the final database (`runs/drc_draws.rst`), but the draws overlap,
  so part of the die was never checked by the deck.
* One control mutant survives in sign-off's draw (`cfo_lane.sv` line 362, the lane's valid flag not
  cleared on an abort). No port shows it; the specification now states the rule at the lane's
  flags, and the lane's unit testbench (`make bench-lane`, in CI) catches it, but sign-off runs only
  the top-level bench. Two mutants of the `--seed 1` draw stay with written reasons (a status
  counter that saturates only after 65,536 events, and the drain's count, which no input reaches),
  see `tb/README.rst`.
* With realistic leakage over many tones, the model shows that passes 2 and 3 gain little: the
  canceller corrects only the two tones at each RU edge, with a real coefficient
  (`tests/cases/README.rst`). The block does what the requirements ask; the gain is a question for
  the architecture.
* The deadline margin at one lane is 8% (12,352 of 13,440 cycles).
* At one lane the SRAM control copies buy no slack, even beside their SRAMs, because SRAM hold
  padding sets their paths (`runs/register_clones.rst`).
* The eco stage's slew, capacitance and fanout repair has never had work to do, so it is untried.
  The stage times both corners in one session, where its port paths read up to 1.3 ps apart from
  sign-off; its 2 ps setup guard covers that.

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS 0.63 V 100 C, 5% OCV | 893 ps | setup slack +39.4 ps | sign-off run |
| clk_cfg period | 1,786 ps | met (same run) | sign-off run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | sign-off run |
| scan shift mode, 100 MHz | met | setup +197.6 ps, hold +10.0 ps | sign-off run |
| uncertainty setup / hold | 27 / 8 ps | in the SDC, checked by `sdc` | sign-off run |
| port budgets (360, 400, 890 ps) | from the mean arrival | met, `sdc` and `slack` pass | sign-off run |
| clock insertion delay | at most 350 ps | 290 ps mean at SS; 335 ps latest, with 5% derate | sign-off run; own checks |
| clock skew, both clocks | at most 80 ps | 36 ps | sign-off run |
| port registers from the mean | within 30 ps | 19 ps | sign-off run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), 54.0% | own checks; sign-off `goals` |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 empty | sign-off run |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | sign-off run (estimate) |
| SLVT share | at most 25% of cells | 8.2% of logic cells | own checks |
| loop turnaround | at most 32 cycles | 23 | bench on RTL and netlists |
| deadline, last tone to last estimate | at most 13,440 cycles | 12,352 | bench on RTL and netlists |
| synthesized size | about 50,000 cells | 56,915 | sign-off run |
| placed cells, hold cells | none | 66,584, of them 5,018 hold cells | sign-off run; `make hold-cells` |
| power, workload, typical corner | none | 49.4 mW (37.2 in the SRAMs) | sign-off run (estimate) |
| DRC, LVS, routing | clean | 0, pass, 0 violations | sign-off run |

The register clones of the SRAM control are measured in `runs/register_clones.rst`, the choice of
one lane in `runs/lane_count.rst`, and the figures that the baseband needs (clock arrival by
corner, reset-to-ready delays, the share of the IR budget) are in `doc/integration.rst`.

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
lock,design,bench,mutants,coverage`, the lane's unit testbench, the flow through global placement,
the check of the committed IR feed points against the floorplan, the equivalence check of the
placed netlist against the RTL, the early sign-off run on the placed design, and the floorplan and
scan check.

`make signoff` builds every stage from a clean checkout to the eco stage and its GDS, runs the
whole sign-off, the project's own checks (`make own-checks`: scan shift, four-state reset, clocks,
Vt mix, outline, workload on the routed netlist) and the hand-off views (`make views`). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make hold-cells`, `make power-sources`, `make model-test`, `make cases`, `make bench-random`,
`make bench-lane`.
