# PARTITION BUDGETS
# Flat timing of both levels, one session for each mode, grade and corner, splits the slack of
# every partition port at its budget. The table reads the routed layouts as they lie and
# starts no build.
BUDGET_TOP     ?= $(BUILD)/wcu_top
BUDGET_PART    ?= $(BUILD)/wcu_part
BUDGET_BUILD   ?= $(BUILD)/budgets
BUDGET_TABLE   ?= $(ROOT)/doc/tables/partition_budgets.rst
BUDGET_LAYOUT  ?= the routed layouts in $(BUDGET_TOP:$(ROOT)/%=%) and $(BUDGET_PART:$(ROOT)/%=%)
BUDGET_TIMEOUT ?= 1800
BUDGET_CORNERS := slow fast

# GRADES
# The func budgets are measured at each grade's period. Shift runs at 40 ns at both grades,
# so its sessions run once, at the 110 MHz setting, and stand for both.
BUDGET_SETTINGS   := 110MHz:func 125MHz:func both:shift
BUDGET_PERIOD_110MHz := $(GRADE_PERIOD_110)
BUDGET_PERIOD_125MHz := $(GRADE_PERIOD_125)
BUDGET_PERIOD_both   := $(GRADE_PERIOD_110)
BUDGET_LABEL_110MHz  := 110 MHz
BUDGET_LABEL_125MHz  := 125 MHz
BUDGET_LABEL_both    := both grades
budget_grade = $(word 1,$(subst :, ,$(1)))
budget_mode  = $(word 2,$(subst :, ,$(1)))

# $(call budget_env,MODE,CORNER,PARTITION,FOLDER,GRADE): the SRAM's view of each corner, as
# in flat timing.
budget_env = env FLAT_MODE=$(1) FLAT_CORNER=$(KIT_CORNER_$(2)) FLAT_GRADE=$(5) FUNC_PERIOD=$(BUDGET_PERIOD_$(5)) \
	FLAT_TOP=wcu_top FLAT_PART_MODULE=wcu_part FLAT_PARTITIONS=4 FLAT_PART_CLOCK=clk \
	FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)" \
	FLAT_LIBS="$(KIT_LIB_$(2)) $(SRAM_VIEW_$(2))" FLAT_VIEW_SDC=$(ROOT)/constraints/wcu_top_sram_views.sdc \
	FLAT_TOP_NETLIST=$(BUDGET_TOP)/6_final.v FLAT_PART_NETLIST=$(3)/6_final.v \
	FLAT_TOP_SPEF=$(BUDGET_TOP)/6_final_$(2).spef FLAT_PART_SPEF=$(3)/6_final_$(2).spef \
	FLAT_SDC=$(ROOT)/constraints/wcu_top.sdc FLAT_TIE_CELL=$(KIT_TIE_CELL) FLAT_SRAM_CELL=$(SRAM) \
	FLAT_REPORTS=$(4)/flat_$(5) BUDGET_PART_SDC=$(PART_SDC) BUDGET_DIODE_CELL=$(KIT_DIODE) \
	BUDGET_OUT=$(4)/$(5)_$(1)_$(2).tsv

# $(call budget_session,MODE,CORNER,PARTITION,FOLDER,GRADE): one session. A session that
# stops without a FAIL line of its own gets one.
budget_session = { log=$(4)/logs/$(5)_$(1)_$(2).log; mkdir -p $(4)/logs; rm -f $(4)/$(5)_$(1)_$(2).tsv; \
	$(RUN) $$log timeout $(BUDGET_TIMEOUT) $(call budget_env,$(1),$(2),$(3),$(4),$(5)) $(PNR) $(PART_FLOW)/budgets.tcl \
	  > /dev/null 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $$log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $$log; then \
	  tail -n 20 $$log; echo "FAIL budgets $(5) $(1) $(KIT_CORNER_$(2)): the session stopped with status $$status, see $$log"; fi; \
	test $$status -eq 0; }

BUDGET_RUNS = $(foreach setting,$(BUDGET_SETTINGS),$(foreach corner,$(BUDGET_CORNERS),\
	$(call budget_session,$(call budget_mode,$(setting)),$(corner),$(BUDGET_PART),$(BUDGET_BUILD),$(call budget_grade,$(setting))) \
	|| failed=1;))
BUDGET_TABLE_ARGS = --layout "$(BUDGET_LAYOUT)" --out $(BUDGET_TABLE) \
	$(foreach setting,$(BUDGET_SETTINGS),$(foreach corner,$(BUDGET_CORNERS),\
	  --session "$(BUDGET_LABEL_$(call budget_grade,$(setting)))" $(call budget_mode,$(setting)) $(KIT_CORNER_$(corner)) \
	  $(BUDGET_BUILD)/$(call budget_grade,$(setting))_$(call budget_mode,$(setting))_$(corner).tsv)) \
	$(foreach file,$(BUDGET_TOP)/6_final.v $(BUDGET_PART)/6_final.v,--input $(file))

.PHONY: partition-budgets
partition-budgets: $(SRAM_LEF) $(SRAM_VIEWS)
	@failed=0; $(BUDGET_RUNS) test $$failed -eq 0
	@$(or $(PYTHON_EXE),/usr/bin/python3) $(PART_FLOW)/budgets.py $(BUDGET_TABLE_ARGS) > $(BUDGET_BUILD)/table.log; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(BUDGET_BUILD)/table.log; exit $$status

# BAD INPUT
# The partition's SPEF cut to its first 400 nets must stop the session at the annotation check.
BUDGET_CASE = $(BUDGET_BUILD)/case

.PHONY: partition-budgets-case
partition-budgets-case: $(SRAM_LEF) $(SRAM_VIEWS)
	@mkdir -p $(BUDGET_CASE)/wcu_part
	@ln -sf $(abspath $(BUDGET_PART))/6_final.v $(BUDGET_CASE)/wcu_part/6_final.v
	@awk '/^\*D_NET/ { nets++ } nets <= 400' $(BUDGET_PART)/6_final_fast.spef > $(BUDGET_CASE)/wcu_part/6_final_fast.spef
	@if $(call budget_session,func,fast,$(BUDGET_CASE)/wcu_part,$(BUDGET_CASE),125MHz); then \
	  echo "case cut_spef: the session passed on a cut SPEF"; exit 1; \
	elif grep -q '^FAIL budgets 125MHz func $(KIT_CORNER_fast) setup: parasitics' $(BUDGET_CASE)/logs/125MHz_func_fast.log; then \
	  echo "case cut_spef: fails as it must"; \
	else echo "case cut_spef: no FAIL on the parasitics, see $(BUDGET_CASE)/logs/125MHz_func_fast.log"; exit 1; fi
