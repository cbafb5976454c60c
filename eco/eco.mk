# RELEASE 1.2 ECO
# The change stands as patches to the release 1.1 sources. They are applied to a copy in the
# build folder, and every ECO target reads that copy.
ECO         := $(ROOT)/eco
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO)/*.patch))
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs

# SOURCES
ECO_SOURCE_DIRS := rtl model tb

$(ECO_STAMPS)/src: $(ECO_PATCHES) $(ECO)/eco.mk $(shell cd $(ROOT) && find $(ECO_SOURCE_DIRS) -type f | sort) FORCE
	@STAMP_SETTINGS='$(ECO_SOURCE_DIRS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_SRC)/.done: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ROOT)/,$(ECO_SOURCE_DIRS)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

-include $(ECO)/bench.mk

# REFERENCE SYNTHESIS
# The patched RTL is synthesized with the top's own settings. This netlist is the reference
# for equivalence and shows the gates that the patch needs. It is never placed.
ECO_TOP       := $(ECO_BUILD)/wcu_top
ECO_TOP_RTL    = $(ECO_SRC)/rtl/wcu_clock_gate.v $(ECO_SRC)/rtl/wcu_timeset_ram.v \
	$(sort $(wildcard $(ECO_SRC)/rtl/wcu_top*.v))
ECO_SYNTH_ENV  = SYNTH_TOP=wcu_top SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
	SYNTH_CELL_LIB=$(KIT_LIB_slow) SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TOP_PART_LIB_slow)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)"

$(ECO_TOP)/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_SYNTH_ENV) SYNTH_REPORTS=$(ECO_TOP)/reports SYNTH_OUTPUT=$@.tmp \
	$(RUN) $(ECO_TOP)/logs/1_synth.log $(SYNTH)
	mv $@.tmp $@

$(ECO_STAMPS)/synth: $(ECO_SRC)/.done $(TOP_SDC) $(SRAM_LIB) $(SRAM_LEF) $(TOP_PART_VIEW_FILES) \
		$(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(ECO)/eco.mk FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS) $(TOP_DONT_USE) $(ECO_PATCHES)' $(STAMP) $@ \
	  $(filter-out FORCE,$^) $(ECO_TOP_RTL)

.PHONY: eco-synth
eco-synth: $(ECO_TOP)/1_synth.v

# ECO STAGE
# Edit, route and splice on the rebuilt release 1.1 routed top. Every stage is redone when
# the content of its inputs changes.
ECO_ENV = $(TOP_ENV) FLOW_BUILD=$(ECO_TOP) ECO_START=$(TOP_BUILD)/6_final.odb
ECO_TCL = $(ECO)/map.tcl $(ECO)/eco.mk $(FLOW_COMMON)/flow.tcl $(FLOW_TOOL_HOOKS) $(ROOT)/tools/tools.mk

$(ECO_TOP)/eco_edit.odb $(ECO_TOP)/eco_edit.def $(ECO_TOP)/reports/eco_nets.txt $(ECO_TOP)/reports/used_spares.tsv &: \
		$(ECO_STAMPS)/edit
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_edit.log $(PNR) $(ECO)/edit.tcl

$(ECO_STAMPS)/edit: $(TOP_BUILD)/6_final.odb $(ECO)/edit.tcl $(ECO_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/eco_route.def: $(ECO_STAMPS)/route
	$(ECO_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_route.log $(PNR) $(ECO)/route.tcl

$(ECO_STAMPS)/route: $(ECO_TOP)/eco_edit.def $(ECO_TOP)/reports/eco_nets.txt $(ECO)/route.tcl $(ECO_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

.PHONY: eco-edit eco-route
eco-edit: $(ECO_TOP)/eco_edit.def
eco-route: $(ECO_TOP)/eco_route.def

ECO_PYTHON ?= python3

$(ECO_TOP)/eco.def: $(ECO_TOP)/eco_edit.def $(ECO_TOP)/eco_route.def $(ECO_TOP)/reports/eco_nets.txt $(ECO)/splice.py
	$(ECO_PYTHON) $(ECO)/splice.py --edited $(ECO_TOP)/eco_edit.def --routed $(ECO_TOP)/eco_route.def \
	  --nets $(ECO_TOP)/reports/eco_nets.txt --out $@.tmp
	mv $@.tmp $@

ECO_FINAL := $(ECO_TOP)/eco.odb $(ECO_TOP)/eco.v $(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/eco_$(corner).spef)

$(ECO_FINAL) &: $(ECO_STAMPS)/final
	$(ECO_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_final.log $(PNR) $(ECO)/final.tcl

$(ECO_STAMPS)/final: $(ECO_TOP)/eco.def $(ECO)/final.tcl $(TOP_SDC) $(ECO_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS)' $(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/eco.gds: $(ECO_TOP)/eco.def $(FLOW_COMMON)/gds.py $(PART_BUILD)/6_final.gds
	$(TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_gds.log \
	  $(call flow_gds,$<,$@.tmp,$(SRAM_GDS) $(PART_BUILD)/6_final.gds)
	mv $@.tmp $@

$(ECO_TOP)/eco.png: $(ECO_TOP)/eco.def $(FLOW_COMMON)/image.tcl
	$(TOP_ENV) $(RUN) $(ECO_TOP)/logs/7_eco_image.log $(call flow_image,$<,$@)

.PHONY: eco-final eco
eco-final: $(ECO_FINAL) $(ECO_TOP)/eco.gds
eco: eco-final $(ECO_TOP)/eco.png $(ECO_TOP)/1_synth.v

# EQUIVALENCE
# The patched layout's netlist against the patched RTL, tied as the release 1.1 top is.
.PHONY: eco-equiv
eco-equiv: $(ECO_TOP)/eco.v $(ECO_TOP)/1_synth.v
	$(call flow_equiv,eco/wcu_top,$<,EQUIV_TIE_PINS=wcu_part.scan_in=4 $(ECO_SYNTH_ENV))

# PICTURES
# The whole top as the release 1.1 picture shows it, and a close-up of the patch.
$(ECO_TOP)/eco_patch.png: $(ECO_TOP)/eco.def $(ECO_TOP)/reports/eco_nets.txt $(ECO)/image.tcl
	$(TOP_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_NETS=$(ECO_TOP)/reports/eco_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(RUN) $(ECO_TOP)/logs/7_eco_patch_image.log $(VIEWER) -no_init -no_splash -threads $(THREADS) -gui -exit $(ECO)/image.tcl

.PHONY: eco-images
eco-images: $(ECO_TOP)/eco.png $(ECO_TOP)/eco_patch.png

# SCAN AND FLAT TIMING ON THE PATCHED NETLIST
# The used spare flops sit in chains now, and count with the chains' flops.
ECO_SCAN_BUILD := $(ECO_BUILD)/scan
eco_used_flops = $$(awk -F'\t' '$$1 ~ /^spare_.*_flop_[0-9]+$$/ { print $$1 }' $(ECO_TOP)/reports/used_spares.tsv)

.PHONY: eco-scan
eco-scan: $(ECO_TOP)/eco.v $(ECO_TOP)/reports/used_spares.tsv
	$(MAKE) --no-print-directory sim-scan-shift LEVEL=wcu_top SCAN_NETLIST=$(ECO_TOP)/eco.v \
	  SCAN_BUILD=$(ECO_SCAN_BUILD) SCAN_USED_SPARES="$(eco_used_flops)"
	$(MAKE) --no-print-directory sim-scan-timeset SCAN_TIMESET_NETLIST=$(ECO_TOP)/eco.v SCAN_BUILD=$(ECO_SCAN_BUILD)

ECO_FLAT_RUNS := $(foreach corner,$(CHECKS_CORNERS),\
	$(call check_run,$(ECO_BUILD)/checks/flat_shift_$(corner).log,\
	$(call flat_env,shift,$(corner)) FLAT_TOP_NETLIST=$(ECO_TOP)/eco.v FLAT_TOP_SPEF=$(ECO_TOP)/eco_$(corner).spef \
	FLAT_REPORTS=$(ECO_BUILD)/checks/flat $(PNR) $(CHECKS)/flat_timing.tcl) || failed=1;)

.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_FINAL) $(PART_FINAL) $(SRAM_LIB) $(SRAM_LEF)
	@failed=0; $(ECO_FLAT_RUNS) exit $$failed

# NETS AND MASKS
$(ECO_TOP)/reports/eco_nets.rpt: $(TOP_BUILD)/6_final.def $(ECO_TOP)/eco.def $(ECO_TOP)/reports/eco_nets.txt $(ECO)/nets.py
	$(ECO_PYTHON) $(ECO)/nets.py --before $(TOP_BUILD)/6_final.def --after $(ECO_TOP)/eco.def \
	  --nets $(ECO_TOP)/reports/eco_nets.txt > $@.tmp
	mv $@.tmp $@

eco: $(ECO_TOP)/reports/eco_nets.rpt

# HAND-OFF VIEWS OF THE PATCHED TOP
# The top's abstract sessions run on a folder that holds the patched database and SPEF
# under the final stage's names. The partition's views are release 1.1's.
ECO_VIEWS       := $(ECO_TOP)/views
ECO_VIEW_FILES  := $(ECO_VIEWS)/abstract
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_VIEW_ENV     = $(TOP_ENV) FLOW_BUILD=$(ECO_VIEWS)

$(ECO_VIEWS)/6_final.odb: $(ECO_TOP)/eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/6_final_%.spef: $(ECO_TOP)/eco_%.spef
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEW_INPUTS := $(ECO_VIEWS)/6_final.odb $(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/6_final_$(corner).spef) \
	$(TOP_FLOW)/abstract.tcl $(TOP_PART_VIEW_FILES) $(SRAM_LIB)

$(ECO_VIEW_FILES)/wcu_top_$(KIT_CORNER_slow).lib $(ECO_VIEW_FILES)/wcu_top.lef.raw $(ECO_VIEW_FILES)/wcu_top_pg.v &: \
		$(ECO_VIEW_INPUTS)
	$(ECO_VIEW_ENV) SDC_PORT_DRIVERS=0 ABSTRACT_CORNER=slow $(RUN) $(ECO_TOP)/logs/8_abstract_slow.log $(PNR) $(TOP_FLOW)/abstract.tcl

$(foreach corner,typ fast,$(eval $(ECO_VIEW_FILES)/wcu_top_$(KIT_CORNER_$(corner)).lib: $(ECO_VIEW_INPUTS) ; \
	$(ECO_VIEW_ENV) SDC_PORT_DRIVERS=0 ABSTRACT_CORNER=$(corner) $(RUN) $(ECO_TOP)/logs/8_abstract_$(corner).log \
	$(PNR) $(TOP_FLOW)/abstract.tcl))

$(foreach mode,$(TOP_MODES),$(eval $(ECO_VIEW_FILES)/wcu_top_$(mode).sdc.raw: $(ECO_VIEW_INPUTS) ; \
	$(ECO_VIEW_ENV) ABSTRACT_MODE=$(mode) $(RUN) $(ECO_TOP)/logs/8_abstract_$(mode).log $(PNR) $(TOP_FLOW)/abstract.tcl))

$(ECO_VIEW_FILES)/wcu_top_%.sdc: $(ECO_VIEW_FILES)/wcu_top_%.sdc.raw
	sed -E 's/ -library [^ ]+//' $< > $@.tmp
	@! grep -q -e '-library' $@.tmp || { echo "eco: a library name is left in $@" >&2; exit 1; }
	mv $@.tmp $@

$(ECO_VIEW_FILES)/wcu_top.lef: $(ECO_VIEW_FILES)/wcu_top.lef.raw $(FLOW_COMMON)/lef_antennas.awk
	awk -f $(FLOW_COMMON)/lef_antennas.awk $< > $@.tmp
	mv $@.tmp $@

# $(call eco_handoff_file,NAME,SOURCE)
define eco_handoff_file
ECO_HANDOFF_FILES += $(ECO_HANDOFF_DIR)/$(1)
$(ECO_HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call eco_handoff_file,wcu_top.gds,$(ECO_TOP)/eco.gds))
$(eval $(call eco_handoff_file,wcu_top.lef,$(ECO_VIEW_FILES)/wcu_top.lef))
$(eval $(call eco_handoff_file,wcu_top.v,$(ECO_TOP)/eco.v))
$(eval $(call eco_handoff_file,wcu_top_pg.v,$(ECO_VIEW_FILES)/wcu_top_pg.v))
$(foreach mode,$(TOP_MODES),$(eval $(call eco_handoff_file,wcu_top_$(mode).sdc,$(ECO_VIEW_FILES)/wcu_top_$(mode).sdc)))
$(foreach corner,$(TOP_CORNERS),\
  $(eval $(call eco_handoff_file,wcu_top_$(KIT_CORNER_$(corner)).lib,$(ECO_VIEW_FILES)/wcu_top_$(KIT_CORNER_$(corner)).lib))\
  $(eval $(call eco_handoff_file,wcu_top_$(KIT_CORNER_$(corner)).spef,$(ECO_TOP)/eco_$(corner).spef)))
$(foreach file,$(filter $(HANDOFF_DIR)/wcu_part%,$(HANDOFF_FILES)),\
  $(eval $(call eco_handoff_file,$(notdir $(file)),$(file))))

$(ECO_HANDOFF_DIR)/MANIFEST: $(ECO_HANDOFF_FILES) $(ROOT)/scripts/handoff_manifest.py FORCE
	$(or $(PYTHON_EXE),/usr/bin/python3) $(ROOT)/scripts/handoff_manifest.py --root $(ROOT) --out $@ $(ECO_HANDOFF_FILES)

.PHONY: eco-handoff eco-check-handoff
eco-handoff: $(ECO_HANDOFF_DIR)/MANIFEST
eco: eco-handoff

# Read back as chip integration reads the release 1.1 hand-off.
eco-check-handoff: $(SRAM_LEF) $(SRAM_LIB)
	@failed=0; $(call handoff_runs,$(abspath $(ECO_HANDOFF_DIR)),$(ECO_BUILD)/checks/handoff) exit $$failed

# CLOCK TREE AND HOLD CELLS OF THE PATCHED TOP
ECO_CLOCK_RUNS := $(foreach corner,$(CHECKS_CLOCK_CORNERS),\
	$(call check_run,$(ECO_BUILD)/checks/clock_$(corner).log,\
	$(call flat_env,func,$(corner)) FLAT_TOP_NETLIST=$(ECO_TOP)/eco.v FLAT_TOP_SPEF=$(ECO_TOP)/eco_$(corner).spef \
	FLAT_REPORTS=$(ECO_BUILD)/checks/flat $(PNR) $(CHECKS)/clock_tree.tcl) || failed=1;)
ECO_HOLD_RUNS := $(call check_run,$(ECO_BUILD)/checks/hold_buffers.log,\
	$(call hold_env,$(CHECKS_PART)/6_final.odb $(ECO_TOP)/eco.odb) $(PNR) $(CHECKS)/hold_buffers.tcl) || failed=1;

.PHONY: eco-targets
eco-targets: $(ECO_FINAL) $(PART_FINAL) $(SRAM_LIB) $(SRAM_LEF)
	@failed=0; $(ECO_CLOCK_RUNS) $(ECO_HOLD_RUNS) exit $$failed
