# Sign-off configuration of release 1.4: ECO 2 on release 1.3, which adds CANCEL_OFF (CTRL[1]) and
# the ID 0x43464F03, wired in metal from release 1.3's spare cells. The limits file is locked and
# holds release 1.0's targets. The feed points are those of release 1.0's floorplan, which all keep.
include = ["signoff/anianiau_cfo_eco2.limits.toml", "signoff/power_sources.toml"]
design = "design_eco2.json"

# clk_cfg is clk_core divided by two at the baseband top, from the same source, with its edges on
# every other clk_core edge, so the two clocks keep a fixed phase and are timed together.
related_clocks = [["clk_cfg", "clk_core"]]

# The RTL and the bench are ECO 2's patched copies under its build folder (make eco-sources
# DESIGN=anianiau_cfo_eco2), and the netlist is the resynthesized ECO 2 RTL, the reference that the
# rewired netlist was proved against.
[files]
synth = "build/anianiau_cfo_eco2/flow/synth/anianiau_cfo.synth.v"
def = "build/anianiau_cfo_eco2/flow/eco/anianiau_cfo.def"
gds = "build/anianiau_cfo_eco2/flow/eco/anianiau_cfo.gds"

# Release 1.3's final layout, with every cell, fill included, in its place and the base layers
# and clock tree kept. The layer plan (make build/anianiau_cfo_eco2/change/layers.txt
# DESIGN=anianiau_cfo_eco2) read release 1.3's DEF before the route: the 22 existing nets whose
# pins the change moves are wired there on M2 to M7 and V1 to V6 (net4089, _00045_, _00046_,
# _06992_, u_table._05754_ and u_table.eco1_07259_ reach M7), so those layers may change, and
# M8, M9, V7 and V8 are held. M1 has no wire in either release, but this check counts a V1 via's
# M1 enclosure as M1's, and each pin that the change joins or leaves gains or loses such a via
# (36 in the first run, which held M1 too and failed on them). The mask comparison of the own
# checks shows that M1's drawn shapes stay as they are. The spare flop that becomes CANCEL_OFF
# joins the clock leaf clknet_leaf_155_clk_core, a new sink of the tree.
[frozen]
start = "build/anianiau_cfo_spare/flow/eco/anianiau_cfo.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_8_1_sdfh0"]
reason = "spare_8_1_sdfh0 is release 1.3's spare flop that ECO 2 wires as the CANCEL_OFF register, so it joins the clock leaf clknet_leaf_155_clk_core as a new sink"

[[macro]]
name = "fakeram_256x128"

# Targets of release 1.4 on the frozen figures, set from the plan before the first run. No cell is
# added, removed, resized or moved: the change is wired from 15 spares. The plan re-lays the 15 new
# nets and the 22 existing nets whose pins change (the nets that the gates read, the nets of the
# nine pins that the change cuts over, the clock leaf, the scan link and the scan-enable branch of
# the new flop, and the tie nets of the four islands used), 37 nets. Release 1.3's spare stage
# re-laid 62 nets that it did not touch for its 42 new tie nets, about 1.5 a net, so the plan
# allows 62 x 37 / 42 = 55 more, and the goal is 92.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 92

# Hand-off views of release 1.4 under views/anianiau_cfo_eco2/ (make update-views
# DESIGN=anianiau_cfo_eco2), held to the ones that make views builds from its database
[[rebuilt]]
committed = "views/anianiau_cfo_eco2/anianiau_cfo.lef"
built = "build/anianiau_cfo_eco2/views/anianiau_cfo.lef"

[[rebuilt]]
committed = "views/anianiau_cfo_eco2/anianiau_cfo.ss.lib"
built = "build/anianiau_cfo_eco2/views/anianiau_cfo.ss.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_eco2/anianiau_cfo.ff.lib"
built = "build/anianiau_cfo_eco2/views/anianiau_cfo.ff.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_eco2/anianiau_cfo.ss.sdc"
built = "build/anianiau_cfo_eco2/views/anianiau_cfo.ss.sdc"

[[rebuilt]]
committed = "views/anianiau_cfo_eco2/anianiau_cfo.ff.sdc"
built = "build/anianiau_cfo_eco2/views/anianiau_cfo.ff.sdc"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the interface ignores address bits 1 and 0"

# One SDC for both modes. It reads SIGNOFF_MODE and holds scan_en and test_mode by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/anianiau_cfo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anianiau_cfo.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past the synchronizers, and the tester holds them still while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and again in clock-tree order once the tree is built"

# Budgets for the modes that the locked limits leave open. In functional mode
# the scan ports get the tone stream's budget. In shift mode every other port
# gets half the shift period, as the scan ports do.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ECO 1's faults, which carry over to ECO 2's copies. Faults of the accumulation order, planted in the patched copies. Case saturate_order takes the
# results of the two-lane set, and the antenna groups of every tone are taken in reverse order.
[[fault]]
name = "two_lane_results"
build = "tests/faults/other_lane_results.sh case_20.hex tests/cases tests/cases/two_lane"
fails = "bench"

[[fault]]
patch = "tests/faults/antenna_order_reversed.patch"
build = "make eco-sources DESIGN=anianiau_cfo_eco2"
fails = "bench"

# Release 1.0's bench, unpatched, on the ECO. It expects the old ID, SLVERR at 0x034 and knows no
# saturation or CANCEL_OFF run, so it must fail. This shows that sign-off ran the patched bench.
[[fault]]
name = "release_1_0_bench"
build = "cp tb/anianiau_cfo_tb.sv build/anianiau_cfo_eco2/src/tb/anianiau_cfo_tb.sv"
fails = "bench"

# ECO 2's own faults, each a copy of its RTL patch with one fault, put in place of the patch: the bit
# ignored at the swap, and the bit taken one cycle late
[[fault]]
name = "cancel_off_ignored"
build = "cp eco/eco2/faults/bit_ignored.patch eco/eco2/rtl.patch && make eco-sources DESIGN=anianiau_cfo_eco2"
fails = "bench"

[[fault]]
name = "cancel_off_late"
build = "cp eco/eco2/faults/bit_late.patch eco/eco2/rtl.patch && make eco-sources DESIGN=anianiau_cfo_eco2"
fails = "bench"
