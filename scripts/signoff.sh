#!/usr/bin/env bash
# Sign-off: every level from the committed sources to GDS, the whole sign-off of each level
# at both grades (partitions first), then the project's own target checks and simulations,
# and the same for the release 2.2 ECO of both levels.
# The verdict of each sign-off run is printed as it stands; only SIGNOFF PASS signs a level
# off.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
export THREADS
mkdir -p build/signoff_logs
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/signoff_logs/${name// /_}.log"
  local start=$SECONDS
  echo "signoff: ${name} ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF |^case ' "$log" || true
}

# SRAM VIEWS
# The characterization of the timeset SRAM takes two to three hours and about 3 GB for each
# simulation, so it runs beside the layouts from the start, with SRAM_JOBS simulations a
# corner. Its sign-off follows once the levels' runs are over.
SRAM_JOBS="${SRAM_JOBS:-2}"
step "SRAM views" make sram-views sram-netlists SRAM_JOBS="$SRAM_JOBS" > build/signoff_logs/sram_views.out 2>&1 &
sram_views=$!

# BUILD
step "flow" make flow THREADS="$THREADS"

# SIGN-OFF
# One whole run at a time. OPEN (every miss on the pending list) exits 0, FAIL does not.
# RECORD=1 renews runs/signoff.csv from this run, after a change that moves the figures.
# RELEASE=1 holds every run to the release bars, on which nothing may be open.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record+=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
  record+=(--release)
fi
# Each top names its own grade's partition run. The 110 MHz partition runs last, the order
# in which a top that took the newest partition run would read the wrong grade's power.
step "signoff wcu_part_125" signoff run signoff/wcu_part_125.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_part" signoff run signoff/wcu_part.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_top" signoff run signoff/wcu_top.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_top_125" signoff run signoff/wcu_top_125.toml -j "$THREADS" "${record[@]}"

# SRAM SIGN-OFF
# The rebuilt views against the committed ones, on the netlists that they were characterized
# on, and the constraint trials that the sign-off does not simulate for this macro.
wait "$sram_views" || true
cat build/signoff_logs/sram_views.out
grep -q ': pass (' build/signoff_logs/sram_views.out && passed=$((passed + 1)) || { failed=$((failed + 1)); failures+=("SRAM views"); }
# Each of its simulations takes about 3 GB, so it runs ten at a time at most, and takes
# more than seven hours with the three corners' arc decks.
step "signoff sram_1kbyte" signoff run signoff/sram_1kbyte.toml -j "${SRAM_SIGNOFF_JOBS:-10}" "${record[@]}"
step "SRAM constraint trials" make sram-constraints sram-constraints-case SRAM_CONSTRAINTS_JOBS="$SRAM_JOBS"

# OWN CHECKS
# One layout serves both grades. Flat timing, the IR shares and the hand-off's constraints
# and budgets are checked at 110 MHz and at 125 MHz, the clock tree and hold cells once.
step "floorplan targets" make check-floorplan
step "equivalence" make equiv-part equiv-top
step "flat timing at both grades" make check-flat-timing THREADS="$THREADS"
step "clock tree" make check-clock-tree THREADS="$THREADS"
step "hold buffers" make check-hold-buffers THREADS="$THREADS"
step "IR shares at both grades" make check-ir-share
step "spare cells and decaps" make check-spares THREADS="$THREADS"
step "supply feed points" make check-power-sources
step "target check cases" make check-targets-cases THREADS="$THREADS"
step "partition budget case" make partition-budgets-case THREADS="$THREADS"
step "four-state reset" make sim-xcheck
step "gated groups" make sim-gates sim-gates-cases
step "scan shift wcu_part" make sim-scan-shift LEVEL=wcu_part
step "scan shift wcu_top" make sim-scan-shift LEVEL=wcu_top
step "scan_en window cases" make sim-scan-shift-cases LEVEL=wcu_part
step "scan timeset wcu_top" make sim-scan-timeset
step "hand-off read-back" make check-handoff THREADS="$THREADS"

# TABLES OF THE HAND-OFF
# Generated from this run's layouts into doc/tables, at each grade where the period or the
# power matters.
step "clock plan table" make clock-table THREADS="$THREADS"
step "integration tables" make handoff-tables THREADS="$THREADS"
step "partition budgets table" make partition-budgets THREADS="$THREADS"
step "power split" make power-split

# RELEASE 2.2
# The ECO of both levels on the release 2.1 databases just built, its four sign-off runs
# (partitions first, as above) and the own checks on the ECO layouts.
step "ECO of both levels" make eco THREADS="$THREADS"
step "signoff wcu_part_eco_125" signoff run signoff/wcu_part_eco_125.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_part_eco" signoff run signoff/wcu_part_eco.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_top_eco" signoff run signoff/wcu_top_eco.toml -j "$THREADS" "${record[@]}"
step "signoff wcu_top_eco_125" signoff run signoff/wcu_top_eco_125.toml -j "$THREADS" "${record[@]}"
step "ECO benches, and the new tests on the release 2.1 RTL" make eco-bench eco-bench-part eco-bench-old
step "ECO four-state reset" make eco-xcheck
step "ECO partition checks and cases" make eco-part-checks eco-part-cases
step "ECO top equivalence, and the release 2.1 netlist against it" make eco-top-equiv-old eco-top-equiv
step "ECO top spare cells" make eco-top-spares
step "ECO top scan shift and timesets" make eco-top-scan
step "ECO flat timing, clock tree and hold cells" make eco-targets THREADS="$THREADS"
step "ECO IR shares at both grades" make eco-ir-share
step "ECO hand-off read-back" make eco-check-handoff THREADS="$THREADS"

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
