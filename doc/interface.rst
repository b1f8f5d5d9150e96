Anianiau-CFO interface
======================

This page gives what is seen at the ports and in the registers, fully enough to verify the block
from. The arithmetic and the PPDU sequence are in the specification. Where two requests can meet on
one register or resource, the outcome is given, or the order is said to be free. The top-level
testbench is written from this page and the specification, and its nine runs pass on the RTL and on
the synthesized and final netlists in the release run (``runs/release_1_0.rst``).

Ports
-----

=====================  ===  =====  ========  ====================================================
port                   dir  width  clock     function
=====================  ===  =====  ========  ====================================================
clk_core               in   1                core clock, 893 ps
clk_cfg                in   1                configuration clock, 1,786 ps, edges on every other
                                             clk_core edge
rst_core_n             in   1      async     core reset, active low
rst_cfg_n              in   1      async     configuration reset, active low
tone_tvalid            in   1      clk_core  AXI4-Stream valid
tone_tready            out  1      clk_core  AXI4-Stream ready: high whenever the core is out of
                                             reset, low at once when rst_core_n falls
tone_tdata             in   128    clk_core  one tone of four antennas: I of antenna a in
                                             [32a+15:32a], Q in [32a+31:32a+16]
tone_tlast             in   1      clk_core  last tone (1023) of a symbol
est_valid              out  1      clk_core  estimate valid, low at once when rst_core_n falls
est_ready              in   1      clk_core  estimate ready
est_user               out  6      clk_core  user index
est_cfo                out  16     clk_core  CFO, Q1.15 of the tone spacing
est_timing             out  12     clk_core  timing offset, eighths of a sample
est_last               out  1      clk_core  last transfer of a PPDU
est_error              out  1      clk_core  the PPDU failed; only on a single est_last transfer
ctl_ppdu_start         in   1      clk_core  one-cycle pulse: a PPDU's HE-LTF follows
ctl_table_commit       in   1      clk_core  one-cycle pulse: copy the shadow table
axil_aw*, axil_w*,     -    -      clk_cfg   AXI4-Lite slave, 12-bit byte address, 32-bit data,
axil_b*, axil_ar*,                           no PROT
axil_r*
scan_en                in   1      shift     scan enable, also the clock gates' test enable
test_mode              in   1      shift     test mode: resets follow the pins
scan_in, scan_out      -    16     shift     scan chains, chain i from scan_in[i] to scan_out[i]
=====================  ===  =====  ========  ====================================================

Inputs are sampled on the rising edge. Outputs change only after a rising edge, apart from the
five ready and valid outputs that a reset pin pulls low.

Tone stream
~~~~~~~~~~~

A beat is accepted on each edge where ``tone_tvalid`` and ``tone_tready`` are high. The block never
stalls the stream: ``tone_tready`` is high whenever the core is out of reset, and beats outside a
capture window are dropped. ``tone_tlast`` is checked only inside a window.

Estimate port
~~~~~~~~~~~~~

A transfer happens on each edge where ``est_valid`` and ``est_ready`` are high. While
``est_valid`` is high and ``est_ready`` low, every estimate output holds. ``est_error`` is high
only together with ``est_last``, and then ``est_user``, ``est_cfo`` and ``est_timing`` are zero.
While ``est_valid`` is low, ``est_user``, ``est_cfo``, ``est_timing``, ``est_last`` and
``est_error`` are all zero. The one exception is the entry into a core reset: ``est_valid`` falls
with the ``rst_core_n`` pin, but the other estimate outputs can keep the values of the transfer
that was being offered until the core's synchronized reset clears them, at most five ``clk_core``
edges after the pin fell.

Control inputs
~~~~~~~~~~~~~~

``ctl_ppdu_start`` and ``ctl_table_commit`` are single-cycle pulses. A pulse that lasts several
cycles counts once a cycle. Each is registered at the port and acts in the cycle after the one in
which it is high.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave accepts one write and one read at a time. Its readies are registered and can be high
before the valids. ``axil_awready`` and ``axil_wready`` are high while no write is held or waiting
for its response, and fall in the cycle after the address or the data is taken, so address and data
can come in either order or together. ``axil_arready`` is high while no read is outstanding. The
response (``BRESP``, ``RRESP``) is OKAY (``00``) or SLVERR (``10``). ``WSTRB`` selects the bytes
written; a write with no strobe set changes nothing, ``MAP_VALID`` included, and gets the answer
that the same write with strobes would get. Address bits [1:0] are ignored.

A write and a read are handed to the core in the order in which the slave completed them (address
and data both taken for a write, the address for a read). When both complete on the same
``clk_cfg`` edge, the write goes first, so the read returns the written value.

Registers
---------

Addresses are byte offsets. RW registers read back what was written, RO registers ignore writes
and answer SLVERR, and an address with no register answers SLVERR on both read and write (reads
return zero). Every register resets to zero with ``rst_core_n`` unless the table says otherwise.
The table gives release 1.0 and the two-lane derivative of release 1.1. Release 1.2 changes the ID
and adds one register at 0x034 (see Release 1.2 below), and release 1.4 changes the ID again and
adds a bit to ``CTRL`` (see Release 1.4 below).

============  =================  ====  =========================================================
offset        name               type  fields
============  =================  ====  =========================================================
0x000         ID                 RO    [31:0] 0x43464F01
0x004         CONFIG             RO    [2:0] LANES
0x008         CTRL               RW    [0] MAP_VALID: set by the host once the tone map is
                                       loaded; cleared by any tone-map write and by core reset
0x00C         STATUS             RO    [0] BUSY, [1] COMMIT_PENDING, [2] TABLE_VALID,
                                       [3] MAP_VALID, [4] COMMIT_REFUSED, [5] SENDING (a burst
                                       or error transfer is waiting or being sent),
                                       [7:6] PHASE (0 idle, 1 capture, 2 passes),
                                       [9:8] PASS (1 to 3 during passes)
0x010         CAPTURED_COUNT     RO    [11:0] beats captured in the current or last window, up to
                                       and including a beat with a misplaced tone_tlast; cleared
                                       by a ctl_ppdu_start that opens a window, and left by one
                                       that fails with cause table
0x014         TLAST_COUNT        RO    [15:0] failures with cause tlast, saturating
0x018         ABORT_COUNT        RO    [15:0] failures with cause abort, saturating
0x01C         OVERRUN_COUNT      RO    [15:0] failures with cause overrun, saturating
0x020         TABLE_ERR_COUNT    RO    [15:0] failures with cause table, saturating
0x024         REFUSED_COUNT      RO    [15:0] refused commits, saturating
0x028         LOST_COUNT         RO    [15:0] failures whose error transfer was lost, saturating
0x02C         LAST_LATENCY       RO    [15:0] cycles from the last HE-LTF beat to the est_last
                                       transfer, for the last PPDU whose burst completed,
                                       saturating
0x030         LOOP_WORST         RO    [7:0] worst loop turnaround of the last PPDU whose passes
                                       ended, saturating
0x040         SHADOW_USERS       RW    [5:0] user count N
0x044         SHADOW_CFO_SCALE   RW    [15:0] CFO scale S
0x100+4u      SHADOW_RU[u]       RW    u = 0 to 36: [9:0] first tone F, [25:16] last tone E,
                                       [31] P-matrix sign P
0x200+4u      SHADOW_TSCALE[u]   RW    u = 0 to 36: [15:0] timing scale T
0x300+4w      SHADOW_PILOT[w]    RW    w = 0 to 31: bit j is the pilot flag of tone 32w + j
0x400+4w      TONE_MAP[w]        RW    w = 0 to 63: bits [2j+1:2j] are L of tone 16w + j
============  =================  ====  =========================================================

Bits not named read as zero and are not stored. The active table is not readable.

Writes that are refused
~~~~~~~~~~~~~~~~~~~~~~~

* A ``TONE_MAP`` write while a PPDU is busy gets SLVERR and changes nothing, ``MAP_VALID``
  included. A ``CTRL`` write is always taken.
* A shadow write (``SHADOW_*``) while ``COMMIT_PENDING`` is set gets SLVERR and changes nothing.
* Any access while the core is in reset gets SLVERR (reads return zero).

Where requests meet
-------------------

Shadow write and commit
  A commit pulsed before the write's execute cycle copies the shadow as it was before the write,
  and the write then lands in the shadow (OKAY). One pulsed in the execute cycle or later copies
  the written shadow. The execute cycle follows from the ``clk_cfg`` edge on which the slave
  completed the write, by the rule of the specification's section "When a write takes effect". If
  the commit is held instead, the write lands (OKAY) and the held commit copies it later.
  The host cannot place a write on a ``clk_core`` cycle, so it must wait for ``BVALID`` of its last
  shadow write before it pulses ``ctl_table_commit``.

Commit while a PPDU is busy
  Held, and applied when the PPDU stops being busy or at the next ``ctl_ppdu_start``, whichever
  comes first. Shadow writes meanwhile get SLVERR.

Commit and ``ctl_ppdu_start`` in the same cycle
  The commit is applied first (if the check passes), and the new PPDU uses it.

``ctl_ppdu_start`` during capture
  The PPDU in capture fails with cause abort and closes with an error transfer. The new PPDU's
  window opens with the next accepted beat.

``ctl_ppdu_start`` during the passes
  The PPDU fails with cause abort; its partial results are dropped. The new PPDU starts.

``ctl_ppdu_start`` during the estimate burst
  The burst goes on undisturbed. The new PPDU is captured and processed. If its pass 3 ends while
  the burst is still sending, it fails with cause overrun and its error transfer follows the burst.

``est_ready`` low across the next PPDU
  The estimates stay stable under ``est_valid``. The next PPDU fails with cause overrun, and its
  error transfer follows the held burst, so each PPDU still ends in one ``est_last``.

Tone-map write while busy
  SLVERR, nothing changes.

Read and write of one register at once
  The write is handed to the core first when both complete on the same ``clk_cfg`` edge, so the
  read returns the new value. Otherwise they are served in the order in which they completed.

Access during a core reset
  An access that the slave had accepted and the core had not answered gets SLVERR (a read returns
  zero). A write counts as accepted once its address or its data has been taken, so a write whose
  other half arrives only after the core reset also gets SLVERR, and nothing of it lands. The
  readies fall before the core's reset acts. With ``rst_core_n`` falling just after ``clk_core``
  edge f, the last access can be taken on the ``clk_cfg`` edge among f+3 and f+4, the core is in
  reset from edge f+5, and the readies stay low until it has left reset. An access that is held
  off until then is served normally: OKAY, a write lands and a read returns the register.

``CTRL`` write and a swap (release 1.4)
  A swap takes ``CANCEL_OFF`` as it stands in the swap's cycle. A ``CTRL`` write whose execute
  cycle ends before the swap's cycle is taken by that swap. One executed in the swap's cycle, or
  later, acts from the next swap on (the swap after pass 2, or the next PPDU's). The execute cycle
  and the cycle in which the bit changes follow from the ``clk_cfg`` edge that hands the write to
  the core, by the landing rule of the specification's section "ECO 2: cancellation off (release
  1.4)", which also gives the outcome cycle by cycle.

Tone-map write and ``CTRL`` write (release 1.4)
  They never reach the core in the same cycle, because the slave hands it one access at a time,
  in the order given above. Whichever comes later decides ``MAP_VALID``. ``CANCEL_OFF`` changes
  only with a ``CTRL`` write, so a tone-map write after it leaves the bit set.

Access in the first cycle after a reset
  After ``rst_cfg_n`` the readies rise on the fourth ``clk_cfg`` edge after the pin rises, so the
  first access is taken on the fifth. After ``rst_core_n`` the readies rise within two ``clk_cfg``
  cycles of the core leaving reset. ``tone_tready`` rises on the first ``clk_core`` edge after the
  core leaves reset, and a beat in that cycle is accepted (and dropped, since no window is open).

Release 1.2
-----------

Release 1.2 is the one-lane macro of release 1.0 after ECO 1. Its ports, pins, clocks and timing are
those of release 1.0, and so is every register above except these two:

============  =================  ====  =========================================================
offset        name               type  fields
============  =================  ====  =========================================================
0x000         ID                 RO    [31:0] 0x43464F02
0x034         SATURATED_COUNT    RO    [15:0] PPDUs whose pass 3 ended after one of their sums
                                       saturated, saturating at 65,535
============  =================  ====  =========================================================

A sum saturates when the firmware has set the FFT's gain too high for a wide RU. The count lets it
see that over many PPDUs and lower the gain, and the new ID tells it that the register is there.

What counts
~~~~~~~~~~~

Each user has four sums (the real and imaginary parts of ``C`` and of ``Q``), and each addition of
a group's products is clamped to the 24-bit range. A PPDU counts once if any addition to any sum of
any user clamped, in any of its three passes. The addition of a user's last group counts too,
although its clamped value then goes only to the CORDIC and the sum starts again at zero for the
next user.

Only an addition counts. A cycle that adds nothing cannot saturate a sum, even where the sum and the
last group added would together lie past the bound. For example, a 996-tone user whose sum reaches
8,380,000 on the last group before the DC gap, with that group at +16,000, does not count as long
as the first group after the gap brings the sum down. Case ``dc_gap_bound`` of ECO 1 is built that
way.

When it counts
~~~~~~~~~~~~~~

The count moves when the PPDU's pass 3 ends, the same event that updates ``LOOP_WORST``. With
``est_ready`` held low, that can happen before an earlier PPDU has closed. Say PPDU A has its burst
waiting on the port, and PPDU B, with saturated sums, ends its pass 3 behind it and fails with
cause overrun. The count has then gone up by one for B, while A's ``est_last`` has not been sent.
A PPDU that ends in overrun counts, because its passes ended.

A PPDU does not count when it fails before its pass 3 ends:

* An aborted PPDU (``ctl_ppdu_start`` during its capture or passes) does not count, and nothing of
  its sums reaches the count of the PPDU after it. That PPDU counts only if its own sums saturate.
* A PPDU that fails with cause table or tlast runs no passes and does not count.
* ``rst_core_n`` clears the count, and a PPDU that it interrupts leaves nothing behind, as for the
  failure counters. ``rst_cfg_n`` leaves the count as it is.

AXI4-Lite at 0x034
~~~~~~~~~~~~~~~~~~

==========  ==========================  ==================================================
access      release 1.0                 release 1.2
==========  ==========================  ==================================================
read        SLVERR, data zero           OKAY, the count
write       SLVERR                      SLVERR, nothing changes
==========  ==========================  ==================================================

Any access while the core is in reset answers SLVERR in both releases. The addresses 0x038 and
0x03C still have no register.

Release 1.4
-----------

Release 1.4 is release 1.3 (release 1.2 with spare cells) after ECO 2. Its ports, pins, clocks and
timing are those of release 1.2, and so is every register except these two:

============  =================  ====  =========================================================
offset        name               type  fields
============  =================  ====  =========================================================
0x000         ID                 RO    [31:0] 0x43464F03
0x008         CTRL               RW    [0] MAP_VALID, as in release 1.0; [1] CANCEL_OFF: the
                                       swaps clear the canceller set instead of loading it;
                                       cleared by core reset only
============  =================  ====  =========================================================

A write with ``WSTRB[0]`` set stores both bits, and one with ``WSTRB[0]`` clear stores neither and
is answered OKAY. A read returns both bits. With ``CANCEL_OFF`` set before a PPDU's pass 1 ends,
passes 2 and 3 cancel nothing and the port sends pass 1's estimates, bit for bit. The bit changes
no cycle count, no status field and no other register. The specification's section "ECO 2:
cancellation off (release 1.4)" gives what each swap does with it and when a write takes effect.

Release 1.5
-----------

Release 1.5 is release 1.4's function implemented again with clock gates for power. Its ports,
pins, clocks, resets, registers, ID (0x43464F03) and cycle counts are release 1.4's, and every
port and register shows in every cycle what it shows in release 1.4. The one visible difference is
in scan shift: no SRAM macro is clocked or written while ``scan_en`` is high, where release 1.4's
macros took every shift edge and could be written by the shifting enable and write copies. An
SRAM's contents after a scan load are therefore what they were before it.

Release 1.6
-----------

Release 1.6 is release 1.5 after the core reset ECO (``anianiau_cfo_lp_eco``) and the two-lane
derivative of release 1.1 laid out again with the same change (``anianiau_cfo_l2``). Each keeps its
former release's ports, pins, clocks, registers, ID (0x43464F03 and 0x43464F01) and cycle counts. The entry into a core reset is
as given above: the readies fall before the core's reset acts, the core is in reset from the fifth
``clk_core`` edge after ``rst_core_n`` falls, and the other estimate outputs clear by then. In
releases 1.0 to 1.5 the core takes the reset from the third edge, and the readies stay high on
the first two ``clk_cfg`` edges of it, where an access is taken and answered with SLVERR.
