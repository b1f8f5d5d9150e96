# Release 1.4: ECO 2 wired in metal from release 1.3's spare cells, included by the Makefile.
# Release 1.3's final database is made first where it is missing or out of
# date, with releases 1.0 and 1.2 before it.

ifeq ($(DESIGN),anianiau_cfo_eco2)
START_BUILD := build/anianiau_cfo_spare/flow
START_DB := $(START_BUILD)/eco/$(TOP).odb
START_DEF := $(START_BUILD)/eco/$(TOP).def
START_CHAINS := $(START_BUILD)/route/scan_chains.txt
START_ISLANDS := $(START_BUILD)/route/islands.txt
SCAN_CHAINS := $(BUILD)/route/scan_chains.txt
REFERENCE := $(BUILD)/synth/$(TOP).synth.v

.PHONY: start-database change proof metal
start-database:
	$(MAKE) eco DESIGN=anianiau_cfo_spare

$(START_DB) $(START_DEF) $(START_CHAINS) $(START_ISLANDS): start-database

# The change list mapped onto the spares of release 1.3, timed on placement
# estimates at SS and FF before and after, and the connections that it
# changes. ECO2_CHANGE takes another list, for instance one with a cut left
# out, to see the proof fail.
ECO2_CHANGE ?= eco/eco2/change.txt
CHANGE := $(OUT)/change
$(CHANGE)/inputs.sha256: $(START_DEF) FORCE
	@$(call stamp,$@,$(START_DEF) $(ECO2_CHANGE) scripts/spare_sizing.tcl $(SETUP) flow/routed.tcl tools/layout_hooks.tcl)

$(CHANGE)/edits.txt: $(CHANGE)/inputs.sha256
	find $(CHANGE) -mindepth 1 ! -name inputs.sha256 -delete
	for corner in SS FF; do \
	  for stage in before after; do \
	    env SIZING_CASE=$(ECO2_CHANGE) SIZING_BASE_DB=$(START_DB) SIZING_REACH=18 SIZING_OUT=$(CHANGE)/change SIZING_CORNER=$$corner \
	      $$(test $$stage = before && echo SIZING_BEFORE=1) \
	      $$(test $$stage$$corner = afterSS && echo SIZING_NETLIST=$(CHANGE)/rewired.v SIZING_EDITS=$(CHANGE)/edits.new) \
	      $(LAYOUT) scripts/spare_sizing.tcl > $(CHANGE)/$$stage.$$corner.log 2>&1 || { tail -5 $(CHANGE)/$$stage.$$corner.log; exit 1; }; \
	  done; \
	done
	mv $(CHANGE)/edits.new $@
	grep -h "^sizing [SF]" $(CHANGE)/*.log

change: $(CHANGE)/edits.txt

# The proof: release 1.3's netlist wired from the spares against the
# resynthesized ECO 2 netlist, register by register, every point decided. The
# spare flop goes by the name of the register that it stands for. The tables
# of the change and the verdict go to $(CHANGE)/tables.rst.
PROOF = $(realpath build)$(patsubst build%,%,$(CHANGE))/proof
$(CHANGE)/proved: $(CHANGE)/edits.txt $(REFERENCE)
	rm -rf $(PROOF) $@ $(CHANGE)/tables.rst && mkdir -p $(PROOF)/in
	python3 scripts/spare_sizing.py netlist --registers $(CHANGE)/rewired.v.registers $(CHANGE)/rewired.v $(PROOF)/in/rewired.v
	python3 scripts/spare_sizing.py netlist $(REFERENCE) $(PROOF)/in/reference.v
	tclsh tools/eco2_compare_job.tcl $(PROOF)/job.yaml $(TOP) $(EQ_LIBS)
	cd $(PROOF) && $(ECO_COMPARE) > compare.log 2>&1; echo $$? > $(PROOF)/status
	python3 scripts/spare_sizing.py tables --folder $(CHANGE) --case "change:ECO 2 change:18" --compare $(PROOF) \
	  --title "ECO 2 change on release 1.3" --command-line "make proof DESIGN=anianiau_cfo_eco2" \
	  --proved "$(COMPARE_PROVED)" --differs "$(COMPARE_DIFFERS)" --output $(CHANGE)/tables.rst
	touch $@

proof: $(CHANGE)/proved

# The proof seen failing: the change with the cut of one buffer's input left
# out must not prove, and the comparison must say so
PROOF_FAULT := $(OUT)/change_cut_left_out
.PHONY: proof-fault
proof-fault:
	mkdir -p $(PROOF_FAULT)
	grep -v "^cut rebuffer4191 A " $(ECO2_CHANGE) > $(PROOF_FAULT).txt
	! cmp -s $(ECO2_CHANGE) $(PROOF_FAULT).txt
	-$(MAKE) proof ECO2_CHANGE=$(PROOF_FAULT).txt CHANGE=$(PROOF_FAULT)
	grep -qx "comparison: exit 1, not equivalent" $(PROOF_FAULT)/tables.rst || { echo "proof-fault: FAIL, the change with a cut left out was not found unequal"; exit 1; }
	echo "proof-fault: the change without the cut of rebuffer4191/A is not equivalent, as it must be"

# The layer plan, read from release 1.3's DEF before the route: the layers of
# every existing net whose pins the change moves, with M2 to M4 and their
# vias, may change, and sign-off's frozen table holds the rest
$(CHANGE)/layers.txt: $(CHANGE)/edits.txt $(START_DEF) scripts/eco2_layers.py
	python3 scripts/eco2_layers.py --def $(START_DEF) --edits $(CHANGE)/edits.txt --output $@
endif

# The metal stage, saved as the route stage of this build. It takes the
# connections of a change that the proof has passed. Its stamp stands beside
# the route folder, which the stage empties.
ifeq ($(DESIGN),anianiau_cfo_eco2)
METAL := $(BUILD)/metal
$(METAL)/inputs.sha256: $(START_DEF) $(CHANGE)/proved $(CHANGE)/layers.txt FORCE
	@$(call stamp,$@,$(START_DEF) $(START_CHAINS) $(CHANGE)/edits.txt $(SETUP) flow/eco2.tcl flow/routed.tcl tools/layout_hooks.tcl)

$(BUILD)/route/$(TOP).def: $(METAL)/inputs.sha256
	rm -rf $(BUILD)/route
	mkdir -p $(BUILD)/route
	ECO2_START_DB=$(START_DB) ECO2_EDITS=$(CHANGE)/edits.txt ECO2_START_CHAINS=$(START_CHAINS) \
	  $(LAYOUT) flow/eco2.tcl > $(BUILD)/route/eco2.log 2>&1 || { tail -20 $(BUILD)/route/eco2.log; rm -f $(BUILD)/route/$(TOP).*; exit 1; }
	cp $(START_ISLANDS) $(BUILD)/route/islands.txt
	grep -E "^(eco2|global route|route router)" $(BUILD)/route/eco2.log
	python3 scripts/eco2_layers.py --def $(START_DEF) --relaid $@ --output $(BUILD)/route/relaid_nets.txt

metal: $(BUILD)/route/$(TOP).def

# The same stage with the router capped at M4, in a folder of its own. Nets
# already wired above M4 are then routed again under it, and the stage stops
# on the router's violations. It only serves to show that failure.
CAPPED := $(OUT)/capped
.PHONY: metal-capped
metal-capped: $(CHANGE)/edits.txt
	rm -rf $(CAPPED) && mkdir -p $(CAPPED)/route
	-FLOW_DIR=$(CAPPED) ECO2_TOP_LAYER=M4 ECO2_START_DB=$(START_DB) ECO2_EDITS=$(CHANGE)/edits.txt ECO2_START_CHAINS=$(START_CHAINS) \
	  $(LAYOUT) flow/eco2.tcl > $(CAPPED)/route/eco2.log 2>&1
	grep -E "^(eco2|global route|route router)|violations are left|^Error" $(CAPPED)/route/eco2.log

# The islands keep release 1.0's floorplan, which the utilization check reads
$(BUILD)/floorplan/$(TOP).odb: build/flow/floorplan/$(TOP).odb
	mkdir -p $(dir $@)
	cp $< $@

# The releases' repair stage may not add, remove or resize a cell on this
# level, so it runs on a copy of the metal stage, and only its report is
# kept: what it found and what it changed there. The final database is the
# metal stage's, checked on its own extracted parasitics.
MEND := $(ECO)/mend
$(ECO)/inputs.sha256: $(BUILD)/route/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/route/$(TOP).def $(SETUP) flow/eco.tcl flow/eco_check.tcl flow/routed.tcl flow/extract.tcl tools/layout_hooks.tcl)

$(ECO)/$(TOP).def: $(ECO)/inputs.sha256
	rm -rf $(MEND) $(ECO)/$(TOP).* && mkdir -p $(MEND)/route
	EXTRACT_DEF=$(BUILD)/route/$(TOP).def EXTRACT_SPEF=$(ECO)/route.spef \
	  openroad -no_init -exit flow/extract.tcl > $(ECO)/extract_route.log 2>&1 || { tail -20 $(ECO)/extract_route.log; exit 1; }
	cp $(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).gds $(MEND)/route/
	FLOW_DIR=$(MEND) ECO_SPEF=$(ECO)/route.spef ECO_EXTRA_SETUP=0 ECO_EXTRA_HOLD=0 \
	  $(LAYOUT) flow/eco.tcl > $(ECO)/mend.log 2>&1 || { tail -20 $(ECO)/mend.log; exit 1; }
	{ echo "# what the releases' repair stage found on the metal stage and did to a copy of it, which is not kept"; \
	  grep -E "^(eco|corner|electrical)" $(ECO)/mend.log; } > $(ECO)/mend_report.txt
	cp $(MEND)/eco/before.tsv $(ECO)/mend_before.tsv
	cp $(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).gds $(ECO)/
	cp $(ECO)/route.spef $(ECO)/eco.spef
	ECO_SPEF=$(ECO)/eco.spef $(LAYOUT) flow/eco_check.tcl > $(ECO)/eco_check.log 2>&1 || { tail -20 $(ECO)/eco_check.log; rm -f $(ECO)/$(TOP).*; exit 1; }
	cat $(ECO)/mend_report.txt
	grep -E "^(eco|corner|electrical)" $(ECO)/eco_check.log
endif

# Slack of the paths that ECO 2 touches, setup at SS and hold at FF, on
# release 1.3 and on release 1.4
ifeq ($(DESIGN),anianiau_cfo_eco2)
.PHONY: eco2-paths
eco2-paths: $(ECO)/$(TOP).def scripts/eco2_paths.tcl
	mkdir -p $(CHECKS)
	for corner in SS FF; do \
	  PATHS_DB=$(START_DB) PATHS_SPEF=$(START_BUILD)/eco/eco.spef PATHS_CORNER=$$corner PATHS_REPORT=$(CHECKS)/paths_before.$$corner.rpt \
	    $(LAYOUT) scripts/eco2_paths.tcl > $(CHECKS)/paths_before.$$corner.log 2>&1 || { tail -5 $(CHECKS)/paths_before.$$corner.log; exit 1; }; \
	  PATHS_DB=$(ECO)/$(TOP).odb PATHS_SPEF=$(ECO)/eco.spef PATHS_CORNER=$$corner PATHS_REPORT=$(CHECKS)/paths_after.$$corner.rpt \
	    $(LAYOUT) scripts/eco2_paths.tcl > $(CHECKS)/paths_after.$$corner.log 2>&1 || { tail -5 $(CHECKS)/paths_after.$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do echo "release 1.3, $$corner:"; cat $(CHECKS)/paths_before.$$corner.rpt; echo "release 1.4, $$corner:"; cat $(CHECKS)/paths_after.$$corner.rpt; done
endif
