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

![release 1.6 layout](runs/layout_lp_eco.png)

The one-lane macro of release 1.6 as routed, with the SRAMs along the north edge and the logic
below them (`make layout-picture DESIGN=anianiau_cfo_lp_eco`).

## Release 1.6

The current release is 1.6. It closes the AXI4-Lite readies before a core reset acts, so that no
access is taken on an edge at which the core is in reset. The core's reset synchronizer now holds
the reset's assertion back two `clk_core` cycles, and the slave gates its readies with a `clk_cfg`
register of the synchronizer's second stage. The core takes the reset on the fifth `clk_core` edge
after `rst_core_n` falls, two edges later than before. The change is the patches of `eco/reset/`,
and the testbench's new `reset_entry` cases fail without it.

* The one-lane macro (`anianiau_cfo_lp_eco`) is release 1.5 after an ECO: eleven cells placed
  and routed by a scripted stage on its routed database (`flow/reset_eco.mk`), no start cell
  moved.
* The two-lane derivative (`anianiau_cfo_l2`) is laid out again from the changed sources in
  release 1.1's outline. An ECO on its database (`signoff/anianiau_cfo_l2_eco.toml`, which runs at
  commit 52fb48a and is kept outside the build and CI) failed sign-off's equivalence with 135
  multiplier registers undecided, because synthesis of the changed RTL mapped the multipliers anew.

Each keeps its former release's cell name, ports, pins, LEF (byte for byte), registers, ID and
cycle counts, so it replaces that macro in place.

Release 1.6 is commit ea0767e. In a fresh clone of it, `make signoff DESIGN=NAME` passed for
both levels and `signoff run signoff/NAME.toml --release` gave `SIGNOFF PASS` with nothing open
(`runs/release_1_6.rst`).

| target | specification | one lane (`anianiau_cfo_lp_eco`) | two lanes (`anianiau_cfo_l2`) |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +30.2 ps | setup slack +29.3 ps |
| hold, FF and SS | 0 ps | +10.05 ps at FF | +9.92 ps at FF |
| scan shift mode, 100 MHz | met | setup +177.9 ps | setup +149.7 ps |
| clock insertion delay | at most 350 ps | 312.8 ps latest at SS with 5% derate | 324.6 ps latest at SS with 5% derate |
| clock skew, both clocks | at most 80 ps | 25.5 ps (31.9 ps with the derate) | 49.4 ps (53.4 ps with the derate) |
| port registers from the mean | within 30 ps | 13.3 ps | 15.6 ps |
| outline and LEF | the former release's | 243.81 x 162.54 um, LEF equal byte for byte | 251.10 x 167.40 um, LEF equal byte for byte |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.47% (estimate) | 0.65% (estimate) |
| loop turnaround | at most 32 cycles | 23 | 16 |
| deadline | at most 13,440 cycles | 12,352 (12,415 with random `est_ready` on the netlist) | 6,208 (6,248 with random `est_ready` on the netlist) |
| power, workload, typical corner | release 1.5: at most 25.0 mW | 22.8 mW (estimate) | 52.2 mW (estimate; no power goal) |
| cells added, moved, resized, removed | own goals: 11, 0, 0, 0 at most | 11, 0, 0, 0 | new layout |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | 0 in 85 windows, pass, 0 violations |
| DRC of the changed wiring | every window | 15 of 15 windows | new layout |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20, lines 100%, branches 99.2% | 30/30 and 20/20, lines 100%, branches 100% |

Every figure comes from the release builds of commit ea0767e and their `make own-checks`.
Power and IR drop rest on a typical-only SRAM model and are estimates.

Closed in release 1.6:

* Both release runs pass with nothing in `signoff/pending` or `tb/pending`.
* The readies are low on every `clk_cfg` edge at which the core is in reset, on both macros. The
  testbench checks this on every such edge. Its `reset_entry` cases raise a write and a read 0 to
  7 cycles after the pin falls, in both `clk_cfg` phases, and each is held off and then served,
  or answered with SLVERR where its handshake came before the reset acted. Without the change
  they fail, and so does sign-off's fault `reset_readies_late`.
* The ECO's final netlist is proved against the resynthesized RTL and the RTL, every start cell
  keeps its place, size and clock leaf, and every DRC window that its changed wiring touches is
  checked (`make check-drc-windows`).
* Releases 1.0, 1.2, 1.3, 1.4 and 1.5 rebuilt in this release's working build, with its final
  scripts, to their released synthesized netlists, eco DEFs and GDS byte for byte. Their views
  were not built again.

Open in release 1.6:

* DRC of the whole die. On the one-lane macro sign-off's draws checked 235 of release 1.5's 425
  windows and every window of the ECO's wiring. The derivative's layout is new, and its release
  run checked a draw of 85 windows.
* The macro gates, the SRAM pairs' address copies, `pilot_next_q` and `user_ok_q` of the one-lane
  macro rest on the testbench, not on a proof.
* One control mutant of the lane survives in sign-off's draw of the one-lane macro (19 of 20), as
  in every release. The testbench is locked, and this release adds no test but the reset's.
* Three branches of the one-lane macro are not covered, each the hold branch of a register that a
  gate clocks only when it changes.
* The `cancel_off` run of the one-lane testbench still counts a read as taken in reset from the
  third edge, which is stricter than the specification now is. It passes, and that locked patch
  is left as it is.
* Release 1.1 no longer builds from this checkout, since its level now builds the derivative's new
  layout. It builds at its commit 3b210b5.
* Not run: equivalence in shift mode and netlist simulation with timing.

## Releases

| release | level (`DESIGN`) | commit | content |
| --- | --- | --- | --- |
| 1.6 | `anianiau_cfo_lp_eco`, `anianiau_cfo_l2` | ea0767e | the core reset change: an ECO on release 1.5, and the derivative laid out again |
| 1.5 | `anianiau_cfo_lp` | 1725063 | release 1.4's function implemented again with clock gates for power |
| 1.4 | `anianiau_cfo_eco2` | c5a28d0 | ECO 2, `CANCEL_OFF` wired in metal from release 1.3's spares |
| 1.3 | `anianiau_cfo_spare` | e03283f | release 1.2 with 42 islands of spare cells for metal-only changes |
| 1.2 | `anianiau_cfo_eco1` | e64105b | ECO 1 on release 1.0, the `SATURATED_COUNT` register |
| 1.1 | `anianiau_cfo_l2` | 3b210b5 | the two-lane derivative, with release 1.0 kept as it was (built at its commit) |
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
databases that it starts from where they are missing. `anianiau_cfo_l2` builds the derivative of
release 1.6.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs: the model's self-test, the lane's unit testbench, and for release 1.0 and the derivative sign-off's lock, design, bench, mutants and coverage, the flow through global placement, the IR feed point check, equivalence of the placed netlist, the early sign-off run and the floorplan and scan check, then lock, design and bench of releases 1.2 and 1.4 on ECO 1's and ECO 2's patched copies, lock and design of release 1.3, for release 1.5 lock, design and bench on its patched copies with its flow through global placement and the same placed-design checks, and for the core reset ECO lock, design and bench on its patched copies and the early run on its synthesized netlist |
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
| `make patch`, `frozen-table`, `check-drc-windows` with `DESIGN=anianiau_cfo_lp_eco` | the core reset ECO's patch stage, its frozen table and the DRC windows of its changed wiring |
