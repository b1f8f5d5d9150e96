# Simulator commands of the project's own checks, included by scripts/checks.mk

# Four-state event simulation of the netlist benches
SIMULATE = poppy sim --threads 2 --seed 1 --timescale 1ns/1ps

# Two-state compiled simulation of the testbench on the netlist, Verilator's
# options. Registers start from a seeded random state.
VERILATE = poppy verilate --binary --timing -j 4 --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
VERILATED_ARGS = +verilator+rand+reset+2 +verilator+seed+1
