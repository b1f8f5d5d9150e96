SRAM pair order of the derivative
=================================

In the derivative's first pass the SRAM pairs stood in antenna order, 0 to 3 from west to east, as
in release 1.0. Lane ``j`` reads antennas ``j`` and ``j + 2``, so lane 0 (under the west middle)
read pairs 0 and 2 and lane 1 (under the east middle) pairs 1 and 3, and their read buses crossed
under the row. The routed wire grew from 360,906 um at one lane to 523,521 um (+45%) for 19% more
cells and 6% more die. We tried the row in lane order, pairs 0, 2, 1 and 3 from west to east, so
that each lane reads the two pairs above it.

The order is the setting ``pair_order`` (flow settings, floorplan), and the floorplan script takes
each pair's slot from it. The channels, control regions, channel fences and the 32 ``tone_tdata``
bits of each antenna follow their pair, because they are all found from the SRAMs by query, so
bits 32 to 63 (antenna 1) moved from x = 88.9 to 100.5 um to x = 150.6 to 162.2 um, and bits 64
to 95 (antenna 2) the other way. Release 1.0 keeps the order 0, 1, 2, 3, and its synthesized
netlist, eco DEF and GDS came out byte for byte as released (``7b375c23``, ``ebe83d86``,
``8e64c09b``).

Lane band
---------

With each lane under its own half of the row, we first widened the lane band from the middle two
quarters of the core to the span between the outer channels (three quarters), then to two and a
half quarters, and judged each at placement and global route. Both wider bands were shorter too,
since every fence is sized at 60% utilization, and the worst paths of all three trials at
placement are the same kind, inside a lane, from ``stripped_group`` to the pilot products
(``pilot1_re``), which take a wide fanout across the lane's multipliers. A flat lane stretched
them. The band of the first pass, the middle two quarters, placed best and was kept, so the fences
have the same size and place as before and only the pairs moved.

Figures
-------

Placement is timed at SS with ideal clocks, and the first global route, after the tree and
before its repair, with the tree's clocks. The clock gate is ``make clock-gate`` (the latest ``clk_core`` sink of the routed
and extracted first tree at SS, limit 345 ps). Overflow was not measured in these runs. The
router printed no overflow figure in them. The route stage named a congestion report file, but
none was written, and a missing report is not a zero. Only the final build below has the figure.

==========================================  ==============  =================  ======================  ========================
figure                                      antenna order   lane order (kept)  lane order, 3 quarters  lane order, 2.5 quarters
==========================================  ==============  =================  ======================  ========================
placed HPWL (um)                            431,465         414,195            394,057                 407,023
placed WNS / TNS (ps)                       -9.1 / -26.2    -3.1 / -3.2        -25.0 / -203.1          -42.3 / -142.0
first global route, setup WNS (ps)          -23.5           -1.6               -22.1                   -21.7
first global route, hold WNS (ps)           -9.4            +1.6               +0.0                    -1.3
after global-route repair, setup WNS (ps)   +7.4            +10.4              +8.0                    +10.6
global route overflow                       not measured    not measured       not measured            not measured
routed wire (um)                            523,229         502,223            483,129                 496,914
eco stage, setup / hold (ps)                +20.9 / +10.0   +23.8 / +10.1      +16.7 / +10.1           not run
clock gate, latest clk_core sink (ps)       328.7           313.7              316.9                   323.4
floorplan check                             pass            pass               pass                    not run
==========================================  ==============  =================  ======================  ========================

The new order cut the routed wire by 4.0% and placed timing, the first global route and the clock
gate all improved, so it was kept and taken through routing and a whole sign-off:

==========================  ================================  ================================
whole sign-off              antenna order (first pass)        lane order
==========================  ================================  ================================
setup / hold (ps)           +21.0 / +10.0                     +23.8 / +10.1
wire length (um)            523,521                           502,410
cell area (um2)             11,938                            11,870
power (mW)                  52.13                             52.11
static drop VDD / VSS       0.93% / 1.30%                     0.66% / 1.12%
clock insertion, SS (ps)    331.5                             315.5
==========================  ================================  ================================

Power hardly moved: the wire saved is 4%, and the SRAMs (37.2 mW) and the clock tree dominate
the block's power. The drop fell on both rails, but in the antenna order the worst drop of each
rail lay in an SRAM channel whose rails reached M5 in one via column, a fault of the grid and not
of the read buses (``ir_drop.rst``).

The cut in wire is far smaller than the 45% growth from one lane. Most of that growth is the
second lane itself, its 10,551 cells and the canceller, coefficient and lane-sum wiring between
two lanes, and the wider die; the crossing was about 21,000 um of it.

The lane-order run was a whole ``make signoff DESIGN=anianiau_cfo_l2`` on the build of commit
``39ef5bf``, in 25 minutes: every check passed but ``record``, which held the wire length to the
first pass's 523,521 um within 2%. The own checks all passed (clock check 315.5 ps, workload
turnaround 16 of 32 and deadline 6,267 of 13,440 cycles).

Final build
-----------

The flow that the derivative's release builds adds two changes to the kept order: the power grid
chooses the M5 offset that gives the rails of every SRAM channel two via columns (``ir_drop.rst``),
and the tree stage bars the SLVT root buffer again before its repair (``vt_counts.rst``). Both
change the placement and the tree, so the figures moved again. On that build (eco DEF
``30261664``, GDS ``31a902bf``, the flow of commit ``d5f7c98``) the whole sign-off with
``--record`` passed every check and wrote the derivative's rows of ``runs/signoff.csv``:

==========================  ================================
figure                      lane order, final build
==========================  ================================
setup / hold (ps)           +21.5 / +10.0
wire length (um)            507,305
cell area (um2)             11,853
power (mW)                  52.00
static drop VDD / VSS       0.72% / 0.75%
clock gate (ps)             318.3
clock insertion, SS (ps)    316.4 latest, 269.8 sign-off mean
floorplan check             pass
global route overflow       0 in each of its three routes
==========================  ================================

The overflow is the router's own figure from a rebuild of this database with the flow of commit
``09eb0a9``, which prints it for both global routes of the route stage and the eco stage's
incremental route. The rebuild gave the same synthesized netlist, eco DEF and GDS byte for byte
(*Global route overflow*). The sign-off run itself printed no overflow figure.

Pictures
--------

``place_l2_before_pair_order.png`` is the placed design in antenna order, and ``place_l2.png`` in
lane order, with the placement density map.
