# HOLD AGAINST SIGN-OFF
# The fast corner's hold of every end under 0.15 ns in three views of a top build
# (HOLD_BUILD, this one's by default): the routing stage as its repair rounds see it, the
# final stage in func as its report sees it, and the final database with the parasitics
# of a sign-off run of that layout (HOLD_SIGNOFF, the run's folder). It reads the builds
# and writes only to HOLD_COMPARE.
HOLD_BUILD   ?= $(TOP_BUILD)
HOLD_SIGNOFF ?= $(BUILD)/signoff/wcu_top_125
HOLD_COMPARE ?= $(BUILD)/hold_compare
HOLD_INPUTS  := $(foreach stage,5_route 6_final,$(HOLD_BUILD)/$(stage).odb \
	$(foreach corner,slow fast,$(HOLD_BUILD)/$(stage)_$(corner).spef)) \
	$(HOLD_BUILD)/5_route_clock_plan.tcl $(HOLD_SIGNOFF)/parasitics/$(KIT_CORNER_fast).spef

# $(call hold_view,NAME,STAGE,CORNERS,MODE,SETTINGS)
hold_view = $(TOP_ENV) FLOW_BUILD=$(HOLD_BUILD) COMPARE_OUT=$(HOLD_COMPARE)/$(1).tsv COMPARE_STAGE=$(2) \
	COMPARE_CORNERS="$(3)" COMPARE_MODE=$(4) $(5) \
	$(RUN) $(HOLD_COMPARE)/$(1).log $(PNR) $(TOP_FLOW)/hold_compare.tcl

.PHONY: hold-compare
hold-compare:
	@for file in $(HOLD_INPUTS); do \
	  test -f $$file || { echo "hold-compare: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(HOLD_COMPARE)
	$(call hold_view,route,5_route,slow fast,layout,)
	$(call hold_view,final,6_final,slow fast,func,)
	$(call hold_view,signoff,6_final,fast,func,COMPARE_SPEF_fast=$(HOLD_SIGNOFF)/parasitics/$(KIT_CORNER_fast).spef)
	$(CHECKS_PYTHON) $(ROOT)/scripts/hold_compare.py --route $(HOLD_COMPARE)/route.tsv \
	  --final $(HOLD_COMPARE)/final.tsv --signoff $(HOLD_COMPARE)/signoff.tsv > $(HOLD_COMPARE)/summary.txt
	@cat $(HOLD_COMPARE)/summary.txt
