# Own checks of the routed design, included by the Makefile

include tools/simulate.mk

.PHONY: clock-gate own-checks check-scan check-four-state check-clocks check-vt vt-stages check-utilization netlist-workload hold-cells

CHECKS := $(OUT)/checks
comma := ,
ROUTED := $(BUILD)/eco/$(TOP).odb
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_MODEL := tb/models/fakeram_256x128.sv

# A fault can be planted in a copy of the netlist or chain list under
# $(OUT)/checks/ and given here, e.g. CHECK_NETLIST=build/checks/faults/cut.v.
CHECK_NETLIST ?= $(CHECKS)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.txt

own-checks: check-scan check-four-state check-clocks check-vt check-utilization netlist-workload

# Release 1.5 clocks each SRAM through a gate that scan_en closes, so the
# scan check also holds every macro clock pin still while the chains shift.
# The same check on release 1.4's netlist, whose macros take the free clock,
# fails (make check-scan DESIGN=anianiau_cfo_eco2 STILL_MACRO=fakeram_256x128).
# The core reset ECO on release 1.5 keeps its gates and these checks.
ifneq ($(filter $(DESIGN),anianiau_cfo_lp anianiau_cfo_lp_eco),)
STILL_MACRO ?= fakeram_256x128
.PHONY: check-macro-gates
own-checks: check-macro-gates

# Every macro clock pin driven through a buffer from a gate of its own on an
# ungated branch. MACRO_GATE_FAULT=rehung moves one macro onto its capture
# leaf in memory first, to see the check fail.
MACRO_GATE_FAULT ?=
check-macro-gates: $(ROUTED) scripts/check_macro_gates.tcl
	mkdir -p $(CHECKS)
	$(if $(MACRO_GATE_FAULT),MACRO_GATE_FAULT=$(MACRO_GATE_FAULT)) $(LAYOUT) scripts/check_macro_gates.tcl \
	  > $(CHECKS)/macro_gates$(MACRO_GATE_FAULT).log 2>&1; status=$$?; \
	  grep -E "^(macro|Error)" $(CHECKS)/macro_gates$(MACRO_GATE_FAULT).log; \
	  test $$status -eq 0 && grep -q "^macro gate check:" $(CHECKS)/macro_gates$(MACRO_GATE_FAULT).log || { echo "check-macro-gates: FAIL"; exit 1; }
endif

# The LEF of release 1.5 must equal release 1.4's byte for byte, so the macro
# stays a drop-in replacement, and so must the core reset ECO's LEF release
# 1.5's and the derivative's new layout the LEF of release 1.1, which stands
# committed under views/. LEF_REFERENCE can name another LEF, such as the
# two-lane derivative's, to see the check fail.
ifneq ($(filter $(DESIGN),anianiau_cfo_l2 anianiau_cfo_lp anianiau_cfo_lp_eco),)
.PHONY: check-lef
own-checks: check-lef
ifeq ($(DESIGN),anianiau_cfo_l2)
LEF_REFERENCE ?= views/anianiau_cfo_l2.lef
else
LEF_REFERENCE ?= views/anianiau_cfo_eco2/$(TOP).lef
endif
check-lef: $(OUT)/views/$(TOP).lef
	mkdir -p $(CHECKS)
	if cmp -s $(LEF_REFERENCE) $<; then \
	  echo "check-lef: $< equals $(LEF_REFERENCE) byte for byte"; \
	else \
	  diff $(LEF_REFERENCE) $< > $(CHECKS)/lef.diff; \
	  head -20 $(CHECKS)/lef.diff; \
	  echo "check-lef: FAIL, $< differs from $(LEF_REFERENCE) in $$(grep -c '^[<>]' $(CHECKS)/lef.diff) lines, see $(CHECKS)/lef.diff"; exit 1; \
	fi
endif

ifeq ($(DESIGN),anianiau_cfo_lp)
# Release 1.4's RTL against release 1.5's, the gates with existing enables
# proved (runs/power_equivalence.rst)
own-checks: power-equivalence

# DRC draws over the die, run at release and not in make signoff or CI.
# Sign-off's DRC checks a draw of 85 of the die's 425 windows. Seeds 1 to 90
# were drawn only as far as sign-off writes their windows, and DRC_SEEDS are
# those that scripts/drc_windows.py --greedy took first, after the default
# draw, over seeds 1 to 30 and then over seeds 31 to 90 (runs/release_1_5.rst).
# The target reports the windows that the release run's draw and these have
# checked, and fails while any window of the die is left, since every mask of
# this release is new.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_SEEDS ?= 6 5 20 12 8 7 38 21 72 44
DRC_SEED_RUNS := $(foreach seed,$(DRC_SEEDS),build/signoff/lp_drc_seed$(seed)/report.json)
build/signoff/lp_drc_seed%/report.json: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).def
	mkdir -p $(CHECKS)
	signoff run signoff/anianiau_cfo_lp.toml --only drc --seed $* --out build/signoff/lp_drc_seed$* \
	  > $(CHECKS)/drc_seed$*.log 2>&1 || { tail -5 $(CHECKS)/drc_seed$*.log; exit 1; }
	grep -E "^(PASS|FAIL|ERROR) +drc" $(CHECKS)/drc_seed$*.log

.PHONY: drc-draws
drc-draws: $(DRC_SEED_RUNS) scripts/drc_windows.py
	test -f build/signoff/anianiau_cfo_lp/drc/window0.gds || { echo "drc-draws: FAIL, no sign-off run of release 1.5 in build/signoff/anianiau_cfo_lp"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --width 243.81 --height 162.54 --columns 25 --rows 17 \
	  --def $(BUILD)/eco/$(TOP).def --macro fakeram_256x128 --macro-size 16.72 84.0 --gds $(BUILD)/eco/$(TOP).gds \
	  build/signoff/anianiau_cfo_lp $(patsubst %/report.json,%,$(DRC_SEED_RUNS)) > $(CHECKS)/drc_draws.log 2>&1 || \
	  { tail -5 $(CHECKS)/drc_draws.log; echo "drc-draws: FAIL"; exit 1; }
	grep -E "^(draw|drc windows)" $(CHECKS)/drc_draws.log
	grep -q "^drc windows: 425 of 425 covered" $(CHECKS)/drc_draws.log || { echo "drc-draws: FAIL, not every window of the die is checked"; exit 1; }
endif

# Release 1.4 wires the spares of used_spares.txt into the logic and adds one
# of them to a chain of release 1.3 (flow/eco2.mk). Release 1.3's files are
# read, not made, since the rule that makes them runs release 1.3's build.
ifeq ($(DESIGN),anianiau_cfo_eco2)
SPARE_USED := $(BUILD)/route/used_spares.txt
SCAN_BASE = $(START_CHAINS)
endif

# Spare map of releases 1.3 and 1.4
# The list of spares by structure is written only where their structure and
# count hold, and the scan and clock checks read it even while the reach fails.
# On release 1.4 every used spare must be wholly in the logic, and the reach
# of the spares left is reported, with the cells beyond it listed, but not
# judged. SPARE_FAULT runs the map and the scan check on a copy of the
# database with a spare wired wrongly (scripts/spare_fault.tcl lists the
# faults). The scan and clock checks take a planted copy of the list as
# SPARE_LIST.
# Release 1.5 places its islands before the trees, in a stage of their own,
# and its core reset ECO keeps them.
ifeq ($(DESIGN),anianiau_cfo_lp)
ISLANDS := $(BUILD)/islands/islands.txt
else ifeq ($(DESIGN),anianiau_cfo_lp_eco)
ISLANDS := $(START_BUILD)/islands/islands.txt
else
ISLANDS := $(BUILD)/route/islands.txt
endif

ifneq ($(filter $(DESIGN),anianiau_cfo_spare anianiau_cfo_eco2 anianiau_cfo_lp anianiau_cfo_lp_eco),)
.PHONY: check-spares
own-checks: check-spares

SPARE_MAP := $(CHECKS)/spares.txt
SPARE_LIST ?= $(SPARE_MAP)
SPARE_FAULT ?=
FAULTS := $(CHECKS)/faults
SPARE_INPUTS := $(ISLANDS) $(SCAN_CHAINS) $(SPARE_USED) scripts/check_spares.tcl flow/spare_settings.tcl

# $(call spare_map,DATABASE,LIST): the map of DATABASE, with its list in LIST
# and its log beside it
spare_map = rm -f $(2); SPARE_DATABASE=$(1) SPARE_ISLANDS=$(ISLANDS) SPARE_CHAINS=$(SCAN_CHAINS) \
  $(if $(SPARE_USED),SPARE_USED=$(SPARE_USED) SPARE_BEYOND=$(basename $(2))_beyond.txt) \
  SPARE_LIST=$(2) $(LAYOUT) scripts/check_spares.tcl > $(basename $(2)).log 2>&1
spare_verdict = grep -E "^(spare|reach|Error)" $(1); \
  grep -q "^spare map:" $(1) || { echo "check-spares: FAIL, see $(1)"; exit 1; }

$(SPARE_MAP): $(ROUTED) $(SPARE_INPUTS)
	mkdir -p $(CHECKS)
	$(call spare_map,$(ROUTED),$@); \
	  test -s $@ || { grep -E "^(spare FAIL|Error)" $(CHECKS)/spares.log; echo "$@: no spare list"; exit 1; }

$(FAULTS)/spare_%.odb: $(ROUTED) $(SPARE_USED) scripts/spare_fault.tcl
	mkdir -p $(FAULTS)
	SPARE_FAULT=$* SPARE_FAULT_DATABASE=$@ $(if $(SPARE_USED),SPARE_USED=$(SPARE_USED)) \
	  $(LAYOUT) scripts/spare_fault.tcl > $(FAULTS)/spare_$*.log 2>&1 || { tail -5 $(FAULTS)/spare_$*.log; exit 1; }

# The netlist writer reads FOLDER/eco/TOP.odb
$(FAULTS)/spare_%.v: $(FAULTS)/spare_%.odb scripts/write_netlist.tcl
	mkdir -p $(FAULTS)/spare_$*/eco
	ln -sf $(abspath $<) $(FAULTS)/spare_$*/eco/$(TOP).odb
	$(call write_netlist,$(FAULTS)/spare_$*,$@)

ifeq ($(SPARE_FAULT),)
check-spares: $(SPARE_MAP)
	$(call spare_verdict,$(CHECKS)/spares.log)
else
CHECK_NETLIST := $(FAULTS)/spare_$(SPARE_FAULT).v

check-spares: $(FAULTS)/spare_$(SPARE_FAULT).odb $(SPARE_INPUTS)
	grep "^spare fault" $(FAULTS)/spare_$(SPARE_FAULT).log
	$(call spare_map,$<,$(FAULTS)/spares_$(SPARE_FAULT).txt); \
	  $(call spare_verdict,$(FAULTS)/spares_$(SPARE_FAULT).log)
endif
endif

# Changed masks of release 1.4
# Each GDS layer of release 1.4 and of release 1.3 is flattened, merged and
# XORed, and only the layers of ECO2_CHANGED_LAYERS (names of the kit's layer
# map, or GDS numbers as 20/0 or 20) may differ: by default the changed
# layers of the layer plan that flow/eco2.mk reads from release 1.3's DEF
# before the route. The report quotes the list for the hand-off notes.
# MASK_FAULT=moved compares release 1.3's GDS with a copy of it in which one
# cell is moved by a site, and MASK_GDS names any other GDS to compare.
ifeq ($(DESIGN),anianiau_cfo_eco2)
.PHONY: check-masks check-drc-windows eco2-picture
own-checks: check-masks check-drc-windows

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO2_CHANGED_LAYERS ?= $(shell sed -n 's/^changed layers: //p' $(CHANGE)/layers.txt 2>/dev/null)
MASK_FAULT ?=
MASK_BASE := $(START_BUILD)/eco/$(TOP).gds
MASK_GDS ?= $(if $(MASK_FAULT),$(FAULTS)/masks_$(MASK_FAULT).gds,$(BUILD)/eco/$(TOP).gds)
MASK_REPORT := $(if $(MASK_FAULT),$(FAULTS)/masks_$(MASK_FAULT).rpt,$(CHECKS)/masks.rpt)

check-masks: $(MASK_BASE) $(MASK_GDS) scripts/compare_masks.py
	mkdir -p $(dir $(MASK_REPORT))
	test -n "$(ECO2_CHANGED_LAYERS)" || { echo "check-masks: FAIL, no changed layers in $(CHANGE)/layers.txt or ECO2_CHANGED_LAYERS"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/compare_masks.py compare --threads 4 --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --allowed "$(ECO2_CHANGED_LAYERS)" --report $(MASK_REPORT) $(MASK_BASE) $(MASK_GDS) > $(basename $(MASK_REPORT)).log 2>&1; status=$$?; \
	  grep -v " equal " $(basename $(MASK_REPORT)).log; \
	  test $$status -eq 0 && grep -q "^mask comparison: [0-9]" $(MASK_REPORT) || { echo "check-masks: FAIL, see $(MASK_REPORT)"; exit 1; }

$(FAULTS)/masks_moved.gds: $(MASK_BASE) scripts/compare_masks.py
	mkdir -p $(FAULTS)
	$(KLAYOUT_PYTHON) scripts/compare_masks.py move-cell $< $@

# DRC windows of the changed wiring
# Sign-off's DRC checks a draw of the die's 25 x 17 windows, so draws go on
# until every window that holds wiring of a net that release 1.4 laid is
# checked. The check lists those windows from the draws of release 1.4's
# configuration under build/signoff: the release run and runs such as
# --only drc --seed N --out build/signoff/eco2_drc_seedN. A draw of another
# GDS than the final one fails it. The die is release 1.0's.
DRC_DRAWS ?= $(patsubst %/drc/window0.gds,%,$(wildcard build/signoff/anianiau_cfo_eco2/drc/window0.gds build/signoff/eco2_*/drc/window0.gds))
DRC_NETS ?= $(BUILD)/route/relaid_nets.txt
DRC_DEF ?= $(BUILD)/eco/$(TOP).def
DRC_GDS ?= $(BUILD)/eco/$(TOP).gds

# The draws that, with the release run's own, check every window of the
# changed wiring: sign-off's DRC alone, one seed a folder. Seeds 1 to 20 were
# drawn, and 9, 12 and 20 are the fewest that cover the 22 windows that the
# default draw leaves (runs/eco2.rst).
DRC_LEVEL := eco2
DRC_DIE := 243.81 162.54
DRC_SEEDS ?= 9 12 20

# ECO 2's patched bench, which the patched copies hold
$(BENCH_SOURCE): $(SOURCE_COPY)

# Layout picture of release 1.4 with the islands, the used spares and the
# nets that the stage laid highlighted, reduced to 16 colours
eco2-picture: $(BUILD)/eco/$(TOP).def $(SPARE_USED) $(DRC_NETS)
	mkdir -p $(CHECKS)
	rm -f runs/layout_eco2.png
	SPARE_DEF=$< SPARE_PNG=runs/layout_eco2.png SPARE_USED=$(SPARE_USED) SPARE_NETS=$(DRC_NETS) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init flow/spare_picture.tcl \
	  > $(CHECKS)/eco2_picture.log 2>&1 || { tail -5 $(CHECKS)/eco2_picture.log; exit 1; }
	magick runs/layout_eco2.png -colors 16 -strip runs/layout_eco2.png
endif

# DRC windows of the core reset ECO's changed wiring, as for release 1.4: the
# nets whose pins or cells the patch stage changed (its changed_nets.txt), and
# draws of the level's configuration until every window that holds their
# wiring is checked. Seeds 1 to 25 were drawn as far as their windows, and
# DRC_SEEDS are two that cover, with the default draw, every window of that
# wiring (runs/release_1_6.rst).
ifeq ($(DESIGN),anianiau_cfo_lp_eco)
.PHONY: check-drc-windows
own-checks: check-drc-windows

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_LEVEL := lp_eco
DRC_DRAWS ?= $(patsubst %/drc/window0.gds,%,$(wildcard build/signoff/$(DESIGN)/drc/window0.gds build/signoff/$(DRC_LEVEL)_drc_seed*/drc/window0.gds))
DRC_NETS ?= $(BUILD)/route/changed_nets.txt
DRC_DEF ?= $(BUILD)/eco/$(TOP).def
DRC_GDS ?= $(BUILD)/eco/$(TOP).gds
DRC_DIE := 243.81 162.54
DRC_SEEDS ?= 23 16
endif

# The seed draws and the check, for release 1.4 and the core reset ECO
ifneq ($(filter $(DESIGN),anianiau_cfo_eco2 anianiau_cfo_lp_eco),)
DRC_SEED_RUNS := $(foreach seed,$(DRC_SEEDS),build/signoff/$(DRC_LEVEL)_drc_seed$(seed)/report.json)
build/signoff/$(DRC_LEVEL)_drc_seed%/report.json: $(DRC_GDS) $(DRC_DEF)
	mkdir -p $(CHECKS)
	signoff run signoff/$(DESIGN).toml --only drc --seed $* --out build/signoff/$(DRC_LEVEL)_drc_seed$* \
	  > $(CHECKS)/drc_seed$*.log 2>&1 || { tail -5 $(CHECKS)/drc_seed$*.log; exit 1; }
	grep -E "^(PASS|FAIL|ERROR) +drc" $(CHECKS)/drc_seed$*.log

check-drc-windows: $(ROUTED) $(DRC_NETS) scripts/drc_windows.py $(DRC_SEED_RUNS)
	mkdir -p $(CHECKS)
	test -n "$(DRC_DRAWS)" || { echo "check-drc-windows: FAIL, no DRC draw of $(DESIGN) under build/signoff"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --width $(word 1,$(DRC_DIE)) --height $(word 2,$(DRC_DIE)) --columns 25 --rows 17 \
	  --def $(DRC_DEF) --macro fakeram_256x128 --macro-size 16.72 84.0 --gds $(DRC_GDS) --nets $(DRC_NETS) $(DRC_DRAWS) \
	  > $(CHECKS)/drc_windows.log 2>&1; status=$$?; \
	  grep -E "^(draw|drc windows)" $(CHECKS)/drc_windows.log; grep -P "\tno\t" $(CHECKS)/drc_windows.log; \
	  test $$status -eq 0 && grep -q "^drc windows: .* every one of them checked" $(CHECKS)/drc_windows.log || \
	  { echo "check-drc-windows: FAIL, see $(CHECKS)/drc_windows.log"; exit 1; }
endif

# ECO 1's patched bench, which release 1.3 keeps
ifeq ($(DESIGN),anianiau_cfo_spare)
$(BENCH_SOURCE): FORCE
	$(MAKE) eco-sources DESIGN=anianiau_cfo_eco1
endif

# Routed netlist and cell models
# $(call write_netlist,FOLDER,NETLIST): the netlist of FOLDER/eco/TOP.odb
write_netlist = FLOW_DIR=$(1) NETLIST=$(2) $(LAYOUT) scripts/write_netlist.tcl > $(basename $(2))_netlist.log 2>&1 || \
  { tail -5 $(basename $(2))_netlist.log; exit 1; }

$(CHECKS)/$(TOP).v: $(ROUTED) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)
	$(call write_netlist,$(BUILD),$@)

$(CHECKS)/cells.v: $(CHECK_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --netlist $(CHECK_NETLIST) --output $@ $(CELL_LIBERTY)

# Scan shift through every chain
check-scan: $(CHECK_NETLIST) $(CHECKS)/cells.v $(SCAN_CHAINS) $(SPARE_LIST) $(SPARE_USED) scripts/scan_bench.py
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_bench.py --top $(TOP) --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) --output $(CHECKS)/scan/scan_tb.sv \
	  $(if $(SPARE_LIST),--spares $(SPARE_LIST)) $(if $(SCAN_BASE),--base $(SCAN_BASE) --used $(SPARE_USED)) \
	  $(if $(STILL_MACRO),--still-macro $(STILL_MACRO))
	cd $(CHECKS)/scan && $(SIMULATE) $(abspath $(CHECKS)/cells.v $(SRAM_MODEL) $(CHECK_NETLIST)) scan_tb.sv \
	  --top scan_tb > scan.log 2>&1; status=$$?; \
	  grep -E "^(chain|SCAN FAIL|scan check)" scan.log | tail -40; \
	  test $$status -eq 0 && grep -q "^scan check:" scan.log || { echo "check-scan: FAIL, see $(CHECKS)/scan/scan.log"; exit 1; }

# Control outputs known after the resets
check-four-state: $(CHECK_NETLIST) $(CHECKS)/cells.v scripts/four_state_tb.sv
	mkdir -p $(CHECKS)/four_state
	cd $(CHECKS)/four_state && $(SIMULATE) -DDUT_MODULE=$(TOP) $(abspath $(CHECKS)/cells.v $(SRAM_MODEL) $(CHECK_NETLIST) scripts/four_state_tb.sv) \
	  --top four_state_tb > four_state.log 2>&1; status=$$?; \
	  grep -E "^(four-state|FOUR-STATE FAIL)" four_state.log | tail -30; \
	  test $$status -eq 0 && grep -q "^four-state check:" four_state.log || { echo "check-four-state: FAIL, see $(CHECKS)/four_state/four_state.log"; exit 1; }

# One session of scripts/check_clocks.tcl for each MODE_CORNER run, each
# writing DIR/RUN.rpt; status is 1 after any failed or silent session.
# $(call clock_sessions,RUNS,DIR,TARGET)
clock_sessions = status=0; for run in $(1); do \
	  CLOCK_MODE=$${run%_*} CLOCK_CORNER=$${run\#*_} CLOCK_REPORT=$(2)/$$run.rpt \
	    $(LAYOUT) scripts/check_clocks.tcl > $(2)/$$run.log 2>&1 || { status=1; grep -E "^Error" $(2)/$$run.log; }; \
	  test -s $(2)/$$run.rpt || { status=1; echo "$(3): no report for $$run"; }; \
	done

# Clock insertion delay, skew and port registers, by mode and corner
CLOCK_RUNS := func_SS func_FF shift_SS shift_FF
check-clocks: $(ROUTED) $(BUILD)/eco/eco.spef $(SPARE_LIST) scripts/check_clocks.tcl
	mkdir -p $(CHECKS)/clocks
	rm -f $(CHECKS)/clocks/*.rpt
	$(if $(SPARE_LIST),export CLOCK_SPARES=$(SPARE_LIST);) $(call clock_sessions,$(CLOCK_RUNS),$(CHECKS)/clocks,check-clocks); \
	printf "%-6s %-3s %-44s %9s %9s\n" mode "" "clock figure (late arrival, ps)" measured limit; \
	cat $(CHECKS)/clocks/*.rpt; \
	test $$status -eq 0 || { echo "check-clocks: FAIL"; exit 1; }; \
	echo "check-clocks: every figure within its limit in $(CLOCK_RUNS)$(if $(SPARE_LIST),$(comma) \
	  $$(awk '/tie-held/ {print $$(NF-2)}' $(CHECKS)/clocks/*.rpt | sort -u | xargs) tie-held clock pins$(comma) exactly the spare flops of the map)"

# Clock-tree gate before routing: a copy of the tree stage, routed as it
# stands and extracted as sign-off extracts, with the insertion delay held to
# CLOCK_GATE_INSERTION (ps)
CLOCK_GATE_INSERTION ?= 345
GATE := $(BUILD)/clock_gate
clock-gate: $(BUILD)/cts/$(TOP).odb scripts/check_clocks.tcl scripts/clock_gate_route.tcl
	mkdir -p $(GATE) $(CHECKS)/clock_gate
	rm -f $(GATE)/* $(CHECKS)/clock_gate/*.rpt
	$(LAYOUT) scripts/clock_gate_route.tcl > $(GATE)/route.log 2>&1 || { tail -20 $(GATE)/route.log; exit 1; }
	EXTRACT_DEF=$(GATE)/$(TOP).def EXTRACT_SPEF=$(GATE)/clock_gate.spef \
	  openroad -no_init -exit flow/extract.tcl > $(GATE)/extract.log 2>&1 || { tail -20 $(GATE)/extract.log; exit 1; }
	$(if $(filter $(DESIGN),anianiau_cfo_lp),$(call spare_map,$(BUILD)/cts/$(TOP).odb,$(CHECKS)/clock_gate/spares.txt); export CLOCK_SPARES=$(CHECKS)/clock_gate/spares.txt;) \
	export CLOCK_STAGE=clock_gate CLOCK_MAX_INSERTION=$(CLOCK_GATE_INSERTION); \
	$(call clock_sessions,func_SS func_FF,$(CHECKS)/clock_gate,clock-gate); \
	cat $(CHECKS)/clock_gate/*.rpt; \
	test $$status -eq 0 || { echo "clock-gate: FAIL"; exit 1; }

# Threshold-voltage mix
check-vt: $(ROUTED) scripts/check_vt.tcl
	mkdir -p $(CHECKS)
	$(LAYOUT) scripts/check_vt.tcl > $(CHECKS)/vt.log 2>&1; status=$$?; \
	  grep -E "^(cells|logic|all|vt check|Error)" $(CHECKS)/vt.log; \
	  test $$status -eq 0 && grep -q "^vt check:" $(CHECKS)/vt.log || { echo "check-vt: FAIL"; exit 1; }

# SLVT cells at every stage from the synthesized netlist to the eco stage,
# each followed by name into the next stage
vt-stages: $(BUILD)/synth/$(TOP).synth.v $(BUILD)/eco/$(TOP).def scripts/vt_stages.tcl
	mkdir -p $(CHECKS)
	tclsh scripts/vt_stages.tcl $(BUILD) $(TOP) $(CHECKS)/vt_stages.rpt > $(CHECKS)/vt_stages.log 2>&1 || \
	  { tail -5 $(CHECKS)/vt_stages.log; echo "vt-stages: FAIL"; exit 1; }
	cat $(CHECKS)/vt_stages.rpt

# Outline and starting utilization
check-utilization: $(ROUTED) $(BUILD)/floorplan/$(TOP).odb scripts/check_outline.tcl scripts/check_utilization.tcl
	mkdir -p $(CHECKS)
	status=0; \
	$(LAYOUT) scripts/check_outline.tcl > $(CHECKS)/outline.log 2>&1 || status=1; \
	grep -E "^(die|Error)" $(CHECKS)/outline.log || status=1; \
	$(LAYOUT) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1 || status=1; \
	grep -E "^(floorplan|Error)" $(CHECKS)/utilization.log || status=1; \
	test $$status -eq 0 || { echo "check-utilization: FAIL"; exit 1; }

# Sustained workload of the testbench on the routed netlist, with the cycle probe bound into the
# netlist. A fault run gives its own WORKLOAD_DIR and WORKLOAD_TABLE to keep the real ones.
WORKLOAD_DIR ?= $(CHECKS)/workload
WORKLOAD_TABLE ?= $(CHECKS)/workload_cycles.txt
WORKLOAD_TEST ?= workload
# The probe's copy binds to the design's top and names its cells with the
# netlist's prefix.
netlist-workload: $(CHECK_NETLIST) $(CHECKS)/cells.v $(BENCH_SOURCE) $(SRAM_MODEL) \
  scripts/loop_probe.sv scripts/workload_cycles.py
	mkdir -p $(WORKLOAD_DIR)
	sed -e 's/^bind anianiau_cfo /bind $(TOP) /' -e 's/\\u_/\\$(NETLIST_PREFIX)u_/g' scripts/loop_probe.sv > $(WORKLOAD_DIR)/loop_probe.sv
	$(VERILATE) $(addprefix -D,$(BENCH_DEFINES)) --top-module anianiau_cfo_tb --Mdir $(WORKLOAD_DIR)/obj \
	  $(CHECKS)/cells.v $(SRAM_MODEL) $(CHECK_NETLIST) $(BENCH_SOURCE) $(WORKLOAD_DIR)/loop_probe.sv \
	  > $(WORKLOAD_DIR)/build.log 2>&1 || \
	  { tail -20 $(WORKLOAD_DIR)/build.log; echo "netlist-workload: FAIL, build"; exit 1; }
	$(WORKLOAD_DIR)/obj/Vanianiau_cfo_tb +test=$(WORKLOAD_TEST) $(VERILATED_ARGS) > $(WORKLOAD_DIR)/workload.log 2>&1; status=$$?; \
	  grep -E "^(workload|FIGURE|BENCH)" $(WORKLOAD_DIR)/workload.log > $(WORKLOAD_DIR)/bench_lines.txt; \
	  cat $(WORKLOAD_DIR)/bench_lines.txt | tail -30; \
	  python3 scripts/workload_cycles.py --log $(WORKLOAD_DIR)/workload.log --table $(WORKLOAD_TABLE) || status=1; \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH' $(WORKLOAD_DIR)/workload.log | tail -1)" = "BENCH PASS" && \
	  grep -q "^FIGURE estimate_latency_cycles [0-9]" $(WORKLOAD_DIR)/workload.log && \
	  grep -q "^FIGURE loop_turnaround_cycles [0-9]" $(WORKLOAD_DIR)/workload.log || \
	  { echo "netlist-workload: FAIL, see $(WORKLOAD_DIR)/workload.log"; exit 1; }

# Hold cells of the routed design by class, with the workload power of a
# sign-off power run on the same database (HOLD_SIGNOFF= leaves power out)
HOLD_SIGNOFF ?= build/signoff/power
hold-cells: $(ROUTED) scripts/hold_cells.tcl
	mkdir -p $(CHECKS)
	HOLD_DATABASE=$(ROUTED) HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_LIST=$(CHECKS)/hold_cells.tsv \
	  $(LAYOUT) scripts/hold_cells.tcl > $(CHECKS)/hold_cells.log 2>&1; status=$$?; \
	  grep -E "^(database|design|class|hold|scan|Error)" $(CHECKS)/hold_cells.log; \
	  test $$status -eq 0 && grep -q "^scan links" $(CHECKS)/hold_cells.log || { echo "hold-cells: FAIL, see $(CHECKS)/hold_cells.log"; exit 1; }

# Fanout and slack of the cloned and broadcast registers on the eco stage:
# setup at SS and hold at FF, one corner a session
.PHONY: clone-report
CLONE_CORNERS := SS FF
clone-report: $(ROUTED) $(BUILD)/eco/eco.spef scripts/clone_report.tcl flow/routed.tcl
	mkdir -p $(CHECKS)/clones
	rm -f $(CHECKS)/clones/*.rpt
	status=0; for corner in $(CLONE_CORNERS); do \
	  CLONE_STAGE=eco CLONE_CORNER=$$corner CLONE_SPEF=$(BUILD)/eco/eco.spef CLONE_REPORT=$(CHECKS)/clones/$$corner.rpt \
	    $(LAYOUT) scripts/clone_report.tcl > $(CHECKS)/clones/$$corner.log 2>&1 || { status=1; grep -E "^Error" $(CHECKS)/clones/$$corner.log; }; \
	  grep -E "^clone report" $(CHECKS)/clones/$$corner.log || { status=1; echo "clone-report: no report at $$corner, see $(CHECKS)/clones/$$corner.log"; }; \
	done; \
	test $$status -eq 0 || { echo "clone-report: FAIL"; exit 1; }
	grep -h -E "^(stage|worst|register)" $(CHECKS)/clones/SS.rpt $(CHECKS)/clones/FF.rpt

# Release 1.4 runs the workload on its netlist with CANCEL_OFF set as well
ifeq ($(DESIGN),anianiau_cfo_eco2)
.PHONY: netlist-workload-cancel-off
own-checks: netlist-workload-cancel-off
netlist-workload-cancel-off:
	$(MAKE) netlist-workload WORKLOAD_TEST=workload_cancel_off WORKLOAD_DIR=$(CHECKS)/workload_cancel_off \
	  WORKLOAD_TABLE=$(CHECKS)/workload_cycles_cancel_off.txt
endif

