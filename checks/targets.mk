# CHECKS ACROSS BOTH LEVELS
CHECKS         := $(ROOT)/checks
CHECKS_BUILD   := $(BUILD)/checks
CHECKS_CASES   := $(ROOT)/tests/cases
CHECKS_PYTHON  ?= $(or $(PYTHON_EXE),/usr/bin/python3)
CHECKS_TIMEOUT ?= 1800
CHECKS_PART    := $(BUILD)/wcu_part
CHECKS_TOP     := $(BUILD)/wcu_top

# $(call check_run,LOG,COMMAND): runs one check and keeps its log. The tool's own messages
# stay in the log, and its end is shown when the check stopped without a FAIL line. A
# time-out or crash is a failure like any other.
check_run = { mkdir -p $(dir $(1)); timeout $(CHECKS_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	grep -Ev '^(\[|read |generated-by|wrote )' $(1); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1); then \
	  tail -n 20 $(1); echo "FAIL $(notdir $(basename $(1))): the check stopped with status $$status, see $(1)"; fi; \
	test $$status -eq 0; }

# $(call check_case,NAME,COMMAND,TARGET): a bad input, on which the check must fail at TARGET.
check_case = { log=$(CHECKS_BUILD)/cases/$(1).log; mkdir -p $(CHECKS_BUILD)/cases; \
	timeout $(CHECKS_TIMEOUT) $(2) > $$log 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3)' $$log; then echo "case $(1): fails as it must"; \
	else echo "case $(1): no FAIL $(3) (status $$status), see $$log"; false; fi; }

# FLAT TIMING
# One session for each mode and corner, as sign-off times them, and the scan mode, which
# times the change of scan_en. The partition's netlist and SPEF are read once for each of
# its instances. The hand-off is read back in the sign-off modes at slow and fast.
CHECKS_MODES        := func shift
CHECKS_CORNERS      := slow fast
CHECKS_FLAT_MODES   := func shift scan
CHECKS_FLAT_CORNERS := slow typ fast
flat_env = env FLAT_MODE=$(1) FLAT_CORNER=$(KIT_CORNER_$(2)) \
	FLAT_TOP=wcu_top FLAT_PART_MODULE=wcu_part FLAT_PARTITIONS=4 FLAT_PART_CLOCK=clk \
	FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)" FLAT_LIBS="$(KIT_LIB_$(2)) $(SRAM_VIEW_$(2))" \
	FLAT_TOP_NETLIST=$(CHECKS_TOP)/6_final.v FLAT_PART_NETLIST=$(CHECKS_PART)/6_final.v \
	FLAT_TOP_SPEF=$(CHECKS_TOP)/6_final_$(2).spef FLAT_PART_SPEF=$(CHECKS_PART)/6_final_$(2).spef \
	FLAT_SDC=$(ROOT)/constraints/wcu_top.sdc FLAT_TIE_CELL=$(KIT_TIE_CELL) FLAT_SRAM_CELL=$(SRAM) \
	FLAT_VIEW_SDC=$(ROOT)/constraints/wcu_top_sram_views.sdc FLAT_PENDING=$(ROOT)/tb/pending \
	FLAT_REPORTS=$(CHECKS_BUILD)/flat

# GRADES
# One layout serves both grades. A grade's sessions pass its functional period to the SDC
# in FUNC_PERIOD and name the grade in every result line.
CHECKS_GRADES := $(GRADES)
CHECKS_LAYOUT_GRADES := one layout serves both grades, 110 MHz at $(GRADE_PERIOD_110) ns and 125 MHz at $(GRADE_PERIOD_125) ns
grade_env = FLAT_GRADE=$(1)MHz FUNC_PERIOD=$(GRADE_PERIOD_$(1))

CHECKS_FLAT_INPUTS := $(PART_FINAL) $(TOP_FINAL) $(SRAM_VIEWS) $(SRAM_LEF)
CHECKS_FLAT_RUNS := $(foreach grade,$(CHECKS_GRADES),$(foreach mode,$(CHECKS_FLAT_MODES),$(foreach corner,$(CHECKS_FLAT_CORNERS),\
	$(call check_run,$(CHECKS_BUILD)/flat_$(grade)_$(mode)_$(corner).log,\
	$(call flat_env,$(mode),$(corner)) $(call grade_env,$(grade)) FLAT_REPORTS=$(CHECKS_BUILD)/flat_$(grade) \
	$(PNR) $(CHECKS)/flat_timing.tcl) || failed=1;)))

# CLOCK TREE
# The clock limits hold at every corner, typical included, as do the partitions' lead over
# the top registers that launch into them and the top's side of their input hold budget.
# The clock arrivals do not depend on the period, so the tree is checked once, at the
# period it was built for.
CHECKS_CLOCK_CORNERS := slow typ fast
CHECKS_CLOCK_RUNS := $(foreach corner,$(CHECKS_CLOCK_CORNERS),\
	$(call check_run,$(CHECKS_BUILD)/clock_$(corner).log,\
	$(call flat_env,func,$(corner)) FUNC_PERIOD=$(LAYOUT_PERIOD) LAYOUT_GRADES="$(CHECKS_LAYOUT_GRADES)" \
	$(PNR) $(CHECKS)/clock_tree.tcl) || failed=1;)

# HOLD BUFFERS
# The repair names its buffers hold<n>, and may also turn existing buffers into delay cells.
hold_env = env HOLD_DBS="$(1)" HOLD_NAMES="hold*" HOLD_DECAPS="$(KIT_DECAP)" HOLD_SPARES="spare_*" \
	LAYOUT_GRADES="$(CHECKS_LAYOUT_GRADES)" \
	HOLD_CELLS="sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*"
CHECKS_HOLD_INPUTS := $(CHECKS_PART)/6_final.odb $(CHECKS_TOP)/6_final.odb
CHECKS_HOLD_RUNS := $(call check_run,$(CHECKS_BUILD)/hold_buffers.log,\
	$(call hold_env,$(CHECKS_HOLD_INPUTS)) $(PNR) $(CHECKS)/hold_buffers.tcl) || failed=1;

# SPARE CELLS AND DECAPS
# Spares by island and kind from each routed database, with the farthest register from an
# island, the reach of each island's strong spare buffer, and the decap area. A metal fix
# names the spares that it uses in SPARES_USED (the check then fails on any other that is
# connected); the base layers use none.
spares_env = env SPARES_LEVEL=$(1) SPARES_DB=$(2) SPARES_FLOW=$(ROOT)/flow SPARES_DECAPS="$(KIT_DECAP)" \
	SPARES_TIE=$(KIT_TIE_CELL) SPARES_DIODE=$(KIT_DIODE)
CHECKS_SPARES_INPUTS := $(CHECKS_PART)/6_final.odb $(CHECKS_TOP)/6_final.odb
CHECKS_SPARES_RUNS := $(foreach level,wcu_part wcu_top,$(call check_run,$(CHECKS_BUILD)/spares_$(level).log,\
	$(call spares_env,$(level),$(BUILD)/$(level)/6_final.odb) $(PNR) $(CHECKS)/spares.tcl) || failed=1;)

# IR-DROP SHARES
# A report names its layout relative to the project's root. Each grade's shares come from
# its own pair of sign-off runs, at its own power (the SRAMs take 11.4 mW each at 125 MHz).
CHECKS_IR_RUN_110 := wcu_part wcu_top
CHECKS_IR_RUN_125 := wcu_part_125 wcu_top_125

# $(call ir_command,GRADE,PART_REPORT,TOP_REPORT)
ir_command = $(CHECKS_PYTHON) $(CHECKS)/ir_share.py --root $(ROOT) --grade $(1)MHz --part $(2) --top $(3) \
	--part-name $(word 1,$(CHECKS_IR_RUN_$(1))) --top-name $(word 2,$(CHECKS_IR_RUN_$(1))) \
	--part-def $(CHECKS_PART:$(ROOT)/%=%)/6_final.def --top-def $(CHECKS_TOP:$(ROOT)/%=%)/6_final.def
ir_report = build/signoff/$(word $(2),$(CHECKS_IR_RUN_$(1)))/report.json
CHECKS_IR_RUNS := $(foreach grade,$(CHECKS_GRADES),$(call check_run,$(CHECKS_BUILD)/ir_share_$(grade).log,\
	$(call ir_command,$(grade),$(call ir_report,$(grade),1),$(call ir_report,$(grade),2))) || failed=1;)

# SUPPLY FEED POINTS
# Sign-off's IR run feeds the top at both ends of every met5 strap. The committed list must
# match the routed layout's straps.
POWER_SOURCES_FILE := signoff/wcu_top.power.toml
power_sources = $(CHECKS_PYTHON) $(ROOT)/scripts/power_sources.py build/wcu_top/6_final.def $(1)
CHECKS_POWER_RUNS := $(call check_run,$(CHECKS_BUILD)/power_sources.log,\
	$(call power_sources,$(POWER_SOURCES_FILE)) --check) || failed=1;

.PHONY: power-sources check-power-sources
power-sources: $(CHECKS_TOP)/6_final.def
	cd $(ROOT) && $(call power_sources,$(POWER_SOURCES_FILE))
check-power-sources: $(CHECKS_TOP)/6_final.def
	@cd $(ROOT) && failed=0; $(CHECKS_POWER_RUNS) exit $$failed

.PHONY: check-targets check-flat-timing check-clock-tree check-hold-buffers check-ir-share check-spares
check-spares: $(CHECKS_SPARES_INPUTS)
	@failed=0; $(CHECKS_SPARES_RUNS) exit $$failed
check-flat-timing: $(CHECKS_FLAT_INPUTS)
	@failed=0; $(CHECKS_FLAT_RUNS) exit $$failed
check-clock-tree: $(CHECKS_FLAT_INPUTS)
	@failed=0; $(CHECKS_CLOCK_RUNS) exit $$failed
check-hold-buffers: $(CHECKS_HOLD_INPUTS)
	@failed=0; $(CHECKS_HOLD_RUNS) exit $$failed
check-ir-share:
	@failed=0; $(CHECKS_IR_RUNS) exit $$failed
check-targets: $(CHECKS_FLAT_INPUTS) $(CHECKS_HOLD_INPUTS) $(CHECKS_SPARES_INPUTS)
	@failed=0; $(CHECKS_FLAT_RUNS) $(CHECKS_CLOCK_RUNS) $(CHECKS_HOLD_RUNS) $(CHECKS_SPARES_RUNS) $(CHECKS_POWER_RUNS) \
	$(CHECKS_IR_RUNS) \
	exit $$failed

# BAD INPUTS
# Each case runs a check on a broken input and passes only if the check fails on it. The
# IR shares also run once on reports within them, which must pass.
# Partition 0's clock root gets 1.5 ns more delay, so that its inputs miss hold at the
# fast corner and its registers leave the clock window.
CHECKS_LATE_CLOCK := FLAT_EXTRA_SDC=$(CHECKS_CASES)/late_partition_clock.sdc
# Partition 2's pin driver is a slower cell in a copy of the top's netlist. Spread and
# insertion still pass at the fast corner, and the offset and the hold split must fail.
CHECKS_SLOW_TAP := $(CHECKS_BUILD)/cases/wcu_top_slow_tap.v
# 400 delay cells named as hold buffers, added to a copy of the partition's database.
CHECKS_HOLD_EXCESS := $(CHECKS_BUILD)/cases/wcu_part_hold_excess.odb
IR_CASES := $(CHECKS_CASES)/ir_share

$(CHECKS_SLOW_TAP): $(CHECKS_TOP)/6_final.v $(CHECKS_CASES)/slow_partition_tap.sed
	@mkdir -p $(@D)
	sed -f $(CHECKS_CASES)/slow_partition_tap.sed $< > $@.tmp
	@test $$(grep -c '__clkdlybuf4s25_1 clock_tap_west_2_0_partition ' $@.tmp) -eq 1 \
	  || { echo "case clock_slow_tap: partition 2's pin driver was not found"; exit 1; }
	mv $@.tmp $@

$(CHECKS_HOLD_EXCESS): $(CHECKS_PART)/6_final.odb $(CHECKS_CASES)/hold_excess.tcl
	@mkdir -p $(@D)
	env CASE_INPUT=$< CASE_OUTPUT=$@ $(PNR) $(CHECKS_CASES)/hold_excess.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

.PHONY: check-targets-cases check-case-flat-hold check-case-flat-missing check-case-flat-period check-case-flat-sram \
	check-case-flat-slew check-case-flat-pulse check-case-flat-sram-slew check-case-flat-sram-low check-case-flat-scan-en \
	check-case-clock-spread \
	check-case-clock-offset check-case-hold-excess check-case-ir check-case-power-sources
check-case-flat-hold: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/late_partition_clock.sdc
	@$(call check_case,flat_late_partition_clock,\
	  $(call flat_env,func,fast) $(CHECKS_LATE_CLOCK) FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat func $(KIT_CORNER_fast) partition inputs hold)
check-case-flat-missing: $(CHECKS_FLAT_INPUTS)
	@$(call check_case,flat_missing_spef,\
	  $(call flat_env,func,fast) FLAT_PART_SPEF=$(CHECKS_BUILD)/cases/missing.spef \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat func $(KIT_CORNER_fast) setup)
check-case-flat-period: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/other_grade_clock.sdc
	@$(call check_case,flat_other_grade_clock,\
	  $(call flat_env,func,slow) $(call grade_env,125) FLAT_EXTRA_SDC=$(CHECKS_CASES)/other_grade_clock.sdc \
	  FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat $(PNR) $(CHECKS)/flat_timing.tcl,flat 125MHz func $(KIT_CORNER_slow) period)
# With no pending rows, the SRAM read at ss must fail.
check-case-flat-sram: $(CHECKS_FLAT_INPUTS)
	@$(call check_case,flat_sram_unlisted,\
	  $(call flat_env,func,slow) FLAT_PENDING=/dev/null FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat func $(KIT_CORNER_slow) SRAM read setup)
check-case-clock-spread: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/late_partition_clock.sdc
	@$(call check_case,clock_late_partition_clock,\
	  $(call flat_env,func,slow) $(CHECKS_LATE_CLOCK) $(PNR) $(CHECKS)/clock_tree.tcl,clock func $(KIT_CORNER_slow) spread)
check-case-clock-offset: $(CHECKS_FLAT_INPUTS) $(CHECKS_SLOW_TAP)
	@failed=0; \
	$(call check_case,clock_slow_tap_offset,$(call flat_env,func,fast) FLAT_TOP_NETLIST=$(CHECKS_SLOW_TAP) \
	  $(PNR) $(CHECKS)/clock_tree.tcl,clock func $(KIT_CORNER_fast) offset u_part2) || failed=1; \
	$(call check_case,clock_slow_tap_hold,$(call flat_env,func,fast) FLAT_TOP_NETLIST=$(CHECKS_SLOW_TAP) \
	  $(PNR) $(CHECKS)/clock_tree.tcl,clock func $(KIT_CORNER_fast) hold split u_part2) || failed=1; \
	exit $$failed
check-case-hold-excess: $(CHECKS_HOLD_EXCESS) $(CHECKS_TOP)/6_final.odb
	@$(call check_case,hold_excess,\
	  $(call hold_env,$(CHECKS_HOLD_EXCESS) $(CHECKS_TOP)/6_final.odb) $(PNR) $(CHECKS)/hold_buffers.tcl,hold_buffers wcu_part)
# At 125 MHz, the 110 MHz partition report must not pass for the partition's own run.
check-case-ir:
	@failed=0; \
	$(call check_run,$(CHECKS_BUILD)/cases/ir_within.log,$(call ir_command,110,$(IR_CASES)/part.json,$(IR_CASES)/top.json)) || failed=1; \
	$(call check_run,$(CHECKS_BUILD)/cases/ir_within_125.log,$(call ir_command,125,$(IR_CASES)/part_125.json,$(IR_CASES)/top_125.json)) || failed=1; \
	$(call check_case,ir_part_over,$(call ir_command,110,$(IR_CASES)/part_over.json,$(IR_CASES)/top.json),ir 110MHz wcu_part) || failed=1; \
	$(call check_case,ir_no_figure,$(call ir_command,110,$(IR_CASES)/part.json,$(IR_CASES)/no_figure.json),ir 110MHz wcu_top) || failed=1; \
	$(call check_case,ir_part_stale,$(call ir_command,110,$(IR_CASES)/part_stale.json,$(IR_CASES)/top.json),ir 110MHz wcu_part) || failed=1; \
	$(call check_case,ir_no_report,$(call ir_command,110,$(IR_CASES)/part.json,$(IR_CASES)/missing.json),ir 110MHz wcu_top) || failed=1; \
	$(call check_case,ir_other_grade,$(call ir_command,125,$(IR_CASES)/part.json,$(IR_CASES)/top_125.json),ir 125MHz wcu_part) || failed=1; \
	$(call check_case,ir_top_over_125,$(call ir_command,125,$(IR_CASES)/part_125.json,$(IR_CASES)/top_125_over.json),ir 125MHz wcu_top) || failed=1; \
	exit $$failed
check-case-power-sources: $(CHECKS_TOP)/6_final.def $(CHECKS_CASES)/power_sources_stale.toml
	@cd $(ROOT) && $(call check_case,power_sources_stale,\
	  $(call power_sources,$(CHECKS_CASES:$(ROOT)/%=%)/power_sources_stale.toml) --check,power sources)
# An output port loaded with 0.5 pF, where the constraints give 0.020 pF, must fail the
# transition limit at a pin that is not an SRAM's.
check-case-flat-slew: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/heavy_output_load.sdc
	@$(call check_case,flat_heavy_output_load,\
	  $(call flat_env,func,slow) FLAT_EXTRA_SDC=$(CHECKS_CASES)/heavy_output_load.sdc FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat func $(KIT_CORNER_slow) slew)
# A high phase of at least 5 ns at every clock pin must fail the pulse width away from the SRAMs.
check-case-flat-pulse: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/wide_pulse.sdc
	@$(call check_case,flat_wide_pulse,\
	  $(call flat_env,func,fast) FLAT_EXTRA_SDC=$(CHECKS_CASES)/wide_pulse.sdc FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat func $(KIT_CORNER_fast) pulse width)
# SRAM 0's addr0[0] behind 30 kohm with 0.015 pF at the pin, in the top's ss SPEF, switches
# past the 0.75 ns limit while its driver stays within it: the SRAM input pin must fail the
# transition limit like any other pin, not open under the SRAM outputs' row.
CHECKS_SLOW_SRAM_PIN := $(CHECKS_BUILD)/cases/wcu_top_slow_sram_pin_slow.spef
$(CHECKS_SLOW_SRAM_PIN): $(CHECKS_TOP)/6_final_slow.spef $(CHECKS_CASES)/slow_sram_pin.awk
	@mkdir -p $(@D)
	awk -v INST='u_ram0\\.u_sram' -v PIN='addr0[0]' -v RES=30000 -v CAP=0.015 \
	  -f $(CHECKS_CASES)/slow_sram_pin.awk $< > $@.tmp && mv $@.tmp $@
check-case-flat-sram-slew: $(CHECKS_FLAT_INPUTS) $(CHECKS_SLOW_SRAM_PIN)
	@$(call check_case,flat_slow_sram_pin,\
	  $(call flat_env,func,slow) $(call grade_env,110) FLAT_TOP_SPEF=$(CHECKS_SLOW_SRAM_PIN) FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat 110MHz func $(KIT_CORNER_slow) slew)
# At 110 MHz with a high phase of 5.6 ns, the SRAM clock pins' low phase falls under the ss
# view's 4.875 ns: it must fail, since its row names 125 MHz alone.
check-case-flat-sram-low: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/short_low_phase.sdc
	@$(call check_case,flat_short_low_phase,\
	  $(call flat_env,func,slow) $(call grade_env,110) FLAT_EXTRA_SDC=$(CHECKS_CASES)/short_low_phase.sdc FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat 110MHz func $(KIT_CORNER_slow) SRAM low pulse width)
# scan_en changing up to 23 ns after the edge must miss setup at ss, and changing 3 ns
# before it must miss hold at ff.
check-case-flat-scan-en: $(CHECKS_FLAT_INPUTS) $(CHECKS_CASES)/scan_en_late.sdc $(CHECKS_CASES)/scan_en_early.sdc
	@failed=0; \
	$(call check_case,flat_scan_en_late,\
	  $(call flat_env,scan,slow) FLAT_EXTRA_SDC=$(CHECKS_CASES)/scan_en_late.sdc FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat scan $(KIT_CORNER_slow) scan_en setup) || failed=1; \
	$(call check_case,flat_scan_en_early,\
	  $(call flat_env,scan,fast) FLAT_EXTRA_SDC=$(CHECKS_CASES)/scan_en_early.sdc FLAT_REPORTS=$(CHECKS_BUILD)/cases/flat \
	  $(PNR) $(CHECKS)/flat_timing.tcl,flat scan $(KIT_CORNER_fast) scan_en hold) || failed=1; \
	exit $$failed
.PHONY: check-flat-cases
check-flat-cases: check-case-flat-slew check-case-flat-pulse check-case-flat-sram-slew check-case-flat-sram-low \
	check-case-flat-scan-en

# Four faults in copies of the partition's spare cells: a missing island, a function
# cell loaded by a spare, a spare driven by a function net, an island without its strong
# buffer.
CHECKS_SPARE_CASES := missing load driven strong
spare_case_target = spares wcu_part island$(if $(filter strong,$(1)), r1c0: lacks its strong buffer)
$(foreach fault,$(CHECKS_SPARE_CASES),$(eval $(CHECKS_BUILD)/cases/wcu_part_spares_$(fault).odb: \
	$(CHECKS_PART)/6_final.odb $(CHECKS_CASES)/spares_broken.tcl ; @mkdir -p $$(@D) && \
	env CASE_INPUT=$$< CASE_OUTPUT=$$@ CASE_FAULT=$(fault) $(PNR) $(CHECKS_CASES)/spares_broken.tcl > $$@.log 2>&1 \
	|| { tail -n 20 $$@.log; exit 1; }))

.PHONY: check-case-spares
check-case-spares: $(foreach fault,$(CHECKS_SPARE_CASES),$(CHECKS_BUILD)/cases/wcu_part_spares_$(fault).odb)
	@failed=0; $(foreach fault,$(CHECKS_SPARE_CASES),$(call check_case,spares_$(fault),\
	  $(call spares_env,wcu_part,$(CHECKS_BUILD)/cases/wcu_part_spares_$(fault).odb) $(PNR) $(CHECKS)/spares.tcl,$(call spare_case_target,$(fault))) \
	  || failed=1;) \
	exit $$failed

# Each session takes the run's whole thread count, so the cases run one at a time.
.NOTPARALLEL: check-targets-cases
check-targets-cases: check-case-flat-hold check-case-flat-missing check-case-flat-period check-case-flat-sram check-flat-cases check-case-clock-spread \
	check-case-clock-offset check-case-hold-excess check-case-spares check-case-ir check-case-power-sources

# HAND-OFF READ-BACK
# Every view of the hand-off folder is read back as chip integration reads it: the LEFs and
# netlists by the router, the Liberty and SDC by the timer, the netlists, SPEF and SDC in
# flat timing, and the manifest and GDS by KLayout. The folder is only read, so HANDOFF_DIR
# may name a copy elsewhere, and nothing here builds it.
HANDOFF_READBACK := $(CHECKS)/handoff_readback.tcl
HANDOFF_CHECK_BUILD := $(CHECKS_BUILD)/handoff
HANDOFF_NAMES := $(notdir $(HANDOFF_FILES))
readback_env = env READBACK_DIR=$(1) READBACK_REPORTS=$(2) READBACK_TOP=wcu_top READBACK_PART=wcu_part \
	READBACK_PARTITIONS=4 READBACK_SRAM=$(SRAM) READBACK_SRAMS=12 READBACK_CLOCK=clk \
	READBACK_TIE_CELL=$(KIT_TIE_CELL) READBACK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)"
readback_corner = READBACK_CORNER=$(KIT_CORNER_$(1)) READBACK_LIBS="$(KIT_LIB_$(1)) $(SRAM_VIEW_$(1))"

# $(call readback,FOLDER,LOGS,STEP,LOG,SETTINGS)
readback = $(call check_run,$(2)/$(4).log,$(call readback_env,$(1),$(2)) READBACK_STEP=$(3) $(5) \
	$(PNR) $(HANDOFF_READBACK)) || failed=1;

# Flat timing takes the project's settings with the hand-off's files in place of the build's.
# $(call handoff_flat_env,MODE,CORNER,FOLDER,LOGS,GRADE): the grade's SDC, whose period must
# be the grade's.
handoff_flat_env = $(call flat_env,$(1),$(2)) FLAT_TOP_NETLIST=$(3)/wcu_top.v FLAT_PART_NETLIST=$(3)/wcu_part.v \
	FLAT_TOP_SPEF=$(3)/wcu_top_$(KIT_CORNER_$(2)).spef FLAT_PART_SPEF=$(3)/wcu_part_$(KIT_CORNER_$(2)).spef \
	FLAT_SDC=$(3)/wcu_top_$(1)$(GRADE_SUFFIX_$(5)).sdc FLAT_REPORTS=$(4)/flat_$(5) $(call grade_env,$(5))

# The partition's budgets of each grade are its func SDC of that grade.
handoff_budgets_command = $(CHECKS_PYTHON) $(CHECKS)/handoff_budgets.py --folder $(1) --level wcu_part --clock clk \
	$(foreach grade,$(CHECKS_GRADES),--grade $(grade)MHz wcu_part_func$(GRADE_SUFFIX_$(grade)).sdc $(GRADE_PERIOD_$(grade)))

handoff_files_command = $(CHECKS_PYTHON) $(CHECKS)/handoff_files.py --folder $(1) --layers $(KIT_LAYERS) \
	--views $(HANDOFF_NAMES) --level wcu_top --level wcu_part \
	--macro wcu_top:wcu_part:4:wcu_part.lef:wcu_part.gds --macro wcu_top:$(SRAM):12:$(SRAM_LEF):$(SRAM_GDS)

# The period that a grade's SDC of a mode must carry
handoff_period = $(if $(filter shift,$(1)),40.0,$(GRADE_PERIOD_$(2)))

# $(call handoff_runs,FOLDER,LOGS): a level's SDC is read for each mode and grade that the
# hand-off has one of, at every corner.
handoff_runs = \
	$(call readback,$(1),$(2),views,views) \
	$(call readback,$(1),$(2),power,power) \
	$(foreach corner,$(TOP_CORNERS),$(call readback,$(1),$(2),model,model_$(corner),$(call readback_corner,$(corner)))) \
	$(foreach grade,$(CHECKS_GRADES),$(foreach level,wcu_top wcu_part,$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(TOP_CORNERS),\
	  $(if $(filter $(level)_$(mode)$(GRADE_SUFFIX_$(grade)).sdc,$(HANDOFF_NAMES)),\
	    $(call readback,$(1),$(2),constraints,sdc_$(level)_$(mode)$(GRADE_SUFFIX_$(grade))_$(corner),\
	    READBACK_LEVEL=$(level) READBACK_MODE=$(mode) READBACK_SUFFIX=$(or $(GRADE_SUFFIX_$(grade)),none) \
	    READBACK_PERIOD=$(call handoff_period,$(mode),$(grade)) $(call readback_corner,$(corner)))))))) \
	$(foreach grade,$(CHECKS_GRADES),$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
	  $(call readback,$(1),$(2),flat,flat_$(grade)_$(mode)_$(corner),$(call handoff_flat_env,$(mode),$(corner),$(1),$(2),$(grade)))))) \
	$(call readback,$(1),$(2),parasitics,parasitics_typ,$(call handoff_flat_env,func,typ,$(1),$(2),110)) \
	$(call check_run,$(2)/budgets.log,$(call handoff_budgets_command,$(1))) || failed=1; \
	$(call check_run,$(2)/files.log,$(call handoff_files_command,$(1))) || failed=1;

.PHONY: check-handoff
check-handoff: $(SRAM_LEF) $(SRAM_VIEWS)
	@failed=0; $(call handoff_runs,$(abspath $(HANDOFF_DIR)),$(HANDOFF_CHECK_BUILD)) exit $$failed

# A copy of the hand-off folder in which the top's LEF renames a pin and the func SDC
# names a port that the top does not have, the top's 125 MHz func SDC is the 110 MHz one,
# and the partition's 125 MHz budgets lose those of rst_n. The read-back of the LEF, both
# SDCs, the budgets, the GDS and the manifest must each fail.
HANDOFF_CASE := $(CHECKS_BUILD)/cases/handoff_broken
HANDOFF_CASE_INPUTS := $(CHECKS_CASES)/handoff_renamed_pin.sed $(CHECKS_CASES)/handoff_unknown_port.sdc

.PHONY: check-case-handoff
check-case-handoff: $(SRAM_LEF) $(SRAM_VIEWS) $(HANDOFF_CASE_INPUTS)
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@for file in $(abspath $(HANDOFF_DIR))/*; do ln -s $$file $(HANDOFF_CASE)/; done
	@rm $(HANDOFF_CASE)/wcu_top.lef $(HANDOFF_CASE)/wcu_top_func.sdc $(HANDOFF_CASE)/wcu_top_func_125.sdc \
	  $(HANDOFF_CASE)/wcu_part_func_125.sdc
	sed -f $(CHECKS_CASES)/handoff_renamed_pin.sed $(HANDOFF_DIR)/wcu_top.lef > $(HANDOFF_CASE)/wcu_top.lef
	cat $(HANDOFF_DIR)/wcu_top_func.sdc $(CHECKS_CASES)/handoff_unknown_port.sdc > $(HANDOFF_CASE)/wcu_top_func.sdc
	cp $(HANDOFF_DIR)/wcu_top_func.sdc $(HANDOFF_CASE)/wcu_top_func_125.sdc
	sed '/^set_input_delay .*\[get_ports {rst_n}\]$$/d' $(HANDOFF_DIR)/wcu_part_func_125.sdc > $(HANDOFF_CASE)/wcu_part_func_125.sdc
	@! grep -q '^set_input_delay .*{rst_n}' $(HANDOFF_CASE)/wcu_part_func_125.sdc || { echo "case handoff: the budgets of rst_n are left"; exit 1; }
	@test $$(grep -c '^  PIN rst_l$$' $(HANDOFF_CASE)/wcu_top.lef) -eq 1 || { echo "case handoff: the pin was not renamed"; exit 1; }
	@failed=0; \
	$(call check_case,handoff_views,$(call readback_env,$(HANDOFF_CASE),$(CHECKS_BUILD)/cases/handoff) \
	  READBACK_STEP=views $(PNR) $(HANDOFF_READBACK),handoff views wcu_top pins) || failed=1; \
	$(call check_case,handoff_sdc,$(call readback_env,$(HANDOFF_CASE),$(CHECKS_BUILD)/cases/handoff) \
	  READBACK_STEP=constraints READBACK_MODE=func $(call readback_corner,slow) $(PNR) $(HANDOFF_READBACK),handoff sdc wcu_top func $(KIT_CORNER_slow) objects) || failed=1; \
	$(call check_case,handoff_sdc_grade,$(call readback_env,$(HANDOFF_CASE),$(CHECKS_BUILD)/cases/handoff) \
	  READBACK_STEP=constraints READBACK_MODE=func READBACK_SUFFIX=_125 READBACK_PERIOD=$(GRADE_PERIOD_125) \
	  $(call readback_corner,slow) $(PNR) $(HANDOFF_READBACK),handoff sdc wcu_top func_125 $(KIT_CORNER_slow) clocks) || failed=1; \
	$(call check_case,handoff_budgets,$(call handoff_budgets_command,$(HANDOFF_CASE)),handoff budgets wcu_part 125MHz ports) || failed=1; \
	$(call check_case,handoff_gds,$(call handoff_files_command,$(HANDOFF_CASE)),handoff gds wcu_top pins) || failed=1; \
	$(call check_case,handoff_manifest,$(call handoff_files_command,$(HANDOFF_CASE)),handoff files manifest) || failed=1; \
	exit $$failed

check-targets-cases: check-case-handoff

# TABLES OF THE INTEGRATION NOTES
# Pins, supply and clock figures of the integration notes, from the hand-off views and from
# sign-off's IR reports of the same layouts, at each grade where the period or the power
# matters. Each table names the commit in the MANIFEST.
HANDOFF_TABLES_BUILD := $(CHECKS_BUILD)/handoff_tables

# The clock check fails on a missed limit, and the integration step on a missed SRAM path,
# but both still print their figures, which the generator requires and reads. The clock
# arrivals are taken once, and the SRAM paths at each grade.
.PHONY: handoff-tables
handoff-tables: $(SRAM_LEF) $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_TABLES_BUILD)
	@$(foreach corner,$(TOP_CORNERS),\
	  $(call handoff_flat_env,func,$(corner),$(abspath $(HANDOFF_DIR)),$(HANDOFF_TABLES_BUILD),110) FLAT_GRADE= \
	  $(PNR) $(CHECKS)/clock_tree.tcl > $(HANDOFF_TABLES_BUILD)/clock_$(corner).log 2>&1; \
	  $(foreach grade,$(CHECKS_GRADES),\
	  $(call readback_env,$(abspath $(HANDOFF_DIR)),$(HANDOFF_TABLES_BUILD)) READBACK_STEP=integration \
	  $(call handoff_flat_env,func,$(corner),$(abspath $(HANDOFF_DIR)),$(HANDOFF_TABLES_BUILD),$(grade)) \
	  $(PNR) $(HANDOFF_READBACK) > $(HANDOFF_TABLES_BUILD)/integration_$(grade)_$(corner).log 2>&1 || true;))
	$(CHECKS_PYTHON) $(ROOT)/scripts/integration_tables.py --handoff $(HANDOFF_DIR) \
	  --power $(ROOT)/$(POWER_SOURCES_FILE) \
	  $(foreach grade,$(CHECKS_GRADES),--ir $(grade)MHz \
	    $(foreach run,$(CHECKS_IR_RUN_$(grade)),$(run) $(BUILD)/signoff/$(run)/report.json)) \
	  --clock-logs $(foreach corner,$(TOP_CORNERS),$(HANDOFF_TABLES_BUILD)/clock_$(corner).log) \
	  --figure-logs $(foreach grade,$(CHECKS_GRADES),$(foreach corner,$(TOP_CORNERS),\
	    $(HANDOFF_TABLES_BUILD)/integration_$(grade)_$(corner).log)) \
	  --out $(ROOT)/doc/tables

# The 110 MHz partition report given for the 125 MHz partition run must stop the generator
# before any supply table is written.
INTEGRATION_CASE := $(CHECKS_BUILD)/cases/integration_other_grade

.PHONY: check-case-integration-tables
check-case-integration-tables:
	@rm -rf $(INTEGRATION_CASE) && mkdir -p $(INTEGRATION_CASE)
	@if $(CHECKS_PYTHON) $(ROOT)/scripts/integration_tables.py --handoff $(HANDOFF_DIR) \
	  --power $(ROOT)/$(POWER_SOURCES_FILE) \
	  --ir 125MHz wcu_part_125 $(BUILD)/signoff/wcu_part/report.json wcu_top_125 $(BUILD)/signoff/wcu_top_125/report.json \
	  --clock-logs $(INTEGRATION_CASE)/none.log --figure-logs $(INTEGRATION_CASE)/none.log \
	  --out $(INTEGRATION_CASE) > $(INTEGRATION_CASE)/run.log 2>&1; then \
	  echo "case integration_other_grade: the tables were written"; exit 1; \
	elif grep -q "is the report of 'wcu_part', not of wcu_part_125" $(INTEGRATION_CASE)/run.log \
	  && [ ! -f $(INTEGRATION_CASE)/top_supply.rst ]; then \
	  echo "case integration_other_grade: fails as it must"; \
	else cat $(INTEGRATION_CASE)/run.log; echo "case integration_other_grade: no stop on the report's name"; exit 1; fi

check-targets-cases: check-case-integration-tables
