include tools/sim.mk

TB_BUILD ?= build/tb
TB_TOP = wcu_tb
TB_PERIOD_NS ?= 9.09
TB_RTL = $(sort $(wildcard rtl/*.v))
TB_MODELS = tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_2.v
TB_SOURCES = model/wcu_model.sv tb/wcu_tb.sv
TB_FILES = $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)

# Runs as test-seed
TB_RUNS ?= windows-1 config-1 runstop-1 reset-1 counters-1 enables-1 random-1 random-2 workload-1 sweep-1 status-1
TB_RANDOM_START_SEEDS ?= 1 2 3

TB_VERILATOR = $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: sim-verilator sim-four-state sim-random-start tb-build

tb-build: $(TB_VERILATOR)

$(TB_VERILATOR): $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator \
	  $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

# Each run passes when its last line is BENCH PASS.
sim-verilator: $(TB_VERILATOR)
	@failed=""; \
	for run in $(TB_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; log=$(TB_BUILD)/verilator-$$run.log; \
	  $(TB_VERILATOR) +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^FIGURE ' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

sim-four-state:
	@mkdir -p $(TB_BUILD); failed=""; \
	for run in $(TB_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; log=$(TB_BUILD)/simulator-$$run.log; \
	  $(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_SEED) $$seed $(SIMULATOR_TOP) $(TB_TOP) $(TB_FILES) \
	    +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The reset run from random start states of the whole design
sim-random-start:
	@mkdir -p $(TB_BUILD); failed=""; \
	for seed in $(TB_RANDOM_START_SEEDS); do \
	  log=$(TB_BUILD)/simulator-random-start-$$seed.log; \
	  $(SIMULATOR) $(SIMULATOR_FLAGS) $(call SIMULATOR_RANDOM_START,$$seed) $(SIMULATOR_SEED) $$seed \
	    $(SIMULATOR_TOP) $(TB_TOP) $(TB_FILES) +test=reset +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass random start $$seed"; else echo "FAIL random start $$seed ($$log)"; failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed seeds:$$failed"; exit 1; fi

# SCAN SHIFT
# Shifts a pattern through every chain of a level's final netlist with the kit's cell models.
LEVEL ?= wcu_part
SCAN_BUILD ?= $(TB_BUILD)
SCAN_NETLIST ?= build/$(LEVEL)/6_final.v
SCAN_PART_NETLIST ?= build/wcu_part/6_final.v
SCAN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS = $(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v
SCAN_DEFINES = $(SIMULATOR_DEFINE)FUNCTIONAL $(SIMULATOR_DEFINE)UNIT_DELAY=
SCAN_FLOP = '^ *sky130_fd_sc_hd__s?e?df[a-z]*_[0-9]+ '
# Flops of a netlist that must lie on a chain: spare flops (spare_*) stay off the chains,
# but for those that a metal fix has used (SCAN_USED_SPARES, in SCAN_NETLIST).
SCAN_USED_SPARES ?=
scan_count = $$(( $$(grep -E $(SCAN_FLOP) $(1) | grep -cvE '^ *[^ ]+ +spare_') \
	+ $(if $(filter $(SCAN_NETLIST),$(1)),$(words $(SCAN_USED_SPARES)),0) ))

ifeq ($(LEVEL),wcu_top)
SCAN_FILES = $(SCAN_NETLIST) $(SCAN_PART_NETLIST) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_LEVEL_DEFINE = $(SIMULATOR_DEFINE)SCAN_TOP
SCAN_CHAINS = 24
else
SCAN_FILES = $(SCAN_NETLIST)
SCAN_LEVEL_DEFINE =
SCAN_CHAINS = 4
endif

# $(call scan_shift_run,PLUSARGS,LOG): the bench on LEVEL's netlist, after the files are checked
scan_shift_run = \
	for file in $(SCAN_FILES) $(SCAN_MODELS); do \
	  if [ ! -f $$file ]; then echo "FAIL scan shift $(LEVEL): $$file not found"; exit 1; fi; \
	done; \
	if [ "$(LEVEL)" = wcu_top ]; then \
	  part=$(call scan_count,$(SCAN_PART_NETLIST)); \
	  copies=$$(grep -cE '^ *wcu_part ' $(SCAN_NETLIST)); \
	  flops=$$(( $(call scan_count,$(SCAN_NETLIST)) + copies * part )); \
	else \
	  flops=$(call scan_count,$(SCAN_NETLIST)); \
	fi; \
	$(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_NETLIST_FLAGS) $(SCAN_DEFINES) $(SCAN_LEVEL_DEFINE) \
	  $(SIMULATOR_TOP) scan_shift_tb $(SCAN_MODELS) $(SCAN_FILES) tb/scan_shift_tb.sv +flops=$$flops $(1) \
	  > $(2) 2>&1; status=$$?

.PHONY: sim-scan-shift sim-scan-shift-cases

sim-scan-shift:
	@mkdir -p $(SCAN_BUILD); log=$(SCAN_BUILD)/scan-shift-$(LEVEL).log; \
	$(call scan_shift_run,,$$log); \
	grep -E '^(chain|FAIL)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$log; then grep '^SCAN SHIFT PASS' $$log; \
	else grep '^SCAN SHIFT FAIL' $$log || echo "FAIL scan shift $(LEVEL): the simulator stopped ($$log)"; exit 1; fi

# The bench with the plusargs of tests/cases/NAME.args. scan_en_late moves every change of
# scan_en 0.4 ns past its window and passes only when the bench fails on that rule alone, with
# every chain measured. scan_en_window_end puts the changes at the end of the window and must
# pass.
SCAN_SHIFT_CASES_DIR = tests/cases
SCAN_SHIFT_CASES_FAIL ?= scan_en_late
SCAN_SHIFT_CASES_PASS ?= scan_en_window_end

sim-scan-shift-cases:
	@failed=""; \
	for name in $(SCAN_SHIFT_CASES_FAIL) $(SCAN_SHIFT_CASES_PASS); do \
	  dir=$(SCAN_BUILD)/cases/$$name; log=$$dir/scan-shift-$(LEVEL).log; args=$(SCAN_SHIFT_CASES_DIR)/$$name.args; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ ! -s $$args ]; then echo "case $$name: $$args is missing or empty"; failed="$$failed $$name"; continue; fi; \
	  $(call scan_shift_run,$$(cat $$args),$$log); \
	  rule=$$(grep -c 'FAIL scan_en changed to' $$log); \
	  chains=$$(grep -c '^chain [0-9]*: length' $$log); \
	  other=$$(grep -E '^FAIL ' $$log | grep -vc '^FAIL scan_en broke its timing rule'); \
	  case " $(SCAN_SHIFT_CASES_FAIL) " in \
	  *" $$name "*) \
	    if [ $$status -ne 0 ] && grep -q '^SCAN SHIFT FAIL' $$log && [ $$rule -gt 0 ] && [ $$other -eq 0 ] \
	        && [ $$chains -eq $(SCAN_CHAINS) ]; then \
	      echo "case $$name: fails as it must, on $$rule scan_en changes, with $$chains chains measured"; \
	    else echo "case $$name: the bench did not fail on the scan_en rule alone (status $$status), see $$log"; \
	      failed="$$failed $$name"; fi ;; \
	  *) \
	    if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$log; then echo "case $$name: passes as it must"; \
	    else echo "case $$name: the bench failed (status $$status), see $$log"; failed="$$failed $$name"; fi ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "SCAN SHIFT CASES FAIL:$$failed"; exit 1; fi; \
	echo "SCAN SHIFT CASES PASS $(LEVEL): $(words $(SCAN_SHIFT_CASES_FAIL)) fail on the scan_en rule, $(words $(SCAN_SHIFT_CASES_PASS)) pass"

# FOUR-STATE RESET CHECK
# The RTL from an all-X start: no output may be X or Z once the reset has acted.
XCHECK_RTL ?= $(TB_RTL)

.PHONY: sim-xcheck

sim-xcheck:
	@mkdir -p $(TB_BUILD); log=$(TB_BUILD)/xcheck.log; \
	$(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_TOP) xcheck_tb $(TB_MODELS) $(XCHECK_RTL) tb/xcheck_tb.sv \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then grep '^XCHECK PASS' $$log; \
	else grep '^XCHECK FAIL' $$log || echo "XCHECK FAIL: the simulator stopped ($$log)"; exit 1; fi

# PARTITION BENCH
# The partition alone at its ports, every run of its design description.
PART_TB_BUILD ?= build/tb_part
PART_TB_TOP = wcu_part_tb
PART_TB_FILES = tb/models/sky130_fd_sc_hd__sdlclkp_2.v rtl/wcu_clock_gate.v $(sort $(wildcard rtl/wcu_part*.v)) \
  model/wcu_part_model.sv tb/wcu_part_tb.sv
PART_TB_RUNS ?= reset-1 windows-1 enables-1 random-1 random-2 random-3 workload-1
PART_TB_VERILATOR = $(PART_TB_BUILD)/verilator/V$(PART_TB_TOP)

.PHONY: sim-part

$(PART_TB_VERILATOR): $(PART_TB_FILES) tb/tb.mk
	@mkdir -p $(PART_TB_BUILD)/verilator
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(PART_TB_TOP) -Mdir $(PART_TB_BUILD)/verilator \
	  $(PART_TB_FILES) > $(PART_TB_BUILD)/verilator.log 2>&1 || { tail -40 $(PART_TB_BUILD)/verilator.log; exit 1; }

sim-part: $(PART_TB_VERILATOR)
	@failed=""; \
	for run in $(PART_TB_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; log=$(PART_TB_BUILD)/verilator-$$run.log; \
	  $(PART_TB_VERILATOR) +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^FIGURE ' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SCAN TIMESET
# Timesets loaded before scan loads and captures on the top's final netlist must read back
# unchanged after reset.
SCAN_TIMESET_NETLIST ?= build/wcu_top/6_final.v
SCAN_TIMESET_SEED ?= 1
SCAN_TIMESET_ARGS ?=
SCAN_TIMESET_FILES = $(SCAN_TIMESET_NETLIST) $(SCAN_PART_NETLIST) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: sim-scan-timeset

sim-scan-timeset:
	@mkdir -p $(SCAN_BUILD); log=$(SCAN_BUILD)/scan-timeset.log; \
	for file in $(SCAN_TIMESET_FILES) $(SCAN_MODELS); do \
	  if [ ! -f $$file ]; then echo "SCAN TIMESET FAIL: $$file not found"; exit 1; fi; \
	done; \
	$(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_NETLIST_FLAGS) $(SCAN_DEFINES) $(SIMULATOR_TOP) scan_timeset_tb \
	  $(SCAN_MODELS) $(SCAN_TIMESET_FILES) tb/scan_timeset_tb.sv +seed=$(SCAN_TIMESET_SEED) $(SCAN_TIMESET_ARGS) \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(read|scan:|FAIL)' $$log | head -40; \
	if [ $$status -eq 0 ] && grep -q '^SCAN TIMESET PASS' $$log; then grep '^SCAN TIMESET PASS' $$log; \
	else grep '^SCAN TIMESET FAIL' $$log || echo "SCAN TIMESET FAIL: the simulator stopped ($$log)"; exit 1; fi

# GATED GROUPS
# Every clock gate of the top's configuration path and SRAM write data, checked cycle by
# cycle against its enable, the reset and scan_mode. No port shows these gates, so the
# top's testbench cannot see a fault in them.
GATES_BUILD ?= $(TB_BUILD)/gates
GATES_RTL_DIR ?= rtl
GATES_RTL = $(sort $(wildcard $(GATES_RTL_DIR)/*.v))
GATES_SEEDS ?= 1 2 3
GATES_CASES_DIR = tests/cases

# $(call gates_run,RTL FILES,SEED,LOG)
gates_run = $(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_SEED) $(2) $(SIMULATOR_TOP) gates_tb \
	$(TB_MODELS) $(1) tb/gates_tb.sv +seed=$(2) +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1

.PHONY: sim-gates sim-gates-cases

sim-gates:
	@mkdir -p $(GATES_BUILD); failed=""; \
	for seed in $(GATES_SEEDS); do \
	  log=$(GATES_BUILD)/gates-$$seed.log; \
	  $(call gates_run,$(GATES_RTL),$$seed,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^GATES PASS' $$log; then \
	    if [ $$seed = $(firstword $(GATES_SEEDS)) ]; then sed -n '/^ enable/,/u_config.u_response_gate$$/p' $$log; fi; \
	    echo "seed $$seed: $$(grep '^GATES PASS' $$log)"; \
	  else \
	    grep -E '^FAIL ' $$log | head -n 20; \
	    echo "seed $$seed: $$(grep '^GATES FAIL' $$log || echo "GATES FAIL: the simulator stopped ($$log)")"; failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "GATES FAIL: seeds$$failed"; exit 1; fi; \
	echo "GATES PASS: seeds $(GATES_SEEDS)"

# Each case is a copy of the RTL with one gate broken by a sed script from tests/cases,
# given as NAME:FILE:GATE. It passes only when the bench fails on that gate. A script that
# leaves the file unchanged fails the case, since it no longer matches the RTL.
GATES_CASES ?= \
	gates_reset_force_response:wcu_top_config.v:u_config.u_response_gate \
	gates_reset_force_write:wcu_top_ram_slice.v:u_write_gate \
	gates_enable_config:wcu_top.v:u_config_gate \
	gates_test_enable_stage2:wcu_top_config.v:u_config.u_stage2_gate \
	gates_test_enable_command:wcu_top_config.v:u_config.u_command_gate \
	gates_own_valid_response:wcu_top_config.v:u_config.u_response_gate

sim-gates-cases:
	@failed=""; \
	for item in $(GATES_CASES); do \
	  name=$${item%%:*}; rest=$${item#*:}; file=$${rest%%:*}; gate=$${rest#*:}; \
	  dir=$(GATES_BUILD)/cases/$$name; log=$$dir/gates.log; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(GATES_RTL) $$dir/rtl/; \
	  if ! sed -f $(GATES_CASES_DIR)/$$name.sed $(GATES_RTL_DIR)/$$file > $$dir/rtl/$$file || cmp -s $(GATES_RTL_DIR)/$$file $$dir/rtl/$$file; then \
	    echo "case $$name: $(GATES_CASES_DIR)/$$name.sed is missing or changes nothing in $(GATES_RTL_DIR)/$$file"; failed="$$failed $$name"; continue; \
	  fi; \
	  $(call gates_run,$$dir/rtl/*.v,1,$$log); status=$$?; \
	  first=$$(grep '^FAIL cycle [0-9]* gate ' $$log | grep -F "$$gate" | head -n 1); \
	  if [ $$status -ne 0 ] && grep -q '^GATES FAIL' $$log && [ -n "$$first" ]; then \
	    echo "case $$name: fails as it must, first at $${first#FAIL }"; \
	  else echo "case $$name: the bench did not fail on $$gate (status $$status), see $$log"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "GATES CASES FAIL:$$failed"; exit 1; fi; \
	echo "GATES CASES PASS: the bench fails on each of $(words $(GATES_CASES)) broken gates"
