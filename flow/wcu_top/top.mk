# WCU_TOP
TOP_FLOW   := $(ROOT)/flow/wcu_top
TOP_BUILD  := $(BUILD)/wcu_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS   := $(TOP_BUILD)/logs
TOP_SDC    := $(ROOT)/constraints/wcu_top.sdc
TOP_RTL    ?= $(ROOT)/rtl/wcu_clock_gate.v $(ROOT)/rtl/wcu_timeset_ram.v $(sort $(wildcard $(ROOT)/rtl/wcu_top*.v))

# The partition enters as its abstract views. TOP_PART_VIEWS can point at other views of
# the same names, for example while the partition is being rebuilt.
TOP_PART_VIEWS ?= $(PART_BUILD)/abstract
TOP_PART_LEF   := $(TOP_PART_VIEWS)/wcu_part.lef
TOP_CORNERS    := slow typ fast
$(foreach corner,$(TOP_CORNERS),$(eval TOP_PART_LIB_$(corner) := $(TOP_PART_VIEWS)/wcu_part_$(KIT_CORNER_$(corner)).lib))
TOP_PART_VIEW_FILES := $(TOP_PART_LEF) $(foreach corner,$(TOP_CORNERS),$(TOP_PART_LIB_$(corner)))

# The clock plan drives each partition's clock pin ahead of the top's registers by the mean
# insertion that the partition's own build reports.
TOP_PART_CLOCK ?= $(PART_BUILD)/reports/6_final_clock.rpt

# The top balances its scan chains against the lengths of the partition's chains.
TOP_PART_SCAN ?= $(PART_BUILD)/reports/3_place_scan.rpt

# The SRAM has a typical view only, which every corner reads.
TOP_MACRO_LEFS := $(SRAM_LEF) $(TOP_PART_LEF)
TOP_ENV = FLOW_LEVEL=wcu_top FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FUNC_PERIOD=$(LAYOUT_PERIOD) \
	FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_PART_CLOCK=$(TOP_PART_CLOCK) FLOW_PART_SCAN=$(TOP_PART_SCAN) \
	$(foreach corner,$(TOP_CORNERS),FLOW_MACRO_LIBS_$(corner)="$(SRAM_LIB) $(TOP_PART_LIB_$(corner))")
TOP_SETTINGS = $(KIT_SETTINGS)
TOP_TCL = $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_FLOW)/top.mk $(TOP_FLOW)/top.tcl

# 1 SYNTHESIS
# The SRAMs and partitions stay black boxes with their slow Liberty. The kit's enable
# flop has no scan twin that the shared swap finds, so synthesis builds enables from a
# mux and a plain flop.
TOP_DONT_USE := $(KIT_DONT_USE) sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	FUNC_PERIOD=$(LAYOUT_PERIOD) SYNTH_TOP=wcu_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
	SYNTH_CELL_LIB=$(KIT_LIB_slow) SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TOP_PART_LIB_slow)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_OUTPUT=$@.tmp \
	$(RUN) $(TOP_LOGS)/1_synth.log $(SYNTH)
	mv $@.tmp $@

$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(SRAM_LIB) $(SRAM_LEF) $(TOP_PART_VIEW_FILES) \
		$(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(TOP_FLOW)/top.mk FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS) $(TOP_DONT_USE)' $(STAMP) $@ $(filter-out FORCE,$^)

# 2 FLOORPLAN
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/2_floorplan.log $(PNR) $(TOP_FLOW)/floorplan.tcl

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
		$(TOP_FLOW)/grid.tcl $(TOP_MACRO_LEFS) $(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 3 PLACEMENT
$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_STAMPS)/place
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/3_place.log $(PNR) $(TOP_FLOW)/place.tcl

$(TOP_STAMPS)/place: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/spares.tcl \
		$(FLOW_COMMON)/spares.tcl $(TOP_PART_SCAN) $(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# The flow times its own layout mode. Each sign-off mode is reported from the saved stage.
TOP_MODES := func shift
define top_mode_reports
$(TOP_BUILD)/reports/$(1)_%.rpt: $(TOP_BUILD)/$(1).odb $(TOP_FLOW)/report.tcl $(TOP_SDC)
	$(TOP_ENV) REPORT_STAGE=$(1) REPORT_MODE=$$* \
	  $(RUN) $(TOP_LOGS)/$(1)_$$*.log $(PNR) $(TOP_FLOW)/report.tcl
endef
$(foreach stage,3_place 4_cts 5_route 6_final,$(eval $(call top_mode_reports,$(stage))))
top_reports = $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/$(1)_$(mode).rpt)

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.def $(FLOW_COMMON)/image.tcl
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/3_place_image.log $(call flow_image,$<,$@)

# 4 CLOCK TREE
$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/4_cts.log $(PNR) $(TOP_FLOW)/cts.tcl

$(TOP_STAMPS)/cts: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_PART_CLOCK) \
		$(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 5 ROUTING
$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/5_route.log $(PNR) $(TOP_FLOW)/route.tcl

$(TOP_STAMPS)/route: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock.tcl $(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

# 6 FINAL
TOP_FINAL := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
	$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/6_final_$(corner).spef)

$(TOP_FINAL) &: $(TOP_STAMPS)/final
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/6_final.log $(PNR) $(TOP_FLOW)/final.tcl

$(TOP_STAMPS)/final: $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock.tcl $(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(FLOW_COMMON)/gds.py $(PART_BUILD)/6_final.gds
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/6_final_gds.log \
	  $(call flow_gds,$<,$@.tmp,$(SRAM_GDS) $(PART_BUILD)/6_final.gds)
	mv $@.tmp $@

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def $(FLOW_COMMON)/image.tcl
	$(TOP_ENV) $(RUN) $(TOP_LOGS)/6_final_image.log $(call flow_image,$<,$@)

# FLOORPLAN AND SCAN TARGETS
# The check reads a placed DEF of either level with that level's own flow scripts.
CHECK_FLOORPLAN := $(ROOT)/checks/floorplan.tcl
CHECK_LEFS_wcu_part := $(KIT_TECH_LEF) $(KIT_CELL_LEF)
CHECK_LEFS_wcu_top  := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEFS)
$(foreach level,wcu_part wcu_top,$(eval CHECK_$(level) = env CHECK_LEVEL=$(level) \
	CHECK_DEF=$(BUILD)/$(level)/3_place.def CHECK_FLOW=$(ROOT)/flow/$(level) \
	CHECK_LEFS="$(CHECK_LEFS_$(level))" CHECK_PENDING=$(ROOT)/tb/pending \
	CHECK_PART_SCAN=$(if $(filter wcu_top,$(level)),$(TOP_PART_SCAN)) \
	$(VIEWER) -no_init -no_splash -exit $(CHECK_FLOORPLAN)))

.PHONY: check-floorplan check-floorplan-top check-floorplan-part
check-floorplan: check-floorplan-part check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/3_place.def $(TOP_PART_SCAN)
	$(CHECK_wcu_top)
check-floorplan-part: $(PART_BUILD)/3_place.def
	$(CHECK_wcu_part)

# TARGETS
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png $(call top_reports,3_place)
top-cts: $(TOP_BUILD)/4_cts.odb $(call top_reports,4_cts)
top-route: $(TOP_BUILD)/5_route.odb $(call top_reports,5_route)
top-final: $(TOP_FINAL) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png $(call top_reports,6_final)
top-clean:
	rm -rf $(TOP_BUILD)/[1-6]_* $(TOP_STAMPS) $(TOP_LOGS) $(TOP_BUILD)/reports

FLOW_TARGETS += top-route top-final
