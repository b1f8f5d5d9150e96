# Tool commands, included by the Makefile. See tools/README.rst.

# Synthesis and layout
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# Equivalence of the last netlist of the CI flow (global placement, scan
# stitched) with the RTL. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the real build folder with its inputs in in/.
EQ_DIR = $(realpath build)/flow/eqcheck
EQ_NETLIST = $(BUILD)/global_place/$(TOP).v
EQ_LIBS = $(shell tclsh tools/eqcheck_libs.tcl)

eqcheck: $(EQ_NETLIST) $(BUILD)/synth/$(TOP).synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/eqcheck_netlist.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	tclsh tools/eqcheck_job.tcl $(EQ_DIR)/job.yaml $(TOP) $(EQ_LIBS)
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
