# CHECKS ON THE ECO LAYOUTS
# Both ECO levels hold their layouts under the final stage's names, so the own checks of
# release 2.1 run on them with the level folders pointed there.
ECO_CHECKS_BUILD := $(ECO_BUILD)/checks
ECO_CHECKS_VARS  := CHECKS_PART=$(ECO_PART) CHECKS_TOP=$(ECO_TOP) CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	CHECKS_IR_RUN_110="wcu_part_eco wcu_top_eco" CHECKS_IR_RUN_125="wcu_part_eco_125 wcu_top_eco_125"

.PHONY: eco-targets eco-flat-timing eco-ir-share
eco-targets: $(ECO_PART_FINAL) $(ECO_TOP_FINAL)
	@$(MAKE) --no-print-directory check-flat-timing check-clock-tree check-hold-buffers $(ECO_CHECKS_VARS)

eco-flat-timing: $(ECO_PART_FINAL) $(ECO_TOP_FINAL)
	@$(MAKE) --no-print-directory check-flat-timing $(ECO_CHECKS_VARS)

eco-ir-share:
	@$(MAKE) --no-print-directory check-ir-share $(ECO_CHECKS_VARS)

# SPARE CELLS OF THE TOP
.PHONY: eco-top-spares
eco-top-spares: $(ECO_TOP)/6_final.odb $(ECO_TOP)/reports/used_spares.tsv
	@failed=0; $(call check_run,$(ECO_CHECKS_BUILD)/spares_wcu_top.log,\
	  $(call spares_env,wcu_top,$<) SPARES_USED=$(ECO_TOP)/reports/used_spares.tsv SPARES_NAME=wcu_top_eco \
	  $(PNR) $(CHECKS)/spares.tcl) || failed=1; exit $$failed

# HAND-OFF VIEWS OF RELEASE 2.2
# The release 2.1 hand-off rules, run with the level folders on the ECO layouts. Their
# databases, GDS and partition views are the ECO stages' own, which this make must take as
# they stand (-o) and never rebuild from the release 2.1 flow.
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_TAKEN := $(ECO_PART_FINAL) $(ECO_PART)/6_final.gds $(ECO_PART)/6_final.png $(ECO_PART_ABSTRACT) $(ECO_PART)/abstract/wcu_part.lef.raw \
	$(ECO_TOP_FINAL) $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.png
# The ECO's own rules are moved out of the way in that make, so that none of them can start
# on the ECO layouts.
ECO_HANDOFF_VARS := TOP_BUILD=$(ECO_TOP) PART_BUILD=$(ECO_PART) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_CHECK_BUILD=$(ECO_CHECKS_BUILD)/handoff CHECKS_BUILD=$(ECO_CHECKS_BUILD) ECO_BUILD=$(BUILD)/eco_unused \
	$(addprefix -o ,$(ECO_TAKEN))

.PHONY: eco-handoff eco-check-handoff
eco-handoff: $(ECO_TAKEN)
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-check-handoff: eco-handoff
	@$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF_VARS)

# FOUR-STATE RESET
# The reset check of release 2.1 on the patched RTL, as the base runs it on its own.
.PHONY: eco-xcheck
eco-xcheck: $(ECO_SRC)/.done
	@$(MAKE) --no-print-directory sim-xcheck TB_BUILD=$(ECO_BUILD)/xcheck XCHECK_RTL="$$(echo $(ECO_SRC)/rtl/*.v)"
