# Anianiau-CFO build. Tool commands come from tools/tools.mk (see tools/README.rst).

# DESIGN selects release 1.0 (anianiau_cfo, one lane), the two-lane
# derivative (anianiau_cfo_l2), ECO 1 on release 1.0 (anianiau_cfo_eco1),
# release 1.3, spare cells on ECO 1's database (anianiau_cfo_spare), or ECO 2,
# a metal-only change on release 1.3 (anianiau_cfo_eco2), or release 1.5,
# release 1.4's function implemented again for power (anianiau_cfo_lp), or the
# core reset ECO on release 1.5 (anianiau_cfo_lp_eco). All but release 1.0
# build in folders of their own. The derivative's flat netlist names every cell
# under its top's instance u_cfo, and it builds from copies of the sources with
# the core reset patch (release 1.6). ECO 1 keeps release 1.0's top and builds
# from patched copies of the sources (eco/eco.mk). Release 1.3 keeps ECO 1's
# sources and netlist (flow/spare.mk). ECO 2 applies its own patches after
# ECO 1's, and its synthesized netlist is only the reference of its rewired one.
# Release 1.5 applies its power patch after ECO 2's and runs the whole flow,
# with the SRAM clock gates kept on their macros (FLOW_SRAM_GATES). The core
# reset ECO applies its patch after release 1.5's and patches release 1.5's
# database (flow/reset_eco.mk).
DESIGN ?= anianiau_cfo
TOP := $(DESIGN)
ifeq ($(DESIGN),anianiau_cfo)
DESIGN_FILE := design.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build
NETLIST_PREFIX :=
PICTURE_SUFFIX :=
LANES ?= 1
SYNTH_PARAMETERS := LANES=$(LANES)
else ifeq ($(DESIGN),anianiau_cfo_l2)
DESIGN_FILE := design_l2.json
FEED_POINT_FILE := signoff/power_sources_l2.toml
OUT := build/anianiau_cfo_l2
NETLIST_PREFIX := u_cfo.
PICTURE_SUFFIX := _l2
LANES := 2
SYNTH_PARAMETERS :=
SOURCE_COPY := $(OUT)/src/copied
BENCH_SOURCE := $(OUT)/src/tb/anianiau_cfo_tb.sv
else ifeq ($(DESIGN),anianiau_cfo_eco1)
DESIGN_FILE := design_eco1.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build/anianiau_cfo_eco1
NETLIST_PREFIX :=
PICTURE_SUFFIX := _eco1
LANES := 1
SYNTH_PARAMETERS := LANES=$(LANES)
TOP := anianiau_cfo
SOURCE_COPY := $(OUT)/src/copied
BENCH_SOURCE := $(OUT)/src/tb/anianiau_cfo_tb.sv
VIEWS_FOLDER := views/anianiau_cfo_eco1
else ifeq ($(DESIGN),anianiau_cfo_spare)
DESIGN_FILE := design_eco1.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build/anianiau_cfo_spare
NETLIST_PREFIX :=
PICTURE_SUFFIX := _spare
LANES := 1
SYNTH_PARAMETERS := LANES=$(LANES)
TOP := anianiau_cfo
BENCH_SOURCE := build/anianiau_cfo_eco1/src/tb/anianiau_cfo_tb.sv
VIEWS_FOLDER := views/anianiau_cfo_spare
else ifeq ($(DESIGN),anianiau_cfo_eco2)
DESIGN_FILE := design_eco2.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build/anianiau_cfo_eco2
NETLIST_PREFIX :=
PICTURE_SUFFIX := _eco2
LANES := 1
SYNTH_PARAMETERS := LANES=$(LANES)
TOP := anianiau_cfo
SOURCE_COPY := $(OUT)/src/copied
BENCH_SOURCE := $(OUT)/src/tb/anianiau_cfo_tb.sv
VIEWS_FOLDER := views/anianiau_cfo_eco2
else ifeq ($(DESIGN),anianiau_cfo_lp)
DESIGN_FILE := design_lp.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build/anianiau_cfo_lp
NETLIST_PREFIX :=
PICTURE_SUFFIX := _lp
LANES := 1
SYNTH_PARAMETERS := LANES=$(LANES)
TOP := anianiau_cfo
SOURCE_COPY := $(OUT)/src/copied
BENCH_SOURCE := $(OUT)/src/tb/anianiau_cfo_tb.sv
VIEWS_FOLDER := views/anianiau_cfo_lp
export FLOW_SRAM_GATES := 1
else ifeq ($(DESIGN),anianiau_cfo_lp_eco)
DESIGN_FILE := design_lp_eco.json
FEED_POINT_FILE := signoff/power_sources.toml
OUT := build/anianiau_cfo_lp_eco
NETLIST_PREFIX :=
PICTURE_SUFFIX := _lp_eco
LANES := 1
SYNTH_PARAMETERS := LANES=$(LANES)
TOP := anianiau_cfo
SOURCE_COPY := $(OUT)/src/copied
BENCH_SOURCE := $(OUT)/src/tb/anianiau_cfo_tb.sv
VIEWS_FOLDER := views/anianiau_cfo_lp_eco
export FLOW_SRAM_GATES := 1
else
$(error DESIGN is anianiau_cfo, anianiau_cfo_l2, anianiau_cfo_eco1, anianiau_cfo_spare, anianiau_cfo_eco2, anianiau_cfo_lp or anianiau_cfo_lp_eco, not $(DESIGN))
endif
BUILD := $(OUT)/flow
BENCH_SOURCE ?= tb/anianiau_cfo_tb.sv
VIEWS_FOLDER ?= views
ECO := $(BUILD)/eco
RTL_FILES = $(shell tclsh flow/design_files.tcl $(DESIGN_FILE))
# The layout scripts take the top and the build folder from these.
export FLOW_TOP := $(TOP)
export FLOW_DIR := $(BUILD)
SDC := constraints/anianiau_cfo.sdc
SETUP := flow/settings.tcl flow/setup.tcl $(SDC)

.PHONY: all model-test cases signoff synth ci-design floorplan global-place place islands cts route eco early check-floorplan equivalence ci-flow ci picture layout-picture clean-flow FORCE
all: place

include tools/tools.mk

# Each stage has an input stamp that changes only when the content of its
# inputs does, so a rebuilt netlist that came out the same redoes nothing.
# $(call stamp,STAMP,FILES,WORDS)
stamp = mkdir -p $(dir $(1)) && { echo "$(3)"; sha256sum $(2); } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Synthesis. Release 1.3 takes release 1.2's netlist and has no synthesis of its own.
ifneq ($(DESIGN),anianiau_cfo_spare)
$(BUILD)/synth/inputs.sha256: $(SOURCE_COPY) FORCE
	@$(call stamp,$@,$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(SDC),$(TOP) $(SYNTH_PARAMETERS))

$(BUILD)/synth/$(TOP).synth.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(BUILD)/synth $(TOP) "$(SYNTH_PARAMETERS)" $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	tclsh flow/cell_count.tcl $@ $(BUILD)/synth/cell_count.rpt
	cat $(BUILD)/synth/cell_count.rpt

synth: $(BUILD)/synth/$(TOP).synth.v
endif

# The layout stages of release 1.0, the derivative and release 1.5. ECO 1 has a
# patch stage of its own on release 1.0's database instead, which it saves as
# its route stage (eco/eco.mk), and then takes the eco stage below as the
# releases do. Release 1.3 does the same with its spare stage on ECO 1's
# database (flow/spare.mk), release 1.4 with its metal stage on release 1.3's
# (flow/eco2.mk), and the core reset ECO with its patch stage on release 1.5's
# (flow/reset_eco.mk).
ifeq ($(filter $(DESIGN),anianiau_cfo_eco1 anianiau_cfo_spare anianiau_cfo_eco2 anianiau_cfo_lp_eco),)
# Floorplan, pins, power grid and scan swap
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).synth.v FORCE
	@$(call stamp,$@,$(BUILD)/synth/$(TOP).synth.v $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl)

$(BUILD)/floorplan/$(TOP).def: $(BUILD)/floorplan/inputs.sha256
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

floorplan: $(BUILD)/floorplan/$(TOP).def

# Global placement and scan stitching, with the CI checks of the placed design
$(BUILD)/global_place/inputs.sha256: $(BUILD)/floorplan/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/floorplan/$(TOP).def $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl flow/ci_checks.tcl)

$(BUILD)/global_place/$(TOP).def: $(BUILD)/global_place/inputs.sha256
	$(LAYOUT) flow/global_place.tcl > $(BUILD)/global_place/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place/global_place.log; exit 1; }

$(BUILD)/global_place/$(TOP).v: $(BUILD)/global_place/$(TOP).def

global-place: $(BUILD)/global_place/$(TOP).def

# Repair and detailed placement
$(BUILD)/place/inputs.sha256: $(BUILD)/global_place/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/global_place/$(TOP).def $(SETUP) flow/place.tcl)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/inputs.sha256
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	grep -E "^(worst slack|tns)" $(BUILD)/place/place.log

place: $(BUILD)/place/$(TOP).def

# Spare islands of release 1.5, in the base layers from the start. The trees
# are built around them.
CTS_START := place
ifeq ($(DESIGN),anianiau_cfo_lp)
CTS_START := islands
$(BUILD)/islands/inputs.sha256: $(BUILD)/place/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/place/$(TOP).def $(SETUP) flow/islands.tcl flow/spare_islands.tcl flow/spare_settings.tcl)

$(BUILD)/islands/$(TOP).def: $(BUILD)/islands/inputs.sha256
	$(LAYOUT) flow/islands.tcl > $(BUILD)/islands/islands.log 2>&1 || { tail -20 $(BUILD)/islands/islands.log; exit 1; }
	grep -E "^spare (plan|table|islands|cells)" $(BUILD)/islands/islands.log

islands: $(BUILD)/islands/$(TOP).def
endif

# Clock trees and repair behind them
$(BUILD)/cts/inputs.sha256: $(BUILD)/$(CTS_START)/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/$(CTS_START)/$(TOP).def $(SETUP) flow/cts.tcl tools/layout_hooks.tcl)

$(BUILD)/cts/$(TOP).def: $(BUILD)/cts/inputs.sha256
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	grep -E "^(worst slack|tns)" $(BUILD)/cts/cts.log

cts: $(BUILD)/cts/$(TOP).def

# Routing, fill and GDS
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/cts/$(TOP).def $(SETUP) flow/route.tcl flow/routed.tcl tools/layout_hooks.tcl)

$(BUILD)/route/$(TOP).def: $(BUILD)/route/inputs.sha256
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	grep -E "^(worst slack|tns|global route)" $(BUILD)/route/route.log

route: $(BUILD)/route/$(TOP).def

endif

# ECO on sign-off's parasitics. The extraction runs in OpenROAD, as in
# sign-off, since the layout tool's own extraction read 11% more wire
# capacitance. A miss can be planted with ECO_EXTRA_SETUP or ECO_EXTRA_HOLD (ps).
# Release 1.4 has a report in place of this stage (flow/eco2.mk).
ECO_EXTRA_SETUP ?= 0
ECO_EXTRA_HOLD ?= 0
ifneq ($(DESIGN),anianiau_cfo_eco2)
$(ECO)/inputs.sha256: $(BUILD)/route/$(TOP).def FORCE
	@$(call stamp,$@,$(BUILD)/route/$(TOP).def $(SETUP) flow/eco.tcl flow/eco_check.tcl flow/routed.tcl flow/extract.tcl tools/layout_hooks.tcl,ECO_EXTRA_SETUP=$(ECO_EXTRA_SETUP) ECO_EXTRA_HOLD=$(ECO_EXTRA_HOLD))

$(ECO)/$(TOP).def: $(ECO)/inputs.sha256
	rm -f $(ECO)/$(TOP).*
	EXTRACT_DEF=$(BUILD)/route/$(TOP).def EXTRACT_SPEF=$(ECO)/route.spef \
	  openroad -no_init -exit flow/extract.tcl > $(ECO)/extract_route.log 2>&1 || { tail -20 $(ECO)/extract_route.log; exit 1; }
	ECO_SPEF=$(ECO)/route.spef ECO_EXTRA_SETUP=$(ECO_EXTRA_SETUP) ECO_EXTRA_HOLD=$(ECO_EXTRA_HOLD) \
	  $(LAYOUT) flow/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	if grep -q "^eco: unchanged" $(ECO)/eco.log; then cp $(ECO)/route.spef $(ECO)/eco.spef; else \
	  EXTRACT_DEF=$(ECO)/$(TOP).def EXTRACT_SPEF=$(ECO)/eco.spef \
	    openroad -no_init -exit flow/extract.tcl > $(ECO)/extract_eco.log 2>&1 || { tail -20 $(ECO)/extract_eco.log; rm -f $(ECO)/$(TOP).*; exit 1; }; fi
	ECO_SPEF=$(ECO)/eco.spef $(LAYOUT) flow/eco_check.tcl > $(ECO)/eco_check.log 2>&1 || { tail -20 $(ECO)/eco_check.log; rm -f $(ECO)/$(TOP).*; exit 1; }
	grep -E "^(eco|corner|electrical|global route)" $(ECO)/eco.log $(ECO)/eco_check.log
endif

eco: $(ECO)/$(TOP).def

# Checks
EARLY_DEF ?= $(BUILD)/place/$(TOP).def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF) --out $(OUT)/signoff/early

CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(TOP).def $(BUILD)/floorplan/$(TOP).def
	CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_$(CHECK_STAGE).log 2>&1 || { grep -E "^(FAIL|Error)" $(BUILD)/check_floorplan_$(CHECK_STAGE).log | head -40; exit 1; }
	grep -E "^(stage|floorplan check)" $(BUILD)/check_floorplan_$(CHECK_STAGE).log

# IR feed points of the sign-off configuration, rewritten from the floorplan
.PHONY: power-sources check-power-sources
FEED_POINTS := $(OUT)/checks/power_sources

power-sources: $(BUILD)/floorplan/$(TOP).def
	mkdir -p $(dir $(FEED_POINTS))
	POWER_SOURCES=$(FEED_POINT_FILE) $(LAYOUT) flow/power_sources.tcl > $(FEED_POINTS).log 2>&1 || { grep -E "^(Error|\[ERROR)" $(FEED_POINTS).log; exit 1; }
	grep -E "feed points$$" $(FEED_POINTS).log

# The committed feed points against the current floorplan's. An edited copy
# given as POWER_SOURCES_REF shows the check failing.
POWER_SOURCES_REF ?= $(FEED_POINT_FILE)
check-power-sources: $(BUILD)/floorplan/$(TOP).def
	mkdir -p $(dir $(FEED_POINTS))
	rm -f $(FEED_POINTS).toml
	POWER_SOURCES=$(FEED_POINTS).toml $(LAYOUT) flow/power_sources.tcl > $(FEED_POINTS).log 2>&1 || \
	  { grep -E "^(Error|\[ERROR)" $(FEED_POINTS).log; echo "check-power-sources: FAIL, no feed points from the floorplan, see $(FEED_POINTS).log"; exit 1; }
	test -s $(FEED_POINTS).toml || { echo "check-power-sources: FAIL, $(FEED_POINTS).toml is empty"; exit 1; }
	diff -u $(POWER_SOURCES_REF) $(FEED_POINTS).toml > $(FEED_POINTS).diff || \
	  { head -40 $(FEED_POINTS).diff; echo "check-power-sources: FAIL, $(POWER_SOURCES_REF) differs from the floorplan's feed points (make power-sources rewrites it)"; exit 1; }
	echo "check-power-sources: $(POWER_SOURCES_REF) equals the floorplan's feed points ($$(grep -c '"M7"' $(FEED_POINTS).toml) points)"

ci-flow: global-place

# CI covers release 1.0 and the derivative, each in its own build folder, the
# lock, design and patched bench of ECO 1 on its patched copies, the lock and
# design of release 1.3, which shares those copies, the lock, design and
# bench of release 1.4 on ECO 2's copies, release 1.5 through placement, and
# the core reset ECO on release 1.5. The derivative's patched copies come
# first, since its sign-off run reads them.
ci: model-test
	$(MAKE) bench-lane
	$(MAKE) ci-design DESIGN=anianiau_cfo
	$(MAKE) eco-sources DESIGN=anianiau_cfo_l2
	$(MAKE) ci-design DESIGN=anianiau_cfo_l2
	$(MAKE) eco-sources DESIGN=anianiau_cfo_eco1
	signoff run signoff/anianiau_cfo_eco1.toml --only lock,design,bench --out build/anianiau_cfo_eco1/signoff/ci
	signoff run signoff/anianiau_cfo_spare.toml --only lock,design --out build/anianiau_cfo_spare/signoff/ci
	$(MAKE) eco-sources DESIGN=anianiau_cfo_eco2
	signoff run signoff/anianiau_cfo_eco2.toml --only lock,design,bench --out build/anianiau_cfo_eco2/signoff/ci
	$(MAKE) ci-lp DESIGN=anianiau_cfo_lp
	$(MAKE) ci-reset DESIGN=anianiau_cfo_lp_eco

# Release 1.5: the lock, design and locked bench on its patched copies, then
# the flow through global placement with the checks of the placed design
.PHONY: ci-lp ci-placed ci-reset
ci-lp:
	$(MAKE) eco-sources
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(OUT)/signoff/ci
	$(MAKE) ci-placed

# The core reset ECO: the lock, design and bench on its patched copies, and the
# early run on its synthesized netlist, since its layout is a patch stage on the
# start release's routed database
ci-reset:
	$(MAKE) eco-sources
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(OUT)/signoff/ci
	$(MAKE) synth
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/synth/$(TOP).synth.v --out $(OUT)/signoff/early

ci-design:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(OUT)/signoff/ci
	$(MAKE) ci-placed

# The flow through global placement and the checks of the placed design
ci-placed:
	$(MAKE) ci-flow
	$(MAKE) check-power-sources
	$(MAKE) equivalence
	$(MAKE) early EARLY_DEF=$(BUILD)/global_place/$(TOP).def
	$(MAKE) check-floorplan CHECK_STAGE=global_place

# Reference model and its cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --lanes $(LANES)

# Whole sign-off: every stage to GDS, the views, the sign-off command and the
# project's own checks. The views come first, because sign-off holds the
# committed ones to them. Every part runs, and any failure fails the target.
signoff: eco
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Layout picture of the placed design
picture: $(BUILD)/place/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=runs/place$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Layout picture of the final routed design, reduced to 16 colours
layout-picture: $(BUILD)/eco/$(TOP).def
	LAYOUT_DEF=$< LAYOUT_PNG=runs/layout$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl
	magick runs/layout$(PICTURE_SUFFIX).png -colors 16 -strip runs/layout$(PICTURE_SUFFIX).png

# Layout picture of release 1.3 with the spare islands highlighted, reduced to
# 16 colours. The highlight needs the GUI, which runs offscreen.
.PHONY: spare-picture
spare-picture: $(BUILD)/eco/$(TOP).def
	rm -f runs/layout_spare.png
	SPARE_DEF=$< SPARE_PNG=runs/layout_spare.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/spare_picture.tcl \
	  > $(BUILD)/eco/spare_picture.log 2>&1 || { tail -5 $(BUILD)/eco/spare_picture.log; exit 1; }
	magick runs/layout_spare.png -colors 16 -strip runs/layout_spare.png

clean-flow:
	rm -rf $(BUILD)
include eco/eco.mk
include flow/spare.mk
include flow/eco2.mk
include flow/reset_eco.mk
include scripts/checks.mk
include tb/bench.mk
include flow/views.mk
include tools/power_equivalence.mk
