# RELEASE 1.2 BENCH
# The patched bench and model run through the recipes of tb/tb.mk, with the sources taken
# from the patched copy.
ECO_TB         := $(ECO_BUILD)/tb
ECO_TB_RUNS    := status-1 windows-1 config-1 runstop-1 reset-1 counters-1 enables-1 random-1 random-2 \
                  workload-1 sweep-1
eco_tb_models  = $(addprefix $(1)/tb/models/,sky130_sram_1kbyte_1rw1r_32x256_8.v sky130_fd_sc_hd__sdlclkp_2.v)
eco_tb_sources = $(1)/model/wcu_model.sv $(1)/tb/wcu_tb.sv

# Bench settings for the RTL in folder $(1) and the model and bench of source tree $(2).
# The shell lists the RTL when the recipe runs, since make may have made the copy itself.
eco_tb_settings = TB_RTL="$$(echo $(1)/*.v)" TB_MODELS="$(call eco_tb_models,$(2))" \
  TB_SOURCES="$(call eco_tb_sources,$(2))"

.PHONY: eco-bench eco-bench-four-state eco-bench-old eco-mutants eco-coverage

eco-bench: $(ECO_SRC)/.done
	@$(MAKE) --no-print-directory sim-verilator TB_BUILD=$(ECO_TB) $(call eco_tb_settings,$(ECO_SRC)/rtl,$(ECO_SRC)) \
	  TB_RUNS="$(ECO_TB_RUNS)"

eco-bench-four-state: $(ECO_SRC)/.done
	@$(MAKE) --no-print-directory sim-four-state TB_BUILD=$(ECO_TB) $(call eco_tb_settings,$(ECO_SRC)/rtl,$(ECO_SRC)) \
	  TB_RUNS="$(ECO_TB_RUNS)"

# RELEASE 1.1 RTL
# The status run on the frozen RTL must fail, and only on bit 2 of rsp_data: every mismatch
# must be an rsp_data mismatch whose expected and seen words differ in that bit alone.
ECO_OLD     := $(ECO_TB)/old
ECO_OLD_LOG := $(ECO_OLD)/verilator-status-1.log

eco-bench-old: $(ECO_SRC)/.done
	@rm -f $(ECO_OLD_LOG); \
	if $(MAKE) --no-print-directory sim-verilator TB_BUILD=$(ECO_OLD) $(call eco_tb_settings,$(ROOT)/rtl,$(ECO_SRC)) \
	  TB_RUNS=status-1; then \
	  echo "eco-bench-old FAIL: the release 1.1 RTL passes the status run"; exit 1; \
	fi; \
	if [ ! -f $(ECO_OLD_LOG) ]; then echo "eco-bench-old FAIL: the bench did not build"; exit 1; fi; \
	grep -E '^(MISMATCH|BENCH ERROR|BENCH FAIL)' $(ECO_OLD_LOG); \
	mismatches=$$(grep -c '^MISMATCH' $(ECO_OLD_LOG)); \
	others=$$(grep '^MISMATCH' $(ECO_OLD_LOG) | grep -cv ' port rsp_data: expected [0-9a-f]* seen [0-9a-f]*$$'); \
	wrong_bits=0; \
	for pair in $$(sed -n 's/^MISMATCH .* port rsp_data: expected \([0-9a-f]*\) seen \([0-9a-f]*\)$$/\1:\2/p' $(ECO_OLD_LOG)); do \
	  [ $$(( 0x$${pair%:*} ^ 0x$${pair#*:} )) -eq 4 ] || wrong_bits=$$((wrong_bits + 1)); \
	done; \
	if ! grep -q '^BENCH FAIL test=status: [0-9]* mismatches, 0 bench errors$$' $(ECO_OLD_LOG); then \
	  echo "eco-bench-old FAIL: the run did not end in mismatches alone"; exit 1; \
	elif [ $$mismatches -eq 0 ] || [ $$others -ne 0 ] || [ $$wrong_bits -ne 0 ]; then \
	  echo "eco-bench-old FAIL: $$mismatches mismatches, $$others on other ports, $$wrong_bits in other bits"; exit 1; \
	fi; \
	echo "eco-bench-old PASS: the release 1.1 RTL fails the status run on bit 2 of rsp_data alone ($$mismatches lines shown)"

# MUTANTS
# Each script in eco/mutants changes wcu_top_config.v in a copy of the patched sources
# through sed -z, so that a pattern can span lines, and the bench runs on that copy. A run
# kills a mutant only when the bench itself reports the failure. The scripts match the
# text of eco/rtl.patch, so a script that no longer changes the file fails the target.
ECO_MUTANT_BUILD   := $(ECO_TB)/mutants
ECO_MUTANT_SCRIPTS ?= $(sort $(wildcard $(ECO)/mutants/*.sed))
ECO_CONFIG_RTL      = $(ECO_SRC)/rtl/wcu_top_config.v

eco-mutants: $(ECO_SRC)/.done
	@if [ -z "$(ECO_MUTANT_SCRIPTS)" ]; then echo "eco-mutants FAIL: no mutant scripts"; exit 1; fi; \
	failed=""; \
	for script in $(ECO_MUTANT_SCRIPTS); do \
	  name=$$(basename $$script .sed); dir=$(ECO_MUTANT_BUILD)/$$name; mutant=$$dir/rtl/wcu_top_config.v; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_DIRS)) $$dir/; \
	  sed -z -f $$script $(ECO_CONFIG_RTL) > $$mutant; \
	  if cmp -s $(ECO_CONFIG_RTL) $$mutant; then \
	    verdict="NOT APPLIED"; \
	  else \
	    $(MAKE) --no-print-directory sim-verilator TB_BUILD=$$dir $(call eco_tb_settings,$$dir/rtl,$$dir) \
	      TB_RUNS="$(ECO_TB_RUNS)" > $$dir/bench.log 2>&1; \
	    killers=""; \
	    for run in $(ECO_TB_RUNS); do \
	      grep -q '^BENCH FAIL' $$dir/verilator-$$run.log 2>/dev/null && killers="$$killers $$run"; \
	    done; \
	    if [ ! -x $$dir/verilator/Vwcu_tb ]; then verdict="NOT BUILT ($$dir/bench.log)"; \
	    elif [ -n "$$killers" ]; then verdict="killed by$$killers"; \
	    elif grep -q '^FAIL ' $$dir/bench.log; then verdict="CRASHED ($$dir/bench.log)"; \
	    else verdict="SURVIVED"; fi; \
	  fi; \
	  printf 'mutant %-18s %s\n' "$$name" "$$verdict"; \
	  case "$$verdict" in killed*) ;; *) failed="$$failed $$name" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-mutants FAIL:$$failed"; exit 1; fi; \
	echo "eco-mutants PASS: $(words $(ECO_MUTANT_SCRIPTS)) mutants"

# COVERAGE
# Line, branch, expression and toggle coverage of wcu_top_config alone, over every run.
# Every point on a line that eco/rtl.patch adds must be hit.
ECO_COVERAGE     := $(ECO_TB)/coverage
ECO_COVERAGE_SIM := $(ECO_COVERAGE)/verilator/Vwcu_tb

$(ECO_COVERAGE_SIM): $(ECO_SRC)/.done $(ECO)/bench.mk
	@mkdir -p $(ECO_COVERAGE)
	@{ echo '`verilator_config'; \
	  for file in $(call eco_tb_models,$(ECO_SRC)) $(ECO_SRC)/rtl/*.v $(call eco_tb_sources,$(ECO_SRC)); do \
	    [ "$$file" = "$(ECO_CONFIG_RTL)" ] || echo "coverage_off -file \"$$file\""; \
	  done; } > $(ECO_COVERAGE)/coverage.vlt
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --coverage-line --coverage-expr --coverage-toggle \
	  --timescale 1ns/1ps --top-module $(TB_TOP) -Mdir $(ECO_COVERAGE)/verilator $(ECO_COVERAGE)/coverage.vlt \
	  $(call eco_tb_models,$(ECO_SRC)) $$(echo $(ECO_SRC)/rtl/*.v) $(call eco_tb_sources,$(ECO_SRC)) \
	  > $(ECO_COVERAGE)/verilator.log 2>&1 || { tail -40 $(ECO_COVERAGE)/verilator.log; exit 1; }

eco-coverage: $(ECO_SRC)/.done $(ECO_COVERAGE_SIM)
	@rm -f $(ECO_COVERAGE)/*.dat; failed=""; \
	for run in $(ECO_TB_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; log=$(ECO_COVERAGE)/$$run.log; \
	  $(ECO_COVERAGE_SIM) +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) \
	    +verilator+coverage+file+$(ECO_COVERAGE)/$$run.dat > $$log 2>&1; \
	  if [ "$$(grep -v '^FIGURE ' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] && [ -f $(ECO_COVERAGE)/$$run.dat ]; then \
	    echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-coverage FAIL: runs failed:$$failed"; exit 1; fi; \
	verilator_coverage --write $(ECO_COVERAGE)/merged.dat $(addprefix $(ECO_COVERAGE)/,$(addsuffix .dat,$(ECO_TB_RUNS))) \
	  > $(ECO_COVERAGE)/merge.log 2>&1 || { cat $(ECO_COVERAGE)/merge.log; exit 1; }; \
	python3 $(ECO)/coverage.py $(ECO_COVERAGE)/merged.dat $(ECO)/rtl.patch
