# ECO 1 on release 1.0, included by the Makefile. The committed RTL, model and
# testbench stay as released; make copies them under the build folder and
# applies the patches of eco/ to the copies.

.PHONY: eco-sources patch

ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch))

# ECO 2 applies its own patches of eco/eco2 after ECO 1's.
ECO2_PATCHES := $(wildcard $(addprefix eco/eco2/,rtl.patch model.patch bench.patch))
# Release 1.5 applies its power patch of eco/lp after ECO 2's.
LP_PATCHES := $(wildcard eco/lp/rtl.patch)
# The core reset change applies its patches of eco/reset after release 1.5's
# for the ECO on release 1.5, and straight to the sources for the two-lane
# derivative, which is laid out again from them.
RESET_PATCHES := $(wildcard $(addprefix eco/reset/,rtl.patch bench.patch))
ifeq ($(DESIGN),anianiau_cfo_eco2)
SOURCE_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES)
else ifeq ($(DESIGN),anianiau_cfo_lp)
SOURCE_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES)
else ifeq ($(DESIGN),anianiau_cfo_lp_eco)
SOURCE_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(RESET_PATCHES)
else ifeq ($(DESIGN),anianiau_cfo_l2)
SOURCE_PATCHES := $(RESET_PATCHES)
else
SOURCE_PATCHES := $(ECO_PATCHES)
endif

ifneq ($(filter $(DESIGN),anianiau_cfo_l2 anianiau_cfo_eco1 anianiau_cfo_eco2 anianiau_cfo_lp anianiau_cfo_lp_eco),)
SOURCE_DIR := $(OUT)/src

$(SOURCE_DIR)/inputs.sha256: FORCE
	@$(call stamp,$@,$(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)) $(SOURCE_PATCHES))

$(SOURCE_COPY): $(SOURCE_DIR)/inputs.sha256
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/model $(SOURCE_DIR)/tb $@
	cp -r rtl model tb $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --batch -d $(SOURCE_DIR) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(SOURCE_COPY)
endif

# The patch stage
# Release 1.0's routed database is made first, where it is missing or out of
# date. Its netlist is compared register by register with the resynthesized
# one, the changed registers' cones are cut where the two compute alike, and
# the patch is placed and routed on that database. The stage is saved as the
# route stage of this build, so that the eco stage that follows is the
# releases' own, with their guards, on sign-off's parasitics.
ifeq ($(DESIGN),anianiau_cfo_eco1)
START_BUILD := build/flow
START_DB := $(START_BUILD)/eco/$(TOP).odb
START_NETLIST := $(START_BUILD)/synth/$(TOP).synth.v
START_CHAINS := $(START_BUILD)/cts/scan_chains.txt
NEW_NETLIST := $(BUILD)/synth/$(TOP).synth.v
PATCH := $(BUILD)/patch
COMPARE = $(realpath build)$(patsubst build%,%,$(BUILD))/compare
SCAN_CHAINS := $(BUILD)/route/scan_chains.txt

.PHONY: start-database
start-database:
	$(MAKE) eco DESIGN=anianiau_cfo

$(START_DB) $(START_NETLIST) $(START_CHAINS): start-database

$(PATCH)/inputs.sha256: $(START_DB) $(NEW_NETLIST) FORCE
	@$(call stamp,$@,$(START_DB) $(START_NETLIST) $(START_CHAINS) $(NEW_NETLIST) $(SETUP) flow/eco_patch.py scripts/liberty_models.py flow/eco_edits.tcl flow/routed.tcl tools/layout_hooks.tcl tools/eco_compare_job.tcl scripts/write_netlist.tcl)

$(BUILD)/route/$(TOP).def: $(PATCH)/inputs.sha256
	rm -rf $(BUILD)/route $(COMPARE)
	find $(PATCH) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $(BUILD)/route $(COMPARE)/in
	python3 flow/eco_patch.py stubs --start $(START_NETLIST) --new $(NEW_NETLIST) --output $(COMPARE)/in/start.v
	cp $(NEW_NETLIST) $(COMPARE)/in/new.v
	tclsh tools/eco_compare_job.tcl $(COMPARE)/job.yaml $(TOP) $(EQ_LIBS)
	cd $(COMPARE) && $(ECO_COMPARE) > compare.log 2>&1; $(COMPARE_FINISHED) || { tail -5 $(COMPARE)/compare.log; exit 1; }
	FLOW_DIR=$(START_BUILD) NETLIST=$(PATCH)/start.v $(LAYOUT) scripts/write_netlist.tcl > $(PATCH)/start_netlist.log 2>&1 || { tail -5 $(PATCH)/start_netlist.log; exit 1; }
	python3 flow/eco_patch.py cones --prover "$(ECO_PROVER)" --start $(PATCH)/start.v --new $(NEW_NETLIST) --points $(COMPARE)/report.json \
	  --output $(PATCH)/patch.json --report $(PATCH)/patch.rpt --edits $(PATCH)/edits.txt $(EQ_LIBS)
	ECO_START_DB=$(START_DB) ECO_EDITS=$(PATCH)/edits.txt ECO_START_CHAINS=$(START_CHAINS) \
	  $(LAYOUT) flow/eco_edits.tcl > $(BUILD)/route/eco1.log 2>&1 || { tail -20 $(BUILD)/route/eco1.log; rm -f $(BUILD)/route/$(TOP).*; exit 1; }
	grep -E "^(eco1 (patch|fill|branches|repair|hold|changed)|global route|route router)" $(BUILD)/route/eco1.log

patch: $(BUILD)/route/$(TOP).def

# The ECO keeps release 1.0's floorplan, which the utilization check reads
$(BUILD)/floorplan/$(TOP).odb: $(START_BUILD)/floorplan/$(TOP).odb
	mkdir -p $(dir $@)
	cp $< $@

# The frozen table of the sign-off configuration, rewritten from the patch
# stage's changes. Sign-off fails a cell that changed and is not listed, and
# a listed name that matches nothing.
.PHONY: frozen-table
frozen-table: $(BUILD)/route/$(TOP).def
	python3 flow/eco_patch.py frozen --changes $(BUILD)/route/changes.txt --start $(START_BUILD)/eco/$(TOP).def \
	  --output signoff/anianiau_cfo_eco1.frozen.toml
endif

# Setup slack of the path groups that the ECO touches, before and after
ifeq ($(DESIGN),anianiau_cfo_eco1)
.PHONY: eco1-paths
eco1-paths: $(ECO)/$(TOP).def scripts/eco1_paths.tcl
	mkdir -p $(CHECKS)
	PATHS_DB=$(START_BUILD)/eco/$(TOP).odb PATHS_SPEF=$(START_BUILD)/eco/eco.spef PATHS_REPORT=$(CHECKS)/paths_before.rpt \
	  $(LAYOUT) scripts/eco1_paths.tcl > $(CHECKS)/paths_before.log 2>&1 || { tail -5 $(CHECKS)/paths_before.log; exit 1; }
	PATHS_DB=$(ECO)/$(TOP).odb PATHS_SPEF=$(ECO)/eco.spef PATHS_REPORT=$(CHECKS)/paths_after.rpt \
	  $(LAYOUT) scripts/eco1_paths.tcl > $(CHECKS)/paths_after.log 2>&1 || { tail -5 $(CHECKS)/paths_after.log; exit 1; }
	@echo "release 1.0:"; cat $(CHECKS)/paths_before.rpt; echo "ECO 1:"; cat $(CHECKS)/paths_after.rpt
endif

# Planted faults of ECO 2. Each copy takes ECO 1's RTL and bench patches, then
# ECO 2's RTL patch or one of its planted faults in eco/eco2/faults, then ECO
# 2's bench patch, and runs the bench's two ECO 2 runs with the swap probe
# bound in. The clean copy must pass with every planned meeting of a CTRL write
# and a swap confirmed by the probe, and each fault must fail a check.
ifeq ($(DESIGN),anianiau_cfo_eco2)
.PHONY: eco2-faults
ECO2_FAULTS := $(OUT)/faults
ECO2_RUNS := cancel_off workload_cancel_off
ECO2_VARIANTS := clean $(sort $(basename $(notdir $(wildcard eco/eco2/faults/*.patch))))

eco2-faults:
	@test -f eco/eco2/rtl.patch && test -f eco/eco2/bench.patch || \
	  { echo "eco2-faults: FAIL, ECO 2's RTL or bench patch is missing"; exit 1; }
	@status=0; \
	for variant in $(ECO2_VARIANTS); do \
	  dir=$(ECO2_FAULTS)/$$variant; \
	  rtl_patch=eco/eco2/faults/$$variant.patch; \
	  test $$variant = clean && rtl_patch=eco/eco2/rtl.patch; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl tb $$dir/ || exit 1; \
	  for patch in eco/rtl.patch eco/bench.patch $$rtl_patch eco/eco2/bench.patch; do \
	    patch -s -p1 --no-backup-if-mismatch --batch -d $$dir < $$patch || exit 1; \
	  done; \
	  if ! $(VERILATE) --top-module anianiau_cfo_tb --Mdir $$dir/obj $$dir/tb/models/ICGx1_ASAP7_75t_L.sv \
	       $$dir/tb/models/fakeram_256x128.sv $(patsubst $(SOURCE_DIR)/%,$$dir/%,$(RTL_FILES)) \
	       $$dir/tb/anianiau_cfo_tb.sv eco/eco2/swap_probe.sv > $$dir/build.log 2>&1; then \
	    echo "FAIL $$variant: build, see $$dir/build.log"; status=1; continue; \
	  fi; \
	  for run in $(ECO2_RUNS); do \
	    $$dir/obj/Vanianiau_cfo_tb +test=$$run $(VERILATED_ARGS) > $$dir/$$run.log 2>&1 & \
	  done; \
	  wait; \
	  caught=0; \
	  for run in $(ECO2_RUNS); do \
	    log=$$dir/$$run.log; \
	    if grep -q "^BENCH FAIL" $$log; then \
	      caught=1; echo "$$variant $$run: caught, $$(grep -c '^BENCH FAIL' $$log) failures, first: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    elif grep -qx "BENCH PASS" $$log; then \
	      echo "$$variant $$run: pass"; \
	    else \
	      echo "$$variant $$run: no verdict, see $$log"; status=1; \
	    fi; \
	  done; \
	  if test $$variant = clean; then \
	    grep -h "^PROBE meetings" $$dir/cancel_off.log; \
	    if test $$caught = 1 || ! grep -Eq "^PROBE meetings: ([1-9][0-9]*) planned, \1 confirmed" $$dir/cancel_off.log; then \
	      echo "FAIL clean: a run failed or a meeting was not confirmed"; status=1; \
	    fi; \
	  elif test $$caught = 0; then \
	    echo "FAIL $$variant: no run caught the fault"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "eco2-faults: PASS" || { echo "eco2-faults: FAIL"; exit 1; }
endif
