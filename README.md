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

![release 1.4 layout](runs/layout_eco2.png)

Release 1.4 as routed, with the SRAMs along the north edge, ECO 2's wiring in yellow and the
islands that gave spares labelled with the count taken from each (`make eco2-picture`).

## Release 1.4

The current release is 1.4, commit c5a28d0, level `anianiau_cfo_eco2`. It is release 1.3 after
ECO 2, which adds `CANCEL_OFF` (`CTRL[1]`). With the bit set, passes 2 and 3 repeat pass 1 and the
estimates sent are pass 1's. The ID becomes 0x43464F03. The change is wired from 15 of release
1.3's spare cells, so only metal and via masks change, the LEF is release 1.3's byte for byte and
the macro replaces release 1.3's in place.

In a fresh clone of c5a28d0, `make signoff DESIGN=anianiau_cfo_eco2` passed in 49 minutes and
`signoff run signoff/anianiau_cfo_eco2.toml --release` gave `SIGNOFF PASS` with nothing open
(`runs/release_1_4.rst`). Commit 6897c02 later edited the metal stage and the proof's recipe. The
clean-checkout build of 6897c02, `make signoff DESIGN=anianiau_cfo_eco2` on a clean checkout of
that commit, gave the same DEF (f482608d) and GDS (9b2db22e) and `SIGNOFF PASS`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +26.9 ps | release run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release run |
| scan shift mode, 100 MHz | met | setup +198.9 ps, hold +10.0 ps | release run |
| clock insertion delay | at most 350 ps | 292.5 ps mean at SS, 338.5 ps latest with 5% derate | release run, `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 40.7 ps | release run |
| port registers from the mean | within 30 ps | 20.1 ps | release run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), as release 1.0 | release run `frozen` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% (estimate) | release run |
| loop turnaround | at most 32 cycles | 23, with `CANCEL_OFF` clear or set | release run (RTL), `make netlist-workload`, `make netlist-workload-cancel-off` |
| deadline | at most 13,440 cycles | 12,352 (12,404 with random `est_ready`) | release run (RTL), the same two netlist runs |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | release run `frozen` |
| nets re-laid | at most 92, the plan's 37 and an allowance | 45 | release run `frozen` |
| layers changed | M2 to M7, V1 to V6 (the layer plan) | M2 to M7, V1 to V6 | `make check-masks`, release run `frozen` |
| DRC windows of the change | all 38 | 38, over four draws | `make check-drc-windows` |
| power, workload, typical corner | none | 49.4 mW, 37.2 of it in the SRAMs (estimate) | release run |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | release run |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20 caught, lines and branches 100% | release run |

Every figure of the table comes from the release build of commit c5a28d0, whose eco DEF and GDS
are those of the working build. The mask and DRC-window figures come from `make own-checks` in
that build.

Closed in release 1.4:

* The release run passes with nothing in `signoff/pending` or `tb/pending`. Its `frozen` check
  keeps the base layers and its goals pass.
* The rewired netlist is proved equal to the resynthesized ECO 2 RTL (`make proof`), and the proof
  fails with one cut left out (`make proof-fault`).
* The testbench's runs `cancel_off` and `workload_cancel_off` pass on the RTL and on the
  synthesized and final netlists, and fail on the two planted faults.
* DR-25 to DR-29 each have their test or run (`doc/design_review.rst`).
* Releases 1.0 to 1.3 rebuild byte for byte.

Open in release 1.4:

* The spares that remain miss the 18 um reach around two islands whose only spares of a kind the
  change took. 544 cells are up to 23.15 um from a `BUFx2` (island 4_1) and 339 up to 22.01 um
  from an `OAI22` (island 8_1). Release 1.4 reports them as the base for the next change
  (`runs/eco2_own_checks.rst`).
* The SRAM has a typical timing view only, so power and IR drop are estimates.
* Sign-off's DRC covers every window of the change, but not the whole die.
* One control mutant of the lane survives in sign-off's draw (19 of 20), as in every release.
* Not run: equivalence in shift mode and netlist simulation with timing.
* The testbench's twelve runs take about 43 s of processor time against the design file's budget
  of 40 s. Sign-off runs them and passes.

## Releases

| release | level (`DESIGN`) | commit | content |
| --- | --- | --- | --- |
| 1.4 | `anianiau_cfo_eco2` | c5a28d0 | ECO 2, `CANCEL_OFF` wired in metal from release 1.3's spares |
| 1.3 | `anianiau_cfo_spare` | e03283f | release 1.2 with 42 islands of spare cells for metal-only changes |
| 1.2 | `anianiau_cfo_eco1` | e64105b | ECO 1 on release 1.0, the `SATURATED_COUNT` register |
| 1.1 | `anianiau_cfo_l2` | 3b210b5 | the two-lane derivative, with release 1.0 kept as it was |
| 1.0 | `anianiau_cfo` | af798a9 | the one-lane macro |

Each release's build, sign-off run, results and open items are given in
[doc/release_history.rst](doc/release_history.rst). Release 1.5 (`anianiau_cfo_lp`), a
re-implementation of release 1.4 for lower power, is in progress and not signed off.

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
| `make ci` | what CI runs: the model's self-test, the lane's unit testbench, and for releases 1.0 and 1.1 sign-off's lock, design, bench, mutants and coverage, the flow through global placement, the IR feed point check, equivalence of the placed netlist, the early sign-off run and the floorplan and scan check, then lock, design and bench of releases 1.2 and 1.4 on ECO 1's and ECO 2's patched copies, and lock and design of release 1.3 |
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
| `make check-masks`, `check-drc-windows`, `netlist-workload-cancel-off`, `eco2-paths`, `eco2-faults`, `eco2-picture` | release 1.4's own checks, paths, faulty RTL runs and picture |
