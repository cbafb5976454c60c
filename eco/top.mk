# TOP ECO STAGE
# Edit, prepare, route and splice on the rebuilt release 2.1 routed top. Every step is redone
# when the content of its inputs changes.
ECO_TOP_FLOW := $(ECO)/top
# The top's timing reads the ECO partition's views. Its layout does not depend on them, since
# the partition keeps its outline and pins.
ECO_PART_LEF     := $(ECO_PART)/abstract/wcu_part.lef
ECO_PART_GDS     := $(ECO_PART)/6_final.gds
ECO_PART_NETLIST := $(ECO_PART)/6_final.v
ECO_TOP_ENV   = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) ECO_START=$(TOP_BUILD)/6_final.odb \
	FLOW_MACRO_LEFS="$(SRAM_LEF) $(ECO_PART_LEF)" $(foreach corner,$(TOP_CORNERS),\
	FLOW_MACRO_LIBS_$(corner)="$(SRAM_LIB) $(ECO_PART)/abstract/wcu_part_$(KIT_CORNER_$(corner)).lib")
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

$(ECO_TOP)/6_final.def: $(ECO_TOP)/eco_edit.def $(ECO_TOP)/eco_route.def $(ECO_TOP)/reports/eco_plan.json \
		$(ECO_TOP_FLOW)/splice.py $(ECO_TOP_FLOW)/defnets.py
	$(ECO_PYTHON) $(ECO_TOP_FLOW)/splice.py --edited $(ECO_TOP)/eco_edit.def --routed $(ECO_TOP)/eco_route.def \
	  --plan $(ECO_TOP)/reports/eco_plan.json --out $@.tmp
	mv $@.tmp $@

.PHONY: eco-top-edit eco-top-route
eco-top-edit: $(ECO_TOP)/eco_edit.def
eco-top-route: $(ECO_TOP)/6_final.def

ECO_TOP_FINAL := $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.v $(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/6_final_$(corner).spef)

$(ECO_TOP_FINAL) &: $(ECO_STAMPS)/top_final
	$(ECO_TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_final.log $(PNR) $(ECO_TOP_FLOW)/final.tcl

$(ECO_STAMPS)/top_final: $(ECO_TOP)/6_final.def $(ECO_TOP)/reports/eco_nets.txt $(ECO_TOP_FLOW)/final.tcl $(TOP_SDC) \
		$(ECO_PART_ABSTRACT) \
		$(ECO_TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/reports/eco_nets.rpt: $(TOP_BUILD)/6_final.def $(ECO_TOP)/6_final.def $(ECO_TOP)/reports/eco_nets.txt \
		$(ECO_TOP_FLOW)/nets.py $(ECO_TOP_FLOW)/defnets.py
	$(ECO_PYTHON) $(ECO_TOP_FLOW)/nets.py --before $(TOP_BUILD)/6_final.def --after $(ECO_TOP)/6_final.def \
	  --nets $(ECO_TOP)/reports/eco_nets.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: eco-top-final
eco-top-final: $(ECO_TOP_FINAL) $(ECO_TOP)/reports/eco_nets.rpt

# EQUIVALENCE
# The patched layout's netlist against the patched RTL, tied as the release 2.1 top is.
.PHONY: eco-top-equiv
eco-top-equiv: $(ECO_TOP)/6_final.v $(ECO_TOP)/1_synth.v
	$(call flow_equiv,eco/wcu_top,$<,EQUIV_TIE_PINS=wcu_part.scan_in=4 $(ECO_TOP_SYNTH_ENV))

# The release 2.1 netlist must fail against the patched RTL, since it lacks bit 3. The
# reference is copied to a level folder of its own, so that this run keeps clear of the
# ECO's own proof.
ECO_EQUIV_OLD := $(ECO_BUILD)/equiv_old

.PHONY: eco-top-equiv-old
eco-top-equiv-old: $(TOP_BUILD)/6_final.v $(ECO_TOP)/1_synth.v
	@mkdir -p $(ECO_EQUIV_OLD)/wcu_top $(ECO_BUILD)/cases; cp $(ECO_TOP)/1_synth.v $(ECO_EQUIV_OLD)/wcu_top/1_synth.v; \
	log=$(ECO_BUILD)/cases/top_equiv_old.log; \
	if $(call flow_equiv,eco/equiv_old/wcu_top,$<,EQUIV_TIE_PINS=wcu_part.scan_in=4 $(ECO_TOP_SYNTH_ENV)) > $$log 2>&1; then \
	  echo "case top_equiv_old: the release 2.1 netlist passes against the patched RTL ($$log)"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $$log; then echo "case top_equiv_old: fails as it must"; \
	else echo "case top_equiv_old: failed without a verdict of difference ($$log)"; tail -5 $$log; exit 1; fi

# SCAN ON THE PATCHED NETLIST
# The used spare flops sit in chains now, and count with the chains' flops.
ECO_SCAN_BUILD := $(ECO_BUILD)/scan
eco_used_flops = $$(awk -F'\t' '$$1 ~ /^spare_.*_flop_[0-9]+$$/ { print $$1 }' $(1))

.PHONY: eco-top-scan
eco-top-scan: $(ECO_TOP)/6_final.v $(ECO_TOP)/reports/used_spares.tsv
	$(MAKE) --no-print-directory sim-scan-shift LEVEL=wcu_top SCAN_NETLIST=$(ECO_TOP)/6_final.v \
	  SCAN_PART_NETLIST=$(ECO_PART_NETLIST) SCAN_BUILD=$(ECO_SCAN_BUILD)/wcu_top \
	  SCAN_USED_SPARES="$(call eco_used_flops,$(ECO_TOP)/reports/used_spares.tsv)"
	@longest=$$(sed -n 's/^chain [0-9]*: length \([0-9]*\)$$/\1/p' $(ECO_SCAN_BUILD)/wcu_top/scan-shift-wcu_top.log \
	  | sort -n | tail -n 1); test -n "$$longest" || { echo "eco-top-scan: no chain lengths measured"; exit 1; }; \
	echo "eco-top-scan: longest chain $$longest"; \
	$(MAKE) --no-print-directory sim-scan-timeset SCAN_TIMESET_NETLIST=$(ECO_TOP)/6_final.v \
	  SCAN_PART_NETLIST=$(ECO_PART_NETLIST) SCAN_BUILD=$(ECO_SCAN_BUILD)/wcu_top SCAN_TIMESET_ARGS=+longest_chain=$$longest

# LAYOUT
# The GDS holds the ECO partition's own GDS, and the pictures are drawn from the patched DEF.
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(FLOW_COMMON)/gds.py $(ECO_PART_GDS)
	$(TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_gds.log \
	  $(call flow_gds,$<,$@.tmp,$(SRAM_GDS) $(ECO_PART_GDS))
	mv $@.tmp $@

$(ECO_TOP)/6_final.png: $(ECO_TOP)/6_final.def $(FLOW_COMMON)/image.tcl
	$(TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_image.log $(call flow_image,$<,$@)

.PHONY: eco-top
eco-top: $(ECO_TOP_FINAL) $(ECO_TOP)/reports/eco_nets.rpt $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.png $(ECO_TOP)/1_synth.v

# A close-up of the patch: the touched nets over the cells around the used spares.
$(ECO_TOP)/eco_patch.png: $(ECO_TOP)/6_final.def $(ECO_TOP)/reports/eco_nets.txt $(ECO_TOP_FLOW)/image.tcl
	$(TOP_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_NETS=$(ECO_TOP)/reports/eco_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(RUN) $(ECO_TOP)/logs/7_eco_patch_image.log $(VIEWER) -no_init -no_splash -threads $(THREADS) -gui -exit $(ECO_TOP_FLOW)/image.tcl

eco-top: $(ECO_TOP)/eco_patch.png
