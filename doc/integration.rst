Integration notes
=================

Anianiau-CFO is placed four times in the baseband, once per 80 MHz segment. Each copy is the same
hard macro with the same views. This page gives what the baseband top must provide and what it can
expect at the macro's pins.

Clocks
------

``clk_core`` (893 ps) and ``clk_cfg`` (1,786 ps) come from one source. ``clk_cfg`` is divided by
two at the baseband top, and its rising edges must line up with every other ``clk_core`` rising
edge at the macro's pins. The macro times every path between the two as one core period, so a
phase error between them at the pins comes straight off that budget. Both pins are at the
southwest corner, where the segment's clock spine lands.

Inside the macro both trees are built to one insertion delay of at most 350 ps with at most 80 ps of
skew. The port budgets count from the mean clock arrival at the macro's registers. The FFT and the
demodulator are balanced to that same insertion delay; the Liberty views of the macro give the
arrival at each port.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and can be asserted at any time, without regard to
the clocks, and released at any time. Both clocks must run while a reset is low. The minimum
lengths are 8 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_cfg`` cycles for ``rst_cfg_n``.
The block leaves reset two cycles of its own clock after the pin rises.

After ``rst_core_n`` the host must reload the tone map, set ``CTRL.MAP_VALID``, load the shadow
table and commit it before the next PPDU; until then every PPDU fails with cause *table*.

Host programming
----------------

1. Write the 64 ``TONE_MAP`` words for the segment's tone plan, then set ``CTRL.MAP_VALID``.
2. For each trigger frame, write ``SHADOW_USERS``, ``SHADOW_CFO_SCALE``, ``SHADOW_RU[u]``,
   ``SHADOW_TSCALE[u]`` and the ``SHADOW_PILOT`` words.
3. Wait for ``BVALID`` of the last shadow write, then pulse ``ctl_table_commit``.
4. Check ``STATUS``: ``TABLE_VALID`` set and ``COMMIT_REFUSED`` clear (or ``COMMIT_PENDING`` set if
   a PPDU was still busy; the commit is then applied at the next start).
5. Pulse ``ctl_ppdu_start`` before the first HE-LTF tone of the PPDU leaves the FFT.

Every ``ctl_ppdu_start`` ends in exactly one ``est_last`` transfer on the estimate port, unless a
core reset drops the PPDU.

Pins and layers
---------------

The tone stream is on the north edge, with the 32 bits of each antenna above the SRAM pair that
stores it. The estimate port, the control inputs and AXI4-Lite are on the east edge, clocks and
resets at the southwest corner, and the scan ports on the south edge. Signals use M1 to M7. M8 and
M9 are left free over the whole macro for the baseband's grid.

Power
-----

The macro's supply pins are its M7 straps (VDD and VSS). The baseband's M8 straps cross them and
feed the macro through vias at the crossings. The macro's IR-drop analysis assumes baseband M8
straps of each rail at a pitch of 21.6 um over the whole macro; a coarser baseband grid feeds the
macro at fewer points and raises its drop. The static IR-drop figure of the macro's sign-off
takes those crossings as its feed points, with each SRAM at 1.5 mW, and is held to 2% per rail.
The baseband's own drop down to M8 adds to it, so the baseband must budget its share of the total.
