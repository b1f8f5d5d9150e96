# Sign-off configuration of the core reset ECO on release 1.5's routed database. The limits file is
# locked and holds release 1.5's limits. The ECO keeps release 1.5's floorplan and feed points.
include = ["signoff/anianiau_cfo_lp_eco.limits.toml", "signoff/power_sources.toml", "signoff/anianiau_cfo_lp_eco.frozen.toml"]
design = "design_lp_eco.json"

# clk_cfg is clk_core divided by two at the baseband top, from the same source, with its edges on
# every other clk_core edge, so the two clocks keep a fixed phase and are timed together.
related_clocks = [["clk_cfg", "clk_core"]]

# The RTL and the bench are the ECO's patched copies under its build folder (make eco-sources
# DESIGN=anianiau_cfo_lp_eco): release 1.5's, with the core reset patches of eco/reset on top.
[files]
synth = "build/anianiau_cfo_lp_eco/flow/synth/anianiau_cfo.synth.v"
def = "build/anianiau_cfo_lp_eco/flow/eco/anianiau_cfo.def"
gds = "build/anianiau_cfo_lp_eco/flow/eco/anianiau_cfo.gds"

[[macro]]
name = "fakeram_256x128"

# Power goals of release 1.5, which the ECO keeps. Release 1.5 gave 22.80 mW, 14.40 mW of it in the
# macros and 8.40 mW in the logic. The workload must be release 1.4's, 261,476.651 ns within 0.1%.
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "macro_power_mw"
max = 15.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.0

[[goal]]
figure = "workload_ns"
min = 261215.2
max = 261738.1

# Goals on the frozen figures. No start cell moves, is resized or is removed. The most cells added
# is the ECO's own figure from its first run (the ten cells of the edit list and one buffer of the repair), set
# after that run as a bar that holds later rebuilds to it.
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
max = 11

# Hand-off views of the ECO under views/anianiau_cfo_lp_eco/ (make update-views
# DESIGN=anianiau_cfo_lp), held to the ones that make views builds from its database
[[rebuilt]]
committed = "views/anianiau_cfo_lp_eco/anianiau_cfo.lef"
built = "build/anianiau_cfo_lp_eco/views/anianiau_cfo.lef"

[[rebuilt]]
committed = "views/anianiau_cfo_lp_eco/anianiau_cfo.ss.lib"
built = "build/anianiau_cfo_lp_eco/views/anianiau_cfo.ss.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_lp_eco/anianiau_cfo.ff.lib"
built = "build/anianiau_cfo_lp_eco/views/anianiau_cfo.ff.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_lp_eco/anianiau_cfo.ss.sdc"
built = "build/anianiau_cfo_lp_eco/views/anianiau_cfo.ss.sdc"

[[rebuilt]]
committed = "views/anianiau_cfo_lp_eco/anianiau_cfo.ff.sdc"
built = "build/anianiau_cfo_lp_eco/views/anianiau_cfo.ff.sdc"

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

# Release 1.4's faults that still apply, planted in the ECO's copies. Case saturate_order takes
# the results of the two-lane set, and the antenna groups of every tone are taken in reverse order.
[[fault]]
name = "two_lane_results"
build = "tests/faults/other_lane_results.sh case_20.hex tests/cases tests/cases/two_lane"
fails = "bench"

[[fault]]
patch = "tests/faults/antenna_order_reversed.patch"
build = "make eco-sources DESIGN=anianiau_cfo_lp_eco"
fails = "bench"

# Release 1.0's bench, unpatched. It expects the old ID, SLVERR at 0x034 and knows no saturation or
# CANCEL_OFF run, so it must fail. This shows that sign-off ran the patched bench.
[[fault]]
name = "release_1_0_bench"
build = "cp tb/anianiau_cfo_tb.sv build/anianiau_cfo_lp_eco/src/tb/anianiau_cfo_tb.sv"
fails = "bench"

# ECO 2's faults: the CANCEL_OFF bit ignored at the swap, and taken one cycle late
[[fault]]
name = "cancel_off_ignored"
build = "cp eco/eco2/faults/bit_ignored.patch eco/eco2/rtl.patch && make eco-sources DESIGN=anianiau_cfo_lp_eco"
fails = "bench"

[[fault]]
name = "cancel_off_late"
build = "cp eco/eco2/faults/bit_late.patch eco/eco2/rtl.patch && make eco-sources DESIGN=anianiau_cfo_lp_eco"
fails = "bench"

# Release 1.5's fault: the macro clock gate opens one cycle after each access, when the macro's
# enable is already low, so no word is written and no read is made
[[fault]]
name = "macro_gate_late"
build = "cp eco/lp/faults/gate_late.patch eco/lp/rtl.patch && make eco-sources DESIGN=anianiau_cfo_lp_eco"
fails = "bench"

# The core reset ECO's fault: the slave without the mend, its readies falling after the core's reset
[[fault]]
name = "reset_readies_late"
build = "rm eco/reset/rtl.patch && make eco-sources DESIGN=anianiau_cfo_lp_eco"
fails = "bench"
