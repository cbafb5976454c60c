ROOT := $(CURDIR)
SIGNOFF_HELPERS := /opt/signoff

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/common/common.mk
include sram/sram.mk
include flow/wcu_part/part.mk
-include flow/wcu_top/top.mk
include flow/handoff.mk
include flow/wcu_top/clock_table.mk
include flow/wcu_top/hold_compare.mk
include flow/wcu_part/budgets.mk
include tb/tb.mk
include checks/targets.mk
include checks/power_split.mk
include eco/eco.mk

# FLOW
# Each level adds the targets that a full build needs to FLOW_TARGETS.
.PHONY: flow
flow: $(FLOW_TARGETS)

# EQUIVALENCE
.PHONY: equiv-top
# The partitions' scan_in pins take top chain flops, where the RTL gives them the scan_in
# ports. With scan_en at 0 the partition reads no scan_in (its own equivalence proves its
# netlist equal to RTL that leaves it unread), so both sides tie them to 0.
equiv-top: $(TOP_BUILD)/6_final.v ; $(call flow_equiv,wcu_top,$<,EQUIV_TIE_PINS=wcu_part.scan_in=4 SYNTH_TOP=wcu_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) SYNTH_CELL_LIB=$(KIT_LIB_slow) SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TOP_PART_LIB_slow)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)")

# SIGN-OFF
# Every level from the sources to GDS, both whole sign-off runs and the own checks.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
