# Anianiau-CFO

Anianiau-CFO is the uplink OFDMA multi-user CFO and timing estimator for one 80 MHz segment of a
Wi-Fi 7 access point. It takes the two HE-LTF symbols of a trigger-based PPDU from the FFT, stores
them in eight 256x128 SRAMs, and runs three estimation passes, cancelling the leakage between
neighbouring RUs in passes 2 and 3. The CFO (Q1.15 of the tone spacing) and timing offset (eighths
of a sample) of up to 37 users leave on a valid/ready port to the demodulator. It is a flat ASAP7
hard macro with one tone lane, closed at 1.12 GHz (893 ps) at the SS corner. The baseband places
four copies. A two-lane derivative, `anianiau_cfo_l2`, halves the passes for a baseband that needs
more deadline margin. Release 1.0 is the one-lane macro, and release 1.1 adds the derivative and
holds release 1.0 exactly as it was. Release 1.2 is release 1.0 after ECO 1, which adds a count
of the PPDUs whose sums saturated, release 1.3 is release 1.2 with islands of spare cells for
later metal-only changes, and release 1.4 is release 1.3 with a control bit that turns the edge
cancellation off, wired in metal from those spares (see below).

![routed layout](runs/layout.png)

The routed layout: the four SRAM pairs along the north edge with their channels, the logic below,
the estimate and AXI4-Lite pins on the east edge (`make layout-picture`).

## Release 1.0

Release 1.0 of Anianiau-CFO, the block as chip integration receives it, is commit af798a9. The
commits after it add the release's run records and the figures of its documents, rename the
equivalence check's make target (`make equivalence`), reword six script headers so that only
`tools/` names the tools, let the timing views and the clone report share one procedure for a
one-corner timing session, and add the two-lane derivative with the build variable `DESIGN`.
None of them changes what the build makes for release 1.0: after the derivative's flow changes
the synthesized netlist, the eco DEF and the GDS of release 1.0 came out the same byte for byte
as at the release (`make eco` at commit 4a07c5d: `7b375c23...`, `ebe83d86...` and `8e64c09b...`),
and a whole sign-off of that build at commit 1b50b6a, with the final testbench and two more faults,
gave `SIGNOFF PASS` with the release run's figures (`runs/release_1_0.rst`). The design
is one flat level with no hardened partitions, so sign-off judges it whole, and no flat-timing run
across a hierarchy applies. `make signoff` in a fresh clone of af798a9 with an empty build folder
rebuilt the design through the eco stage to GDS, the views, the whole sign-off and the own checks,
all passing, in 19 minutes. `signoff run signoff/anianiau_cfo.toml --release` on that build gave
`SIGNOFF PASS` with nothing open (`runs/release_1_0.rst`). The RTL is frozen (commit a33251d) and
the outline is a locked goal of the specification. The figures below come from those runs, from
the project's own checks and from `make views` on the same database. That database is byte for
byte the one that the closure sign-off `whole3` judged (`runs/closure_signoff.rst`), built by the
flow of commit 9566f08.

The hand-off package is built by `make views`: GDS, abstract LEF, Liberty models at SS and FF,
netlist, SPEF, and the SDC of each corner (`doc/handoff.rst`). The LEF, both Liberty models and both
SDC files are committed under `views/`, and sign-off's `rebuilt` check holds them to the ones just
built. `doc/integration.rst` gives what the baseband top must provide and the figures it needs.

Closed at release 1.0:

* Sign-off at every target of the specification, in both modes at SS, TT and FF, with SIGNOFF
  PASS in the release run and nothing in `signoff/pending` or `tb/pending`.
* Both latency bounds on the routed netlist: every loop turnaround of the 15 PPDUs of the
  sustained workload is 23 of 32 cycles, and the deadline is 12,352 of 13,440 cycles with
  `est_ready` held high (12,407 with it random), `runs/workload_cycles.rst`.
* The record of each cloned register on the release database, with fanout and worst slack before
  and after (`runs/register_clones.rst`).
* The own checks: scan shift through all 16 chains, four-state reset, clock insertion and port
  registers by corner, Vt mix, outline and utilization, and the workload on the routed netlist.

Open at release 1.0:

* The SRAM has a typical timing view only, derated by 10%, so every figure on an SRAM path, the
  power (37.2 of 49.4 mW in the SRAMs) and the IR drop (0.62%) are estimates.
* Sign-off's DRC runs the deck on 85 of the die's 425 windows a draw. The default draw and
  32 more passed on this database with no marker outside the stock rules, but together they
  covered 246 windows. Of the 179 never checked, 18 hold logic cells and the
  rest only fill and taps, mostly over the SRAMs, which are black boxes. The draws only ever take
  windows with logic, so further draws add few (`runs/drc_draws.rst`).
* One control mutant survives in sign-off's draw (`cfo_lane.sv` line 362, the lane's valid flag
  not cleared on an abort). No port shows it. The lane's unit testbench (`make bench-lane`, in CI)
  catches it, but sign-off runs only the top-level bench, so it scores 19 of 20. Two mutants of
  the `--seed 1` draw stay with written reasons in `tb/README.rst` (a status counter that
  saturates only after 65,536 events, and the drain's count, which no input reaches).
* The deadline margin at one lane is 8%: 1,088 cycles below 13,440 with `est_ready` held high,
  and 1,033 with the workload's random `est_ready`.
* With leakage over the whole symbol, the reference model shows that the edge cancellation of
  passes 2 and 3 gains at most 17% of the CFO error (39.7 to 33.0 LSB RMS in `ru26_spaced`), and
  makes the 37-user RU26 case 0.7 LSB worse (23.2 to 23.9), since it corrects only two tones at
  each RU edge with a real coefficient (`runs/cancellation_gain.rst`). The block does what the
  specification asks, and whether a wider correction is worth its cost is a question for the
  architecture.
* At one lane the SRAM control copies buy no setup margin that the design needs. Against the
  one-register variant, built through the eco stage with the release's flow and timed the same way,
  they cut the farthest SRAM pin of a control bit from about 210 um to 13.1 um and raise hold out of
  the registers from 16.5 to 29.7 ps, but they take 138 ps of setup slack into the address copies
  (328.9 to 190.4 ps) and add 129 hold cells (`runs/register_clones.rst`).
* The committed SDC views time each clock's port delays against the register nearest that clock's
  mean arrival at that corner, whose name changes with each netlist. `doc/handoff.rst` says how a
  top reads them (delays from the clock edge at the pin plus the mean insertion delay).
* The eco stage's slew, capacitance and fanout repair has never had work to do, so it is untried.
* Not run: the flow on any other machine, `LANES = 4` beyond synthesis and the RTL bench,
  equivalence in shift mode (the scan shift simulation stands in), and netlist simulation with
  timing (the netlist workload is zero-delay and two-state).

## Targets and results

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS 0.63 V 100 C, 5% OCV | 893 ps | setup slack +39.4 ps | release run |
| clk_cfg period | 1,786 ps | met (same run) | release run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release run |
| scan shift mode, 100 MHz | met | setup +197.6 ps, hold +10.0 ps | release run |
| uncertainty setup / hold | 27 / 8 ps | in the SDC, checked by `sdc` | release run |
| port budgets (360, 400, 890 ps) | from the mean arrival | met, `sdc` and `slack` pass | release run |
| clock insertion delay | at most 350 ps | 290 ps mean at SS; 335 ps latest, with 5% derate | release run; `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 36 ps | release run |
| port registers from the mean | within 30 ps | 19 ps | release run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), 54.0% | `make check-utilization`; release run `goals` |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 empty | release run |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | release run (estimate) |
| SLVT share | at most 25% of cells | 8.2% of logic cells | `make check-vt` |
| loop turnaround | at most 32 cycles | 23 in every swap | release run (RTL); `make netlist-workload` |
| deadline, last tone to last estimate | at most 13,440 cycles | 12,352 | release run (RTL); `make netlist-workload` |
| synthesized size | about 50,000 cells | 56,915 | release run |
| placed cells, hold cells | none | 66,584, of them 5,018 hold cells | release run; `make hold-cells` |
| power, workload, typical corner | none | 49.4 mW (37.2 in the SRAMs) | release run (estimate) |
| DRC, LVS, routing | clean | 0, pass, 0 violations | release run |
| Liberty views, worst slack SS / FF | none | setup +39.41 / +260.38 ps, hold +27.33 / +7.16 ps | `make views` |

The choice of one lane is measured in `runs/lane_count.rst`, and the runs table with a record of
each run that decided something is `runs/runs.rst`.

## Release 1.1: the two-lane derivative

Release 1.1 is commit 3b210b5. It adds `anianiau_cfo_l2`, which instantiates `anianiau_cfo` at
`LANES = 2` and keeps its ports, clocks, modes, pin edges and scan chains (the specification's
section "Two-lane derivative"). It builds with `DESIGN=anianiau_cfo_l2` in `build/anianiau_cfo_l2`
and signs off with `signoff/anianiau_cfo_l2.toml`. Its RTL and outline are frozen (commit 63147f0;
die 251.10 by 167.40 um, 54.00%), and the outline is a goal of its locked limits. The shared RTL
is that of release 1.0. Since its first whole pass (`runs/derivative_first_pass.rst`) its SRAM
pairs stand in lane order (`runs/pair_order.rst`), its power grid gives every SRAM channel two via
columns a rail (`runs/ir_drop.rst`), and its tree stage keeps SLVT out of repair
(`runs/vt_counts.rst`).

In a fresh clone of 3b210b5 with an empty build folder, `make signoff DESIGN=anianiau_cfo_l2`
rebuilt the derivative through the eco stage to GDS, its views, the whole sign-off and the own
checks, all passing, and `signoff run signoff/anianiau_cfo_l2.toml --release` on that build gave
`SIGNOFF PASS` with nothing open (`runs/release_1_1.rst`). Its synthesized netlist, eco DEF and GDS
(`d2580c4a...`, `30261664...`, `31a902bf...`) equal those of the working build. Release 1.0 stays
as released: after this release's flow changes, `make eco` still gives its synthesized netlist,
eco DEF and GDS byte for byte (`7b375c23...`, `ebe83d86...`, `8e64c09b...`), and `make signoff` in
the same fresh clone of 3b210b5 rebuilt release 1.0 with the same views and `SIGNOFF PASS` on its
recorded figures (`runs/release_1_1.rst`).

Closed in release 1.1:

* The release run: `SIGNOFF PASS`, 31 checks, nothing in `signoff/pending` or `tb/pending`.
* Both latency bounds on its routed netlist (`make netlist-workload DESIGN=anianiau_cfo_l2` on the
  release build): loop turnaround 16 of 32 cycles, deadline 6,208 of 13,440 cycles with
  `est_ready` held high and 6,267 with it random, a margin of 53% or more.
* Its views (LEF, Liberty at SS and FF, the SDC of each corner) are committed under `views/` and
  held by five `rebuilt` entries (`doc/handoff.rst`).
* The clock-tree gate before routing (`make clock-gate`): 318.3 ps latest at SS against 345 ps.
* The clone record: none of the `ln_*` registers or the four coefficient flags needs a copy, so
  the shared RTL is unchanged (`runs/register_clones.rst`).
* The own checks on the release build: scan shift, four-state reset, clocks, Vt mix, outline and
  utilization, and the floorplan check of the fences and the channel rails.
* The accumulation order of DR-10: case `saturate_order` in both case sets, and sign-off faults
  that swap the lane pairs or give the bench the other lane count's results (`runs/lane_order.rst`).

Open in release 1.1:

* The same SRAM caveat as release 1.0: the power (37.2 of 52.0 mW in the SRAMs) and the IR drop
  (0.75%) are estimates.
* Sign-off's DRC runs the deck on 89 of the derivative's 442 windows a draw. The default draw and
  24 more passed on the release database with no marker outside the stock rules, and together
  they covered 261 windows. Of the 181 never checked, 15 hold logic cells, and the rest hold fill
  and taps only or nothing, mostly over the SRAMs (`runs/drc_draws.rst`).
* The derivative's own drop is 0.75%, against 0.62% for release 1.0, at the clock buffers of one
  SRAM pair that stand 2 to 3 um from the channel's via columns. A third via column a channel
  would lower it, and was not tried (`runs/ir_drop.rst`).
* Not run for the derivative: the register-clone and hold-cell reports on the release build (they
  belong to its first pass), equivalence in shift mode and netlist simulation with timing, as for
  release 1.0.

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +21.5 ps | release 1.1 run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release 1.1 run |
| scan shift mode, 100 MHz | met | setup +145.2 ps, hold +10.0 ps | release 1.1 run |
| clock insertion delay | at most 350 ps | 269.8 ps mean at SS; 316.4 ps latest, with 5% derate | release 1.1 run; `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 44.5 ps | release 1.1 run |
| port registers from the mean | within 30 ps | 22.4 ps | release 1.1 run |
| outline | 3:2, 54% start | 251.10 x 167.40 um (42,034 um2), 54.0% | release 1.1 run `goals`; `make check-utilization` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.75% (VSS), 0.72% (VDD) | release 1.1 run (estimate) |
| SLVT share | at most 25% of cells | 9.7% of logic cells | `make check-vt` |
| loop turnaround | at most 32 cycles | 16 | release 1.1 run (RTL); `make netlist-workload` |
| deadline | at most 13,440 cycles | 6,208 (6,267 with random `est_ready`) | release 1.1 run (RTL); `make netlist-workload` |
| synthesized size | about 68,000 cells | 67,612 (16,379 flops) | release 1.1 run |
| placed cells | none | 78,319 | release 1.1 run |
| power, workload, typical corner | none | 52.0 mW (37.2 in the SRAMs) | release 1.1 run (estimate) |
| DRC, LVS, routing | clean | 0 in 89 windows, pass, 0 violations | release 1.1 run |
| mutants, coverage | what the configuration requires: sign-off's default bars of 85% of 30 mutants and 70% of 20 control mutants, and 90% of lines and branches | 30/30 and 20/20 caught, lines and branches 100% | release 1.1 run |
| Liberty views, worst slack SS / FF | none | setup +21.44 / +256.20 ps, hold +22.26 / +8.41 ps | `make views DESIGN=anianiau_cfo_l2` |

Every figure of this table comes from the release build of commit 3b210b5, or from the working
build of the same flow, which is byte for byte the same through the eco stage. The routed layout
of the derivative is `runs/layout_l2.png`.

## Release 1.2: ECO 1, the saturation counter

Release 1.2 is commit e64105b. The commits after it add its records and documents, put `patch`
among CI's packages, drop two unused variables of the patch stage, and let the two eco stages share
their retry of detailed routing and the patch script its walk of buffer trees. After them releases
1.0 and 1.1 and the ECO rebuilt to the same eco DEFs and GDS. It is release 1.0's macro after ECO 1, which adds
`SATURATED_COUNT` at 0x034 and raises the ID to 0x43464F02 (`doc/interface.rst`, section Release
1.2), and it keeps the cell name, ports, pins, outline, clocks and budgets. The ECO is made as
the specification's section "ECO 1: saturation counter (release 1.2)" describes: the RTL, model and
bench changes are patches in `eco/` applied to copies, release 1.0's RTL and scripts stay as they
were, and a scripted stage takes release 1.0's routed database, copies only the logic between the
nets that the old and new netlists compute alike and the 34 registers that the comparison found
changed, and places and routes it with every start cell in place. It builds with
`DESIGN=anianiau_cfo_eco1` in `build/anianiau_cfo_eco1` and signs off with
`signoff/anianiau_cfo_eco1.toml`, which holds release 1.0's locked limits, a `[frozen]` table on
release 1.0's eco DEF and goals on the frozen figures. The two-lane derivative does not get the
counter.

In a fresh clone of e64105b with an empty build folder, `make signoff DESIGN=anianiau_cfo_eco1`
rebuilt release 1.0's database, the ECO, its views, the whole sign-off and the own checks, all
passing, in 29 minutes, and `signoff run signoff/anianiau_cfo_eco1.toml --release` on that build
gave `SIGNOFF PASS` with nothing open (`runs/release_1_2.rst`). In the same clone releases 1.0 and
1.1 rebuilt byte for byte: synthesized netlists, eco DEFs, GDS and committed views
(`doc/handoff.rst`, section Views of release 1.2).

Closed in release 1.2:

* The release run: `SIGNOFF PASS`, nothing in `signoff/pending` or `tb/pending`. Its `frozen`
  check keeps ports, pins, pin order, outline, placement and clock tree, with only the 971 removed
  gates and the 17 new flops excepted, and no start cell moved.
* DR-15 to DR-19 each have their test or run (`doc/design_review.rst`): case `dc_gap_bound` and
  the `saturation` and `axil` runs of the patched bench, and the ECO stage's comparison, cuts and
  cells (`runs/eco1.rst`).
* Both latency bounds on the ECO's routed netlist: loop turnaround 23 of 32 cycles and deadline
  12,352 of 13,440 with `est_ready` held high, equal to release 1.0's. With it random the deadline
  is 12,404 (12,405 for release 1.0), the difference being the random draw (`runs/eco1.rst`).
* Scan shift through all 16 chains of the ECO's netlist (15,742 flops), four-state reset, clocks,
  Vt mix and outline.
* The overflow in the runs table and the records is the global router's own figure, and the
  route and eco stages fail without it (`runs/route_overflow.rst`).

Open in release 1.2:

* The copy is larger than the function needs. Synthesis rebuilds the table's read trees of bits 0
  to 15 as a whole, so the cuts lie at their first terms, and the ECO copies 1,084 gates and
  removes 971 (`runs/eco1.rst`). Made by rectification instead, from the spare cells of release
  1.3, ECO 1 would have needed 153 cells, 17 flops and 136 gates (the specification's sizing
  case 1, section "Spare cells (release 1.3)"). The read path's setup slack fell from +81.3 to +29.9 ps, and the
  design's worst from +39.4 to +27.5 ps.
* The same SRAM caveat as release 1.0: the power (37.2 of 49.4 mW in the SRAMs) and the IR drop
  (0.62%) are estimates.
* Sign-off's DRC covers part of the die: the default draw and eight more passed on the ECO with no
  marker outside the stock rules and covered 211 of the 425 windows. Of the 42 windows that hold
  cells the ECO added, 40 were checked and 2 were not (`runs/eco1.rst`).
* One control mutant of the lane survives in sign-off's draw, as in release 1.0 (19 of 20).
* Not run on the ECO: the register-clone and hold-cell reports, equivalence in shift mode and
  netlist simulation with timing.

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +27.5 ps | release 1.2 run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release 1.2 run |
| scan shift mode, 100 MHz | met | setup +198.9 ps, hold +10.0 ps | release 1.2 run |
| clock insertion delay | at most 350 ps | 292.4 ps mean at SS; 338.5 ps latest, with 5% derate | release 1.2 run; `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 40.4 ps | release 1.2 run |
| port registers from the mean | within 30 ps | 20.1 ps | release 1.2 run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), as release 1.0 | release 1.2 run `goals` and `frozen` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | release 1.2 run (estimate) |
| loop turnaround | at most 32 cycles | 23 | release 1.2 run (RTL); `make netlist-workload` |
| deadline | at most 13,440 cycles | 12,352 (12,404 with random `est_ready`) | release 1.2 run (RTL); `make netlist-workload` |
| synthesized size | about 50,000 cells | 57,127 | release 1.2 run |
| ECO: start cells moved | 0 | 0 | release 1.2 run `frozen` |
| ECO: cells added, removed, resized | none (the bars 1,395, 971 and 1 are release 1.2's own figures, set after its run) | 1,395, 971, 1 | release 1.2 run `frozen` |
| power, workload, typical corner | none | 49.4 mW (37.2 in the SRAMs) | release 1.2 run (estimate) |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | release 1.2 run |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20 caught, lines and branches 100% | release 1.2 run |
| Liberty views, worst slack SS / FF | none | setup +27.42 / +261.71 ps, hold +23.04 / +7.42 ps | `make views DESIGN=anianiau_cfo_eco1` |

Every figure of this table comes from the release build of commit e64105b, or from the working
build of the same flow, which is byte for byte the same through the eco stage. The specification
sets no figure for the cells that the ECO adds, removes or resizes. The configuration's goals of
1,395, 971 and 1 are release 1.2's own figures, measured by its run and set after it, so they hold
a rebuild to that result as a bar and say nothing of a plan. The close-up of the
new cells is `runs/eco1_cells.png`.

## Release 1.3: spare cells

Release 1.3 is commit e03283f. It is release 1.2 with 42 islands of spare cells in its free row
space, so that the next change of function can be made in metal alone, and it replaces the macro
in place. It keeps the cell name, ports, pins, outline, clocks, modes, scan chains, function and
ID (0x43464F02) of release 1.2, and its LEF is release 1.2's byte for byte. A scripted stage on
release 1.2's final database (`flow/spare.tcl`) places the islands with every start cell fixed,
ties every spare input low through its island's tie cell, leaves every output open, routes the tie
nets and refills the rows. It builds with `DESIGN=anianiau_cfo_spare` in `build/anianiau_cfo_spare`
and signs off with `signoff/anianiau_cfo_spare.toml`, which holds release 1.0's locked limits, a
`[frozen]` table on release 1.2's eco DEF that keeps ports, pins, pin order, outline, placement,
clock tree and logic with `spare_*` as the only exception, and goals from the stage's plan. The
islands are 30 on a grid of about 24 um south of the SRAM row and three in each SRAM channel. The
15 over the table hold more cells, and two beside its status counters a register bank, because
the two changes mapped onto them to size the mix did not fit the plain mix there
(`runs/spare_cells.rst`, and the specification's section "Spare cells (release 1.3)").

In a fresh clone of e03283f with an empty build folder, `make signoff DESIGN=anianiau_cfo_spare`
rebuilt releases 1.0 and 1.2 on the way, then the spare stage, its views, the whole sign-off and
the own checks, all passing, in 36 minutes, and `signoff run signoff/anianiau_cfo_spare.toml
--release` on that build gave `SIGNOFF PASS` with nothing open (`runs/release_1_3.rst`). In the same
clone releases 1.0, 1.1 and 1.2 rebuilt byte for byte: synthesized netlists, eco DEFs, GDS and
committed views (`doc/handoff.rst`, section Views of release 1.3). The commits after e03283f add
the records and documents of release 1.3, quote the sizing tables' netlist names as literals,
state the reach in the specification, let the hold-cell report count scan inputs held by a tie
cell and spare the spare stage some repeated searches. None changes what `make signoff` builds
or checks: the spare stage after that last change wrote the same DEF, GDS and island list.

Closed in release 1.3:

* The release run: `SIGNOFF PASS`, nothing in `signoff/pending` or `tb/pending`. Its `frozen`
  check passes with `spare_*` as the only exception, and its goals, set from the stage's plan
  before the runs that held them, pass: no start cell moved, removed or resized, 731 cells added
  against a plan of 731.
* The spare map meets the reach: every standard cell, channels included, is within 18 um of a
  spare of each kind (17.59 um at worst, AOI22). Every spare input is tied, no output is
  connected, and no spare flop is on the clock tree or a chain.
* Both sizing cases are mapped and fit: case 1 (ECO 1 made by rectification, 153 cells, within two
  pitches) at +70.0 ps setup and +18.6 ps hold, proved equal to release 1.2's netlist register by
  register, and case 2 (the planned `CTRL[1]` change, 13 cells, within the reach) at +15.0 ps and
  +40.6 ps, both on parasitics estimated from placement.
* DR-20 to DR-24 each have their test or run (`doc/design_review.rst`): the scan check leaves out
  and counts the 100 spare flops and still shifts the same 16 chains and 15,742 flops, the clock
  check counts 100 tie-held clock pins, exactly the map's spare flops, and each fails on its planted
  fault.
* Releases 1.0, 1.1 and 1.2 rebuild byte for byte (`runs/release_1_3.rst`).

Open in release 1.3:

* Case 2 has no proof, since no RTL of it exists. Both cases' timing is estimated from placement,
  and their wiring was not routed.
* The same SRAM caveat as release 1.0: power and IR drop are estimates.
* Sign-off's DRC covers part of the die. The default draw and eight more passed on release 1.3
  with no marker outside the stock rules and covered 211 of the 425 windows. Of the 58 windows
  that hold spare cells 52 were checked, and three plain islands at the west end (0_0, 0_2, 2_1)
  had none of their windows checked (`runs/spare_cells.rst`).
* One control mutant of the lane survives in sign-off's draw, as in releases 1.0 and 1.2 (19 of
  20).
* Not run on release 1.3: equivalence in shift mode and netlist simulation with timing. The
  register-clone and hold-cell reports ran after the release and match release 1.2's
  (`runs/spare_cells.rst`).

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +27.4 ps | release 1.3 run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release 1.3 run |
| scan shift mode, 100 MHz | met | setup +198.9 ps, hold +10.0 ps | release 1.3 run |
| clock insertion delay | at most 350 ps | 292.4 ps mean at SS; 338.5 ps latest, with 5% derate | release 1.3 run; `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 40.4 ps | release 1.3 run |
| port registers from the mean | within 30 ps | 20.1 ps | release 1.3 run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), as release 1.0 | release 1.3 run `goals` and `frozen` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | release 1.3 run (estimate) |
| loop turnaround | at most 32 cycles | 23 | release 1.3 run (RTL); `make netlist-workload` |
| deadline | at most 13,440 cycles | 12,352 (12,404 with random `est_ready`) | release 1.3 run (RTL); `make netlist-workload` |
| spare reach, each kind | at most 18 um | 17.59 um at worst | `make check-spares` |
| start cells moved, removed, resized | 0 | 0, 0, 0 | release 1.3 run `frozen` |
| cells added | at most 731, the islands' planned count | 731 | release 1.3 run `frozen` |
| power, workload, typical corner | none | 49.4 mW (37.2 in the SRAMs) | release 1.3 run (estimate) |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | release 1.3 run |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20 caught, lines and branches 100% | release 1.3 run |

Every figure of this table comes from the release build of commit e03283f, or from the working
build of the same flow, which is byte for byte the same through the eco stage. The spare reach
comes from `make check-spares` in the release build's own checks. The layout picture with the islands marked is `runs/layout_spare.png` (`make
spare-picture`).

## Release 1.4: ECO 2, cancellation off, in metal

Release 1.4 is commit c5a28d0. It is release 1.3 after ECO 2, which adds `CANCEL_OFF` (`CTRL[1]`):
with it set, each pass swap clears the canceller CFO set instead of loading it, so passes 2 and 3
repeat pass 1 and the estimates sent are pass 1's. The ID becomes 0x43464F03. The change is wired
from 15 of release 1.3's spare cells, so every cell, fill included, stays where release 1.3 put it,
only metal and via masks change, and the macro replaces release 1.3's in place. Its LEF is release
1.3's byte for byte. The RTL, model and bench changes are patches in `eco/eco2`, applied after ECO
1's to copies under `build/anianiau_cfo_eco2/src`. The netlist change (`eco/eco2/change.txt`) is
proved equal to the resynthesized ECO 2 RTL register by register before a scripted stage on
release 1.3's final database (`flow/eco2.tcl`) wires it. It builds with
`DESIGN=anianiau_cfo_eco2` and signs off with `signoff/anianiau_cfo_eco2.toml`, which holds
release 1.0's locked limits, a `[frozen]` table on release 1.3's eco DEF that keeps ports, pins,
pin order, outline, placement, base layers and clock tree and holds the layers M8, M9, V7 and V8,
and goals written from the plan before its first run (`runs/eco2.rst`).

In a fresh clone of c5a28d0 with an empty build folder, `make signoff DESIGN=anianiau_cfo_eco2`
rebuilt releases 1.0, 1.2 and 1.3 on the way, then ECO 2's reference netlist, its proof, the metal
stage, its views, the whole sign-off and the own checks with three further DRC draws, all passing,
in 49 minutes, and `signoff run signoff/anianiau_cfo_eco2.toml --release` on that build gave
`SIGNOFF PASS` with nothing open (`runs/release_1_4.rst`). In the same clone releases 1.0, 1.1,
1.2 and 1.3 rebuilt byte for byte: synthesized netlists, eco DEFs, GDS and committed views
(`doc/handoff.rst`, section Views of release 1.4). The commits after c5a28d0 add the records and
documents of release 1.4 and redraw its layout picture from the same database. None changes what
`make signoff` builds or checks.

![release 1.4](runs/layout_eco2.png)

Release 1.4's wiring (yellow) and the islands that gave spares, with the count taken from each
(`make eco2-picture`).

Closed in release 1.4:

* The release run: `SIGNOFF PASS`, nothing in `signoff/pending` or `tb/pending`. Its `frozen`
  check passes with base layers kept and only the planned layers changed, and its goals pass: no
  cell added, removed, resized or moved, and 45 nets re-laid against a goal of 92.
* The rewired netlist is proved equal to the resynthesized ECO 2 RTL (`make proof`), and the proof
  fails with one cut left out (`make proof-fault`). Sign-off's `equiv` and `rtl` pass on the final
  netlist.
* The testbench's new runs `cancel_off` and `workload_cancel_off` pass on the RTL and on the
  synthesized and final netlists, and fail on the two planted faults (the bit ignored, and taken
  one cycle late). On the routed netlist, the workload gives a loop turnaround of 23 of 32 cycles
  and a deadline of 12,404 of 13,440 with the bit clear, and 23 and 12,352 with it set.
* The canceller clear was redesigned before the proof (DR-28) and keeps +126.2 ps at SS after
  routing, against the draft's +15.0 ps estimated.
* DR-25 to DR-29 each have their test or run (`doc/design_review.rst`). The mask comparison finds
  M2 to M7 and V1 to V6 changed and every other layer, M1 among them, equal, and sign-off's DRC
  checked all 38 windows that hold the re-laid wiring over four draws, with no marker outside the
  stock rules.
* Releases 1.0 to 1.3 rebuild byte for byte (`runs/release_1_4.rst`).

Open in release 1.4:

* The reach of the spares that remain misses 18 um around two islands whose only spares of a kind
  the change took: 544 cells are up to 23.15 um from a `BUFx2` (island 4_1) and 339 up to 22.01 um
  from an `OAI22` (island 8_1). Release 1.4 reports it as the base for the next change
  (`runs/eco2_own_checks.rst`).
* The same SRAM caveat as release 1.0: power and IR drop are estimates.
* Sign-off's DRC covers part of the die: every window of the change, but not the whole die.
* One control mutant of the lane survives in sign-off's draw, as in every release (19 of 20).
* Not run on release 1.4: equivalence in shift mode and netlist simulation with timing.
* The testbench's twelve runs take about 43 s of processor time against the 40 s that the design
  file gives as their budget; sign-off runs them and passes.

| target | specification | measured | from |
| --- | --- | --- | --- |
| clk_core period, SS, 5% OCV | 893 ps | setup slack +26.9 ps | release 1.4 run |
| hold, FF and SS | 0 ps | +10.0 ps at FF | release 1.4 run |
| scan shift mode, 100 MHz | met | setup +198.9 ps, hold +10.0 ps | release 1.4 run |
| clock insertion delay | at most 350 ps | 292.5 ps mean at SS; 338.5 ps latest, with 5% derate | release 1.4 run; `make check-clocks` |
| clock skew, both clocks | at most 80 ps | 40.7 ps | release 1.4 run |
| port registers from the mean | within 30 ps | 20.1 ps | release 1.4 run |
| outline | 3:2, 54% start | 243.81 x 162.54 um (39,629 um2), as release 1.0 | release 1.4 run `frozen` |
| static IR drop, SRAMs at 1.5 mW | 2% a rail | 0.62% | release 1.4 run (estimate) |
| loop turnaround | at most 32 cycles | 23, with `CANCEL_OFF` clear or set | release 1.4 run (RTL); `make netlist-workload`, `make netlist-workload-cancel-off` |
| deadline | at most 13,440 cycles | 12,352 (12,404 with random `est_ready`) | release 1.4 run (RTL); the same two netlist runs |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | release 1.4 run `frozen` |
| nets re-laid | at most 92, the plan's 37 and an allowance | 45 | release 1.4 run `frozen` |
| layers changed | M2 to M7, V1 to V6 (the layer plan) | M2 to M7, V1 to V6 | `make check-masks`; release 1.4 run `frozen` |
| DRC windows of the change | all 38 | 38, over four draws | `make check-drc-windows` |
| power, workload, typical corner | none | 49.4 mW (37.2 in the SRAMs) | release 1.4 run (estimate) |
| DRC, LVS, routing | clean | 0 in 85 windows, pass, 0 violations | release 1.4 run |
| mutants, coverage | sign-off's default bars | 30/30 and 19/20 caught, lines and branches 100% | release 1.4 run |

Every figure of this table comes from the release build of commit c5a28d0, whose eco DEF and GDS
are those of the working build. The mask and DRC-window figures come from `make own-checks` in
that build.

## Documents

* `doc/specification.rst`: the specification, with the floorplan and clocking.
* `doc/interface.rst`: ports and registers, and the outcome where requests meet.
* `doc/integration.rst`: what the baseband top must provide.
* `doc/handoff.rst`: the hand-off views, the ones committed under `views/`, and the release figures.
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

It runs the reference model's self-test and the lane's unit testbench, and then for release 1.0
and for the derivative in turn `signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, the check of the committed
IR feed points against the floorplan, the equivalence check of the placed netlist against the RTL,
the early sign-off run on the placed design, and the floorplan and scan check. Last it makes ECO
1's patched copies and runs `signoff run signoff/anianiau_cfo_eco1.toml --only lock,design,bench`
on them, `signoff run signoff/anianiau_cfo_spare.toml --only lock,design` for release 1.3, and
ECO 2's patched copies with `signoff run signoff/anianiau_cfo_eco2.toml --only lock,design,bench`
for release 1.4.

Every target builds release 1.0 by default; `DESIGN=anianiau_cfo_l2` on the make command line
builds and checks the derivative instead, in `build/anianiau_cfo_l2` (for example
`make signoff DESIGN=anianiau_cfo_l2`), and `DESIGN=anianiau_cfo_eco1` ECO 1 in
`build/anianiau_cfo_eco1`, whose `make eco` builds release 1.0's database first where it is
missing, and `DESIGN=anianiau_cfo_spare` release 1.3 in `build/anianiau_cfo_spare`, whose `make
eco` builds release 1.2's database first (and release 1.0's before it). Release 1.3 adds `make
spare` (the spare stage), `make check-spares` (the spare map, also in its `own-checks`), `make
spare-sizing` (both sizing cases, with case 1's proof) and `make spare-picture`.
`DESIGN=anianiau_cfo_eco2` builds release 1.4 in `build/anianiau_cfo_eco2`, whose `make eco`
builds release 1.3's database first (and releases 1.2 and 1.0 before it). It adds `make proof`
(the change mapped onto the spares, timed on estimates and proved against the resynthesized ECO
2 netlist), `make proof-fault`, `make metal` (the metal stage), `make metal-capped` (the stage
capped at M4, which fails), `make eco2-paths`, `make eco2-faults` (the bench on the two faulty
RTL patches), `make eco2-picture`, and in its `own-checks` the spare map, the mask comparison
(`make check-masks`), the DRC windows of the change with their draws (`make check-drc-windows`)
and the workload with `CANCEL_OFF` set (`make netlist-workload-cancel-off`). `make clock-gate` routes and extracts a copy of the
clock-tree stage and holds its latest arrival to 345 ps.

`make signoff` builds every stage from a clean checkout to the eco stage and its GDS, then the
hand-off views (`make views`), the whole sign-off and the project's own checks (`make own-checks`:
scan shift, four-state reset, clocks, Vt mix, outline, and the workload on the routed netlist with
its per-PPDU cycle table). A release run is `signoff run signoff/NAME.toml --release` on that
build. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco`, `make views` (with the reference arrivals of the SDC views), `make update-views`,
`make hold-cells`, `make clone-report`, `make vt-stages`, `make power-sources`, `make model-test`,
`make cases`, `make bench-random`, `make bench-lane`.
