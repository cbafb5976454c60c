# SRAM CHARACTERIZATION
# The timeset SRAM's views at the three sign-off corners, from sign-off's extraction of the
# kit's layout, reduced to the rows that the benches read. None of this runs in CI.
SRAM_BUILD     := $(BUILD)/sram
SRAM_STAMPS    := $(SRAM_BUILD)/stamps
SRAM_LOGS      := $(SRAM_BUILD)/logs
SRAM_SOURCES   := $(ROOT)/sram
SRAM_CORNERS   := $(KIT_CORNER_slow) $(KIT_CORNER_typ) $(KIT_CORNER_fast)
SRAM_CONFIG    := $(ROOT)/signoff/sram_1kbyte.toml
SRAM_SCHEMATIC := $(SRAM_BUILD)/schematic/$(SRAM).spice
SRAM_EXTRACTED := $(SRAM_BUILD)/extracted/$(SRAM).spice
SRAM_NETLIST    = $(SRAM_BUILD)/netlist/$(1)/$(SRAM).sp
SRAM_WHOLE      = $(SRAM_BUILD)/whole/$(1)/$(SRAM).sp
SRAM_VIEW       = $(SRAM_BUILD)/views/$(SRAM)_$(1).lib
SRAM_COMMITTED  = $(SRAM_SOURCES)/views/$(SRAM)_$(1).lib
SRAM_JOBS      ?= 4
SRAM_PYTHON    := python3

# Characterized views of each corner, as the top level's timing and power read them.
SRAM_VIEW_slow := $(call SRAM_COMMITTED,$(KIT_CORNER_slow))
SRAM_VIEW_typ  := $(call SRAM_COMMITTED,$(KIT_CORNER_typ))
SRAM_VIEW_fast := $(call SRAM_COMMITTED,$(KIT_CORNER_fast))
SRAM_VIEWS     := $(SRAM_VIEW_slow) $(SRAM_VIEW_typ) $(SRAM_VIEW_fast)

SRAM_BENCH := $(SRAM_SOURCES)/bench.py

# 1 SCHEMATIC FOR THE LAYOUT MATCH
$(SRAM_SCHEMATIC): $(SRAM_STAMPS)/schematic
	@mkdir -p $(@D)
	$(SRAM_PYTHON) $(SRAM_SOURCES)/schematic.py $(SRAM_DIR)/spice/$(SRAM).spice $@

$(SRAM_STAMPS)/schematic: $(SRAM_DIR)/spice/$(SRAM).spice $(SRAM_SOURCES)/schematic.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# 2 EXTRACTION
# Sign-off's own extraction of the kit's GDS, with the schematic's net names.
$(SRAM_EXTRACTED): $(SRAM_STAMPS)/extracted
	@mkdir -p $(@D)
	$(RUN) $(SRAM_LOGS)/extract.log signoff extract $(SRAM_CONFIG) $(SRAM) --to $(@D)
	@test -s $@ || { echo "sram: signoff extract wrote no $@" >&2; exit 1; }

$(SRAM_STAMPS)/extracted: $(SRAM_SCHEMATIC) $(SRAM_GDS) FORCE
	@STAMP_SETTINGS='$(shell grep -E "^(schematic|layout|parasitics) *=" $(SRAM_CONFIG))' $(STAMP) $@ $(filter-out FORCE,$^)

# 3 NETLISTS OF EACH CORNER
# The reduced netlist is what the views are characterized on and signed off with. The whole
# one is the reference that measures the reduction's error.
$(SRAM_BUILD)/netlist/%/$(SRAM).sp: $(SRAM_STAMPS)/netlists
	@mkdir -p $(@D)
	$(SRAM_PYTHON) $(SRAM_SOURCES)/reduce.py $(SRAM_EXTRACTED) $* $@

$(SRAM_BUILD)/whole/%/$(SRAM).sp: $(SRAM_STAMPS)/netlists
	@mkdir -p $(@D)
	$(SRAM_PYTHON) $(SRAM_SOURCES)/reduce.py --whole $(SRAM_EXTRACTED) $* $@

$(SRAM_STAMPS)/netlists: $(SRAM_EXTRACTED) $(SRAM_SOURCES)/reduce.py $(SRAM_BENCH) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# 4 CHARACTERIZATION AND VIEWS
$(SRAM_BUILD)/char/%/measured.json: $(SRAM_STAMPS)/char_%
	$(RUN) $(SRAM_LOGS)/characterize_$*.log $(SRAM_PYTHON) $(SRAM_SOURCES)/characterize.py \
	  $(call SRAM_NETLIST,$*) $* $(@D) --jobs $(SRAM_JOBS)

$(SRAM_STAMPS)/char_%: $(SRAM_BUILD)/netlist/%/$(SRAM).sp $(SRAM_SOURCES)/characterize.py $(SRAM_BENCH) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SRAM_BUILD)/views/$(SRAM)_%.lib: $(SRAM_BUILD)/char/%/measured.json $(SRAM_SOURCES)/liberty.py
	@mkdir -p $(@D)
	$(SRAM_PYTHON) $(SRAM_SOURCES)/liberty.py $< $* $@

# 5 WHOLE-NETLIST REFERENCE
# Each corner's reads, return to zero and write on both ports, on the reduced and the whole
# netlist, and the reduction's error on them.
$(SRAM_BUILD)/error/%/error.json: $(SRAM_STAMPS)/error_%
	$(RUN) $(SRAM_LOGS)/error_$*.log $(SRAM_PYTHON) $(SRAM_SOURCES)/error.py \
	  $(call SRAM_NETLIST,$*) $(call SRAM_WHOLE,$*) $* $(@D)

$(SRAM_STAMPS)/error_%: $(SRAM_BUILD)/netlist/%/$(SRAM).sp $(SRAM_BUILD)/whole/%/$(SRAM).sp $(SRAM_SOURCES)/error.py $(SRAM_BENCH) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# 6 CONSTRAINTS OF THE VIEWS
# Sign-off does not simulate the setup, hold and pulse widths of a macro signed off with
# vectors, so each committed view's figures are tried on its corner's reduced netlist, at the
# figure and 30% short of it. The netlists are not prerequisites, because their rule would
# start the extraction.
SRAM_CONSTRAINTS        := $(SRAM_BUILD)/constraints
SRAM_CONSTRAINTS_JOBS   ?= 2
SRAM_CONSTRAINTS_RECORD ?= $(SRAM_CONSTRAINTS)/results.txt
sram_constraints = $(SRAM_PYTHON) $(SRAM_SOURCES)/constraints.py $(1) $(SRAM_BUILD)/netlist $(2) --jobs $(SRAM_CONSTRAINTS_JOBS)

# The case takes 30% off the typical view's high phase on both clocks, which the check must
# then find failing at the figure itself.
SRAM_CONSTRAINTS_CASE := $(SRAM_CONSTRAINTS)/case/views/$(SRAM)_$(KIT_CORNER_typ).lib
$(SRAM_CONSTRAINTS_CASE): $(call SRAM_COMMITTED,$(KIT_CORNER_typ))
	@mkdir -p $(@D)
	awk '/min_pulse_width_high :/ { sub(/[0-9.]+ ;/, sprintf("%.4f ;", $$3 * 0.7)) } 1' $< > $@.tmp
	@test $$(diff $< $@.tmp | grep -c '^>') -eq 2 || { echo "case sram_constraints: the two high phases were not found"; exit 1; }
	mv $@.tmp $@

# TARGETS
# sram-views rebuilds the views under build/, where sign-off compares them with the committed
# ones; sram-views-install copies them over the committed ones.
.PHONY: sram-netlists sram-views sram-views-install sram-error sram-signoff sram-constraints sram-constraints-case
sram-netlists: $(foreach corner,$(SRAM_CORNERS),$(call SRAM_NETLIST,$(corner)) $(call SRAM_WHOLE,$(corner)))
sram-views: $(foreach corner,$(SRAM_CORNERS),$(call SRAM_VIEW,$(corner)))
sram-views-install: sram-views
	@mkdir -p $(SRAM_SOURCES)/views
	$(foreach corner,$(SRAM_CORNERS),cp $(call SRAM_VIEW,$(corner)) $(call SRAM_COMMITTED,$(corner)) && ) true
sram-error: $(foreach corner,$(SRAM_CORNERS),$(SRAM_BUILD)/error/$(corner)/error.json)
sram-signoff: sram-views sram-netlists
	signoff run $(SRAM_CONFIG) -j $(THREADS)
sram-constraints: CHECKS_TIMEOUT := 10800
sram-constraints:
	@$(call check_run,$(SRAM_CONSTRAINTS)/constraints.log,\
	  $(call sram_constraints,$(SRAM_SOURCES)/views,$(SRAM_CONSTRAINTS)/runs) --record $(SRAM_CONSTRAINTS_RECORD) \
	  --pending $(ROOT)/tb/pending)
sram-constraints-case: CHECKS_TIMEOUT := 3600
sram-constraints-case: $(SRAM_CONSTRAINTS_CASE)
	@$(call check_case,sram_constraints_short_high,\
	  $(call sram_constraints,$(<D),$(SRAM_CONSTRAINTS)/case/runs) --corners $(KIT_CORNER_typ) --items high,sram_constraints $(KIT_CORNER_typ) clk0 min_pulse_width_high:)
