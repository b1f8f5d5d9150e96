# Hand-off views of the routed design, included by the Makefile. The LEF, the
# Liberty models and the SDC files are committed under views/ as well, and
# sign-off's rebuilt check holds those copies to the ones built here.

.PHONY: views views-check views-arrivals clean-views

VIEWS := $(OUT)/views
VIEWS_THREADS ?= 4
# The views come from the last stage after routing. An earlier stage that keeps
# the same file names can be named here, e.g. make views VIEWS_STAGE=route.
VIEWS_STAGE ?= eco
VIEWS_DEF = $(BUILD)/$(VIEWS_STAGE)/$(TOP).def
VIEWS_DB = $(BUILD)/$(VIEWS_STAGE)/$(TOP).odb
VIEWS_FILES = $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef .ss.lib .ff.lib .ss.sdc .ff.sdc)
VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS_THREADS=$(VIEWS_THREADS)

views: views-arrivals

# The sessions run one at a time, so the views never take more than
# VIEWS_THREADS threads, even under make -j.
.NOTPARALLEL: views-check

# Constraints without the input drivers
$(VIEWS)/views_input.sdc: $(SDC)
	mkdir -p $(VIEWS)
	grep -v -E '^[[:space:]]*set_driving_cell' $(SDC) > $@
	! grep -q set_driving_cell $@

# GDS, as the flow streamed it with the SRAMs as empty references
$(VIEWS)/$(TOP).gds: $(VIEWS_DEF)
	mkdir -p $(VIEWS)
	cp $(BUILD)/$(VIEWS_STAGE)/$(TOP).gds $@

# Abstract LEF, netlist and port list
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/ports.txt &: $(VIEWS_DEF) flow/views_abstract.tcl flow/settings.tcl
	mkdir -p $(VIEWS)
	$(VIEWS_ENV) $(LAYOUT) flow/views_abstract.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	$(call mark_generated,$(VIEWS)/$(TOP).lef,make views (flow/views_abstract.tcl) from the routed database)

# Parasitics, extracted in OpenROAD as in the eco stage and in sign-off. The kit
# has one set of RC rules, so both corners take this one file.
$(VIEWS)/$(TOP).spef: $(VIEWS_DEF) flow/extract.tcl flow/settings.tcl
	mkdir -p $(VIEWS)
	EXTRACT_DEF=$(VIEWS_DEF) EXTRACT_SPEF=$@ openroad -no_init -exit flow/extract.tcl > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; rm -f $@; exit 1; }

# Liberty and SDC, one session for each corner
$(VIEWS)/$(TOP).%.lib $(VIEWS)/$(TOP).%.sdc: $(VIEWS_DEF) $(VIEWS)/$(TOP).spef $(VIEWS)/views_input.sdc flow/views.tcl flow/routed.tcl flow/settings.tcl tools/layout_hooks.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS)/views_input.sdc VIEWS_SPEF=$(VIEWS)/$(TOP).spef \
	  $(LAYOUT) flow/views.tcl > $(VIEWS)/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	$(call mark_generated,$(VIEWS)/$(TOP).$*.lib,make views (flow/views.tcl) from the routed database)
	$(call mark_generated,$(VIEWS)/$(TOP).$*.sdc,make views (flow/views.tcl) from the routed database)
	grep -E "^(corner|worst slack|tns)" $(VIEWS)/timing_$*.log

# Checks of every view.
# A fault can be planted in a copy of a view under build/views/ and given
# here, e.g. VIEWS_CHECK_LEF=build/views/faults/cut.lef.
VIEWS_CHECK_LEF ?= $(VIEWS)/$(TOP).lef
VIEWS_CHECK_SS_LIB ?= $(VIEWS)/$(TOP).ss.lib
VIEWS_CHECK_FF_LIB ?= $(VIEWS)/$(TOP).ff.lib
VIEWS_CHECK_NETLIST ?= $(VIEWS)/$(TOP).v
VIEWS_CHECK_GDS ?= $(VIEWS)/$(TOP).gds
# The corner stands for % in the names of the SDC.
VIEWS_CHECK_SPEF ?= $(VIEWS)/$(TOP).spef
VIEWS_CHECK_SDC ?= $(VIEWS)/$(TOP).%.sdc
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
views-check: $(VIEWS_FILES) $(VIEWS)/ports.txt flow/views_check.tcl flow/views_check_netlist.tcl flow/views_gds.py
	mkdir -p $(VIEWS)/check
	$(VIEWS_PYTHON) flow/views_gds.py --gds $(VIEWS_CHECK_GDS) --lef $(VIEWS_CHECK_LEF) --ports $(VIEWS)/ports.txt --top $(TOP) \
	  --macro fakeram_256x128 --macro-count 8
	VIEWS_DIR=$(VIEWS) VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_SS_LIB=$(VIEWS_CHECK_SS_LIB) VIEWS_FF_LIB=$(VIEWS_CHECK_FF_LIB) \
	  openroad -no_init -exit flow/views_check.tcl > $(VIEWS)/check/views.log 2>&1 || { grep -E "^(FAIL|Error)" $(VIEWS)/check/views.log | head -40; exit 1; }
	grep -E "^(design|lef|unconnected|liberty|clock-to-output|inputs|views check)" $(VIEWS)/check/views.log
	for corner in ss ff; do \
	  log=$(VIEWS)/check/netlist_$$corner.log; \
	  VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) \
	    VIEWS_SPEF=$(VIEWS_CHECK_SPEF) VIEWS_SDC_OUT=$(subst %,$$corner,$(VIEWS_CHECK_SDC)) \
	    openroad -no_init -exit flow/views_check_netlist.tcl > $$log 2>&1 || { grep -E "^(FAIL|Error)" $$log | head -40; exit 1; }; \
	  ! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $$log || { echo "views: the $$corner SDC names objects that the netlist lacks"; exit 1; }; \
	  grep -E "^(netlist|spef|worst slack|views netlist)" $$log; \
	done
	@echo "views: ok, in $(VIEWS)/"

# Clock arrival at the reference register that each SDC view names for each
# clock, read in a session like the one that wrote the view, one corner at a
# time. A copy of a view with a planted fault can be given as
# VIEWS_ARRIVALS_SDC, e.g. build/views/faults/bogus_%.sdc.
VIEWS_ARRIVALS_SDC ?= $(VIEWS)/$(TOP).%.sdc
views-arrivals: views-check flow/views_arrivals.tcl
	rm -f $(VIEWS)/reference_arrivals_*.rpt
	for corner in ss ff; do \
	  log=$(VIEWS)/reference_arrivals_$$corner.log; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS)/views_input.sdc VIEWS_SPEF=$(VIEWS)/$(TOP).spef \
	    VIEWS_SDC_OUT=$(subst %,$$corner,$(VIEWS_ARRIVALS_SDC)) VIEWS_ARRIVALS=$(VIEWS)/reference_arrivals_$$corner.rpt \
	    $(LAYOUT) flow/views_arrivals.tcl > $$log 2>&1 || { grep -E "^Error" $$log; echo "views: no reference arrivals at $$corner, see $$log"; exit 1; }; \
	  cat $(VIEWS)/reference_arrivals_$$corner.rpt || exit 1; \
	done

clean-views:
	rm -rf $(VIEWS)

# Committed copies of the LEF, Liberty and SDC views, rewritten from a build
COMMITTED_VIEWS := $(addprefix $(VIEWS_FOLDER)/$(TOP),.lef .ss.lib .ff.lib .ss.sdc .ff.sdc)
.PHONY: update-views
update-views: views
	mkdir -p $(VIEWS_FOLDER)
	cp $(addprefix $(VIEWS)/,$(notdir $(COMMITTED_VIEWS))) $(VIEWS_FOLDER)/
