# Release 1.3: spare-cell islands on release 1.2's final database, included by the Makefile.
# Release 1.2's database is made first where it is missing or out of date,
# and release 1.0's before it. The spare stage is saved as the route stage of
# this build, so that the eco stage that follows is the releases' own.

ifeq ($(DESIGN),anianiau_cfo_spare)
START_BUILD := build/anianiau_cfo_eco1/flow
START_DB := $(START_BUILD)/eco/$(TOP).odb
START_DEF := $(START_BUILD)/eco/$(TOP).def
START_CHAINS := $(START_BUILD)/route/scan_chains.txt
SPARE := $(BUILD)/spare
SCAN_CHAINS := $(BUILD)/route/scan_chains.txt

.PHONY: start-database spare
start-database:
	$(MAKE) eco DESIGN=anianiau_cfo_eco1

$(START_DB) $(START_DEF) $(START_CHAINS): start-database

# The stamp holds the start's DEF, which rebuilds byte for byte, where its
# database need not.
$(SPARE)/inputs.sha256: $(START_DEF) FORCE
	@$(call stamp,$@,$(START_DEF) $(START_CHAINS) $(SETUP) flow/spare_settings.tcl flow/spare.tcl flow/spare_islands.tcl flow/routed.tcl tools/layout_hooks.tcl)

$(BUILD)/route/$(TOP).def: $(SPARE)/inputs.sha256
	rm -rf $(BUILD)/route
	mkdir -p $(BUILD)/route
	SPARE_START_DB=$(START_DB) $(LAYOUT) flow/spare.tcl > $(BUILD)/route/spare.log 2>&1 || \
	  { tail -20 $(BUILD)/route/spare.log; rm -f $(BUILD)/route/$(TOP).*; exit 1; }
	cp $(START_CHAINS) $(SCAN_CHAINS)
	grep -E "^(spare|global route|route router)" $(BUILD)/route/spare.log

spare: $(BUILD)/route/$(TOP).def

# The islands keep release 1.0's floorplan, which the utilization check reads
$(BUILD)/floorplan/$(TOP).odb: build/flow/floorplan/$(TOP).odb
	mkdir -p $(dir $@)
	cp $< $@
endif
include scripts/spare_sizing.mk
