# Simulator command of the random-start reset runs, included by tb/bench.mk

# Four-state bench around a two-state design. $(call random_start,SEED) draws the
# design's start state from SEED.
RANDOM_START_SIMULATE = poppy sim --threads 1 --timescale 1ns/1ps --top anianiau_cfo_tb \
  $(addprefix -D,$(BENCH_DEFINES))
random_start = --seed $(1) --two-state=random:$(1) --two-state-module $(TOP)
