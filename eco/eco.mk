# RELEASE 2.2 ECO
# The change stands as patches to the release 2.1 sources. They are applied to a copy in the
# build folder, and every ECO target reads that copy.
ECO         := $(ROOT)/eco
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO)/*.patch))
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PYTHON  ?= python3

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
# The patched RTL of each level is synthesized with that level's own settings. These
# netlists are the references for equivalence and show the gates that the patch needs.
# They are never placed.
ECO_PART     := $(ECO_BUILD)/wcu_part
ECO_PART_RTL  = $(ECO_SRC)/rtl/wcu_clock_gate.v $(sort $(wildcard $(ECO_SRC)/rtl/wcu_part*.v))
ECO_PART_SYNTH_ENV = $(PART_SYNTH_ENV) SYNTH_RTL="$(ECO_PART_RTL)"

$(ECO_PART)/1_synth.v: $(ECO_STAMPS)/part_synth
	@mkdir -p $(ECO_PART)/logs
	$(ECO_PART_SYNTH_ENV) SYNTH_REPORTS=$(ECO_PART)/reports SYNTH_OUTPUT=$@.tmp \
	$(RUN) $(ECO_PART)/logs/1_synth.log $(SYNTH)
	mv $@.tmp $@

$(ECO_STAMPS)/part_synth: $(ECO_SRC)/.done $(PART_SDC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(ECO)/eco.mk FORCE
	@STAMP_SETTINGS='$(PART_SETTINGS) $(ECO_PATCHES)' $(STAMP) $@ $(filter-out FORCE,$^) $(ECO_PART_RTL)

ECO_TOP      := $(ECO_BUILD)/wcu_top
ECO_TOP_RTL   = $(ECO_SRC)/rtl/wcu_clock_gate.v $(ECO_SRC)/rtl/wcu_timeset_ram.v \
	$(sort $(wildcard $(ECO_SRC)/rtl/wcu_top*.v))
ECO_TOP_SYNTH_ENV = FUNC_PERIOD=$(LAYOUT_PERIOD) SYNTH_TOP=wcu_top SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) SYNTH_CELL_LIB=$(KIT_LIB_slow) SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TOP_PART_LIB_slow)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)"

$(ECO_TOP)/1_synth.v: $(ECO_STAMPS)/top_synth
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_TOP_SYNTH_ENV) SYNTH_REPORTS=$(ECO_TOP)/reports SYNTH_OUTPUT=$@.tmp \
	$(RUN) $(ECO_TOP)/logs/1_synth.log $(SYNTH)
	mv $@.tmp $@

$(ECO_STAMPS)/top_synth: $(ECO_SRC)/.done $(TOP_SDC) $(SRAM_LIB) $(SRAM_LEF) $(TOP_PART_VIEW_FILES) \
		$(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(ECO)/eco.mk FORCE
	@STAMP_SETTINGS='$(TOP_SETTINGS) $(TOP_DONT_USE) $(ECO_PATCHES)' $(STAMP) $@ \
	  $(filter-out FORCE,$^) $(ECO_TOP_RTL)

.PHONY: eco-synth
eco-synth: $(ECO_PART)/1_synth.v $(ECO_TOP)/1_synth.v

include $(ECO)/part.mk
include $(ECO)/top.mk
include $(ECO)/checks.mk

# RELEASE 2.2
# Both ECO levels from the rebuilt release 2.1 databases, and their hand-off views.
.PHONY: eco
eco: eco-src eco-synth eco-part eco-top eco-handoff
