# Release 1.5 against release 1.4 by eqcheck, included by the Makefile. See tools/README.rst.

ifeq ($(DESIGN),anianiau_cfo_lp)
.PHONY: power-equivalence power-equivalence-fault power-equivalence-gates

# Gates with a new enable, by the group names of scripts/open_gates.tcl. A run
# keeps those of POWER_GATED and opens the others. POWER_PATCH takes a planted
# fault in place of the power patch.
NEW_ENABLE_GATES := macro copy pilot_next user_ok
POWER_GATED ?=
POWER_PATCH ?= eco/lp/rtl.patch
POWER_RUN ?= main
POWER_EQ_ROOT = $(realpath build)$(patsubst build%,%,$(BUILD))/power_equivalence
POWER_EQ = $(POWER_EQ_ROOT)/$(POWER_RUN)
RELEASE_1_4_FILES = $(shell tclsh flow/design_files.tcl design_eco2.json)

# Release 1.4's RTL as the reference, and release 1.5's RTL from the same
# copies with the power patch, its new-enable gates opened and synthesized as
# the flow does. The run from reset reads each clock gate as the load enable
# of its flops, and only exit 0 passes.
power-equivalence:
	$(MAKE) eco-sources DESIGN=anianiau_cfo_eco2
	$(MAKE) eco-sources
	rm -rf $(POWER_EQ) && mkdir -p $(POWER_EQ)/in $(POWER_EQ)/src
	cp -r build/anianiau_cfo_eco2/src/rtl $(POWER_EQ)/src/rtl
	patch -s -p1 --no-backup-if-mismatch --batch -d $(POWER_EQ)/src < $(POWER_PATCH)
	test "$(POWER_PATCH)" != eco/lp/rtl.patch || diff -r $(SOURCE_DIR)/rtl $(POWER_EQ)/src/rtl
	tclsh scripts/open_gates.tcl $(POWER_EQ)/src/rtl $(POWER_EQ)/rtl $(filter-out $(POWER_GATED),$(NEW_ENABLE_GATES))
	gatesyn ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(POWER_EQ)/in/findings.txt -o $(POWER_EQ)/in/release_1_4.v $(RELEASE_1_4_FILES) > $(POWER_EQ)/ref.log 2>&1
	$(SYNTHESIZE) $(POWER_EQ)/synth $(TOP) "$(SYNTH_PARAMETERS)" $(patsubst $(SOURCE_DIR)/rtl/%,$(POWER_EQ)/rtl/%,$(RTL_FILES)) \
	  > $(POWER_EQ)/synth.log 2>&1 || { tail -20 $(POWER_EQ)/synth.log; exit 1; }
	cp $(POWER_EQ)/synth/$(TOP).synth.v $(POWER_EQ)/in/release_1_5.v
	cp -r $(POWER_EQ)/synth/stages $(POWER_EQ)/in/stages
	tclsh tools/power_equivalence_job.tcl $(POWER_EQ)/job.yaml $(TOP) $(EQ_LIBS)
	cd $(POWER_EQ) && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > $(POWER_EQ)/status
	grep -E "Found difference for|Verdict:" $(POWER_EQ)/eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
	echo "power-equivalence: gates opened: $(or $(filter-out $(POWER_GATED),$(NEW_ENABLE_GATES)),none), exit $$(cat $(POWER_EQ)/status)"
	test "$$(cat $(POWER_EQ)/status)" = 0

# The proof seen failing: the table's settings gate without its reset term
# must be found not equivalent (exit 1), not merely left open
power-equivalence-fault:
	-$(MAKE) power-equivalence POWER_PATCH=eco/lp/faults/settings_reset_missed.patch POWER_RUN=settings_reset_missed
	test "$$(cat $(POWER_EQ_ROOT)/settings_reset_missed/status)" = 1 || \
	  { echo "power-equivalence-fault: FAIL, the settings gate without rst was not found unequal"; exit 1; }
	echo "power-equivalence-fault: the settings gate without rst is not equivalent, as it must be"

# Each gate group with a new enable kept alone, the others opened. This
# reports what the run from reset says of each and fails only where a run
# ended without a verdict (exit 3 or more).
power-equivalence-gates:
	for group in $(NEW_ENABLE_GATES); do \
	  $(MAKE) power-equivalence POWER_GATED=$$group POWER_RUN=gated_$$group > /dev/null 2>&1; \
	  status=$$(cat $(POWER_EQ_ROOT)/gated_$$group/status 2>/dev/null || echo none); \
	  echo "$$group: exit $$status, $$(grep -m 1 -E 'Found difference for' $(POWER_EQ_ROOT)/gated_$$group/eqcheck.out | sed 's/.*Found difference for //')"; \
	  case $$status in 0|1|2) ;; *) exit 1;; esac; \
	done
endif
