# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# Every run is held to the same thread count, on a machine that others share.
THREADS ?= 4
export THREADS

# SYNTHESIS
# tools/synth.tcl reads its inputs from SYNTH_* variables that each level sets.
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl
SYNTH         := $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)

# PLACE AND ROUTE
# The flow's scripts are plain OpenROAD Tcl. Options and commands that only this tool
# takes come from the hook file, which the flow reads through FLOW_TOOL_HOOKS.
PNR           := $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION   := $(shell $(PNR_EXE) --version 2>/dev/null | head -n 1)
FLOW_TOOL_HOOKS := $(ROOT)/tools/pnr_hooks.tcl
export FLOW_TOOL_HOOKS

# SIMULATION AND EQUIVALENCE
SIM   := $(SIM_EXE)
EQUIV := $(EQUIV_EXE)

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)
