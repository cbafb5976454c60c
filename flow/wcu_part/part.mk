# WCU_PART
PART_FLOW   := $(ROOT)/flow/wcu_part
PART_BUILD  := $(BUILD)/wcu_part
PART_STAMPS := $(PART_BUILD)/stamps
PART_LOGS   := $(PART_BUILD)/logs
PART_SDC    := $(ROOT)/constraints/wcu_part.sdc
PART_RTL    ?= $(ROOT)/rtl/wcu_clock_gate.v $(sort $(wildcard $(ROOT)/rtl/wcu_part*.v))

# Core outline in rows of 2.72 um and sites of 0.46 um, fixed at RTL freeze from the measured
# area at 60% utilization, as the placer counts it (movable area over the rows' area less the
# fixed taps). At the first placement of the RTL the movable area was 96,191 um2: 7,949
# synthesized cells with their flops swapped for scan flops, and 612 port buffers. The first
# outline, 503 sites in 259 rows (231.38 x 704.48 um), placed at 61.1%.
# The top's outline (H = 1.3 W at 55%) needs the partitions shorter: 247 rows (671.84 um)
# keep the same core area with 503 x 259 / 247 = 527.4 sites, so 527 sites (242.42 um).
# The die adds 6 sites on each side and one row above and below: 247.94 x 677.28 um.
PART_CORE_ROWS ?= 247
PART_CORE_SITES ?= 527

PART_ENV = FLOW_LEVEL=wcu_part FLOW_BUILD=$(PART_BUILD) FLOW_SDC=$(PART_SDC) FUNC_PERIOD=$(LAYOUT_PERIOD) \
	PART_CORE_ROWS=$(PART_CORE_ROWS) PART_CORE_SITES=$(PART_CORE_SITES)
PART_SETTINGS = $(KIT_SETTINGS) $(PART_CORE_ROWS) $(PART_CORE_SITES)
PART_TCL = $(FLOW_COMMON_FILES) $(PART_SDC) $(PART_FLOW)/part.mk

# 1 SYNTHESIS
# The slow corner sets the netlist, with the technology LEF for the wires.
PART_SYNTH_ENV = SYNTH_TOP=wcu_part SYNTH_RTL="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) FUNC_PERIOD=$(LAYOUT_PERIOD) \
	SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) SYNTH_CELL_LIB=$(KIT_LIB_slow) \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" SYNTH_DONT_USE="$(KIT_DONT_USE)"

$(PART_BUILD)/1_synth.v: $(PART_STAMPS)/synth
	$(PART_SYNTH_ENV) SYNTH_REPORTS=$(PART_BUILD)/reports SYNTH_OUTPUT=$@.tmp \
	$(RUN) $(PART_LOGS)/1_synth.log $(SYNTH)
	mv $@.tmp $@

$(PART_STAMPS)/synth: $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 2 FLOORPLAN
$(PART_BUILD)/2_floorplan.odb $(PART_BUILD)/2_floorplan.def &: $(PART_STAMPS)/floorplan
	$(PART_ENV) $(RUN) $(PART_LOGS)/2_floorplan.log $(PNR) $(PART_FLOW)/floorplan.tcl

$(PART_STAMPS)/floorplan: $(PART_BUILD)/1_synth.v $(PART_FLOW)/floorplan.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 3 PLACEMENT
$(PART_BUILD)/3_place.odb $(PART_BUILD)/3_place.def $(PART_BUILD)/reports/3_place_scan.rpt &: $(PART_STAMPS)/place
	$(PART_ENV) $(RUN) $(PART_LOGS)/3_place.log $(PNR) $(PART_FLOW)/place.tcl

$(PART_STAMPS)/place: $(PART_BUILD)/2_floorplan.odb $(PART_FLOW)/place.tcl $(PART_FLOW)/spares.tcl \
		$(FLOW_COMMON)/spares.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(PART_BUILD)/3_place.png: $(PART_BUILD)/3_place.def $(FLOW_COMMON)/image.tcl
	$(RUN) $(PART_LOGS)/3_place_image.log $(call flow_image,$<,$@)

# 4 CLOCK TREE
$(PART_BUILD)/4_cts.odb: $(PART_STAMPS)/cts
	$(PART_ENV) $(RUN) $(PART_LOGS)/4_cts.log $(PNR) $(PART_FLOW)/cts.tcl

$(PART_STAMPS)/cts: $(PART_BUILD)/3_place.odb $(PART_FLOW)/cts.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 5 ROUTING
$(PART_BUILD)/5_1_grt.odb: $(PART_STAMPS)/global_route
	$(PART_ENV) $(RUN) $(PART_LOGS)/5_1_grt.log $(PNR) $(PART_FLOW)/global_route.tcl

$(PART_STAMPS)/global_route: $(PART_BUILD)/4_cts.odb $(PART_FLOW)/global_route.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(PART_BUILD)/5_route.odb: $(PART_STAMPS)/detail_route
	$(PART_ENV) $(RUN) $(PART_LOGS)/5_route.log $(PNR) $(PART_FLOW)/detail_route.tcl

$(PART_STAMPS)/detail_route: $(PART_BUILD)/5_1_grt.odb $(PART_FLOW)/detail_route.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 6 FINAL
PART_FINAL := $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.def $(PART_BUILD)/6_final.v \
	$(foreach corner,slow typ fast,$(PART_BUILD)/6_final_$(corner).spef)

$(PART_FINAL) &: $(PART_STAMPS)/final
	$(PART_ENV) $(RUN) $(PART_LOGS)/6_final.log $(PNR) $(PART_FLOW)/final.tcl

$(PART_STAMPS)/final: $(PART_BUILD)/5_route.odb $(PART_FLOW)/final.tcl $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.def $(FLOW_COMMON)/gds.py
	$(RUN) $(PART_LOGS)/6_final_gds.log $(call flow_gds,$<,$@.tmp,)
	mv $@.tmp $@

# The partition is drawn narrower, since every cell shows at its size.
$(PART_BUILD)/6_final.png: $(PART_BUILD)/6_final.def $(FLOW_COMMON)/image.tcl
	$(RUN) $(PART_LOGS)/6_final_image.log env IMAGE_WIDTH=240 $(call flow_image,$<,$@)

# 7 ABSTRACT VIEWS
# One session for each corner. The views are written without the port drivers, because a
# driver on the clock port would be counted into every arc.
PART_CORNERS  := slow typ fast
PART_ABSTRACT := $(PART_BUILD)/abstract/wcu_part.lef \
	$(foreach corner,$(PART_CORNERS),$(PART_BUILD)/abstract/wcu_part_$(KIT_CORNER_$(corner)).lib)

$(PART_ABSTRACT) &: $(PART_STAMPS)/abstract
	@mkdir -p $(PART_BUILD)/abstract
	$(foreach corner,$(PART_CORNERS),$(PART_ENV) SDC_PORT_DRIVERS=0 ABSTRACT_CORNER=$(corner) \
	  $(RUN) $(PART_LOGS)/7_abstract_$(corner).log $(PNR) $(PART_FLOW)/abstract.tcl && ) true
	awk -f $(FLOW_COMMON)/lef_antennas.awk $(PART_BUILD)/abstract/wcu_part.lef.raw > $(PART_BUILD)/abstract/wcu_part.lef

$(PART_STAMPS)/abstract: $(PART_FINAL) $(PART_FLOW)/abstract.tcl $(FLOW_COMMON)/lef_antennas.awk $(PART_TCL) FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 8 EQUIVALENCE
# equiv-part-broken must fail to prove a copy with one gate changed.
include $(FLOW_COMMON)/equiv.mk

.PHONY: equiv-part equiv-part-broken
equiv-part: $(PART_BUILD)/6_final.v
	$(call flow_equiv,wcu_part,$<,$(PART_SYNTH_ENV))
equiv-part-broken: $(PART_BUILD)/6_final.v
	$(call flow_equiv,wcu_part,$<,$(PART_SYNTH_ENV)) --broken

# TARGETS
.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-abstract part-clean
part-synth: $(PART_BUILD)/1_synth.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-place: $(PART_BUILD)/3_place.odb $(PART_BUILD)/3_place.png
part-cts: $(PART_BUILD)/4_cts.odb
part-route: $(PART_BUILD)/5_route.odb
part-final: $(PART_FINAL) $(PART_BUILD)/6_final.gds $(PART_BUILD)/6_final.png
part-abstract: $(PART_ABSTRACT)
part-clean:
	rm -rf $(PART_BUILD)

FLOW_TARGETS += part-place part-final part-abstract
