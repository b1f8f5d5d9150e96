Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
A second set of cases came from a later reading of the plan and the requirements. Each row gives a
failing case that was shown against the plan, its severity, the fix now in the specification, and
the testbench run or sign-off check that covers it. Rows marked *own* were found while the
specification was written, by working cases through it. Every bench run named below passes on the
RTL and on the synthesized and final netlists in the release run (``runs/release_1_0.rst``), and
every sign-off check named below passes in that run as well. Each case named below is one of the
"Test cases", which the ``workload`` run plays.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The estimate port read the working set, so with ``est_ready`` low into the next PPDU the
       data under ``est_valid`` was rewritten by pass 1. A failed PPDU gave no ``est_last``.
     - high
     - Separate output set, loaded after pass 3 only when the port is idle. Every start ends in
       one ``est_last`` transfer; a failure sends one transfer with ``est_error``.
     - bench runs ``ppdu_errors`` and ``workload``
   * - DR-2
     - The commit check compared neighbours only: a count of 0 or 38 to 63, an RU with its last
       tone before its first, and 37 one-tone users at four lanes all broke the design.
     - high
     - Commit refused unless 1 to 37 users, every RU within 12 to 1012, at least 26 tones, and
       after the one before. A start with no valid table fails.
     - bench run ``refusals``
   * - DR-3
     - A commit held until the passes ended landed while the last users were in the CORDIC and
       the port was sending, and copied shadow writes made after the pulse.
     - high
     - A commit is held while a PPDU is busy, shadow writes get SLVERR while it is pending, and
       the output set keeps its own user count.
     - bench run ``commits``
   * - DR-4
     - Ready outputs were synchronously reset flops, so a transfer could be taken on the edge after
       a reset pin fell, into logic that was resetting.
     - medium
     - The five ready and valid outputs are gated by their own domain's reset pin at the port; the
       paths have a bounded ``set_max_delay``. An access that the host did not see accepted never
       reaches the core.
     - bench runs ``core_reset``, ``cfg_reset`` and ``reset_sweep``; ``constrained`` and
       ``exceptions`` in the release run
   * - DR-5
     - Null tones could not be marked, so the center RU26 summed the DC bin and its receiver offset
       pulled the CFO toward zero.
     - high
     - The tone map holds the LTF value of each tone; a zero tone adds nothing and is never a
       neighbour or pilot.
     - case ``center_dc``; bench run ``workload``
   * - DR-6
     - The 3,400-bit shadow table on ``clk_cfg`` was copied into the core domain on one edge, with
       no common-path credit, and every bit missed hold at FF.
     - medium
     - All configuration lives in the core domain; fewer than 100 bits cross.
     - FF hold in the release run (+10.0 ps)
   * - DR-7
     - The stock tap rule left the 14 um SRAM channels without taps, up to 84 um from one.
     - high
     - The floorplan script places the channel taps itself.
     - ``make early`` and ``make check-floorplan`` in CI; ``placement`` taps in the release run
   * - DR-8
     - The tone registers at the far north end could sit 50 ps after the mean clock arrival while
       the skew limit held.
     - medium
     - The ``clk_core`` port registers form their own skew group within 30 ps of the mean.
     - ``make check-clocks`` (22.5 ps at SS); ``clocks`` in the release run (18.9 ps at SS)
   * - DR-9
     - The flop budget left out the canceller windows and undercounted the table copies.
     - low
     - Size recounted in the specification; ``LANES`` set from the synthesized count.
     - run record "Lane count from the first synthesis"; 15,729 registers in the release run
   * - R2-1
     - A held commit was not applied at the next ``ctl_ppdu_start`` that aborted the PPDU before
       it, so the new PPDU used the old table with ``est_error`` low.
     - high
     - A held commit is applied at the next start (also in the same cycle) before the new PPDU
       looks at the table. The busy span ends at pass 3, not at ``est_last``.
     - bench run ``commits``
   * - R2-2
     - The synchronizer asserted its output asynchronously into the D logic of synchronously reset
       flops, so some could clear a cycle before others, and the core could read a half-cleared
       request from the slave.
     - high
     - The synchronizers time both assertion and release; the raw pins reach only the port gates.
       The crossing payload has no reset.
     - ``crossings`` in the release run; bench run ``reset_sweep``; ``make bench-random``
   * - R2-3
     - Dropping neighbours more than six tones away lost three of four terms at the 5-tone gaps
       between 242-tone RUs, and all of them at the center gap.
     - high
     - The canceller works on the used-tone list, three positions either side, with distances up
       to 63 tones.
     - case ``ru242_gaps``; bench run ``workload``
   * - R2-4
     - A core reset while the core held an access left the slave waiting for an answer forever, and
       the readies ignored the core reset.
     - high
     - The slave answers every accepted, unanswered access with SLVERR and holds its readies low
       while the core is in reset. The readies are gated by a ``clk_cfg`` register of the core
       synchronizer's second stage, and the core's reset acts two ``clk_core`` cycles after that
       stage, so they are low on every ``clk_cfg`` edge at which the core is in reset. The raw core
       pin is not used, because the slave keeps running through a core reset and would otherwise
       take a handshake that the host never saw.
     - bench runs ``core_reset``, ``reset_sweep`` and ``reset_entry``
   * - R2-5
     - After a core reset the tone map was all zero but commits passed, so every user's sums were
       zero and the estimates left with ``est_error`` low.
     - high
     - ``CTRL.MAP_VALID``, cleared by core reset and by any tone-map write, is needed for a commit
       and for a start.
     - bench runs ``commits`` and ``refusals``
   * - O-1
     - *own*: a user whose RU holds no used tone never reached its last tone in the window, so its
       sums never closed and its estimate kept the value of the PPDU before.
     - medium
     - The working set is cleared at the start of every pass, so such a user reports zeros.
     - case ``empty_ru``; bench runs ``workload`` and ``refusals``
   * - O-2
     - *own*: a user with three used tones or fewer has a tone among both its first two and its
       last two, which would need correction against both neighbours and twice the canceller
       multipliers.
     - low
     - A tone is corrected against one neighbour at most, the next user first. Real allocations
       have at least 24 used tones a user.
     - model self-test (``make model-test``)
   * - O-3
     - *own*: ``ctl_ppdu_start`` in the cycle in which pass 3 finished could both abort the PPDU
       and start its burst, giving two ``est_last`` transfers.
     - medium
     - The sequencer alone decides the end of a pass; an abort and a pass-3 completion never
       happen for the same PPDU.
     - bench runs ``ppdu_errors`` and ``aborts``

Two-lane derivative
-------------------

The plan of the two-lane derivative ``anianiau_cfo_l2`` was reviewed once, before work on it, by a
reviewer who had the requirements, both plans and the released specification and RTL. The rows
below are covered on the derivative's first whole pass (``runs/derivative_first_pass.rst``) and,
for DR-10, by the accumulation-order record (``runs/lane_order.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-10
     - The plan moved lane ``j`` to antennas ``2j`` and ``2j + 1``, which changes only the order
       of the saturating sums. With products +P, +P, -P, -P near full scale the one-lane and
       released two-lane order (0+1, 2+3) and the planned order (0+2, 1+3) give different sums,
       and no committed case could tell the orders apart.
     - medium
     - The released mapping stays, so no shared RTL changes. The model and the case set are built
       for the design's lane count, and case ``saturate_order``, in both sets, saturates its sums
       with products of mixed signs so that one lane and two lanes give different estimates.
     - case ``saturate_order`` in bench run ``workload`` at one and two lanes; the sign-off
       faults ``one_lane_results`` and ``lane_pairs_swapped`` of the derivative and
       ``two_lane_results`` and ``antenna_order_reversed`` of release 1.0's configuration
   * - DR-11
     - The clock risk was put down to 20% more sinks, but the derivative has 4% more flops and a
       longer path from the southwest pin. Scaled from release 1.0's 335 ps latest arrival that is
       about 348 ps against 350, with no check or fallback.
     - low
     - The first clock tree is a gate before RTL freeze: latest derated arrival at SS at most
       345 ps, else the trunk changes first. The first tree read 346.2 ps, and an SLVT root buffer
       brought it to 328.7 ps.
     - ``make clock-gate DESIGN=anianiau_cfo_l2``; ``make check-clocks`` and the ``clocks`` check
       of the derivative's whole sign-off
   * - DR-12
     - The plan's outline did not agree with its own areas: the quoted die of 253 by 169 um has a
       core at 54.5%, not 54%.
     - low
     - The outline is taken from the derivative's first scan netlist: a die of 251.10 by
       167.40 um at 54.00%.
     - ``make check-utilization DESIGN=anianiau_cfo_l2`` on the first floorplan
   * - DR-13
     - The plan named the canceller CFO set as a clone candidate, though its one reader is the
       neighbour-CFO multiplexer at any lane count, and left out the four coefficient flags that
       reach both lanes from one copy.
     - low
     - The candidates are the sequencer's ``ln_*`` registers and the flags ``strip_ltf_neg``,
       ``strip_psign``, ``product_pilot`` and ``product_first``. None needed a copy: the worst
       setup slack out of any of them is 157.8 ps at SS.
     - ``make clone-report DESIGN=anianiau_cfo_l2`` (``runs/register_clones.rst``)

Pair order of the derivative
----------------------------

The change that puts the derivative's SRAM pairs in lane order and chooses its M5 offset was
reviewed the same way, by a reviewer who had the requirements, the derivative's plan and the
change, after the release run. The reviewer worked the strap geometry at both widths, the pins
over straps, the clock, reset and scan pins, the ingress packing, the lane read distances, the
scan strips, the clock tree and the SDC, and showed one fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-14
     - A baseband top that runs the FFT's 128-bit tone bus to the macro in bit order, as release
       1.0's pins allow, finds the derivative's bits 32 to 63 and 64 to 95 swapped along the
       north edge. Its two middle groups of 32 nets must cross above the macro, each about
       62 um longer, and its routing for release 1.0 cannot be reused.
     - low
     - Each antenna's bits stay above its own pair, as in release 1.0, so the tone bus reaches its
       packing registers without crossing inside the macro. The order is stated with the pin
       positions in the specification's derivative section and in the integration notes, section
       Two-lane derivative, which say that the tone bus must be routed to it.
     - ``make check-floorplan DESIGN=anianiau_cfo_l2`` (each antenna's bits above its pair's
       channel); the derivative's LEF in ``views/``

ECO 1: saturation counter
-------------------------

The plan of ECO 1, which adds ``SATURATED_COUNT`` at 0x034 and raises the ID on release 1.0's
database, was reviewed the same way against the requirements and release 1.0's netlist, and five
faults were shown. The bench runs named here are those of ECO 1's patched testbench, which pass on
the patched RTL in ECO 1's sign-off configuration (``--only lock,design,bench,mutants,coverage``).
Rows DR-17 and DR-18 concern the ECO stage, and are covered by that stage's records and the full
sign-off of ECO 1 rather than by those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-15
     - The bound compare of each sum is evaluated in every cycle, but the accumulator adds only when
       ``sum_valid`` is high. A 996-tone user at 8,380,000 before the DC gap, whose last group
       added +16,000, keeps the compare at 8,396,000 for the 20 cycles of the null tones while
       nothing is added, and no addition clamps. A flag taken from the compare counts the PPDU,
       where the model does not. A flag set only where the sum is kept misses a clamp on a user's
       last group, where the sum is cleared.
     - medium
     - The flag is set on a cycle that adds (``sum_valid``) with any bound compare true, which
       includes the addition of a user's last group.
     - case ``dc_gap_bound`` (must not count) in bench run ``saturation``; case
       ``saturate_order`` (counts) in bench run ``workload``
   * - DR-16
     - An overrun only happens behind an earlier PPDU that is still on the port. PPDU A holds its
       burst with ``est_ready`` low, PPDU B saturates and overruns, and the count moves at B's
       pass 3 end, before A's ``est_last``. A bench that checks the count when each PPDU closes
       expects n there and reads n + 1.
     - low
     - The count moves at the end of pass 3, which can come before an earlier PPDU closes, and the
       bench checks it at that event, as it does for ``LOOP_WORST``.
     - bench run ``saturation``, a saturating PPDU in overrun behind a held burst
   * - DR-17
     - The ECO matched netlists by register name. The address decode ``low_hit`` keeps its name but
       must now take word 13 (0x034). Copying only the cones of new and renamed registers leaves it
       as released, so a read of 0x034 still answers SLVERR with zero data, and ``equiv`` fails at
       ``u_table.low_hit``.
     - high
     - The changed registers are found by a register-by-register equivalence run between release
       1.0's netlist and the new one, whatever their names.
     - the ECO stage's list of unproved points, with ``u_table.low_hit`` among its 34
       (``runs/eco1.rst``); ``equiv`` and ``rtl`` of ECO 1's sign-off, which pass; the read of
       0x034 in bench run ``axil``
   * - DR-18
     - Gate names differ between the netlists, so each changed register's cone was copied whole.
       A read data bit's cone holds the tone-map, pilot, RU and timing-scale multiplexers (about
       185 inputs a bit), and the tone-map multiplexer also feeds the sequencer, so its copy stays
       and hundreds of old cells go dead. The flag's cone would put four 25-bit add-and-compare
       trees on the accumulator loop's nets.
     - medium
     - Cones are cut at nets that both netlists compute alike, each cut proved, so only the logic
       between them and the changed registers is copied. The flag's cone stops at the bound
       compares (4 gates and an inverter). Synthesis rebuilds the table's read trees of bits 0 to
       15 above the sources' first terms, so the cuts lie there and most of those trees is copied
       (1,084 gates in, 971 out). No copied gate reads a tone-map or pilot register itself, so
       the first terms of the multiplexer that also feeds the sequencer are not copied.
     - the ECO stage's cells added, removed and resized, and the accumulator loop's setup slack
       before and after (+149.7 to +142.4 ps at SS), in ``runs/eco1.rst``
   * - DR-19
     - The bench's list of unmapped addresses starts at 0x034 and expects SLVERR there. A bench
       patched only for the count and the ID reads OKAY at 0x034 and fails.
     - low
     - The bench patch drops 0x034 from that list, keeps 0x038 and 0x03C, and reads 0x034 and
       writes it with the other read-only registers, where the write must get SLVERR.
     - bench run ``axil``

Release 1.3: spare cells
------------------------

The plan of release 1.3, which puts islands of spare cells into release 1.2's free row space for
later metal-only changes, was reviewed the same way by one reviewer who had the requirements, the
plan, the plan of ECO 1 and the released scripts, RTL and records. Five faults were shown, all in
the project's own checks and in the plan's sizing. None was shown in how sign-off's own checks
treat tied, unloaded spare cells. The checks named here run in ``make signoff
DESIGN=anianiau_cfo_spare`` (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-20
     - The scan check collects every scan flop of the netlist and stops at one that is on no
       chain. The spare flops (100 in release 1.3) are SDFHx1 cells on no chain, so ``make
       check-scan`` stops on them and ``make signoff`` fails.
     - high
     - A spare is known by its structure: a ``spare_`` cell whose every input is on its island's
       tie net and whose output has no load. The spare map lists them, and the scan check leaves
       out exactly those and still fails on any other flop that is on no chain.
     - ``make check-scan DESIGN=anianiau_cfo_spare`` on release 1.3's netlist, and the same check
       failing on a functional flop left off its chain
   * - DR-21
     - The clock check stops at any register clock pin that is not reached by exactly one clock.
       A spare flop's clock is tied low, so its first session stops at the first spare and
       writes no report.
     - high
     - The clock check leaves out clock pins held by a tie cell, counts them, and fails unless
       they are exactly the spare flops of the map.
     - ``make check-clocks DESIGN=anianiau_cfo_spare``, with the count of pins left out
   * - DR-22
     - The SRAMs get no island, and the four channels beside them are about 10 um wide and 84 um
       long. A 25 um grid falls inside one or two of them at most, so the packing, capture and
       address-clone cells at the north end of the others are over 80 um from any spare.
     - medium
     - Each channel gets islands of its own, evenly along it from its south end at about the
       pitch (three a channel), counted in the planned total.
     - the spare map's reach, channels included (``make check-spares``)
   * - DR-23
     - Sizing case 1 needs 17 flops and a 16-bit incrementer near the table's counters. A circle
       of the reach holds one or two islands at a 25 um pitch, so with two flops and one XOR2 an
       island case 1 cannot meet the reach unless every island is several times larger.
     - medium
     - The reach holds for a change of one or two gates (case 2). A change of many bits may take
       spares within two pitches, as long as each mapped net meets setup at SS with release 1.2's
       guard and hold at FF, estimated from its length.
     - the sizing tables of both cases in the specification, section "Spare cells (release
       1.3)", and ``make spare-sizing``; the islands over the table were enlarged twice before
       case 1 fit (``runs/spare_cells.rst``)
   * - DR-24
     - Case 1 as first written ORed the count into the response data but left out the address
       decode ``low_hit`` and the ID bits. Mapped that way, a read of 0x034 still answers SLVERR,
       and ``equiv`` fails at ``u_table.low_hit``.
     - low
     - Case 1 is counted from the 34 registers that ECO 1's comparison found changed, with
       ``low_hit`` and the ID bits among them.
     - the sizing table of case 1 in the specification

Release 1.4: ECO 2 in metal
---------------------------

The plan of ECO 2, which wires ``CANCEL_OFF`` from release 1.3's spare cells in metal only, was
reviewed the same way before its first script. Five faults were shown: two in how the change is
routed and frozen, one in the meeting of a ``CTRL`` write with a swap, one in the draft's timing and
one in a budget. The checks named here run in ``make signoff DESIGN=anianiau_cfo_eco2``
(``runs/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-25
     - The plan let the change route from M1. Every release routes signals on M2 to M7, because
       the router once used an OR2x2's M1 pin as a jumper and broke the kit's V0.M1.AUX.3 rule,
       which the router's own checker lacks. Sign-off's DRC sees 85 of 425 windows a draw, so
       such a marker can ship.
     - high
     - The change routes on the releases' signal layers, M2 and up. M1 keeps only the cells'
       shapes.
     - the mask comparison (M1 equal to release 1.3's), and DRC draws until every window that
       holds a changed net is checked (``make check-drc-windows``)
   * - DR-26
     - The stage changes 14 existing nets besides its new ones, among them nets of 60 to 75 um,
       the clock leaf, the scan link, the scan-enable branch and four tie nets. Any of them with
       wiring above M4 loses it under a route capped at M4, or moves it under an uncapped route,
       and the frozen layers check and the mask comparison fail. ``except`` names cells and
       cannot excuse wires.
     - high
     - The changed layers are the union of M2 to M4 and the layers that release 1.3's DEF shows
       for every existing net whose pins the change moves, read before the route. The goal on
       re-laid nets counts the same list, with an allowance from the spare stage's 62.
     - the layer plan (``build/anianiau_cfo_eco2/change/layers.txt``), the frozen table and goals
       in the sign-off configuration, and the ``frozen`` and ``goals`` checks of the release run
   * - DR-27
     - A ``CTRL`` write passes the capture registers between the clocks and reaches the core
       register a fixed number of ``clk_core`` edges after a ``clk_cfg`` edge, so it always lands
       on an edge of one phase, while the swap's phase is set by the stream. In one PPDU a write
       can meet the swap's cycle or the cycles next to it, not both, so a fault that takes the bit
       one cycle late is caught or missed by chance.
     - medium
     - The specification states the landing rule (four ``clk_core`` edges after the ``clk_cfg``
       edge that raises the request). The meeting cases move the PPDU's last beat by one cycle to
       reach each phase, and a bound probe confirms each write's execute cycle against the swap.
     - bench run ``cancel_off``, and ``make eco2-faults``, where the probe runs and the late-bit
       fault fails the meeting at s - 1 and s + 1
   * - DR-28
     - The draft put the old canceller clear through a spare inverter and an OAI22xp5 with both
       A pins on one net, whose rising output passes two series PMOS into 64 um and six buffers.
       The worst path through the clear fell from +227.7 to +15.0 ps estimated, below release
       1.3's worst of +27.4 ps.
     - high
     - The OR is a NOR2 and an inverter beside the clear's driver, and a spare BUFx2 near the six
       buffers drives them. Estimated, the clear keeps +110.2 ps.
     - the sizing tables of the change (``runs/eco2_change_tables.rst``), ``make eco2-paths`` and
       setup through the clear in the release run
   * - DR-29
     - The plan held the new read terms to the AXI4-Lite port budget of 890 ps. They sit in front
       of ``response_data``, a ``clk_core`` register, so their limit is the core period, and the
       port budget applies only after ``axil_rdata``, which the change does not touch.
     - low
     - The terms are timed to ``response_data`` at the core period, as every path into it.
     - setup at SS through the read terms (``make eco2-paths``) and the ``slack`` check of the
       release run

Release 1.5: power recovery
---------------------------

The plan of release 1.5, which implements release 1.4's function again from RTL with clock gates on
the SRAM macros, the read capture registers and the idle register groups, was reviewed once before
any work on it. Four faults were shown: one in the clock-tree step, one in the gate's drive and the
insertion budget, one in the equivalence plan and one in a stated mode property. The checks named
here run in ``make signoff DESIGN=anianiau_cfo_lp`` (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-30
     - The clock-tree step of releases 1.0 to 1.4 takes every macro clock pin off its net and
       hangs it on a new buffer from the parent of the nearest capture flop's leaf. With the macro
       gates that leaves each gate driving nothing, and with gated capture registers the parent is
       the capture gate's branch, clocked only in the cycle after a read, so no word is ever
       written and every read returns X.
     - critical
     - For release 1.5 the step leaves each macro on its own gate and buffer and takes the gate's
       clock pin off the tree instead. Once the trees stand, the gate hangs on the ungated leaf net
       that clocks its wrapper's capture gate. The older releases keep their path.
     - ``make check-macro-gates`` (it fails with one macro rehung, ``MACRO_GATE_FAULT=rehung``),
       the bench on the final netlist and the macro figure of the ``power`` check
   * - DR-31
     - An ICGx1 driving the macro's 25 fF clock pin gives about 325 ps of rise slew at SS, over
       the macro's and the gate's limits, and adds about 117 ps of insertion. Release 1.4 had
       11.5 ps left to the 350 ps bound, and at FF a later macro clock adds hold demand on the
       1,104 macro input pins.
     - high
     - The gate drives a BUFx6f. The pre-route clock-tree gate holds the macro pins and every
       gated group to 345 ps, with the SLVT root buffer. The hold cells are counted against
       release 1.4's.
     - ``make clock-gate DESIGN=anianiau_cfo_lp``, ``make check-clocks``, and sign-off's slew,
       skew and hold in the release run
   * - DR-32
     - Registers that reload every cycle today (``user_ok_q``, ``pilot_next_q``, the sequencer's
       SRAM address copies) get a new next-state function under a gate, so a register-matched
       proof of release 1.4's RTL against release 1.5's reports a real difference there. The macro
       gates change a black box's clock input.
     - medium
     - The proof covers the gates whose enable equals an existing load enable. The gates with new
       enables and the macro gates are listed, each with the sequential proof or bench run that
       covers it.
     - ``runs/power_equivalence.rst``
   * - DR-33
     - The plan said that scan shift does not run the macros. The enable copies are scan flops, so
       in shift a macro gate would open on about half the shift cycles and write the macro.
     - low
     - The macro gate's enable is the access enable with ``scan_en`` low.
     - ``make check-scan DESIGN=anianiau_cfo_lp``, which counts the rising edges at every macro
       clock pin while the chains shift (the same count on release 1.4's netlist gives 2,112 a
       macro and fails)
