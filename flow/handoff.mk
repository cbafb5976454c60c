# HAND-OFF
HANDOFF_DIR ?= $(BUILD)/handoff
TOP_VIEWS   := $(TOP_BUILD)/abstract
TOP_VIEW_ENV = $(TOP_ENV) SDC_PORT_DRIVERS=0

# 7 ABSTRACT VIEWS OF THE TOP
# One session for each corner's timing view and one for each mode's constraints. The slow
# session also writes the LEF and the netlist with supply pins.
$(TOP_VIEWS)/wcu_top_$(KIT_CORNER_slow).lib $(TOP_VIEWS)/wcu_top.lef.raw $(TOP_VIEWS)/wcu_top_pg.v &: $(TOP_STAMPS)/abstract
	$(TOP_VIEW_ENV) ABSTRACT_CORNER=slow $(RUN) $(TOP_LOGS)/7_abstract_slow.log $(PNR) $(TOP_FLOW)/abstract.tcl

$(TOP_VIEWS)/wcu_top_$(KIT_CORNER_typ).lib: $(TOP_STAMPS)/abstract
	$(TOP_VIEW_ENV) ABSTRACT_CORNER=typ $(RUN) $(TOP_LOGS)/7_abstract_typ.log $(PNR) $(TOP_FLOW)/abstract.tcl

$(TOP_VIEWS)/wcu_top_$(KIT_CORNER_fast).lib: $(TOP_STAMPS)/abstract
	$(TOP_VIEW_ENV) ABSTRACT_CORNER=fast $(RUN) $(TOP_LOGS)/7_abstract_fast.log $(PNR) $(TOP_FLOW)/abstract.tcl

# The constraints keep their port drivers. The writer names the slow library in each
# set_driving_cell, and the name is taken out so that every corner finds the buffer in its
# own library, as with the source constraints.
TOP_VIEW_SDC := $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/wcu_top_$(mode).sdc)

$(TOP_VIEW_SDC:=.raw): $(TOP_VIEWS)/wcu_top_%.sdc.raw: $(TOP_STAMPS)/abstract
	$(TOP_ENV) ABSTRACT_MODE=$* $(RUN) $(TOP_LOGS)/7_abstract_$*.log $(PNR) $(TOP_FLOW)/abstract.tcl

# 7 CONSTRAINTS OF THE PARTITION
# One session for each mode, with its port drivers, as for the top. The partition's
# constraints take their mode from SIGNOFF_MODE, which the session sets.
PART_VIEWS    := $(PART_BUILD)/abstract
PART_MODES    := func shift
PART_VIEW_SDC := $(foreach mode,$(PART_MODES),$(PART_VIEWS)/wcu_part_$(mode).sdc)

$(PART_VIEW_SDC:=.raw): $(PART_VIEWS)/wcu_part_%.sdc.raw: $(PART_STAMPS)/abstract
	$(PART_ENV) ABSTRACT_MODE=$* $(RUN) $(PART_LOGS)/7_abstract_$*.log $(PNR) $(PART_FLOW)/abstract.tcl

# Both levels lose the library name in the same way.
$(TOP_VIEW_SDC) $(PART_VIEW_SDC): %: %.raw
	sed -E 's/ -library [^ ]+//' $< > $@.tmp
	@! grep -q -e '-library' $@.tmp || { echo "handoff: a library name is left in $@" >&2; exit 1; }
	mv $@.tmp $@

$(TOP_VIEWS)/wcu_top.lef: $(TOP_VIEWS)/wcu_top.lef.raw $(FLOW_COMMON)/lef_antennas.awk
	awk -f $(FLOW_COMMON)/lef_antennas.awk $< > $@.tmp
	mv $@.tmp $@

$(TOP_STAMPS)/abstract: $(TOP_FINAL) $(TOP_FLOW)/abstract.tcl $(TOP_PART_VIEW_FILES) $(SRAM_LIB) $(TOP_TCL) FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS) $(TOP_VIEW_ENV)' $(STAMP) $@ $(filter-out FORCE,$^)

# HAND-OFF FOLDER
# $(call handoff_file,NAME,SOURCE)
define handoff_file
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call handoff_file,wcu_top.gds,$(TOP_BUILD)/6_final.gds))
$(eval $(call handoff_file,wcu_top.lef,$(TOP_VIEWS)/wcu_top.lef))
$(eval $(call handoff_file,wcu_top.v,$(TOP_BUILD)/6_final.v))
$(eval $(call handoff_file,wcu_top_pg.v,$(TOP_VIEWS)/wcu_top_pg.v))
$(foreach sdc,$(TOP_VIEW_SDC),$(eval $(call handoff_file,$(notdir $(sdc)),$(sdc))))
$(foreach corner,$(TOP_CORNERS),\
  $(eval $(call handoff_file,wcu_top_$(KIT_CORNER_$(corner)).lib,$(TOP_VIEWS)/wcu_top_$(KIT_CORNER_$(corner)).lib))\
  $(eval $(call handoff_file,wcu_top_$(KIT_CORNER_$(corner)).spef,$(TOP_BUILD)/6_final_$(corner).spef)))

# The partition's views, for flat timing and for reading the top with its cell
$(eval $(call handoff_file,wcu_part.gds,$(PART_BUILD)/6_final.gds))
$(eval $(call handoff_file,wcu_part.lef,$(TOP_PART_LEF)))
$(eval $(call handoff_file,wcu_part.v,$(PART_BUILD)/6_final.v))
$(foreach sdc,$(PART_VIEW_SDC),$(eval $(call handoff_file,$(notdir $(sdc)),$(sdc))))
$(foreach corner,$(TOP_CORNERS),\
  $(eval $(call handoff_file,wcu_part_$(KIT_CORNER_$(corner)).lib,$(TOP_PART_LIB_$(corner))))\
  $(eval $(call handoff_file,wcu_part_$(KIT_CORNER_$(corner)).spef,$(PART_BUILD)/6_final_$(corner).spef)))

# The manifest is written on every run, so that it names the sources' current commit.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(ROOT)/scripts/handoff_manifest.py FORCE
	$(or $(PYTHON_EXE),/usr/bin/python3) $(ROOT)/scripts/handoff_manifest.py --root $(ROOT) --out $@ $(HANDOFF_FILES)

# TARGETS
.PHONY: top-abstract part-constraints handoff
top-abstract: $(TOP_VIEWS)/wcu_top.lef $(TOP_VIEWS)/wcu_top_pg.v \
	$(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/wcu_top_$(KIT_CORNER_$(corner)).lib) $(TOP_VIEW_SDC)
part-constraints: $(PART_VIEW_SDC)
handoff: $(HANDOFF_DIR)/MANIFEST

FLOW_TARGETS += handoff
