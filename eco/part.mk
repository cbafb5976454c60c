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

# EQUIVALENCE
# The ECO netlist against the patched RTL's synthesis, as equiv-part proves release 2.1.
# eco-part-equiv-broken must fail to prove a copy with one gate changed.
.PHONY: eco-part-equiv eco-part-equiv-broken
eco-part-equiv: $(ECO_PART)/6_final.v $(ECO_PART)/1_synth.v
	$(call flow_equiv,eco/wcu_part,$<,$(ECO_PART_SYNTH_ENV))
eco-part-equiv-broken: $(ECO_PART)/6_final.v $(ECO_PART)/1_synth.v
	$(call flow_equiv,eco/wcu_part,$<,$(ECO_PART_SYNTH_ENV)) --broken

# SCAN SHIFT
# The fix uses no spare flop, so the chains are those of release 2.1.
.PHONY: eco-part-scan
eco-part-scan: $(ECO_PART)/6_final.v
	$(MAKE) --no-print-directory sim-scan-shift LEVEL=wcu_part SCAN_NETLIST=$(ECO_PART)/6_final.v \
	  SCAN_BUILD=$(ECO_BUILD)/scan

# SPARE CELLS
# The spares of the ECO database with the fix's list. The case connects a free gate of
# island r0c0 in a copy, which the list does not name, and the check must fail on it.
ECO_PART_SPARES_ENV = $(call spares_env,wcu_part,$(1)) SPARES_USED=$(ECO_PART)/reports/used_spares.tsv SPARES_NAME=wcu_part_eco
ECO_PART_SPARES_CASE := $(CHECKS_BUILD)/cases/wcu_part_eco_spares_unlisted.odb

$(ECO_PART_SPARES_CASE): $(ECO_PART)/6_final.odb $(CHECKS_CASES)/spares_broken.tcl
	@mkdir -p $(@D)
	env CASE_INPUT=$< CASE_OUTPUT=$@ CASE_FAULT=unlisted CASE_SPARE=spare_r0c0_nand2_0 \
	  $(PNR) $(CHECKS_CASES)/spares_broken.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

.PHONY: eco-part-spares check-case-eco-part-spares
eco-part-spares: $(ECO_PART)/6_final.odb $(ECO_PART)/reports/used_spares.tsv
	@failed=0; $(call check_run,$(ECO_BUILD)/checks/spares_wcu_part.log,\
	  $(call ECO_PART_SPARES_ENV,$<) $(PNR) $(CHECKS)/spares.tcl) || failed=1; exit $$failed
ECO_PART_SPARES_FAULT := spares wcu_part_eco island r0c0: spare_r0c0_nand2_0 is connected but not in the ECO
check-case-eco-part-spares: $(ECO_PART_SPARES_CASE) $(ECO_PART)/reports/used_spares.tsv
	@$(call check_case,eco_part_spares_unlisted,$(call ECO_PART_SPARES_ENV,$<) $(PNR) $(CHECKS)/spares.tcl,$(ECO_PART_SPARES_FAULT))

# NETS AND MASKS
# Each touched net's wires by layer before and after, and the layers whose shapes changed.
# The report fails when a net that the fix left alone differs. The case hands it a list
# without one touched net, which must fail.
ECO_PART_NETS = $(ECO_PYTHON) $(ECO_PART_FLOW)/nets.py --before $(PART_BUILD)/6_final.def --after $(ECO_PART)/6_final.def
ECO_PART_NETS_CASE := $(CHECKS_BUILD)/cases/eco_part_nets_short.txt

$(ECO_PART)/reports/eco_nets.rpt: $(PART_BUILD)/6_final.def $(ECO_PART)/6_final.def $(ECO_PART)/reports/eco_nets.txt \
		$(ECO_PART_FLOW)/nets.py
	$(ECO_PART_NETS) --nets $(ECO_PART)/reports/eco_nets.txt > $@.tmp
	mv $@.tmp $@

.PHONY: eco-part-nets check-case-eco-part-nets
eco-part-nets: $(ECO_PART)/reports/eco_nets.rpt
	@tail -n 4 $<
check-case-eco-part-nets: $(PART_BUILD)/6_final.def $(ECO_PART)/6_final.def $(ECO_PART)/reports/eco_nets.txt
	@mkdir -p $(dir $(ECO_PART_NETS_CASE))
	@grep -v '^eco_' $(ECO_PART)/reports/eco_nets.txt | sed 1d > $(ECO_PART_NETS_CASE)
	@$(call check_case,eco_part_nets_short,$(ECO_PART_NETS) --nets $(ECO_PART_NETS_CASE),nets:)

# CUT CHECK
# The map's cut check on the ECO database must fail, because there every channel's cone
# holds decode_strobe_cmp.
.PHONY: check-case-eco-part-cut
check-case-eco-part-cut: $(ECO_PART)/6_final.odb
	@$(call check_case,eco_part_cut,env CUT_DB=$< KIT_LIB_slow=$(KIT_LIB_slow) $(PNR) $(ECO_PART_FLOW)/cut.tcl,cut wcu_part)

.PHONY: eco-part-checks eco-part-cases
eco-part-checks: eco-part-equiv eco-part-scan eco-part-spares eco-part-nets
eco-part-cases: eco-part-equiv-broken check-case-eco-part-spares check-case-eco-part-nets check-case-eco-part-cut

# PICTURE
$(ECO_PART)/6_final.png: $(ECO_PART)/6_final.def $(FLOW_COMMON)/image.tcl
	$(PART_ENV) $(RUN) $(ECO_PART_LOGS)/8_eco_image.log $(call flow_image,$<,$@)

eco-part: $(ECO_PART)/6_final.png
