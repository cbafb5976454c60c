# Simulator commands for the testbench runs, included by tb/tb.mk.

SIMULATOR = poppy sim
SIMULATOR_FLAGS = --threads 2 --build-threads 2 --timescale 1ns/1ps --cache $(TB_BUILD)/simulator-cache
SIMULATOR_TOP = --top
SIMULATOR_SEED = --seed

# Two-state random start of every flop and memory bit in wcu_top; $(1) is the seed.
SIMULATOR_RANDOM_START = --two-state=random:$(1) --two-state-module wcu_top

# Netlist runs with the kit's cell models
SIMULATOR_DEFINE = -D
SIMULATOR_NETLIST_FLAGS = -nospecify
