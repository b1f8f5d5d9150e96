# Own bench runs outside sign-off: reset runs from a random start state and the lane's unit bench

include tools/random_start.mk

.PHONY: bench-random bench-lane

BENCH_RANDOM := $(OUT)/bench_random
BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in json.load(open(sys.argv[1]))["bench"].get("defines", {}).items()))' $(DESIGN_FILE))
BENCH_FILES = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv $(RTL_FILES) \
  $(BENCH_SOURCE)
RANDOM_SEEDS := 1 2 3
RESET_RUNS := core_reset cfg_reset reset_sweep

# A run passes when the simulator exits 0 and the bench prints BENCH PASS and no BENCH FAIL.
bench-random:
	mkdir -p $(BENCH_RANDOM)
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  for run in $(RESET_RUNS); do \
	    log=$(BENCH_RANDOM)/$$run.seed$$seed.log; \
	    if $(RANDOM_START_SIMULATE) $(call random_start,$$seed) $(BENCH_FILES) \
	         +test=$$run +seed=$$seed > $$log 2>&1 && \
	       grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      echo "pass $$run seed $$seed"; \
	    else \
	      echo "FAIL $$run seed $$seed ($$log)"; grep -m 3 -E "BENCH FAIL|ERROR|rror" $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Unit bench of the tone lane. LANE_RTL can name a changed copy of the lane, to see a check fail.
LANE_BENCH := build/bench_lane
LANE_RTL ?= rtl/cfo_lane.sv
LANE_FILES = rtl/cfo_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/cfo_clock_gate.sv $(LANE_RTL) \
  tb/cfo_lane_tb.sv
LANE_SEEDS := 1 2 3

bench-lane:
	mkdir -p $(LANE_BENCH)
	@failed=0; \
	for seed in $(LANE_SEEDS); do \
	  log=$(LANE_BENCH)/seed$$seed.log; \
	  if $(SIMULATE) $(LANE_FILES) +seed=$$seed > $$log 2>&1 && \
	     grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass lane seed $$seed: $$(grep -m 1 '^lane:' $$log)"; \
	  else \
	    echo "FAIL lane seed $$seed ($$log)"; grep -m 3 "BENCH FAIL" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
