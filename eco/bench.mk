# RELEASE 2.2 BENCH
# The patched models and benches run through the recipes of tb/tb.mk, with the sources taken
# from the patched copy.
ECO_TB           := $(ECO_BUILD)/tb
ECO_PART_TB      := $(ECO_BUILD)/tb_part
ECO_TB_NEW       := conflict-1 missed-1 eco-1
ECO_PART_TB_NEW  := conflict-1
ECO_TB_RUNS      := $(TB_RUNS) $(ECO_TB_NEW)
ECO_PART_TB_RUNS := $(PART_TB_RUNS) $(ECO_PART_TB_NEW)

# Bench settings for the RTL in folder $(1) and the models and benches of source tree $(2).
# The shell lists the RTL when the recipe runs, since make may have made the copy itself.
eco_tb_settings = TB_RTL="$$(echo $(1)/*.v)" \
  TB_MODELS="$(addprefix $(2)/tb/models/,sky130_sram_1kbyte_1rw1r_32x256_8.v sky130_fd_sc_hd__sdlclkp_2.v)" \
  TB_SOURCES="$(2)/model/wcu_model.sv $(2)/tb/wcu_tb.sv"
eco_part_tb_files = $(2)/tb/models/sky130_fd_sc_hd__sdlclkp_2.v $$(echo $(1)/wcu_clock_gate.v $(1)/wcu_part*.v) \
  $(2)/model/wcu_part_model.sv $(2)/tb/wcu_part_tb.sv

.PHONY: eco-bench eco-bench-part eco-bench-four-state eco-bench-part-four-state eco-bench-old

eco-bench: $(ECO_SRC)/.done
	@if $(MAKE) --no-print-directory sim-verilator TB_BUILD=$(ECO_TB) \
	  $(call eco_tb_settings,$(ECO_SRC)/rtl,$(ECO_SRC)) TB_RUNS="$(ECO_TB_RUNS)"; then \
	  echo "eco-bench PASS: $(words $(ECO_TB_RUNS)) runs of the patched top bench on the patched RTL"; \
	else echo "eco-bench FAIL: the patched top bench on the patched RTL ($(ECO_TB))"; exit 1; fi

eco-bench-part: $(ECO_SRC)/.done
	@if $(MAKE) --no-print-directory sim-part PART_TB_BUILD=$(ECO_PART_TB) \
	  PART_TB_FILES="$(call eco_part_tb_files,$(ECO_SRC)/rtl,$(ECO_SRC))" PART_TB_RUNS="$(ECO_PART_TB_RUNS)"; then \
	  echo "eco-bench-part PASS: $(words $(ECO_PART_TB_RUNS)) runs of the patched partition bench on the patched RTL"; \
	else echo "eco-bench-part FAIL: the patched partition bench on the patched RTL ($(ECO_PART_TB))"; exit 1; fi

# The same runs in the four-state simulator
eco-bench-four-state: $(ECO_SRC)/.done
	@if $(MAKE) --no-print-directory sim-four-state TB_BUILD=$(ECO_TB)/four-state \
	  $(call eco_tb_settings,$(ECO_SRC)/rtl,$(ECO_SRC)) TB_RUNS="$(ECO_TB_RUNS)"; then \
	  echo "eco-bench-four-state PASS: $(words $(ECO_TB_RUNS)) runs of the patched top bench"; \
	else echo "eco-bench-four-state FAIL: the patched top bench ($(ECO_TB)/four-state)"; exit 1; fi

eco-bench-part-four-state: $(ECO_SRC)/.done
	@if $(MAKE) --no-print-directory sim-four-state TB_BUILD=$(ECO_PART_TB)/four-state TB_TOP=wcu_part_tb \
	  TB_FILES="$(call eco_part_tb_files,$(ECO_SRC)/rtl,$(ECO_SRC))" TB_RUNS="$(ECO_PART_TB_RUNS)"; then \
	  echo "eco-bench-part-four-state PASS: $(words $(ECO_PART_TB_RUNS)) runs of the patched partition bench"; \
	else echo "eco-bench-part-four-state FAIL: the patched partition bench ($(ECO_PART_TB)/four-state)"; exit 1; fi

# RELEASE 2.1 RTL
# The patched benches on rtl/ must fail each new run, and only on the changed behaviour
# (LEVEL:RUN:BEHAVIOURS, judged by eco/mismatches.py). Every old run must pass there with
# +rules=2.1, which gives the models the release 2.1 conflict rule and bit 3 at 0, so the
# patches change nothing else. The mismatch check is then held to three logs that it must
# refuse: a conflict log taken as bit 3, a bit 3 log taken as conflict, and a passing log.
ECO_OLD        := $(ECO_TB)/old
ECO_PART_OLD   := $(ECO_PART_TB)/old
ECO_OLD_TOP    := $(ECO_OLD)/verilator/V$(TB_TOP)
ECO_OLD_PART   := $(ECO_PART_OLD)/verilator/V$(PART_TB_TOP)
ECO_OLD_CASES  := top:conflict-1:conflict top:missed-1:missed top:eco-1:conflict,missed part:conflict-1:conflict
ECO_OLD_LIMIT  := +mismatch_limit=1000000
ECO_MISMATCHES := $(ECO_PYTHON) $(ECO)/mismatches.py

eco-bench-old: $(ECO_SRC)/.done
	@$(MAKE) --no-print-directory tb-build TB_BUILD=$(ECO_OLD) $(call eco_tb_settings,$(ROOT)/rtl,$(ECO_SRC)) \
	  || { echo "eco-bench-old FAIL: the top bench did not build on rtl/"; exit 1; }
	@$(MAKE) --no-print-directory $(ECO_OLD_PART) PART_TB_BUILD=$(ECO_PART_OLD) \
	  PART_TB_FILES="$(call eco_part_tb_files,$(ROOT)/rtl,$(ECO_SRC))" \
	  || { echo "eco-bench-old FAIL: the partition bench did not build on rtl/"; exit 1; }
	@failed=""; \
	for item in $(ECO_OLD_CASES); do \
	  level=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; behaviours=$$(echo $${rest#*:} | tr , ' '); \
	  test=$${run%-*}; seed=$${run##*-}; \
	  if [ $$level = top ]; then bench=$(ECO_OLD_TOP); log=$(ECO_OLD)/new-$$run.log; \
	  else bench=$(ECO_OLD_PART); log=$(ECO_PART_OLD)/new-$$run.log; fi; \
	  $$bench +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) $(ECO_OLD_LIMIT) > $$log 2>&1; \
	  $(ECO_MISMATCHES) $$log $$level $$behaviours || failed="$$failed $$level:$$run"; \
	done; \
	for item in $(addprefix top:,$(TB_RUNS)) $(addprefix part:,$(PART_TB_RUNS)); do \
	  level=$${item%%:*}; run=$${item#*:}; test=$${run%-*}; seed=$${run##*-}; \
	  if [ $$level = top ]; then bench=$(ECO_OLD_TOP); log=$(ECO_OLD)/rules-2.1-$$run.log; \
	  else bench=$(ECO_OLD_PART); log=$(ECO_PART_OLD)/rules-2.1-$$run.log; fi; \
	  $$bench +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) +rules=2.1 > $$log 2>&1; \
	  if [ "$$(grep -v '^FIGURE ' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass $$level $$run with +rules=2.1"; \
	  else echo "FAIL $$level $$run with +rules=2.1 ($$log)"; failed="$$failed $$level:$$run:rules-2.1"; fi; \
	done; \
	for item in new-conflict-1:missed:outside new-missed-1:conflict:outside \
	    rules-2.1-$(firstword $(TB_RUNS)):conflict,missed:"did not end"; do \
	  log=$(ECO_OLD)/$${item%%:*}.log; rest=$${item#*:}; behaviours=$$(echo $${rest%:*} | tr , ' '); \
	  answer=$$($(ECO_MISMATCHES) $$log top $$behaviours); status=$$?; \
	  if [ $$status -eq 1 ] && echo "$$answer" | grep -q "$${rest#*:}"; then \
	    echo "refused as it must: $$answer (taken as $$behaviours)"; \
	  else echo "FAIL the mismatch check on $$log taken as $$behaviours: $$answer"; failed="$$failed check:$${item%%:*}"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench-old FAIL:$$failed"; exit 1; fi; \
	echo "eco-bench-old PASS: rtl/ fails the $(words $(ECO_OLD_CASES)) new runs on the changed behaviour alone and passes the $(words $(TB_RUNS) $(PART_TB_RUNS)) old runs with +rules=2.1"
