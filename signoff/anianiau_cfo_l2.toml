# Sign-off configuration of the two-lane derivative anianiau_cfo_l2. The limits file is locked and holds the specification's targets.
# The feed points of the IR analysis are generated from the floorplan (make power-sources).
include = ["signoff/anianiau_cfo_l2.limits.toml", "signoff/power_sources_l2.toml"]
design = "design_l2.json"

# clk_cfg is clk_core divided by two at the baseband top, from the same source, with its edges on
# every other clk_core edge, so the two clocks keep a fixed phase and are timed together.
related_clocks = [["clk_cfg", "clk_core"]]

# The RTL and the bench are patched copies under the build folder (make eco-sources
# DESIGN=anianiau_cfo_l2): the sources with the core reset change of eco/reset.
[files]
synth = "build/anianiau_cfo_l2/flow/synth/anianiau_cfo_l2.synth.v"
def = "build/anianiau_cfo_l2/flow/eco/anianiau_cfo_l2.def"
gds = "build/anianiau_cfo_l2/flow/eco/anianiau_cfo_l2.gds"

[[macro]]
name = "fakeram_256x128"

# Hand-off views committed under views/ (make update-views DESIGN=anianiau_cfo_l2), held to
# the ones that make views builds from the routed database
[[rebuilt]]
committed = "views/anianiau_cfo_l2.lef"
built = "build/anianiau_cfo_l2/views/anianiau_cfo_l2.lef"

[[rebuilt]]
committed = "views/anianiau_cfo_l2.ss.lib"
built = "build/anianiau_cfo_l2/views/anianiau_cfo_l2.ss.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_l2.ff.lib"
built = "build/anianiau_cfo_l2/views/anianiau_cfo_l2.ff.lib"

[[rebuilt]]
committed = "views/anianiau_cfo_l2.ss.sdc"
built = "build/anianiau_cfo_l2/views/anianiau_cfo_l2.ss.sdc"

[[rebuilt]]
committed = "views/anianiau_cfo_l2.ff.sdc"
built = "build/anianiau_cfo_l2/views/anianiau_cfo_l2.ff.sdc"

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

# Faults of the accumulation order: case saturate_order with the results of the one-lane set, and
# lanes that sum antennas 0+2 and 1+3
[[fault]]
name = "one_lane_results"
build = "tests/faults/other_lane_results.sh case_20.hex tests/cases/two_lane tests/cases"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_pairs_swapped.patch"
build = "make eco-sources DESIGN=anianiau_cfo_l2"
fails = "bench"

# The slave without the core reset change, its readies falling after the core's reset
[[fault]]
name = "reset_readies_late"
build = "rm eco/reset/rtl.patch && make eco-sources DESIGN=anianiau_cfo_l2"
fails = "bench"
