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

# GRADES
# Each grade's constraints are written from the one layout at its own functional period.
# The 110 MHz files keep the names that chip integration already reads, and the 125 MHz
# files carry the suffix of their sign-off runs.
GRADES           := 110 125
GRADE_PERIOD_110 := 9.090
GRADE_PERIOD_125 := 8.000
GRADE_SUFFIX_110 :=
GRADE_SUFFIX_125 := _125

# $(call grade_sdc,LEVEL,LEVEL_PREFIX,MODE): both grades' constraints of one mode. The
# session always writes LEVEL_MODE.sdc.raw, so the 125 MHz one is written first and moved
# aside, in one recipe, to avoid two sessions on one file. The level's settings pass the
# layout's period, which the grade's FUNC_PERIOD after them overrides.
define grade_sdc
$($(2)_VIEWS)/$(1)_$(3).sdc.raw $($(2)_VIEWS)/$(1)_$(3)_125.sdc.raw &: $($(2)_STAMPS)/abstract
	$$($(2)_ENV) FUNC_PERIOD=$(GRADE_PERIOD_125) ABSTRACT_MODE=$(3) $$(RUN) $$($(2)_LOGS)/7_abstract_$(3)_125.log \
	  $$(PNR) $$($(2)_FLOW)/abstract.tcl
	mv $($(2)_VIEWS)/$(1)_$(3).sdc.raw $($(2)_VIEWS)/$(1)_$(3)_125.sdc.raw
	$$($(2)_ENV) FUNC_PERIOD=$(GRADE_PERIOD_110) ABSTRACT_MODE=$(3) $$(RUN) $$($(2)_LOGS)/7_abstract_$(3).log \
	  $$(PNR) $$($(2)_FLOW)/abstract.tcl
endef

# The constraints keep their port drivers. The writer names the slow library in each
# set_driving_cell, and the name is taken out so that every corner finds the buffer in its
# own library, as with the source constraints.
TOP_VIEW_SDC := $(foreach grade,$(GRADES),$(foreach mode,$(TOP_MODES),\
	$(TOP_VIEWS)/wcu_top_$(mode)$(GRADE_SUFFIX_$(grade)).sdc))
$(foreach mode,$(TOP_MODES),$(eval $(call grade_sdc,wcu_top,TOP,$(mode))))

# 7 CONSTRAINTS OF THE PARTITION
# One session for each mode and grade, with its port drivers, as for the top. The
# partition's constraints take their mode from SIGNOFF_MODE, which the session sets, and
# hold its budgets at each grade.
PART_VIEWS    := $(PART_BUILD)/abstract
PART_MODES    := func shift
PART_VIEW_SDC := $(foreach grade,$(GRADES),$(foreach mode,$(PART_MODES),\
	$(PART_VIEWS)/wcu_part_$(mode)$(GRADE_SUFFIX_$(grade)).sdc))
$(foreach mode,$(PART_MODES),$(eval $(call grade_sdc,wcu_part,PART,$(mode))))

# Both levels lose the library name in the same way. The hand-off is timed with the SRAM's
# characterized views, so the doubled SRAM derate, which stands for the kit's typical-only
# view in the flow, is left out, and the SRAM takes the design's derates.
$(TOP_VIEW_SDC) $(PART_VIEW_SDC): %: %.raw
	sed -E -e 's/ -library [^ ]+//' -e '/^set_timing_derate .*\[get_lib_cells \{$(SRAM)_TT_1p8V_25C_lib\//d' $< > $@.tmp
	@! grep -q -e '-library' $@.tmp || { echo "handoff: a library name is left in $@" >&2; exit 1; }
	@! grep -q -e '$(SRAM)_TT_1p8V_25C_lib/' $@.tmp || { echo "handoff: the kit's SRAM view is named in $@" >&2; exit 1; }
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

# The SRAM's characterized views, with which the hand-off is timed
$(foreach corner,$(TOP_CORNERS),\
  $(eval $(call handoff_file,$(SRAM)_$(KIT_CORNER_$(corner)).lib,$(SRAM_VIEW_$(corner)))))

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
