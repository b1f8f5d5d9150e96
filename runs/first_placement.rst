First placement of the RTL
==========================

The first runs of the flow on the RTL took it through synthesis, floorplan,
scan swap and stitching, global placement, repair and detailed placement at
``LANES = 2``. Timing is at SS with ideal clocks, 5% OCV on cells and nets,
10% on the SRAMs and 27 ps of setup uncertainty. The SRAM Liberty is a
typical view only, so every figure that rests on it is an estimate.

Two misses in the first run
---------------------------

The first placement met every functional path but one exception and broke
the Vt mix. The reset pin of the core reaches ``tone_tready`` at the middle of
the north edge from the southwest corner::

    Startpoint: rst_core_n (input port)
    Endpoint: tone_tready (output port clocked by clk_core)
      297.6 v output5765/Y (BUFx3_ASAP7_75t_SL)
      300.0   data required time
       -7.0   slack (VIOLATED)

The bound allowed 300 ps beyond the port budget, which is less than the
wire from the corner to the port needs. It now allows 450 ps, which keeps the
ready within the same core cycle as its pin.

Repair had added SLVT buffers and inverters, and 29.2% of the placed cells
were SLVT against the specification's 25%. Synthesis now keeps buffers,
inverters and flops in LVT and the placer's repair uses LVT alone, so SLVT is
left to the logic gates that synthesis picks for speed.

Result
------

=================================  ===============  ===============
figure                             first run        second run
=================================  ===============  ===============
synthesized cells                  68,235           67,776
registers                          16,379           16,379
SLVT share, synthesized            24.9%            16.8%
SLVT share, placed (taps aside)    29.2%            11.4%
core (um)                          245.97 x 164.16  245.75 x 163.89
starting utilization               53.9%            54.0%
placed utilization                 55%              55%
setup WNS, placed                  -7.0 ps          +1.8 ps
setup TNS, placed                  -7.0 ps          0
hold WNS, placed                   not read         +24.6 ps
=================================  ===============  ===============

The worst functional path of the second run runs in lane 0, from
``stripped_group[0]`` to ``pilot1_re[14]`` through 24 cells, mostly full
adders of the pilot product, with 1.8 ps to spare. The clock tree, routing
and parasitic extraction were not run, so clock skew and wire detail will
take some of that margin. The floorplan check and the early sign-off run
(lock, placement taps, constraints, exceptions, SDC) passed on the placed
design.

The picture (``place.png``) shows placement density over the floorplan: the
four SRAM pairs on the north edge with their channels filled, the blocked
strips between the pairs, and the AXI4-Lite and estimate pins on the east
edge.
