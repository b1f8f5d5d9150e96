Static IR drop of the two-lane derivative
=========================================

The derivative's first whole sign-off read a static drop of 1.30% on VSS, where release 1.0 reads
0.62%. Its power is only 5% higher (52.1 against 49.4 mW) and it has more feed points (184 VDD and
161 VSS against 154 a rail), so power alone does not explain the doubling. We ran sign-off's
``power`` and ``ir`` checks alone on both eco databases and got the same figures again. These are
the lines of ``ir/VSS.log`` and the worst line of ``ir/VSS.voltage.csv`` in each run::

    signoff run signoff/anianiau_cfo_l2.toml --only power,ir --out build/signoff/ir_anianiau_cfo_l2_before
    Net              : VSS
    Worstcase IR drop: 9.07e-03 V
    Percentage drop  : 1.30 %
    u_cfo.u_sram_a3_s1.u_macro_clkbuf,VSS,M1,213.9480,112.8600,0.009068

    signoff run signoff/anianiau_cfo.toml --only power,ir --out build/signoff/ir_anianiau_cfo_before
    Net              : VSS
    Worstcase IR drop: 4.31e-03 V
    Percentage drop  : 0.62 %
    u_sram_a3_s2.u_macro_clkbuf,VSS,M1,215.0820,103.6800,0.004306

Where the drop is
-----------------

In both designs the worst drop on each rail lies in an SRAM channel, about halfway up the SRAM
row, among the read capture flops and the SRAM clock buffers (``u_macro_clkbuf``, BUFx6f, about
20 uW each). Below the SRAM row no cell drops more than 3.4 mV in any of the runs here. The channels
do not draw more current in the derivative: their logic power is 587 to 667 uW a channel, against
606 to 686 uW in release 1.0.

The upper grid is the same in both designs. The M7 straps run every 10.8 um a rail over the whole
core height (22 a rail in release 1.0, 23 in the derivative, none cut short), and the feed points
lie where the baseband's M8 straps, every 21.6 um, cross them. Near each worst spot the channel
has one M7 strap of the rail, with feed points 21.6 um apart along it in both designs. What
differs is the link from the cell rails up to M5. The rows of a channel stop 2 um short of both
SRAMs, so the M1 and M2 rails are 9.94 um long. They reach M5 only where a whole M5 pair (5.4 um
pitch) lies over them, which happens once or twice. In release 1.0 every channel has two via
columns on each rail. In the derivative the VDD rails of channel 1 and the VSS rails of channel 3
had only one:

=======  ===============================  ===============================  ===============================
channel  release 1.0 (VDD / VSS columns)  derivative before                derivative after
=======  ===============================  ===============================  ===============================
0        2 / 2                            2 / 2                            2 / 2
1        2 / 2                            1 / 2                            2 / 2
2        2 / 2                            2 / 2                            2 / 2
3        2 / 2                            2 / 1                            2 / 2
=======  ===============================  ===============================  ===============================

In channel 3 the VSS pair at x = 213.06 um starts 0.08 um west of where the rails begin (213.084
um), so it got no via. The channel's VSS rails then reached M5 only at x = 218.46 um, 4.8 um from
the clock buffers of both SRAMs at x = 213.7 and 214.2 um. Along that row the VSS rail rose from
2.9 mV at the column to 9.1 mV at the buffers. In channel 1 the VDD pairs at 89.05 and 99.85 um
both lay off the rails (89.748 to 99.684 um), leaving one column at 94.45 um, 5.0 um from the worst
cell at 99.4 um. The cause is the channel spacing. The derivative's channels are 61.67 um apart,
11.42 times the M5 pitch, so the four rail starts fall at four different phases of the pitch (1.03,
3.35, 0.22 and 2.48 um). Release 1.0's channels, 59.9 um apart, fall within 1.4 um of each other
(0.16 to 1.57 um), and the stock offset of 0.3 um suits all four.

Fix
---

The power grid now chooses the M5 offset. It keeps 0.3 um where every channel gets two whole
pairs over its rows, and otherwise takes the middle of the widest range of offsets that does. For
the derivative that range is 1.248 to 2.328 um, and the offset is 1.788 um. Release 1.0 keeps
0.3 um, and its floorplan DEF and database are byte for byte those of before, so none of its
later stages ran again. The feed points come from the M7 straps, which did not move, and ``make
check-power-sources`` passes for both designs on the committed files (308 and 345 points).

The floorplan check (``make check-floorplan``) now counts the M2 via columns of each rail in every
channel and fails under two. On the derivative's old global placement it failed::

    FAIL the VDD rails in the channel of pair 1 reach M5 in 1 via columns, fewer than 2
    FAIL the VSS rails in the channel of pair 3 reach M5 in 1 via columns, fewer than 2

It passes on release 1.0 and on the rebuilt derivative (global placement and placement).

Results
-------

We rebuilt the derivative through the eco stage (``make eco DESIGN=anianiau_cfo_l2``) and ran
``power`` and ``ir`` again (``build/signoff/ir_anianiau_cfo_l2_after``)::

    PASS  ir           2 of 2 items passed, 715 s
    Net              : VSS
    Worstcase IR drop: 6.20e-03 V
    Percentage drop  : 0.89 %
    u_cfo.u_sram_a2_s1.u_macro_clkbuf,VSS,M1,152.4420,115.5600,0.006200

===================================  =======================  =======================  =======================
figure                               release 1.0              derivative, before       derivative, after
===================================  =======================  =======================  =======================
VDD drop                             0.58% (4.04 mV)          0.93% (6.51 mV)          0.85% (5.94 mV)
VSS drop                             0.62% (4.31 mV)          1.30% (9.07 mV)          0.89% (6.20 mV)
worst VDD point (um), channel        87.4, 105.6, 1           99.4, 114.8, 1           152.4, 115.3, 2
worst VSS point (um), channel        215.1, 103.7, 3          213.9, 112.9, 3          152.4, 115.6, 2
power                                49.37 mW                 52.13 mW                 52.02 mW
feed points, VDD / VSS               154 / 154                184 / 161                184 / 161
M5 offset                            0.3 um                   0.3 um                   1.788 um
eco check, setup SS / hold FF        not run here             +20.91 / +10.04 ps       +11.47 / +6.62 ps
clock gate, ``clk_core`` insertion   not run here             328.7 ps                 335.0 ps
===================================  =======================  =======================  =======================

The derivative's worst drop is now at the clock buffers of pair 2, which the placer put side by
side at x = 152.2 and 152.7 um, 2.4 to 3.2 um from the nearest column. There the rails fall by
about 1.3 mV/um. The columns themselves sit at 0.4 to 3.0 mV in both designs, so the rest of the
gap to release 1.0 is this local current and not the grid above M5. No other offset does better:
with four channel phases the farthest rail end from a column is 3.94 um at best, which 1.788 um
reaches, against 3.64 um in release 1.0. A third via column in each channel (an M5 pitch under
4.8 um at two lanes) or each clock buffer within 1 um of a column would lower it further.
Neither was tried.

The rebuild changed the derivative's placement and clock tree. In the eco stage's own check the
worst setup slack at SS fell from +20.91 to +11.47 ps and hold at FF from +10.04 to +6.62 ps,
both still met, and the stage found nothing to repair. The clock gate reads 335.0 ps at SS against
its 345 ps, and ``make check-clocks`` passes (``clk_core`` insertion 331.2 ps at SS, skew
61.6 ps).
The power and IR figures rest on the SRAM's typical-only model with 1.5 mW added to each SRAM,
so they are estimates.

On the final floorplan
----------------------

The derivative's release floorplan also puts its SRAM pairs in lane order (``pair_order.rst``).
The channels keep their places, so the grid takes the same M5 offset of 1.788 um, with two via
columns a rail in every channel, and only the antennas stored in them changed. The pair numbers
above are those of the antenna order; the x coordinates hold for both. The whole sign-off of that
build (flow of commit ``d5f7c98``) reads::

    PASS  ir           2 of 2 items passed
    drop/VDD  0.71829 % (at most 2), 5.03 mV at u_cfo.u_sram_a2_s2._485_ (99.333, 105.03)
    drop/VSS  0.75343 % (at most 2), 5.27 mV at u_cfo.u_sram_a2_s2.u_macro_clkbuf (99.306, 105.3)

The worst spot of both rails is again an SRAM clock buffer in a channel, now that of pair 2, which
stands second from the west. Power is 52.00 mW. So the derivative's own drop is 0.75%, against
0.62% for release 1.0, and the rest of the gap is the local current at that clock buffer and the
cells beside it.

Not run on the antenna-order rebuild: a whole sign-off (timing with sign-off's parasitics, DRC,
LVS, the bench on its netlist). The whole sign-off of the final floorplan above took its place.
Release 1.0's later stages were not rebuilt for this record, because its floorplan did not
change.
