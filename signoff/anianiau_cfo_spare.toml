# Sign-off configuration of release 1.3: release 1.2 (ECO 1 on release 1.0) with islands of spare
# cells in its free row space and no change of function. The limits file is locked and holds
# release 1.0's targets. The feed points are those of release 1.0's floorplan, which both keep.
include = ["signoff/anianiau_cfo_spare.limits.toml", "signoff/power_sources.toml"]
design = "design_eco1.json"

# clk_cfg is clk_core divided by two at the baseband top, from the same source, with its edges on
# every other clk_core edge, so the two clocks keep a fixed phase and are timed together.
related_clocks = [["clk_cfg", "clk_core"]]

# The RTL and the bench are ECO 1's patched copies under its build folder (make eco-sources
# DESIGN=anianiau_cfo_eco1), and the netlist is release 1.2's resynthesized one.
[files]
synth = "build/anianiau_cfo_eco1/flow/synth/anianiau_cfo.synth.v"
def = "build/anianiau_cfo_spare/flow/eco/anianiau_cfo.def"
gds = "build/anianiau_cfo_spare/flow/eco/anianiau_cfo.gds"

# Release 1.2's final layout, with every start cell, wire of logic and clock tree kept. Only the
# islands are new: spare cells and their tie cells, all named spare_*, whose inputs are tied low
# and whose outputs are open, so they add no logic and no clock sink.
[frozen]
start = "build/anianiau_cfo_eco1/flow/eco/anianiau_cfo.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare islands of release 1.3 are new cells with tied inputs and open outputs, off the clock tree and the scan chains"

[[macro]]
name = "fakeram_256x128"

# Targets of release 1.3 on the frozen figures, set from the stage's plan before each run that
# holds them. No start cell moves, goes or changes size. The plan has 42 islands: 30 on a 10 x 3
# grid over the open core south of the SRAM row and 3 in each of the four SRAM channels, each of
# twelve spares and a tie cell (546 cells), which the first sign-off run held. The sizing of the mix
# then gave the 15 grid islands over the table seven more cells each (AOI22, OAI22, XOR2, NOR2,
# BUFx2 and two INVx1), and the two nearest the table's status counters a register bank of 40
# cells each, so the plan is 731 cells. (The second run held 663, from a smaller table mix of
# three cells and banks of 36, which the sizing's second round enlarged.)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 731

# Hand-off views of release 1.3 under views/anianiau_cfo_spare/ (make update-views
# DESIGN=anianiau_cfo_spare), held to the ones that make views builds from its database
[[rebuilt]]
committed = "views/anianiau_cfo_spare/anianiau_cfo.lef"
built = "build/anianiau_cfo_spare/views/anianiau_cfo.lef"

[[rebuilt]]
committed = "views/anianiau_cfo_spare/anianiau_cfo.ss.lib"
built = "build/anianiau_cfo_spare/views/anianiau_cfo.ss.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_spare/anianiau_cfo.ff.lib"
built = "build/anianiau_cfo_spare/views/anianiau_cfo.ff.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_spare/anianiau_cfo.ss.sdc"
built = "build/anianiau_cfo_spare/views/anianiau_cfo.ss.sdc"

[[rebuilt]]
committed = "views/anianiau_cfo_spare/anianiau_cfo.ff.sdc"
built = "build/anianiau_cfo_spare/views/anianiau_cfo.ff.sdc"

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

# ECO 1's faults, which carry over. Faults of the accumulation order, planted in the patched copies. Case saturate_order takes the
# results of the two-lane set, and the antenna groups of every tone are taken in reverse order.
[[fault]]
name = "two_lane_results"
build = "tests/faults/other_lane_results.sh case_20.hex tests/cases tests/cases/two_lane"
fails = "bench"

[[fault]]
patch = "tests/faults/antenna_order_reversed.patch"
build = "make eco-sources DESIGN=anianiau_cfo_eco1"
fails = "bench"

# Release 1.0's bench, unpatched, on the ECO. It expects the old ID, SLVERR at 0x034 and knows no
# saturation run, so it must fail. This shows that sign-off ran the patched bench.
[[fault]]
name = "release_1_0_bench"
build = "cp tb/anianiau_cfo_tb.sv build/anianiau_cfo_eco1/src/tb/anianiau_cfo_tb.sv"
fails = "bench"
