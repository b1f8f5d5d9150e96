Anianiau-CFO specification
==========================

Anianiau-CFO estimates the carrier frequency offset (CFO) and the timing offset of every user of an
uplink OFDMA trigger-based PPDU, for one 80 MHz segment. It takes the two HE-LTF symbols from the
FFT, stores them in eight SRAMs, and runs three estimation passes over them. Passes 2 and 3 cancel
the leakage between neighbouring resource units (RUs) with the CFOs of the pass before. The final
CFO and timing of up to 37 users leave on a valid/ready port to the demodulator.

The block is one flat hard macro in ASAP7, closed at 1.12 GHz (893 ps) at the SS corner (0.63 V,
100 C). The baseband places four copies, one per 80 MHz segment of a 320 MHz channel. The clock is
fourteen times the 80 MHz sample rate, so the FFT delivers on average one tone every 14 cycles and
can burst at one tone a cycle.

This document is the reference for the RTL, the reference model (``model/cfo_model.py``) and the
testbench. Ports and registers are listed in the interface description, which also gives the
outcome wherever two requests can meet.

Operation
---------

A PPDU is handled in four phases.

1. **Capture.** ``ctl_ppdu_start`` opens a capture window of 2,048 beats of the tone stream:
   HE-LTF symbol 1 (tones 0 to 1023) and then symbol 2. Each beat carries one tone of each of the
   four receive chains. Beats outside a window are accepted and dropped, because stalling the FFT
   would stall the demodulator too.
2. **Passes.** Three passes run back to back after the last capture write. Each pass reads every
   tone of every antenna, rounds, cancels leakage at RU boundaries (passes 2 and 3), strips the
   known signs, forms the conjugate product across the two symbols and the pilot products, sums
   them per user, and turns the sums into a CFO and a timing offset with a vectoring CORDIC.
3. **Turnaround.** Between passes the new CFOs are loaded into the canceller set in one cycle.
4. **Output.** After pass 3 the results are loaded into the output set, and the estimates leave
   in user order, ``est_last`` on the last user.

Every ``ctl_ppdu_start`` ends in exactly one ``est_last`` transfer, unless a core reset drops the
PPDU. A PPDU that fails ends in a single transfer with ``est_error`` and ``est_last`` high.

Numbers and formats
-------------------

All values are two's complement unless called unsigned. We use two rounding helpers throughout.

``rnd(v, n)``
  Round half up and drop ``n`` bits: ``floor((v + 2^(n-1)) / 2^n)``, an arithmetic shift right
  after adding half an LSB.

``sat(v, w)``
  Saturate to a signed ``w``-bit range, ``[-2^(w-1), 2^(w-1)-1]``.

Tone indices run from 0 to 1023 for subcarriers -512 to +511 (index = subcarrier + 512). On
``tone_tdata``, bits ``[32a+15:32a]`` are the I sample and ``[32a+31:32a+16]`` the Q sample of
receive chain (antenna) ``a``, each signed 16 bit. Tones arrive in ascending index order.

The CFO is in Q1.15 of the tone spacing (``est_cfo = 16384`` is half a tone spacing). The timing
offset is in eighths of a sample, signed 12 bit. An angle inside the design is signed 16 bit, with
``2^15`` standing for pi, and wraps modulo ``2^16``.

Configuration
-------------

All configuration lives in the ``clk_core`` domain and is written over AXI4-Lite.

Tone map
  The LTF value ``L[k]`` of each tone: -1, 0 or +1, two bits a tone (``00`` is 0, ``01`` is +1,
  ``11`` is -1, ``10`` is read as 0). It is static for the segment. A tone with ``L[k] = 0`` (DC,
  guard and other null tones, such as subcarriers -3 to +3 inside the center RU26) adds nothing to
  any sum and is never a neighbour or a pilot tone. The map can be written only while no PPDU is
  busy. Every write to it with a strobe set clears the map-valid flag, and the host sets the flag
  (``CTRL.MAP_VALID``) once the whole map is loaded.

User table
  Double-buffered: the host writes the shadow copy, and ``ctl_table_commit`` copies it into the
  active copy in one cycle. A copy holds the user count ``N`` (1 to 37), for each user ``u`` the
  first tone ``F[u]``, the last tone ``E[u]``, the P-matrix sign ``P[u]`` and the timing scale
  ``T[u]`` (unsigned 16 bit), one pilot flag per tone, and the CFO scale ``S`` (unsigned 16 bit).

Commit check
  A commit is refused unless the map-valid flag is set, ``1 <= N <= 37``, and every user
  ``u < N`` has ``12 <= F[u]``, ``E[u] <= 1012``, ``E[u] - F[u] >= 25`` (at least 26 tones) and,
  for ``u > 0``, ``F[u] > E[u-1]``. A refused commit changes nothing in the active copy, sets
  ``STATUS.COMMIT_REFUSED`` and counts in ``REFUSED_COUNT``. A commit that passes sets
  ``STATUS.TABLE_VALID`` and clears ``STATUS.COMMIT_REFUSED``.

The tones of user ``u`` are ``F[u]`` to ``E[u]``. A tone is *used* when it lies in the RU of a
user ``u < N`` and ``L[k] != 0``. A tone is a *pilot* when it is used and its pilot flag is set.
The used tones, taken in ascending index order, form the *used-tone list*. The position of a tone
in that list is what the canceller counts in.

The P-matrix sign ``P[u] = 1`` means that the user's HE-LTF symbol 2 is sent with the opposite
sign to symbol 1, as for the first spatial stream of a two-symbol HE-LTF.

Estimation
----------

The same arithmetic runs in every pass. ``Y[s][a][k]`` is the 16-bit received I/Q sample of
symbol ``s`` (1 or 2), antenna ``a`` and tone ``k``, taken component by component. ``eps[u]`` is
the canceller CFO of user ``u``: zero in pass 1, and in passes 2 and 3 the CFO that the pass before
gave.

Rounding to 12 bits
  ``y[s][a][k] = sat(rnd(Y[s][a][k], 4), 12)``, for I and Q alike.

Leakage cancellation
  Only used tones take part. Let tone ``k`` of user ``u`` stand at position ``i`` of the used-tone
  list, and let ``user(j)`` and ``tone(j)`` be the user and the tone at position ``j``. The
  neighbours of ``k`` are chosen as follows, the first rule that applies winning:

  * ``k`` is the last used tone of ``u`` (``user(i+1) != u``): the tones at ``i+1`` and ``i+2``;
  * ``k`` is the second to last (``user(i+1) = u``, ``user(i+2) != u``): the tones at ``i+2`` and
    ``i+3``;
  * ``k`` is the first used tone of ``u`` (``user(i-1) != u``): the tones at ``i-1`` and ``i-2``;
  * ``k`` is the second (``user(i-1) = u``, ``user(i-2) != u``): the tones at ``i-2`` and ``i-3``.

  Of the chosen positions, only those that exist, whose user is the neighbour user (``u+1`` for the
  first two rules, ``u-1`` for the other two), and whose distance ``d = tone(j) - k`` has
  ``|d| <= 63`` contribute. So a tone is corrected against one neighbouring user at most, and a
  tone in the middle of its RU is not corrected.

  For each contributing neighbour tone ``m`` of user ``v`` at distance ``d``, the coefficient is
  ``c = rnd(eps[v] * R[|d|], 15)``, negated for ``d < 0`` and then ``sat(c, 16)``. ``R[n]`` is
  ``32768 / n`` rounded to the nearest integer (table below). The corrected tone is, for each
  symbol, antenna and component,

  ``z[s][a][k] = sat(y[s][a][k] - t1 - t2, 12)``, with ``t = rnd(c * y[s][a][m], 15)``

  for each contributing neighbour (``t = 0`` for one that does not contribute). Neighbour values are
  the rounded, uncorrected ``y``.

Sign strip
  ``x[1][a][k] = z[1][a][k] * L[k]`` and ``x[2][a][k] = z[2][a][k] * L[k] * (P[u] ? -1 : +1)``.
  Each negation saturates (``-(-2048)`` gives 2047).

Conjugate product
  With ``x1 = x[1][a][k]`` and ``x2 = x[2][a][k]``, ``conj(x1) * x2`` is
  ``re = rnd(x1.i * x2.i + x1.q * x2.q, 9)`` and ``im = rnd(x1.i * x2.q - x1.q * x2.i, 9)``.

Pilot product
  For a pilot tone ``k`` of user ``u`` whose user has an earlier pilot tone, let ``p`` be the
  nearest earlier pilot tone of ``u``. For each symbol, ``conj(x[s][a][p]) * x[s][a][k]`` is formed
  and rounded as above, and the pilot product is the sum of the two rounded symbol products. For any
  other tone the pilot product is zero.

Accumulation
  Two complex accumulators per user, ``C`` for the conjugate products and ``Q`` for the pilot
  products, each 24 bits a component and saturating. They start at zero for each user. The used
  tones of the user are taken in ascending order, and for each tone the antennas are taken in
  groups of ``LANES``: group ``g`` holds antennas ``g*LANES`` to ``g*LANES+LANES-1``. For each group
  the products of its antennas are added exactly, and then ``acc = sat(acc + sum, 24)``. (The
  grouping matters only when an accumulator saturates.)

Vectoring CORDIC
  ``angle(x, y)`` of a 24-bit vector gives a 16-bit angle. If ``x = 0`` and ``y = 0`` the angle is
  zero. Otherwise, with ``x``, ``y`` held exactly (27 bits are enough) and ``z`` the angle:

  * if ``x < 0`` and ``y >= 0``: ``(x, y) = (y, -x)``, ``z = 16384``;
  * if ``x < 0`` and ``y < 0``: ``(x, y) = (-y, x)``, ``z = -16384``;
  * otherwise ``z = 0``;
  * then for ``i = 0`` to ``15``: if ``y >= 0``, ``(x, y, z) = (x + (y >> i), y - (x >> i), z + A[i])``,
    else ``(x, y, z) = (x - (y >> i), y + (x >> i), z - A[i])``, where ``>>`` is an arithmetic
    shift (floor) and both updates use the old ``x`` and ``y``;
  * the angle is ``z`` modulo ``2^16``, read as signed.

  ``A[i]`` is ``atan(2^-i) * 32768 / pi`` rounded to the nearest integer (table below).

Post-scale
  ``cfo[u] = sat(rnd(angle(C) * S, 16), 16)`` and ``timing[u] = sat(rnd(angle(Q) * T[u], 16), 12)``,
  with ``S`` and ``T[u]`` unsigned.

A user with no used tone gets ``cfo = 0`` and ``timing = 0`` in every pass. The host chooses the
scales. For a CFO in tone spacings, ``S = 65536 * Tfft / (2 * Tsym)``, where ``Tsym`` is the
HE-LTF symbol period with its guard interval; the phase of the conjugate product then gives the CFO
directly. For the timing, ``T[u] = 65536 / (8 * D)`` where ``D`` is the user's pilot spacing in
tones, because a delay of ``tau`` samples turns adjacent pilots by ``2 * pi * tau * D / 1024``.
A positive timing means that the pilot phase grows with the tone index.

Tables
~~~~~~

``A[0..15]``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

``R[1..63]``: 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096, 3641, 3277, 2979, 2731, 2521,
2341, 2185, 2048, 1928, 1820, 1725, 1638, 1560, 1489, 1425, 1365, 1311, 1260, 1214, 1170, 1130,
1092, 1057, 1024, 993, 964, 936, 910, 886, 862, 840, 819, 799, 780, 762, 745, 728, 712, 697, 683,
669, 655, 643, 630, 618, 607, 596, 585, 575, 565, 555, 546, 537, 529, 520.

The model prints both tables from their definitions, and its self-test compares them with these
lists.

Why the canceller works on the used-tone list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first plan looked six tones either side of each boundary tone. At the 242-tone RUs of indices
12-253 and 259-500, tone 253 needs tones 259 and 260 (``d = 6`` and 7), so three of the four terms
on each side were lost. Working on the used-tone list, the two nearest used tones of the neighbour
are always within three positions, whatever the gap. The limit of 63 tones covers every gap between
adjacent RUs of the 80 MHz tone plan (the widest is the 33-tone gap around the center when the
center RU26 is not allocated). Neighbours further away are left uncorrected; their leakage falls
as ``1/d``.

Example: two users, user 0 on tones 12 to 37 and user 1 on tones 38 to 63, all tones used. Tone 37
(user 0, last) is corrected with tones 38 and 39 (``d = 1, 2``) scaled by ``eps[1]``. Tone 36
(second to last) is corrected with tones 38 and 39 (``d = 2, 3``). Tone 38 is corrected with tones
37 and 36 (``d = -1, -2``) scaled by ``eps[0]``, and tone 39 with tones 37 and 36 (``d = -2, -3``).

PPDU sequence
-------------

Capture
~~~~~~~

The window opens with the first beat accepted after the cycle in which ``ctl_ppdu_start`` is high,
and takes the next 2,048 accepted beats. Beat ``b`` is tone ``b mod 1024`` of symbol
``1 + b / 1024``. ``tone_tlast`` must be high on beats 1023 and 2047 of the window and low on every
other beat of it. A misplaced ``tone_tlast`` (high elsewhere, or low on beat 1023 or 2047) ends the
capture at that beat: the PPDU fails with cause *tlast*. ``tone_tlast`` outside a window is
ignored. A beat accepted in the cycle in which ``ctl_ppdu_start`` is high belongs to no window.

Four consecutive tones of one antenna form one 128-bit SRAM word (tone ``4w + t`` in bits
``[32t+31:32t]``, I in the low half), written at address ``w`` of that antenna's SRAM for the
current symbol. The four antennas' words are written in one cycle.

``tone_tready`` is high whenever the core is out of reset.

Passes
~~~~~~

Three passes follow the last capture write. A pass reads tones 0 to 1023 in order. For each tone it
takes the antennas in ``4 / LANES`` cycles, ``LANES`` antennas a cycle (all lanes always on the
same tone), so a pass presents 4,096 / ``LANES`` samples. The design is built with ``LANES = 1``
(see Size), so a pass takes 4,096 cycles. The canceller
set holds zeros in pass 1. After pass 1 and pass 2 the new CFOs are loaded into the canceller set in
one cycle (the *swap*), and the next pass starts. At the start of every pass the working estimates
are cleared, so a user with no used tone gives zeros.

After pass 3, when the estimate port is idle (no burst sending and no error transfer waiting), the
output set is loaded with the working estimates and the user count, and the burst starts. If the
port is not idle the PPDU fails with cause *overrun*; its results are dropped.

Pass 3 ends three cycles before the burst's first transfer can be accepted. A ``ctl_ppdu_start``
pulsed in that cycle or later no longer aborts the PPDU, and the port counts as idle for the
overrun check if its last transfer was accepted in that cycle or before.

Estimate port
~~~~~~~~~~~~~

A burst sends users 0 to ``N - 1`` in order, one transfer each (``est_user``, ``est_cfo``,
``est_timing``), with ``est_last`` high on user ``N - 1`` and ``est_error`` low. ``est_valid``
stays high and the data stays unchanged until ``est_ready`` is seen high. A failed PPDU sends one
transfer with ``est_error`` and ``est_last`` high and ``est_user``, ``est_cfo`` and ``est_timing``
zero. PPDUs close in the order in which they started: error transfers that wait behind a burst
follow it. Up to 255 error transfers can wait, the one offered on the port included. A failure
that finds 255 waiting is counted in ``LOST_COUNT`` and sends nothing. A failure counts the
waiting transfers two cycles after the start pulse or the beat that causes it, so a transfer
accepted in that cycle or the next frees its place.

Failures
~~~~~~~~

A PPDU fails, and closes with one error transfer, on any of these causes, each counted in its own
status counter:

* *tlast*: a misplaced ``tone_tlast`` in the capture window;
* *abort*: ``ctl_ppdu_start`` while this PPDU is in capture or in its passes (the new start then
  proceeds);
* *table*: ``ctl_ppdu_start`` when no valid table is active after any commit that is applied at
  that start, or the map-valid flag is clear; no capture starts;
* *overrun*: pass 3 ends while the estimate port is not idle.

A PPDU is *busy* from the cycle in which its ``ctl_ppdu_start`` acts, the cycle after the pulse,
until its pass 3 ends or it fails. Its estimate burst is not part of the busy span.

Abort and reset in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer hands each tone lane one sample a cycle with a valid flag, and the lane hands its
products to the accumulators with a product valid flag. The lane's busy flag is high while any of
its stages holds a sample, and the drain at the end of a pass waits for it to fall.

When a PPDU is aborted in its passes, the sequencer stops the samples and signals the abort to the
datapath for one cycle. Every lane drops all that it holds at the end of that cycle, a sample
offered in it included. From the next cycle on the busy flag is low, and no product of the aborted
PPDU reaches the accumulators. The first cycle of a core reset empties the lane in the same way,
because every valid flag of the lane resets.

No port shows this rule, because the accumulators and the working estimates are cleared at the
next pass start anyway. It is checked at the flags above by the lane's own unit testbench.

Table commits
~~~~~~~~~~~~~

``ctl_table_commit`` is taken at once when no PPDU is busy. While a PPDU is busy, the commit is
held: ``STATUS.COMMIT_PENDING`` is set, and shadow-table writes get SLVERR and change nothing. A
held commit is applied on the first cycle in which no PPDU is busy, or at the next
``ctl_ppdu_start``, before the new PPDU looks at the table (that start ends the busy span of the
PPDU before it by aborting it). A commit in the same cycle as ``ctl_ppdu_start`` is applied first
and the new PPDU uses it. The output set keeps its own user count, so a burst that is still sending
is not disturbed by a commit. Further commit pulses while one is pending change nothing.

A PPDU uses the active table as it stands at its ``ctl_ppdu_start``, and the active table does not
change while a PPDU is busy.

Latency
-------

Two bounds hold at the ports and are measured by the testbench on RTL and netlists, with
``est_ready`` held high.

Loop turnaround
  From the SRAM read of the last word of a pass (tones 1020 to 1023) to the cycle in which every
  new CFO has been loaded into the canceller set: at most 32 cycles. The RTL asserts this for
  every swap, and ``LOOP_WORST`` holds the worst value of the last PPDU whose passes ended.

Deadline
  From the acceptance of the last HE-LTF beat (beat 2047) to the acceptance of the ``est_last``
  transfer: at most 13,440 cycles (12 us), before the demodulator's data-symbol buffer fills.
  ``LAST_LATENCY`` holds this count for the last PPDU whose burst completed.

The loop budget counts the stages after the last read:

================================================  ======
step                                              cycles
================================================  ======
SRAM read and capture                             2
tone select, rounding and window                  2
cancel (coefficient times tone, subtract)         3
sign strip, conjugate product, rounding           3
lane sum and accumulate                           2
CORDIC, two iterations a stage                    9
post-scale                                        2
estimate write and swap                           2
total                                             25
================================================  ======

The last used tone is at most tone 1012, so it is read at least eleven tone slots before the last
word. It still needs three more window shifts to reach the window center, and the window shifts on
every tone slot after the last RU, so the last user's sums close within a few cycles of the last
read. The turnaround is then set by the pipeline after the accumulators, well inside 32.

The deadline at ``LANES = 1`` is about 3 x 4,096 (passes) + 3 x 25 (turnarounds and drain) + 37
(burst) + 20 (SRAM write and start) = 12,420 cycles. The testbench's ``workload`` run measures
12,352 cycles at worst and a loop turnaround of 23 cycles, on the RTL in the release run
(``runs/release_1_0.rst``) and on the routed netlist of the same database with
``make netlist-workload`` (the netlist workload record, ``runs/workload_cycles.rst``). That leaves
1,088 cycles, 8%, below 13,440. At two lanes the deadline would be about 6,200 cycles and at four
about 3,150. At one lane the last word of a pass is presented over 16 cycles, so the turnaround
measured from its read is longer than at two lanes, still well inside 32. On the RTL of commit
64516ad the run record "Lane count from the first synthesis" measured 23 cycles at one lane
against 15 at two.

Clocks
------

``clk_core`` runs at 893 ps. ``clk_cfg`` runs at 1,786 ps; it is divided by two at the baseband top
from the same source, and its rising edges line up with every other ``clk_core`` edge at our pins.
Only the AXI4-Lite slave runs on ``clk_cfg``. The two clocks are timed together, with no clock
groups, so every path between them gets one core period.

The slave registers each write (address, data and strobes) and each read request and hands it to
the core through a one-entry request register with a four-phase request and acknowledge. The core
returns read data and the response through one 34-bit register. Fewer than 100 bits cross, and
every crossing path is a plain synchronous path.

Both trees are built to one insertion delay, at most 350 ps, with at most 80 ps of skew over the
sinks of both clocks. The ``clk_core`` registers on port paths sit within 30 ps of the mean clock
arrival at SS and FF, because the port budgets count from the mean (the FFT and the demodulator are
balanced to the same insertion delay). The integration notes give the figures measured on the
release database in their section on clocks.

In scan shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high, and 16 scan
chains run from ``scan_in[i]`` to ``scan_out[i]``, each chain on one clock. The chains are first
stitched by location after global placement, and stitched again in the order of the clock tree
once it is built, each chain keeping its flops. Neighbours on a chain then mostly share a leaf
buffer, so a scan path gets the common clock path back as credit and rarely needs a hold cell.

Resets
------

Each reset pin is synchronized in its own clock domain by a two-stage synchronizer
(``cfo_reset_sync``) that synchronizes both assertion and release, so every internal flop sees a
reset that changes only at a clock edge. The core's synchronizer holds the assertion back by two
more ``clk_core`` stages, and the release is not held back. The AXI4-Lite slave registers the
second stage on ``clk_cfg`` (``core_reset_ahead_q``) and gates its readies and its own handshakes
with that register, so the readies fall before the core's reset acts. With ``rst_core_n`` falling
just after ``clk_core`` edge f, the last access can be taken on edge f+3 or f+4 (the ``clk_cfg``
edge among them), and the core's flops take the reset from edge f+5 on. With the pin rising just
after edge r, they run again from edge r+3. The raw pin does not gate the AXI4-Lite readies,
because the slave keeps running through a core reset and a pin that changes between edges would let
it take a handshake that the host never saw. All other flops reset synchronously or not at all. The
raw pins are used in exactly one other place: they gate the ready and valid outputs of their own
domain at the ports (``tone_tready`` and ``est_valid`` by ``rst_core_n``; ``axil_awready``,
``axil_wready`` and ``axil_arready`` by ``rst_cfg_n``), so that no port accepts a transfer once its
reset pin is low. In ``test_mode`` the synchronized resets follow the pins directly.

=============  ===========================================  ==========================================
reset alone    what it clears                               what keeps running
=============  ===========================================  ==========================================
rst_core_n     ingress, SRAM control, sequencer, lanes,     the AXI4-Lite slave; it answers every
               accumulators, CORDIC, every estimate set,    access that it has accepted and the core
               the estimate port, shadow and active         has not answered with SLVERR (reads
               tables, tone map and map-valid flag, status  return zero), and holds its readies low
               and counters; a PPDU in progress is dropped  while the core is in reset
               and the port stops, with no ``est_last``
rst_cfg_n      the AXI4-Lite slave; an access in flight is  all core processing and every table
               dropped with no response, and a write that
               has already been handed to the core
               completes there
=============  ===========================================  ==========================================

An access whose handshake the host did not see complete (its valid met a ready that the raw reset
pin had already pulled low) never reaches the core.

Minimum lengths. ``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles and
``rst_cfg_n`` for at least 4 ``clk_cfg`` cycles, with both clocks running. For the core that covers
the two-stage synchronizer, the two stages that hold the assertion back, and the two ``clk_cfg``
cycles in which the slave learns that the core is in reset. A core reset of 8 cycles resets the
core's flops on six ``clk_core`` edges, and every synchronously reset flop needs one. Data pipelines without
reset are qualified by valid bits that do reset. The two resets can be asserted and released in any
order, alone or together. The testbench's ``reset_sweep`` run tests both resets at these lengths,
alone and together, and passes on the RTL and on the synthesized and final netlists in the release
run.

After a core reset the host must reload the tone map, set ``CTRL.MAP_VALID``, load the shadow table
and commit it before the next PPDU. Until then every PPDU fails with cause *table*.

Floorplan
---------

The outline is a rectangle, 3:2 east-west, sized for 54% utilization (standard cells, scan flops
included, plus the SRAMs, over the core area) from the first scan netlist. The outline is frozen at
RTL freeze.

* The eight SRAMs (16.72 by 84 um, all pins on the west edge on M4, clock and address at the top,
  read data at the bottom) stand in a row along the north edge as four pairs, one pair per antenna,
  antenna 0 in the west. In each pair the symbol-1 SRAM is mirrored (MY) and the symbol-2 SRAM is in
  R0, so both pin edges face a shared channel of about 14 um. The backs of the pairs are separated
  by a placement blockage. The floorplan script places the taps of every channel row itself.
* The sequencer's SRAM control copies of each pair (address, write and both enables) are held in a
  placement region 5 um wide in the middle of that pair's channel, at the level of the SRAM
  control pins. The floorplan script finds them by tracing the SRAMs' control pins back to their
  flops.
* ``tone_tdata`` bits of antenna ``a`` stand on the north edge above the channel of pair ``a``, with
  the packing registers and read capture of that antenna in the channel. ``tone_tvalid``,
  ``tone_tready`` and ``tone_tlast`` stand at the middle of the north edge.
* The lane sits under the middle of the SRAM row, since it reads every pair, with the coefficient
  unit and the canceller CFO registers beside it. The accumulators and the CORDIC are south of the middle, and the estimate sets, the
  AXI4-Lite slave and the tables are on the east side next to their pins.
* The clock and reset pins are at the southwest corner, the scan pins on the south edge.
* The power grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply
  pins. M8 and M9 stay empty for the baseband grid. Signals are routed on M2 to M7, and M1 is
  left to the cells, because an M1 wire over a cell's pin can break the kit's V0 rules.

RTL freeze
~~~~~~~~~~

The outline follows from the scan netlist: 9,229 um2 of standard cells and 11,236 um2 of SRAMs
(8 x 16.72 x 84 um) make 20,465 um2, which at 54% needs a core of 37,898 um2. A 3:2 die with a
2.16 um core margin on every side and rows and sites on their grids gives a core of 239.49 by
158.22 um (37,892 um2, 54.0%) inside a die of 243.81 by 162.54 um. The project's outline and
utilization checks read these figures on the release database (width over height 1.5000, starting
utilization 54.01%), and the release run measures the same die and core.

The RTL is frozen as of commit a33251d, and with it the outline that the first scan netlist gave
at 54% starting utilization: a die of 243.81 by 162.54 um (39,629 um2, exactly 3:2) and a core of
239.49 by 158.22 um. From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

Size
----

``LANES`` was set from the first synthesis of the whole design, which gave 56,434 cells at one
lane, 67,776 at two and 85,618 at four (SRAMs aside, buffers included, RTL of commit 64516ad). One
lane comes nearest the planned 50,000 cells, and the deadline holds at one lane, so the design is
built with ``LANES = 1`` and the planned size is about 56,000 synthesized cells. The run record
"Lane count from the first synthesis" gives the counts by unit. The release database has 56,915
synthesized cells (release run).

At one lane there are about 15,700 flops. The release run counts 15,729 registers, which are the
15,725 flops of the scan chains (``make check-scan``) and the four flops of the two reset
synchronizers.

===============================================  =======
part                                             flops
===============================================  =======
tone map (1,024 x 2)                             2,048
shadow user table                                2,415
active user table                                2,415
working, canceller and output estimate sets      2,700
canceller windows (7 tones, 4 antennas, 2 x 24)  1,344
SRAM read capture (8 x 128)                      1,024
ingress packing and port registers               670
lane pipeline and pilot registers                800
coefficient unit and tag window                  470
accumulators and CORDIC                          1,130
sequencer, AXI4-Lite, status and control         700
total                                            about 15,700
===============================================  =======

A user table copy holds 37 x (10 + 10 + 1 + 16) + 1,024 + 6 + 16 = 2,415 bits. A lane holds 20
multipliers of 12 to 16 bits (8 for the canceller, 4 for the conjugate product, 8 for the pilot
products), and the coefficient unit and post-scale add more. In the first synthesis the largest
single unit is the register file with its tables and tone map (about 17,000 cells), then the lane
(about 12,800) and the CORDIC with its post-scale (about 7,800).

Hold repair in the clock-tree, route and eco stages adds delay cells, which the synthesized count
does not include. The release database holds 5,018 of them (``make hold-cells``):

===============================  =====
hold cells                       cells
===============================  =====
register to register             2,563
SRAM inputs                      1,600
scan paths                       596
ports                            259
total                            5,018
===============================  =====

With them the release run counts 66,584 placed cells besides fill and taps.

Two-lane derivative
-------------------

``anianiau_cfo_l2`` is the same estimator built with ``LANES = 2``, as a hard macro of its own for
a baseband that needs more deadline margin. Its top (``rtl/anianiau_cfo_l2.sv``) instantiates
``anianiau_cfo`` with ``LANES = 2`` as ``u_cfo`` and passes every port through, so ports, clocks,
resets, modes, port budgets, pin edges and scan chains are exactly those above. The distinct cell
name lets one library hold both macros. ``make ... DESIGN=anianiau_cfo_l2`` builds it in
``build/anianiau_cfo_l2``, and its sign-off configuration is ``signoff/anianiau_cfo_l2.toml``.
Everything that this section does not name is as for release 1.0.

Lanes and accumulation order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``g`` of a tone, lane ``j`` takes antenna ``g x LANES + j``, as released. Lane 0 therefore
reads antennas 0 and 2 and lane 1 antennas 1 and 3, and a tone takes two cycles. The lane sum in
``cfo_accum`` adds the two conjugate products (and the four pilot products) of a cycle before the
accumulators, so the sums take antennas 0 and 1 in the first cycle and 2 and 3 in the second.

The accumulators saturate after every addition, so the grouping is part of the result once a sum
saturates with products of mixed signs. For example, with ``C.re = 8,388,000`` and products +P,
-P, +P, -P (P = 16,000), one lane saturates at 8,388,607 on the first product and ends at
8,372,607, while two lanes add two zero pairs and keep 8,388,000. The reference model takes the
grouping from the lane count, and each lane count has its own case set (``tests/cases`` at one
lane, ``tests/cases/two_lane`` at two). Case ``saturate_order``, in both sets, saturates its sums
with mixed signs, so its expected estimates differ between the sets and each bench fails on the
other set's results (the accumulation-order record, ``runs/lane_order.rst``).

Cycles
~~~~~~

A pass takes 2,048 cycles. On the derivative's routed netlist of release 1.1
(``make netlist-workload DESIGN=anianiau_cfo_l2``, ``runs/release_1_1.rst``) the loop turnaround
is 16 of 32 cycles at worst and the deadline 6,208 of 13,440 cycles with ``est_ready`` held high
(6,267 with the workload's random ``est_ready``), which leaves 7,232 cycles, 54%. The first pass's
netlist gave the same figures.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis gives 67,620 cells and 16,379 flops, against the planned 68,000 and 16,379.
The two lanes together take 23,587 cells and 2,768 flops, against one lane's 13,036 and 2,155,
since the canceller windows hold the same 1,344 tone samples at any lane count. The lane sum adds
278 cells to the accumulators and the per-lane coefficient registers 37 flops to the coefficient
unit, and every other unit is within 1% of its one-lane count (the first-pass record gives the
table by unit).

The outline follows from the first scan netlist as for release 1.0: 10,496 um2 of standard cells
and 11,236 um2 of SRAMs make 21,732 um2, which at 54% needs a core of 40,244 um2. With the same
2.16 um core margins and grids that gives a core of 246.78 by 163.08 um (40,245 um2, 54.00%) in a
die of 251.10 by 167.40 um (42,034 um2, exactly 3:2).

Floorplan
~~~~~~~~~

The SRAM row, its channels, keep-outs, control regions, channel taps, power grid and layers are
those of release 1.0, spread to the new width by the same script, with two changes. The pairs
stand in lane order, antennas 0, 2, 1 and 3 from west to east (the setting ``pair_order``), so
that each lane reads the two pairs above it. The ``tone_tdata`` bits of each antenna follow their
pair as in release 1.0, so they stand in a different order on the north edge:

=======  ==============  ================  ============================
antenna  bits            slot from west    pins, x (um)
=======  ==============  ================  ============================
0        0 to 31         1                 27.18 to 38.80
2        64 to 95        2                 88.91 to 100.52
1        32 to 63        3                 150.59 to 162.20
3        96 to 127       4                 212.27 to 223.88
=======  ==============  ================  ============================

The channels are 61.67 um apart, which puts their rails at four different phases of the 5.4 um
M5 pitch, so the stock M5 offset gave two channels a single via column on one rail. The grid
therefore chooses the M5 offset (1.788 um at two lanes, 0.3 um at one) that gives the rails of
every channel two columns (the IR-drop record, ``runs/ir_drop.rst``). In antenna order the read
buses of the two lanes crossed under the row, and the lane order cut the routed wire by 4% and
improved placed timing and the clock tree (``runs/pair_order.rst``).

The derivative adds fences that hold its units during global placement. The place stage removes
them, so that repair, hold and clock buffers can stand among the units' cells.

* Lane 0 reads pairs 0 and 2, the two western pairs, and lane 1 the two eastern ones. Both lanes
  stand side by side under the middle two quarters of the SRAM row, lane 0 west, from 4 um below
  the row's keep-outs down to what their cells need at 60% utilization. Wider and flatter bands
  stretched each lane's multipliers and lost placed setup.
* The coefficient unit and the canceller CFO set stand between the lanes, since both lanes take
  their coefficients.
* The lane sum, the accumulators and the CORDIC stand south of the lanes, and the estimate sets,
  which take every CORDIC result, east of them along the south edge. The tables and the AXI4-Lite
  slave take the east side.
* Each channel holds its pair's read-capture and its antenna's packing registers. Without these
  fences the lanes pulled capture flops up to 60 um out of the channels, and the SRAM clock pins,
  which hang beside the capture flops' leaf, came 130 ps late.

The project's floorplan check holds every stage to 95% of each fence's cells within 5 um of it.

Clocks
~~~~~~

The clock structure is that of release 1.0, except that the root buffer of both trees is the SLVT
BUFx24. Before routing, a copy of the first clock-tree stage is routed and extracted and must
reach its latest ``clk_core`` sink by 345 ps at SS (``make clock-gate``). The first tree read
346.2 ps, at gated user registers of the estimate sets 250 um from the clock pin. Allowing BUFx16f
in the trunk made it 353.5 ps, and the SLVT root buffer 328.7 ps. With the pairs in lane order and
the channel grid the gate reads 318.3 ps. On release 1.0's tree the same gate reads 335.0 ps,
equal to its sign-off figure.

RTL freeze
~~~~~~~~~~

The derivative's whole pass called for no RTL change, so its RTL is frozen as of commit
``63147f0``, the commit that added its top, and the shared RTL stays that of release 1.0. Its
outline is frozen with it: a die of 251.10 by 167.40 um (42,034 um2, 3:2) and a core of 246.78 by
163.08 um at 54.00% starting utilization. From here on an RTL change of the derivative needs a
reason from a report, a review or a failing test, named in its commit message. Release 1.6 builds
it with the core reset patch, for the testbench's ``reset_entry`` cases, which fail without it
(section "Core reset change (release 1.6)").

ECO 1: saturation counter (release 1.2)
---------------------------------------

Release 1.0 clips a user's sums when they saturate, and nothing outside the block showed it. ECO 1
adds ``SATURATED_COUNT`` at 0x034, a saturating count of the PPDUs whose sums clamped, and raises
the ID to 0x43464F02. The interface description gives the register and what counts. Release 1.2
is release 1.0 after this ECO: the same cell ``anianiau_cfo``, ports, pins, outline, floorplan,
clocks, modes and timing budgets. The two-lane derivative of release 1.1 does not get the counter.

Function
~~~~~~~~

``cfo_accum`` sets the flag ``sums_saturated`` on a cycle that adds (``sum_valid``) while any of
the four bound compares fires, so the addition of a user's last group counts as well. A compare
that fires on a cycle with ``sum_valid`` low adds nothing and sets nothing. The flag clears on the
core reset, on an abort and at the end of pass 3 (``seq_final``). ``cfo_table`` counts
``seq_final`` with the flag set in a 16-bit saturating counter beside the failure counters. The
flag is a flop at the accumulators and the counter a flop at the table, so the one net that
crosses the die between them has the whole period. The count is read at word 13 of the low
registers, which ``low_hit`` now decodes, and a write there is refused like any read-only
register.

How it is made
~~~~~~~~~~~~~~

The RTL, scripts and database of release 1.0 stay as released, and ``make`` still rebuilds them.
The RTL, model and testbench changes are patches in ``eco/``, which ``make ...
DESIGN=anianiau_cfo_eco1`` applies to copies under ``build/anianiau_cfo_eco1/src``. The ECO is a
stage on release 1.0's routed eco-stage database, which ``make`` builds first where it is missing:

1. The patched RTL is synthesized with release 1.0's script and settings. That netlist is the
   ECO's reference (``files.synth`` of its sign-off configuration).
2. The equivalence checker compares release 1.0's netlist with it register by register, the new
   registers entered as stubs so that every register pairs by name. The registers whose next
   state differs are the ones to change: ``response_data[15:0]`` and ``low_hit`` of the table,
   whatever their names, and the 17 new flops.
3. ``flow/eco_patch.py`` walks each such register's fan-in cone in the new netlist back from its
   data pin and stops at nets that the routed database computes alike. Candidates come from a
   simulation of both netlists on the same random state, and each cut is proved by an SMT solver
   before it is taken, since two functions can differ only on one address. Only the gates in
   front of the cuts are copied, and the database's gates that lose their last load are removed.
4. ``flow/eco_edits.tcl`` places the copied gates beside what they connect to, with every start cell
   fixed and only the fill under them removed. Each new flop takes the clock leaf, scan enable and
   chain position of the nearest flop that the RTL clocks the same way (two new flops a leaf at
   most), so the block stays full scan and the tree keeps its buffers. The copied logic, which
   comes from synthesis without buffers, is repaired for slew and setup with the start cells held
   as they are, hold is checked on the new path ends, and the changed nets are routed
   incrementally. This stage is saved as the route stage of the ECO's build.
5. The eco stage of the releases follows unchanged: setup, hold and slew on sign-off's
   parasitics against the same guards, then fill and GDS.

Synthesis rebuilds the table module as a whole, so the new read multiplexers of bits 0 to 15 do
not follow release 1.0's structure above the address decodes and the sources' first terms. The
cuts therefore lie there, and the copy holds most of those trees. The run record
(``runs/eco1.rst``) gives the cuts, the cells added and removed and the slack of the paths that
the ECO touches.

Scan chains
~~~~~~~~~~~

The 17 new flops join chains 2, 9 and 10, next to the flops whose leaves they share. The chains
then hold 15,742 flops:

=======================  ===========  ===========
chains                   release 1.0  release 1.2
=======================  ===========  ===========
0 and 7                  1,037        1,037
2                        1,038        1,039
9                        1,038        1,048
10                       1,038        1,044
1, 3 to 6, 8, 11 to 14   1,038        1,038
15 (``clk_cfg``)         157          157
=======================  ===========  ===========

Spare cells (release 1.3)
-------------------------

Release 1.3 is release 1.2 with islands of spare cells in its free row space, so that the next
change of function can be made in metal alone. It has the function, ID, ports, clock trees and
scan chains of release 1.2. The spare stage places 42 islands: 30 near the points of a grid of
about 25 um over the standard-cell area (none on an SRAM or its halo) and 12 in the four SRAM
channels, three to a channel, about 28 um apart from the channel's south end. Islands are named
by column and row (``7_1``) or by channel and place (``ch2_0``).

Every island holds the plain mix. The table is the likeliest place of the next change, so the 15
grid islands over it (columns 5 to 9) hold more, and the two of them nearest the table's status
counters (7_0 and 7_1) each hold a register bank as well. On those two bank islands every NAND2
and NOR2 has drive x1, so that a counter's carry can run through them. The table below gives a
whole island of each sort: plain (the 15 grid islands west of the table and the 12 channel
islands), table (the other 13 over the table) and bank. All cells are LVT.

==========  =====  =====  =====  ==============================================
cell        plain  table  bank   used for
==========  =====  =====  =====  ==============================================
SDFHx1      2      2      10     a new register, scannable like any other flop
NAND2       2      2      12     decodes, enables, set and clear terms
NOR2        2      3      13     decodes, enables, set and clear terms
INVx1       2      4      8      polarity, or a buffer as an inverter pair
AOI22xp5    1      2      2      a 2:1 select, or an OR into a read term
OAI22xp5    1      2      2      a 2:1 select, or an OR into a read term
XOR2xp5     1      2      10     a counter or compare bit
BUFx2       1      2      2      a long new net, or a hold delay
TIELOx1     1      1      1      holds every input of the island low
cells       13     20     60
islands     27     13     2
==========  =====  =====  =====  ==============================================

The NAND2 and NOR2 are NAND2xp5 and NOR2xp33 on plain and table islands and NAND2x1 and NOR2x1 on
the bank islands. That makes 731 cells, tie cells included. A spare is a ``spare_`` cell whose
every input is on its island's tie net and whose output has no load. A spare flop has its clock,
data, scan input and scan enable tied low, so it is on no clock tree and no chain. A metal change
that takes a spare flop connects its clock to the nearest ungated leaf of its clock and stitches
it into the chain just before the nearest flop on that leaf, as ECO 1 did for its new flops.

The islands keep every standard cell within 18 um of a spare of each kind, channels included,
measured in a straight line from cell centre to spare centre (the reach; a grid of 24 um leaves
17 um from its points). ``make check-spares`` holds the placed islands to it, whatever the drive
of a kind's cells.

Sizing
~~~~~~

The mix is sized by mapping two changes onto the placed islands. The gates are listed one a line
in ``eco/sizing`` and ``make spare-sizing DESIGN=anianiau_cfo_spare`` maps and times them. Each
gate takes the nearest free spare of its kind to the place that it serves, which is the mean of
the drivers of the existing nets that it reads, the pins that it takes over and the new gates
next to it. A gate may name islands (``island=7_0``). It then takes a spare of its kind in those
islands while one is free, and it is mapped before the gates that name none, so that they do not
take its cells. For each net that a case makes or changes, the length is that of the rectilinear
spanning tree of its pins. The slack is the worst of the paths through the case's pins on that
net, in a session of one corner on parasitics estimated from the placement (``estimate_parasitics
-placement`` with the kit's layer resistance and capacitance) and the functional constraints. A
net meets timing with at least +2 ps of setup at SS (release 1.2's eco guard) and +6 ps of hold
at FF (its hold guard). The figures below come from that run on the final databases of releases
1.0 and 1.2 and on release 1.3's spare stage with 731 cells (DEF ``55212625...``). The Spare
sizing tables in ``runs/`` give every gate, spare and net.

Case 1 is ECO 1's function made by rectification of release 1.0's netlist instead of copied
cones, counted from the 34 registers that ECO 1's comparison found changed. A change of this many
bits may take spares within two pitches (50 um) of where they are needed. The gates are these:

* ``low_hit``: the decode term that excludes words 13 to 15 (pin A3 of ``low_hit``'s data gate)
  is replaced by one that excludes words 14 and 15. Three gates.
* ``sums_saturated``: the eight bound compares of the accumulators are combined and ANDed with
  ``sum_valid``, and the flag holds until the core reset, an abort or ``seq_final``. The flop,
  its select (an AOI22) and the set term sit on island 1_0, next to the compare that settles
  last, and the set term's NAND2 is an OAI22 with its pins paired because 1_0 has only two NAND2.
  The clear term is made near its sources and crosses about 100 um to the flag through a BUFx2,
  and the flag reaches the counter's event gate through another. 13 gates and one flop.
* ``saturated_count_q``: sixteen flops, one byte on each register bank (the low byte on 7_0).
  The carry in is the event (``seq_final`` with the flag set) gated by the all-ones term of the
  count, from an OAI22. The carries into bits 4, 8 and 12 are looked ahead from the carry in and
  the all-ones terms of the nibbles below, so inside a nibble a carry passes at most three NAND2
  and NOR2 stages of drive x1. Each bit has an XOR2, a reset NOR2 and an inverter for the true
  count, and the all-ones terms are a tree of NAND2, NOR2 and NAND2. The low byte takes one NOR2
  more than its bank holds, so bit 0's reset gate, whose carry comes first, sits on 8_0, and the
  event gate sits on 6_0 beside ``seq_final``. 96 cells, the flops included.
* The read: each bit of ``response_data[15:0]`` takes the count at the hold term of its data
  gate, ``QN | execute_q``. Both pins of that term move to an OAI22 of the term and ``!select |
  !count`` and an inverter, so the read path itself gains no gate. The select's complement (a
  read of word 13 with ``low_hit`` set and no other decode set) is made in three gates from the
  address decodes and reaches the bits through two BUFx2. The ID's bit 1 is set through bit 1's
  term, and its bit 0 is cleared by a NAND2 that forces the read terms of bit 0's data gate on an
  ID read. 40 gates.

Case 2 is the first metal change planned for this base, mapped and not built: ``CTRL[1]``
(0x008, bit 1, read and write, cleared by the core reset) makes the canceller clear act on every
swap, so the canceller CFO set stays at zero from the next pass end and passes 2 and 3 repeat pass
1's estimates. The ID becomes 0x43464F03. It is designed from release 1.2's netlist: the flop is
written by the CTRL write that loads ``MAP_VALID`` with an OAI22 as its select and a NOR2 for the
reset, the read back and the ID's bit 0 go in at the hold terms of ``response_data[1]`` and
``response_data[0]``, and the canceller clear (ahead of its six buffers) becomes the clear OR a
swap with ``CTRL[1]`` set. Its function was checked against these equations by hand, not by a
comparison, since no RTL of it exists yet. A change of one or two gates must find each of its
kinds within the reach of 18 um.

======  ====  ====  ====  ====  ===  ===  ===  ===  =====
case    sdfh  nand  nor   inv   aoi  oai  xor  buf  total
======  ====  ====  ====  ====  ===  ===  ===  ===  =====
1       17    29    33    34    3    17   16   4    153
2       1     1     2     5     0    4    0    0    13
======  ====  ====  ====  ====  ===  ===  ===  ===  =====

ECO 1 made by rectification would have taken 153 spare cells of these islands (17 flops and 136
gates), against the 1,084 gates that ECO 1 copied.

Both cases fit. The results of the run are these (nets under a guard count setup at SS and hold
at FF):

=============================  =================  ============
figure                         case 1             case 2
=============================  =================  ============
farthest spare (um)            35.5 (OAI22)       12.3 (OAI22)
gates beyond the reach         0 of 50 um         0 of 18 um
nets, under a guard            199, 0             27, 0
longest new net (um)           103.6              77.1
worst setup at SS (ps)         +70.0              +15.0
worst hold at FF (ps)          +18.6              +40.6
comparison                     proved equivalent  not compared
=============================  =================  ============

Case 1 by part:

=====================  =====  =============  ================  ==============  =============
part                   cells  farthest (um)  longest new (um)  setup SS (ps)   hold FF (ps)
=====================  =====  =============  ================  ==============  =============
``low_hit``            3      13.8           21.7              +560.0          +71.2
``sums_saturated``     14     14.2           73.5              +70.0           +43.2
``saturated_count_q``  96     25.1           57.0              +98.7           +18.6
read                   40     35.5           103.6             +79.2           +56.1
=====================  =====  =============  ================  ==============  =============

The worst setup of case 1 is the flag's set term (+70.0 ps from the accumulator compares to the
flag, nets of at most 25 um). The longest new nets are the select's two buffered nets (101.1 and
103.6 um, +79.2 ps and +123.9 ps), the flag's clear term after its buffer (73.5 um, +232.7 ps) and
the flag's output to the event gate (60.5 and 70.8 um on each side of its buffer, +98.7 ps). A
count flop's output runs about 51 to 57 um because it also reaches its read term and its place
in the chain. The worst hold is +18.6 ps on a leaf of the clock that the new flops join. The
worst net of case 2 is the canceller clear (``net4089``, 13.5 um, +15.0 ps at SS).

The proof passes. The netlist written from the rewired database, with each spare flop named as
the register it stands for and the scan outputs left out of both netlists, was compared with
release 1.2's resynthesized netlist register by register, with ``scan_en`` held low. The
equivalence checker proved the two equivalent, and the certificate of its proof was checked. The
same run with the ``low_hit`` cut left out (``SIZING_CASE1`` set to such a copy) found them not
equivalent at the data of ``low_hit``. The checker's own verdicts of both runs are kept in
``tools/verdicts.rst``.

The mix took three rounds of this sizing. The first, on the plain mix alone, found case 1 at
-3,045.6 ps with its counter's carry spread over islands 25 um apart, and case 2 short of a third
OAI22 within reach (20.5 um) and at -41.5 ps on its read back. So the table islands took one more
AOI22, OAI22 and XOR2 each, and 7_0 and 7_1 a bank of 36 cells. On those islands case 2 fitted
and case 1 reached -359.0 ps: the read select's hold-term inverters ran out near the table and
its two buffered nets were 128 um long, the counter's seven ripple stages of NAND2xp5 and
NOR2xp33 missed by 210.9 ps, and the flag's set term ran 97 um and missed by 207.2 ps. The third
round gave the table islands two more INVx1, a NOR2 and a BUFx2, and made the banks' NAND2 and
NOR2 of drive x1, two more of each, for a look-ahead by nibble. Case 1 as the second round left
it then gave -265.5 ps on the flag, -8.1 ps on the read and +0.8 ps on the counter. The
look-ahead, the select in three gates, and the flag's flop at its compares with buffers on its
two long nets took it to +70.0 ps.

ECO 2: cancellation off (release 1.4)
-------------------------------------

Release 1.4 adds one control bit, ``CANCEL_OFF`` (``CTRL[1]``), that turns the edge cancellation
off. It is release 1.3 with this change made in metal from release 1.3's spare cells, so the
cell ``anianiau_cfo``, its ports, pins, outline, clocks and modes stay as they are. The ID
becomes 0x43464F03. The RTL, model and testbench changes are patches in ``eco/eco2``, which
``make ... DESIGN=anianiau_cfo_eco2`` applies after ECO 1's to copies under
``build/anianiau_cfo_eco2/src``.

When to use it
~~~~~~~~~~~~~~

Passes 2 and 3 correct each RU's edge tones with the neighbours' CFOs from the pass before. That
helps only when the RU table matches what was sent and the neighbours' first estimates are sound.
A baseband that suspects either (a table that does not match the trigger frame, say, or a
neighbour with a bad pass 1 estimate because its user was weak or absent) sets ``CANCEL_OFF`` and
gets pass 1's estimates, with no new PPDU format and no change of table. The integration notes
give what that costs in estimate quality.

Function
~~~~~~~~

The canceller CFO set is cleared at the start of pass 1 and loaded from the working estimates at
each swap, the ends of passes 1 and 2. With ``CANCEL_OFF`` set, a swap clears the set instead of
loading it (``canceller_clear`` in ``cfo_estimates`` gains the term ``seq_swap && cancel_off``),
so the pass after it cancels nothing and repeats the sums of pass 1. With the bit set before a
PPDU's pass 1 ends, passes 2 and 3 give pass 1's estimates bit for bit, and those are the ones
sent. Each swap looks at the bit on its own:

=====================  =====================  ================================================
bit at the swap after  bit at the swap after  estimates sent
pass 1                 pass 2
=====================  =====================  ================================================
clear                  clear                  pass 3's, as in release 1.3
set                    set                    pass 1's
clear                  set                    pass 1's, because pass 3 cancels nothing
set                    clear                  release 1.3's pass 2 estimates, because pass 2
                                              repeats pass 1 and pass 3 cancels with its CFOs
=====================  =====================  ================================================

The bit is the register ``cancel_off_q`` in ``cfo_table``, beside ``map_valid_q``. A ``CTRL``
write is always taken. With ``WSTRB[0]`` set it stores bit 0 (``MAP_VALID``) and bit 1 together,
and with ``WSTRB[0]`` clear it stores neither. A tone-map write clears ``MAP_VALID`` and leaves
``CANCEL_OFF`` as it is. The core reset clears the bit, and ``rst_cfg_n`` leaves it. A read of
``CTRL`` returns both bits.

The bit changes nothing but the canceller set. Cycle counts, the loop turnaround, the deadline,
``LOOP_WORST``, the status fields and every other register behave as in release 1.3, whichever
value it has. ``SATURATED_COUNT`` keeps its rule and counts the sums that the passes make.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A swap takes the bit as the register holds it in the swap's cycle (the cycle in which ``seq_swap``
is high). A register write is done in the table's execute cycle (``execute_q`` high), and
``cancel_off_q`` takes the new value on the ``clk_core`` edge that ends that cycle. So a write
executed in the swap's cycle is not seen by that swap, and acts from the next swap on.

The write reaches the core through the capture registers of ``cfo_table``. The slave raises
``request`` on a ``clk_cfg`` edge, ``request_seen_q`` takes it on the next ``clk_core`` edge,
``access_valid_q`` on the second and ``execute_q`` on the third, and ``cancel_off_q`` changes on the
fourth. The landing rule is therefore that a write changes the bit exactly four ``clk_core`` edges
after the ``clk_cfg`` edge that raised ``request``. The slave raises ``request`` on the second
``clk_cfg`` edge after the one on which it completed the write (address and data both taken), or
later while an earlier access is still with the core. A write completed on edge H is therefore
executed in the cycle that ends on ``clk_core`` edge H+8. Since ``clk_cfg`` rises on every other
``clk_core`` edge, an execute cycle always starts on a ``clk_core`` edge without a ``clk_cfg`` edge,
and the bit always changes on an edge with one, whatever the host does.

The swap's phase is set by the tone stream instead. The passes start from the last beat
(beat 2,047) and take a fixed number of cycles for a given table, and the passes of one PPDU take
the same number, so both swaps of a PPDU are on the same phase. In every PPDU of the testbench's
workload run on the patched RTL, the swap after pass 1 came 4,106 cycles after the cycle in which
the last beat was accepted, and the swap after pass 2 4,104 cycles later. With ``s`` the swap's
cycle, a write meets it in one of these ways:

==============  ===========================  =====================  ===========================
execute cycle   the swap's cycle starts on   bit changes on the     the swap takes
                                             edge that starts
==============  ===========================  =====================  ===========================
s - 2           an edge without ``clk_cfg``  s - 1                  the new value
s - 1           an edge with ``clk_cfg``     s                      the new value
s               an edge without ``clk_cfg``  s + 1                  the old value
s + 1           an edge with ``clk_cfg``     s + 2                  the old value
==============  ===========================  =====================  ===========================

Within one PPDU a write can therefore execute in the swap's cycle, or in the cycles next to it,
but not both. Moving the PPDU's last beat by one ``clk_core`` cycle moves both swaps by one and
gives the other phase, which is how the testbench reaches all four rows.

Power (release 1.5)
-------------------

Release 1.5 is release 1.4's function implemented again from RTL, with clock gates in front of
the SRAMs and the register groups that the workload leaves idle. The function, the ports, the
register map, the ID (0x43464F03), every register's value in every cycle and the cycle counts
(loop turnaround 23, deadline 12,352) are release 1.4's. No pipeline stage is added or moved. The
changes are one patch, ``eco/lp/rtl.patch``, which ``make ... DESIGN=anianiau_cfo_lp`` applies
after ECO 1's and ECO 2's patches to copies under ``build/anianiau_cfo_lp/src``, so the committed
RTL still builds releases 1.0 to 1.4.

Every gate is a ``cfo_clock_gate`` (ICGx1). A gate that serves a register group takes ``scan_en``
as its test enable, so its registers shift with the chains. Where the register keeps its own
load condition or hold path, the gate's enable is high in every cycle in which that condition can
change the register, and the register is written as before.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each ``cfo_sram`` clocks its macro through ``u_macro_gate``, enabled by ``enable && !scan_en``
with its test enable tied low. ``ce_in`` stays on ``enable``. The enable copy is registered in
the sequencer, so the gate opens in exactly the macro's access cycles, and the macro sees the
same edges with ``ce_in`` high as in release 1.4 and none of the idle ones. The macro's read
data is used only in the cycle after a read and is unknown after any other cycle, so holding it
over the idle cycles changes nothing that is read.

In shift mode the enable and write copies are scan flops and carry chain data. Release 1.4
clocked the macros on every shift edge and wrote them whenever a copy pair shifted a one into
both. With ``scan_en`` in the enable, the macros are never clocked, and so never written, while
``scan_en`` is high. In a capture cycle (``scan_en`` low) a macro is clocked when its enable copy
is set, as in functional mode.

The layout puts a BUFx6f between each gate and its macro's clock pin, since an ICGx1 cannot
drive the 25 fF pin within the slew limits. The RTL has no such buffer.

The macro model charges 1.345 pJ on every clock edge, whatever ``ce_in`` holds, and a macro is
accessed in about 5.6% of the workload's cycles (256 writes and three passes of 256 reads in
about 18,300 cycles a PPDU). From the model the gates are estimated to save 24.1 mW x (1 - 0.056),
about 22.8 mW. Note that this rests on the model. A real macro that stops its own internal clock
when ``ce_in`` is low draws far less on an idle edge, and on it the gate would save mainly the
clock pin and its share of the tree.

The read capture register ``read_data`` loads through ``u_capture_gate``, enabled by
``read_pending``, which stays on the free clock. This is the register's release 1.4 load
enable, so the function is unchanged by construction. The estimate is about 1.0 mW for the eight
wrappers.

Idle register groups
~~~~~~~~~~~~~~~~~~~~

The groups below were picked from release 1.4's sign-off power check (its ``power/instances.tsv``
and activity), which lists the flops that take every clock edge. Each gated group holds its
value in nearly every cycle of the workload. Together they are 1,319 of those flops, which drew 1.81 mW
in that run. The plan's estimate for the saving is 1.0 to 2.0 mW, with a gate costing about
0.5 uW against about 1.35 uW for each flop that it stops.

=====================================  ======================================  =====  ======================================
gate                                   registers                               flops  enable
=====================================  ======================================  =====  ======================================
``u_table.u_ru_gate``                  ``shadow_first_q``, ``shadow_last_q``,  777    ``rst || (shadow_write && ru_hit)``
                                       ``shadow_psign_q``
``u_table.u_ru_gate``                  ``user_ok_q``                           37     the same gate
``u_table.u_count_gate``               the seven failure and saturation        112    ``rst`` or any counter's event
                                       counters
``u_table.u_decode_gate``              ``word_select_q`` and the ``*_hit``     72     ``access_valid_q``
                                       flags
``u_table.u_capture_gate``             ``access_write_q``,                     47     ``capture``
                                       ``access_address_q``,
                                       ``access_data_q``, ``access_strobe_q``
``u_table.u_response_gate``            ``response_data``, ``response_code``    34     ``execute_q``
``u_table.u_settings_gate``            ``shadow_count_q``,                     24     ``rst || write_access``
                                       ``shadow_cfo_scale_q``,
                                       ``map_valid_q``, ``cancel_off_q``
``u_sequencer.u_word_gate``            ``map_word_q``, ``pilot_word_q``        64     ``pass_setup || stream_step``
``u_sequencer.g_pair[n].u_copy_gate``  ``sram_address_pair<n>``,               36     ``read_issue || write_request``
                                       ``sram_write_pair<n>``, four gates
``u_sequencer.u_pilot_next_gate``      ``pilot_next_q``                        32     ``stream_step && (tone_q[4:0] == 30)``
``u_sequencer.u_burst_gate``           ``burst_latency_q``, ``last_latency``   32     ``rst || seq_final || burst_active_q``
``u_sequencer.u_user_gate``            ``user_q``, ``first_q``, ``last_q``,    28     ``pass_setup || user_step``
                                       ``psign_q``, ``after_last_q``
``u_ingress.u_window_gate``            ``window_q``, ``beat_index_q``,         24     ``rst || window_stop || window_beat``
                                       ``captured_count``
=====================================  ======================================  =====  ======================================

``stream_step`` is a tone step in the ``STREAM`` state and ``user_step`` the step off the last
tone of a user's RU, the two conditions under which the sequencer's registers already moved. The
flop counts are those of release 1.4's netlist that took every edge, where ``cancel_off_q`` is a
spare flop under another name.

Most of these enables are the registers' own. The RU registers keep their lane multiplexers,
since the commit check is computed from their next value, and the gate opens on any RU write,
which covers every lane enable. The counters, the settings, the burst count and the window count
keep their reset and hold logic, and their gates open on reset and on every event that moves
them.

Four groups take a new enable, because they reloaded every cycle in release 1.4:

* ``user_ok_q`` takes the RU gate. Its inputs are the RU registers' next values, which equal
  their present values whenever the gate is closed, so once the gate has opened (in reset, at the
  latest) the flags already hold the check of the shadow registers.
* ``pilot_next_q`` is read only on the step off tone 31 of a 32-tone pilot word. It is loaded on
  the step off tone 30 of the same word, from the same index. The active table cannot change
  during a pass, because a commit applies only when no PPDU is busy or at a start, which ends the
  pass.
* The address and write copies of each SRAM pair are read only by the pair's macros and wrappers,
  in a cycle whose enable copy is set. That enable copy is loaded on the same edge, and only when
  ``read_issue || write_request`` is high.
* The macro clock itself (``u_macro_gate``).

Other groups were left as they are. The port registers (the ingress ``beat_data_q``, 128 flops,
the estimate port and the AXI4-Lite input registers) stay on the ungated tree, because the
``clk_core`` port registers must sit within 30 ps of the mean clock arrival and a gate would make
them the tree's latest sinks. The lane, coefficient, accumulator and CORDIC pipelines and the
sequencer's tag and tone stream stages change in most cycles of a pass, and the passes fill 67%
of the workload. ``next_first_q``, ``next_last_q`` and ``next_psign_q`` (21 flops) would need an
enable whose safety rests on the commit check's RU order. ``map_next_q`` loads whenever the tone
map is free, which is nearly every cycle. The AXI4-Lite request payload, the turnaround and
worst-case counts, and the table's handshake and commit flags are each worth less than about
35 uW.

Measured power
~~~~~~~~~~~~~~

On the workload at the typical corner release 1.5 draws 22.80 mW, against release 1.4's 49.41 mW,
in the ``--record`` sign-off run of the release 1.5 build (``runs/power.rst``). Taken by the cells
that each change touches, the macro gates saved 22.76 mW of the macro model's 25.16 mW (estimated
22.8), the capture gates 1.02 mW (estimated 1.0), the idle groups' gates 1.78 mW (estimated 1.0 to
2.0) and the clock tree, whose gated leaves now stand still, 1.17 mW (estimated 0.7). These rest on
the macro model and are estimates.

Clock tree
~~~~~~~~~~

The clock-tree step builds the trees with each macro gate's clock pin taken off, then hangs the
gate on the ungated leaf net that clocks its wrapper's capture gate, beside that gate, with the
BUFx6f beside it driving the wire to the macro's clock pin. The root buffer is the SLVT BUFx24. On
the final layout the SRAM clock pins arrive at 284.9 to 312.8 ps at SS with the 5% derate, within
the 31.9 ps of skew over all sinks, and the latest sink of the design is at 312.8 ps.

Equivalence
~~~~~~~~~~~

A register-matched proof of release 1.4's RTL against release 1.5's that reads each gate as the
load enable of its registers finds the same next-state function for the gates of the first row
below. The second row changes a next-state function or a black box's clock, so those are covered
by a sequential proof or by the testbench, and the equivalence record says which.

==============================  ==================================================================
enable                          gates
==============================  ==================================================================
existing load enable            ``u_sram_*.u_capture_gate`` (8); in ``u_table``: ``u_ru_gate`` for
                                the RU registers, ``u_count_gate``, ``u_decode_gate``,
                                ``u_capture_gate``, ``u_response_gate``, ``u_settings_gate``; in
                                ``u_sequencer``: ``u_word_gate``, ``u_burst_gate``,
                                ``u_user_gate``; ``u_ingress.u_window_gate``
new enable                      ``u_sram_*.u_macro_gate`` (8, the macros' clock);
                                ``u_table.u_ru_gate`` for ``user_ok_q``;
                                ``u_sequencer.u_pilot_next_gate``;
                                ``u_sequencer.g_pair[0..3].u_copy_gate``
==============================  ==================================================================

Core reset change (release 1.6)
-------------------------------

Release 1.6 makes the AXI4-Lite readies low on every ``clk_cfg`` edge at which the core is in
reset, by the timing given in the section "Resets". The one-lane macro gets the change as an ECO on
release 1.5's routed database (level ``anianiau_cfo_lp_eco``), and the two-lane derivative is laid
out again from the changed sources (level ``anianiau_cfo_l2``). Each keeps its former release's
cell name, ports, pins, LEF, outline, floorplan, clocks, modes, register map, ID and cycle counts,
so it replaces that macro in place.

Function
~~~~~~~~

``cfo_reset_sync`` gets two more stages for the core (``HOLD_ASSERTION``). The reset acts once
stages 2 to 4 are all low and ends as soon as stage 2 is high, so the assertion is held back two
cycles and the release is not. Its output ``reset_ahead`` is the second stage as it was, which
``cfo_axil`` registers on ``clk_cfg`` as ``core_reset_ahead_q``. The three readies are the
registered readies ANDed with the complement of that register, and the same signals feed the
ports and the slave's own handshake terms, so the host and the slave always agree on a handshake.

The ``clk_cfg`` register takes the second stage and not the first, because a synchronizer's first
stage may feed nothing but its second (sign-off's reset crossing check holds the chain to that).
The register is set on the first ``clk_cfg`` edge after the second stage falls, one or two
``clk_core`` cycles later by the phase of ``clk_cfg``, and the readies are low from the next
``clk_cfg`` edge on. With one held stage the core's reset would act on a ``clk_cfg`` edge at which
the readies are still high in one of the phases, so the assertion is held back two cycles. That
costs two cycles of reset entry, and the minimum reset length of 8 cycles still holds.

How it is made
~~~~~~~~~~~~~~

The RTL and testbench changes are the patches of ``eco/reset/``, which ``make ... DESIGN=NAME``
applies to copies under ``build/NAME/src``: after release 1.5's patches for the ECO, and straight
on the sources for the derivative. The derivative runs its whole flow from those copies, with
release 1.1's scripts and settings.

Release 1.5's RTL, scripts and database stay as released, and ``make`` builds the database first
where it is missing. The ECO on it is a stage of its own:

1. The patched RTL is synthesized with release 1.5's script and settings. That netlist is the
   ECO's reference (``files.synth`` of its sign-off configuration).
2. ``flow/reset_edits.tcl`` finds the synchronizer, the three registered readies and their loads
   on the routed database by name and writes the change as an edit list of ten cells: the two
   held stages (plain flops, off the chains like the other synchronizer flops), an inverter in
   front of each, the AND3 of the three stages, which takes every load of the old reset, the
   scan flop ``core_reset_ahead_q`` with its inverter, and an OR2 for each ready, which takes
   every load of the registered ready but the chain's next scan input.
3. ECO 1's patch stage (``flow/eco_edits.tcl``) places the held stages and their gates beside the
   synchronizer and the new register beside ``core_reset_q``, removes the fill around them,
   hangs the held stages on the synchronizer's clock leaf and the register on ``core_reset_q``'s
   leaf and into its chain, repairs the new cells with the start cells held, checks hold on the
   new path ends and routes the changed nets. It also lists those nets, and ``make
   check-drc-windows`` holds sign-off's DRC draws to every window that their wiring touches.
4. The eco stage of the releases follows and finds nothing to repair.

Sign-off proves the ECO's final netlist against the resynthesized one and against the RTL, and
holds every start cell to its place, size and clock leaf (``[frozen]``). The ECO adds 11 cells (the
ten of the edit list and one buffer of the repair), moves, resizes and removes none, and routes 19
nets again. The scan chains hold 15,744 flops, one more than release 1.5's.
