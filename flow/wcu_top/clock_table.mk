# CLOCK PLAN TABLE
# The hand-off's clock plan, measured on a routed top and partition. The variables name
# the builds it reads, so that the table can be taken from another copy of them.
CLOCK_TABLE_TOP     ?= $(BUILD)/wcu_top
CLOCK_TABLE_PART    ?= $(BUILD)/wcu_part
CLOCK_TABLE_BUILD   ?= $(BUILD)/clock_table
CLOCK_TABLE_FILE    ?= $(ROOT)/doc/tables/clock_plan.rst
CLOCK_TABLE_CORNERS  = slow typ fast
CLOCK_TABLE_SCRIPT   = $(ROOT)/flow/wcu_top/clock_table.tcl

# The partition alone, from its routed database, with its own constraints
clock_table_part = env CLOCK_STEP=part CLOCK_OUTPUT=$(CLOCK_TABLE_BUILD) CLOCK_CORNER=$(KIT_CORNER_$(1)) \
	CLOCK_PART_DB=$(CLOCK_TABLE_PART)/6_final.odb CLOCK_PART_SPEF=$(CLOCK_TABLE_PART)/6_final_$(1).spef \
	CLOCK_PART_SDC=$(PART_SDC) CLOCK_PART_LIBS="$(KIT_LIB_$(1))" CLOCK_TIE_CELL=$(KIT_TIE_CELL) \
	$(PNR) $(CLOCK_TABLE_SCRIPT)

# The whole design, loaded as the flat timing check loads it
clock_table_flat = $(call flat_env,func,$(1)) CLOCK_STEP=flat CLOCK_OUTPUT=$(CLOCK_TABLE_BUILD) \
	FLAT_TOP_NETLIST=$(CLOCK_TABLE_TOP)/6_final.v FLAT_PART_NETLIST=$(CLOCK_TABLE_PART)/6_final.v \
	FLAT_TOP_SPEF=$(CLOCK_TABLE_TOP)/6_final_$(1).spef FLAT_PART_SPEF=$(CLOCK_TABLE_PART)/6_final_$(1).spef \
	FLAT_REPORTS=$(CLOCK_TABLE_BUILD)/reports \
	$(PNR) $(CLOCK_TABLE_SCRIPT)

clock_table_document = env CLOCK_STEP=document CLOCK_OUTPUT=$(CLOCK_TABLE_BUILD) \
	CLOCK_CORNERS="$(foreach corner,$(CLOCK_TABLE_CORNERS),$(KIT_CORNER_$(corner)))" CLOCK_TABLE=$(CLOCK_TABLE_FILE) \
	$(PNR) $(CLOCK_TABLE_SCRIPT)

CLOCK_TABLE_RUNS = $(foreach corner,$(CLOCK_TABLE_CORNERS),\
	$(call check_run,$(CLOCK_TABLE_BUILD)/part_$(corner).log,$(call clock_table_part,$(corner))) && \
	$(call check_run,$(CLOCK_TABLE_BUILD)/flat_$(corner).log,$(call clock_table_flat,$(corner))) &&) \
	$(call check_run,$(CLOCK_TABLE_BUILD)/document.log,$(clock_table_document))

# Each session's data goes first, so that a failed session leaves no old figure for the
# document.
.PHONY: clock-table
clock-table: $(SRAM_VIEWS) $(SRAM_LEF)
	@rm -f $(CLOCK_TABLE_BUILD)/*.tcl
	@$(CLOCK_TABLE_RUNS)
