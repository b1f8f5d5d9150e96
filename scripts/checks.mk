# Own checks of the routed design, included by the Makefile

include tools/simulate.mk

.PHONY: clock-gate own-checks check-scan check-four-state check-clocks check-vt vt-stages check-utilization netlist-workload hold-cells

CHECKS := $(OUT)/checks
ROUTED := $(BUILD)/eco/$(TOP).odb
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_MODEL := tb/models/fakeram_256x128.sv

# A fault can be planted in a copy of the netlist or chain list under
# $(OUT)/checks/ and given here, e.g. CHECK_NETLIST=build/checks/faults/cut.v.
CHECK_NETLIST ?= $(CHECKS)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.txt

own-checks: check-scan check-four-state check-clocks check-vt check-utilization netlist-workload

# Spare map of release 1.3
# The list of spares by structure is written only where their structure and
# count hold, and the scan and clock checks read it even while the reach fails.
# SPARE_FAULT=input or output runs the map on a copy of the database with one
# spare wired into the logic. The scan and clock checks take a planted copy of
# the list as SPARE_LIST.
ifeq ($(DESIGN),anianiau_cfo_spare)
.PHONY: check-spares
own-checks: check-spares

SPARE_MAP := $(CHECKS)/spares.txt
SPARE_LIST ?= $(SPARE_MAP)
SPARE_FAULT ?=
FAULTS := $(CHECKS)/faults
SPARE_INPUTS := $(BUILD)/route/islands.txt $(SCAN_CHAINS) scripts/check_spares.tcl flow/spare_settings.tcl

# $(call spare_map,DATABASE,LIST): the map of DATABASE, with its list in LIST
# and its log beside it
spare_map = rm -f $(2); SPARE_DATABASE=$(1) SPARE_ISLANDS=$(BUILD)/route/islands.txt SPARE_CHAINS=$(SCAN_CHAINS) \
  SPARE_LIST=$(2) $(LAYOUT) scripts/check_spares.tcl > $(basename $(2)).log 2>&1
spare_verdict = grep -E "^(spare|reach|Error)" $(1); \
  grep -q "^spare map:" $(1) || { echo "check-spares: FAIL, see $(1)"; exit 1; }

$(SPARE_MAP): $(ROUTED) $(SPARE_INPUTS)
	mkdir -p $(CHECKS)
	$(call spare_map,$(ROUTED),$@); \
	  test -s $@ || { grep -E "^(spare FAIL|Error)" $(CHECKS)/spares.log; echo "$@: no spare list"; exit 1; }

$(FAULTS)/spare_%.odb: $(ROUTED) scripts/spare_fault.tcl
	mkdir -p $(FAULTS)
	SPARE_FAULT=$* SPARE_FAULT_DATABASE=$@ $(LAYOUT) scripts/spare_fault.tcl > $(FAULTS)/spare_$*.log 2>&1 || \
	  { tail -5 $(FAULTS)/spare_$*.log; exit 1; }

ifeq ($(SPARE_FAULT),)
check-spares: $(SPARE_MAP)
	$(call spare_verdict,$(CHECKS)/spares.log)
else
check-spares: $(FAULTS)/spare_$(SPARE_FAULT).odb $(SPARE_INPUTS)
	grep "^spare fault" $(FAULTS)/spare_$(SPARE_FAULT).log
	$(call spare_map,$<,$(FAULTS)/spares_$(SPARE_FAULT).txt); \
	  $(call spare_verdict,$(FAULTS)/spares_$(SPARE_FAULT).log)
endif

# ECO 1's patched bench, which release 1.3 keeps
$(BENCH_SOURCE): FORCE
	$(MAKE) eco-sources DESIGN=anianiau_cfo_eco1
endif

# Routed netlist and cell models
$(CHECKS)/$(TOP).v: $(ROUTED) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)
	NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 || { tail -5 $(CHECKS)/write_netlist.log; exit 1; }

$(CHECKS)/cells.v: $(CHECK_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --netlist $(CHECK_NETLIST) --output $@ $(CELL_LIBERTY)

# Scan shift through every chain
check-scan: $(CHECK_NETLIST) $(CHECKS)/cells.v $(SCAN_CHAINS) $(SPARE_LIST) scripts/scan_bench.py
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_bench.py --top $(TOP) --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) --output $(CHECKS)/scan/scan_tb.sv $(if $(SPARE_LIST),--spares $(SPARE_LIST))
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
	test $$status -eq 0 || { echo "check-clocks: FAIL"; exit 1; }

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

