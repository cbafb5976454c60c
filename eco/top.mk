# TOP ECO STAGE
# Edit, prepare, route and splice on the rebuilt release 2.1 routed top. Every step is redone
# when the content of its inputs changes.
ECO_TOP_FLOW := $(ECO)/top
ECO_TOP_ENV   = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) ECO_START=$(TOP_BUILD)/6_final.odb
ECO_TOP_TCL   = $(ECO_TOP_FLOW)/map.tcl $(ECO)/top.mk $(FLOW_COMMON)/flow.tcl $(FLOW_TOOL_HOOKS) $(ROOT)/tools/tools.mk

$(ECO_TOP)/eco_edit.def $(ECO_TOP)/reports/used_spares.tsv &: $(ECO_STAMPS)/top_edit
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_edit.log $(PNR) $(ECO_TOP_FLOW)/edit.tcl

$(ECO_STAMPS)/top_edit: $(TOP_BUILD)/6_final.odb $(ECO_TOP_FLOW)/edit.tcl $(ECO_TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

ECO_TOP_PREPARED := $(ECO_TOP)/eco_scratch.def $(ECO_TOP)/eco_scratch.lef $(ECO_TOP)/reports/eco_plan.json \
	$(ECO_TOP)/reports/eco_nets.txt

$(ECO_TOP_PREPARED) &: $(TOP_BUILD)/6_final.def $(ECO_TOP)/eco_edit.def $(ECO_TOP_FLOW)/prepare.py $(ECO_TOP_FLOW)/defnets.py
	$(ECO_PYTHON) $(ECO_TOP_FLOW)/prepare.py --base $(TOP_BUILD)/6_final.def --edited $(ECO_TOP)/eco_edit.def \
	  --cell-lef $(KIT_CELL_LEF) --scratch-def $(ECO_TOP)/eco_scratch.def --scratch-lef $(ECO_TOP)/eco_scratch.lef \
	  --plan $(ECO_TOP)/reports/eco_plan.json --nets $(ECO_TOP)/reports/eco_nets.txt > $(ECO_TOP)/logs/7_eco_prepare.log \
	  || { cat $(ECO_TOP)/logs/7_eco_prepare.log; exit 1; }

$(ECO_TOP)/eco_route.def: $(ECO_STAMPS)/top_route
	$(ECO_TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_route.log $(PNR) $(ECO_TOP_FLOW)/route.tcl

$(ECO_STAMPS)/top_route: $(ECO_TOP_PREPARED) $(ECO_TOP_FLOW)/route.tcl $(ECO_TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/eco.def: $(ECO_TOP)/eco_edit.def $(ECO_TOP)/eco_route.def $(ECO_TOP)/reports/eco_plan.json \
		$(ECO_TOP_FLOW)/splice.py $(ECO_TOP_FLOW)/defnets.py
	$(ECO_PYTHON) $(ECO_TOP_FLOW)/splice.py --edited $(ECO_TOP)/eco_edit.def --routed $(ECO_TOP)/eco_route.def \
	  --plan $(ECO_TOP)/reports/eco_plan.json --out $@.tmp
	mv $@.tmp $@

.PHONY: eco-top-edit eco-top-route
eco-top-edit: $(ECO_TOP)/eco_edit.def
eco-top-route: $(ECO_TOP)/eco.def

ECO_TOP_FINAL := $(ECO_TOP)/eco.odb $(ECO_TOP)/eco.v $(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/eco_$(corner).spef)

$(ECO_TOP_FINAL) &: $(ECO_STAMPS)/top_final
	$(ECO_TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_final.log $(PNR) $(ECO_TOP_FLOW)/final.tcl

$(ECO_STAMPS)/top_final: $(ECO_TOP)/eco.def $(ECO_TOP)/reports/eco_nets.txt $(ECO_TOP_FLOW)/final.tcl $(TOP_SDC) \
		$(ECO_TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/reports/eco_nets.rpt: $(TOP_BUILD)/6_final.def $(ECO_TOP)/eco.def $(ECO_TOP)/reports/eco_nets.txt \
		$(ECO_TOP_FLOW)/nets.py $(ECO_TOP_FLOW)/defnets.py
	$(ECO_PYTHON) $(ECO_TOP_FLOW)/nets.py --before $(TOP_BUILD)/6_final.def --after $(ECO_TOP)/eco.def \
	  --nets $(ECO_TOP)/reports/eco_nets.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: eco-top-final
eco-top-final: $(ECO_TOP_FINAL) $(ECO_TOP)/reports/eco_nets.rpt

# EQUIVALENCE
# The patched layout's netlist against the patched RTL, tied as the release 2.1 top is.
.PHONY: eco-top-equiv
eco-top-equiv: $(ECO_TOP)/eco.v $(ECO_TOP)/1_synth.v
	$(call flow_equiv,eco/wcu_top,$<,EQUIV_TIE_PINS=wcu_part.scan_in=4 $(ECO_TOP_SYNTH_ENV))
