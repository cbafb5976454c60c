# POWER SPLIT
# Both levels' power by group, kind, unit and bus, each on its own sign-off run. The 125 MHz
# pair comes first and sets the bar; the 110 MHz pair of the same layout is reported beside
# it. POWER_SPLIT_RUNS may name another copy of the sign-off runs, read only.
POWER_SPLIT_RUNS   ?= $(BUILD)/signoff
POWER_SPLIT_PAIRS  := wcu_top_125:wcu_part_125 wcu_top:wcu_part
POWER_SPLIT_TABLE  ?= $(ROOT)/doc/tables/power_split.rst
POWER_SPLIT_SOURCE ?= in $(POWER_SPLIT_RUNS:$(ROOT)/%=%)
POWER_SPLIT_BUILD  := $(BUILD)/power_split

# The bar stays at 90% of the release 2.0 cell power at 125 MHz for every layout of the
# recovery, so each later split is measured against the same figure.
POWER_SPLIT_BASELINE ?= 230.50

# $(call power_split,RUNS,OUTPUT)
power_split = $(CHECKS_PYTHON) $(ROOT)/scripts/power_split.py --root $(ROOT) --bar 90 \
	--baseline $(POWER_SPLIT_BASELINE) --out $(2) \
	$(foreach pair,$(POWER_SPLIT_PAIRS),--runs $(1)/$(word 1,$(subst :, ,$(pair))) $(1)/$(word 2,$(subst :, ,$(pair))))

.PHONY: power-split
power-split:
	@$(call check_run,$(POWER_SPLIT_BUILD)/power_split.log,\
	  $(call power_split,$(POWER_SPLIT_RUNS),$(POWER_SPLIT_TABLE)) --source "$(POWER_SPLIT_SOURCE)")

# BAD INPUTS
# Copies of the 125 MHz partition run with one file broken: its instance table with a line
# cut short, or with one clock buffer at a thousand times its power, and its report written
# anew, as a later run of the partition would leave it. The split must stop at the cut line,
# at its sum and at the partition run that the top did not read.
POWER_SPLIT_CASES := $(CHECKS_BUILD)/cases/power_split
POWER_SPLIT_TSV   := power/instances.tsv
POWER_SPLIT_CUT   := awk 'NR == 5000 { print substr($$0, 1, 40); next } { print }'
POWER_SPLIT_CUT_FAIL := power_split: $(POWER_SPLIT_CASES)/cut/wcu_part_125/$(POWER_SPLIT_TSV):5000:
POWER_SPLIT_HEAVY := awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g \
	'!done && $$2 ~ /clkbuf_16$$/ { for (i = 3; i <= 6; i++) $$i = $$i * 1000; done = 1 } { print }'
POWER_SPLIT_RENEW := $(CHECKS_PYTHON) -c 'import json, sys; json.dump(json.load(sys.stdin), sys.stdout, indent=1)'

# $(call power_split_case,CASE,FILE,FILTER,TARGET): the split on a copy of the runs in which
# FILTER has rewritten FILE of the partition run
power_split_case = runs=$(POWER_SPLIT_CASES)/$(1); rm -rf $$runs && mkdir -p $$runs && \
	cp -rs $(abspath $(POWER_SPLIT_RUNS))/wcu_part_125 $$runs/ && rm $$runs/wcu_part_125/$(2) && \
	$(3) < $(POWER_SPLIT_RUNS)/wcu_part_125/$(2) > $$runs/wcu_part_125/$(2) && \
	for run in wcu_top_125 wcu_top wcu_part; do ln -s $(abspath $(POWER_SPLIT_RUNS))/$$run $$runs/; done && \
	$(call check_case,power_split_$(1),$(call power_split,$(POWER_SPLIT_CASES)/$(1),$(POWER_SPLIT_CASES)/$(1).rst),$(4)) && \
	if [ -e $(POWER_SPLIT_CASES)/$(1).rst ]; then echo "case power_split_$(1): the table was written"; false; fi

.PHONY: check-case-power-split
check-case-power-split:
	@failed=0; \
	$(call power_split_case,cut,$(POWER_SPLIT_TSV),$(POWER_SPLIT_CUT),$(POWER_SPLIT_CUT_FAIL)) || failed=1; \
	$(call power_split_case,heavy,$(POWER_SPLIT_TSV),$(POWER_SPLIT_HEAVY),power_split: wcu_part_125: the split sums to) \
	  || failed=1; \
	$(call power_split_case,renewed,report.json,$(POWER_SPLIT_RENEW),power_split: wcu_top_125 did not read) || failed=1; \
	exit $$failed

check-targets-cases: check-case-power-split
