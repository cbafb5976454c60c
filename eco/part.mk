# PARTITION ECO STAGE
# Edit, route and splice on the rebuilt release 2.1 routed partition, then the ECO
# partition's final database, parasitics, GDS and views under the final stage's names in
# build/eco/wcu_part. Every stage is redone when the content of its inputs changes.
ECO_PART_FLOW  := $(ECO)/part
ECO_PART_HOOKS := $(ROOT)/tools/eco_hooks.tcl
ECO_PART_ENV    = $(PART_ENV) FLOW_BUILD=$(ECO_PART) FLOW_TOOL_HOOKS=$(ECO_PART_HOOKS) ECO_START=$(PART_BUILD)/6_final.odb
ECO_PART_TCL    = $(ECO_PART_FLOW)/map.tcl $(ECO)/part.mk $(FLOW_COMMON)/flow.tcl $(ECO_PART_HOOKS) \
	$(FLOW_TOOL_HOOKS) $(ROOT)/tools/tools.mk
ECO_PART_LOGS  := $(ECO_PART)/logs

# 1 EDIT
ECO_PART_EDITED := $(ECO_PART)/eco_edit.odb $(ECO_PART)/eco_edit.def $(ECO_PART)/reports/eco_nets.txt \
	$(ECO_PART)/reports/used_spares.tsv $(ECO_PART)/reports/eco_map.rpt

$(ECO_PART_EDITED) &: $(ECO_STAMPS)/part_edit
	@mkdir -p $(ECO_PART_LOGS)
	$(ECO_PART_ENV) $(RUN) $(ECO_PART_LOGS)/8_eco_edit.log $(PNR) $(ECO_PART_FLOW)/edit.tcl

$(ECO_STAMPS)/part_edit: $(PART_BUILD)/6_final.odb $(ECO_PART_FLOW)/edit.tcl $(ECO_PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 2 ROUTE
$(ECO_PART)/eco_route.def: $(ECO_STAMPS)/part_route
	$(ECO_PART_ENV) $(RUN) $(ECO_PART_LOGS)/8_eco_route.log $(PNR) $(ECO_PART_FLOW)/route.tcl

$(ECO_STAMPS)/part_route: $(ECO_PART)/eco_edit.def $(ECO_PART)/reports/eco_nets.txt $(ECO_PART_FLOW)/route.tcl \
		$(ECO_PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 3 SPLICE
$(ECO_PART)/eco.def: $(ECO_PART)/eco_edit.def $(ECO_PART)/eco_route.def $(ECO_PART)/reports/eco_nets.txt \
		$(ECO_PART_FLOW)/splice.py
	$(RUN) $(ECO_PART_LOGS)/8_eco_splice.log $(ECO_PYTHON) $(ECO_PART_FLOW)/splice.py --edited $(ECO_PART)/eco_edit.def \
	  --routed $(ECO_PART)/eco_route.def --nets $(ECO_PART)/reports/eco_nets.txt --out $@.tmp
	mv $@.tmp $@

# 4 FINAL
ECO_PART_FINAL := $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.def $(ECO_PART)/6_final.v \
	$(foreach corner,slow typ fast,$(ECO_PART)/6_final_$(corner).spef)

$(ECO_PART_FINAL) &: $(ECO_STAMPS)/part_final
	$(ECO_PART_ENV) $(RUN) $(ECO_PART_LOGS)/8_eco_final.log $(PNR) $(ECO_PART_FLOW)/final.tcl

$(ECO_STAMPS)/part_final: $(ECO_PART)/eco.def $(ECO_PART_FLOW)/final.tcl $(PART_SDC) $(ECO_PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_PART)/6_final.gds: $(ECO_PART)/6_final.def $(FLOW_COMMON)/gds.py
	$(RUN) $(ECO_PART_LOGS)/8_eco_gds.log $(call flow_gds,$<,$@.tmp,)
	mv $@.tmp $@

# 5 VIEWS
# The release 2.1 abstract script on the ECO database, one session for each corner.
ECO_PART_ABSTRACT := $(ECO_PART)/abstract/wcu_part.lef \
	$(foreach corner,$(PART_CORNERS),$(ECO_PART)/abstract/wcu_part_$(KIT_CORNER_$(corner)).lib)

$(ECO_PART)/abstract/wcu_part.lef.raw $(ECO_PART)/abstract/wcu_part_$(KIT_CORNER_slow).lib &: $(ECO_STAMPS)/part_abstract
	@mkdir -p $(ECO_PART)/abstract
	$(ECO_PART_ENV) SDC_PORT_DRIVERS=0 ABSTRACT_CORNER=slow \
	  $(RUN) $(ECO_PART_LOGS)/9_abstract_slow.log $(PNR) $(PART_FLOW)/abstract.tcl

$(foreach corner,typ fast,$(eval $(ECO_PART)/abstract/wcu_part_$(KIT_CORNER_$(corner)).lib: $(ECO_STAMPS)/part_abstract ; \
	@mkdir -p $(ECO_PART)/abstract && $(ECO_PART_ENV) SDC_PORT_DRIVERS=0 ABSTRACT_CORNER=$(corner) \
	  $(RUN) $(ECO_PART_LOGS)/9_abstract_$(corner).log $(PNR) $(PART_FLOW)/abstract.tcl))

$(ECO_PART)/abstract/wcu_part.lef: $(ECO_PART)/abstract/wcu_part.lef.raw $(FLOW_COMMON)/lef_antennas.awk
	awk -f $(FLOW_COMMON)/lef_antennas.awk $< > $@.tmp
	mv $@.tmp $@

$(ECO_STAMPS)/part_abstract: $(ECO_PART_FINAL) $(PART_FLOW)/abstract.tcl $(FLOW_COMMON)/lef_antennas.awk $(ECO_PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

.PHONY: eco-part-edit eco-part-route eco-part-final eco-part-abstract eco-part
eco-part-edit: $(ECO_PART_EDITED)
eco-part-route: $(ECO_PART)/eco_route.def
eco-part-final: $(ECO_PART_FINAL) $(ECO_PART)/6_final.gds
eco-part-abstract: $(ECO_PART_ABSTRACT)
eco-part: eco-part-final eco-part-abstract $(ECO_PART)/1_synth.v $(ECO_PART)/reports/eco_nets.rpt

