# Core reset ECO on release 1.5 (anianiau_cfo_lp_eco), included by the
# Makefile. Release 1.5's build is made first where it is missing or out of
# date. flow/reset_edits.tcl finds the cells that the ECO changes on its routed
# database, and the patch stage (flow/eco_edits.tcl) places and routes the
# edits with every start cell in place. The stage is saved as the route stage
# of this build, so that the eco stage of the releases follows on sign-off's
# parasitics.

ifeq ($(DESIGN),anianiau_cfo_lp_eco)
START_DESIGN := anianiau_cfo_lp
START_BUILD := build/$(START_DESIGN)/flow
START_DB := $(START_BUILD)/eco/$(TOP).odb
START_CHAINS := $(START_BUILD)/cts/scan_chains.txt
PATCH := $(BUILD)/patch
SCAN_CHAINS := $(BUILD)/route/scan_chains.txt

.PHONY: start-database patch frozen-table
start-database:
	$(MAKE) eco DESIGN=$(START_DESIGN)

$(START_DB) $(START_CHAINS): start-database

$(PATCH)/inputs.sha256: $(START_DB) FORCE
	@$(call stamp,$@,$(START_DB) $(START_CHAINS) $(SETUP) flow/reset_edits.tcl flow/eco_edits.tcl flow/routed.tcl tools/layout_hooks.tcl,ECO_PREFIX=$(NETLIST_PREFIX))

$(BUILD)/route/$(TOP).def: $(PATCH)/inputs.sha256
	rm -rf $(BUILD)/route
	find $(PATCH) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $(BUILD)/route
	ECO_START_DB=$(START_DB) ECO_PREFIX=$(NETLIST_PREFIX) ECO_EDITS=$(PATCH)/edits.txt \
	  $(LAYOUT) flow/reset_edits.tcl > $(PATCH)/edits.log 2>&1 || { tail -5 $(PATCH)/edits.log; exit 1; }
	grep "^reset_edits:" $(PATCH)/edits.log
	ECO_NAME=reset ECO_ROOM=4 ECO_START_DB=$(START_DB) ECO_EDITS=$(PATCH)/edits.txt ECO_START_CHAINS=$(START_CHAINS) \
	  $(LAYOUT) flow/eco_edits.tcl > $(BUILD)/route/reset.log 2>&1 || { tail -20 $(BUILD)/route/reset.log; rm -f $(BUILD)/route/$(TOP).*; exit 1; }
	grep -E "^(reset (patch|flop|fill|branches|repair|hold|changed)|global route|route router)" $(BUILD)/route/reset.log

patch: $(BUILD)/route/$(TOP).def

# Sign-off reads the resynthesized netlist and the patched copies, which the
# patch stage itself does not need
signoff: $(BUILD)/synth/$(TOP).synth.v

# The ECO keeps the start's floorplan, which the utilization check reads
$(BUILD)/floorplan/$(TOP).odb: $(START_BUILD)/floorplan/$(TOP).odb
	mkdir -p $(dir $@)
	cp $< $@

# The frozen table of the sign-off configuration, rewritten from the patch
# stage's changes
frozen-table: $(BUILD)/route/$(TOP).def
	python3 flow/eco_patch.py frozen --changes $(BUILD)/route/changes.txt --start $(START_BUILD)/eco/$(TOP).def \
	  --title "the core reset ECO" --output signoff/$(DESIGN).frozen.toml
endif
