# Sizing of the spare-cell mix (make spare-sizing DESIGN=anianiau_cfo_spare)
# Case 1 is timed on release 1.0's database with release 1.3's islands and
# proved against release 1.2's resynthesized netlist, case 2 is timed on
# release 1.3's database. The inputs are read where the builds left them
# (SIZING_INPUTS, by default this checkout's build folder) and never rebuilt
# here. SIZING_CASE1 takes another case 1 file, for instance one with a cut
# left out, to see the comparison fail.

ifeq ($(DESIGN),anianiau_cfo_spare)
SIZING_INPUTS ?= build
SIZING_CASE1 ?= eco/sizing/case1.txt
SIZING_CASE2 ?= eco/sizing/case2.txt
SIZING := $(OUT)/checks/sizing
SIZING_RELEASE_10 := $(SIZING_INPUTS)/flow
SIZING_RELEASE_12 := $(SIZING_INPUTS)/anianiau_cfo_eco1/flow
SIZING_RELEASE_13 := $(SIZING_INPUTS)/anianiau_cfo_spare/flow
SIZING_COMPARE = $(realpath build)$(patsubst build%,%,$(SIZING))/compare
SIZING_INPUT_FILES := $(SIZING_RELEASE_10)/eco/$(TOP).odb $(SIZING_RELEASE_12)/synth/$(TOP).synth.v \
  $(SIZING_RELEASE_13)/route/$(TOP).odb $(SIZING_RELEASE_13)/route/islands.txt

.PHONY: spare-sizing
spare-sizing:
	@for file in $(SIZING_INPUT_FILES); do test -f $$file || { echo "spare-sizing: missing $$file"; exit 1; }; done
	rm -rf $(SIZING) && mkdir -p $(SIZING)
	SIZING_LIST_SPARES=$(SIZING_RELEASE_13)/route/$(TOP).odb SIZING_SPARES=$(SIZING)/spares.txt SIZING_CORNER=SS \
	  $(LAYOUT) scripts/spare_sizing.tcl > $(SIZING)/spares.log 2>&1 || { tail -5 $(SIZING)/spares.log; exit 1; }
	for corner in SS FF; do \
	  for stage in before after; do \
	    env SIZING_CASE=$(SIZING_CASE1) SIZING_BASE_DB=$(SIZING_RELEASE_10)/eco/$(TOP).odb SIZING_SPARES=$(SIZING)/spares.txt \
	    SIZING_REACH=50 SIZING_OUT=$(SIZING)/case1 SIZING_CORNER=$$corner $$(test $$stage = before && echo SIZING_BEFORE=1) \
	    $$(test $$stage$$corner = afterSS && echo SIZING_NETLIST=$(SIZING)/case1.v) \
	    $(LAYOUT) scripts/spare_sizing.tcl > $(SIZING)/case1.$$stage.$$corner.log 2>&1 || { tail -5 $(SIZING)/case1.$$stage.$$corner.log; exit 1; }; \
	    env SIZING_CASE=$(SIZING_CASE2) SIZING_BASE_DB=$(SIZING_RELEASE_13)/route/$(TOP).odb \
	    SIZING_REACH=18 SIZING_OUT=$(SIZING)/case2 SIZING_CORNER=$$corner $$(test $$stage = before && echo SIZING_BEFORE=1) \
	    $(LAYOUT) scripts/spare_sizing.tcl > $(SIZING)/case2.$$stage.$$corner.log 2>&1 || { tail -5 $(SIZING)/case2.$$stage.$$corner.log; exit 1; }; \
	  done; \
	done
	rm -rf $(SIZING_COMPARE) && mkdir -p $(SIZING_COMPARE)/in
	python3 scripts/spare_sizing.py netlist --registers $(SIZING)/case1.v.registers $(SIZING)/case1.v $(SIZING_COMPARE)/in/case1.v
	python3 scripts/spare_sizing.py netlist $(SIZING_RELEASE_12)/synth/$(TOP).synth.v $(SIZING_COMPARE)/in/release_1_2.v
	tclsh tools/sizing_compare_job.tcl $(SIZING_COMPARE)/job.yaml $(TOP) $(EQ_LIBS)
	cd $(SIZING_COMPARE) && $(ECO_COMPARE) > compare.log 2>&1; echo $$? > $(SIZING_COMPARE)/status
	python3 scripts/spare_sizing.py tables --folder $(SIZING) --compare $(SIZING_COMPARE) \
	  --proved "$(COMPARE_PROVED)" --differs "$(COMPARE_DIFFERS)" --output $(SIZING)/tables.rst
endif
