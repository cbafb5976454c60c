#!/usr/bin/env bash
# Every landing: bench, coverage and mutants (the bench again at 125 MHz), the four-state
# reset check, both levels through routing, early constraint checks, floorplan targets,
# equivalence, the supply feed points, the scan shift of every chain, the timesets kept
# through scan, the spare cells and decaps, and the routed layout checks, with the slack
# of the 125 MHz grade, flat timing of both grades with its electrical and scan_en checks,
# and the release 2.2 benches, ECO layouts and their frozen checks.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
export THREADS
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name// /_}.log"
  local start=$SECONDS
  local status=0
  echo "ci: ${name} ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name}: pass ($((SECONDS - start)) s)"
  else
    status=1
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" || true
  return $status
}

# SIDE BY SIDE
# The 125 MHz steps run beside the 110 MHz ones, each with its own log and output folder,
# and collect counts them once they end.
waiting=()
background() {
  local name="$1"
  shift
  step "$name" "$@" > "build/ci/${name// /_}.out" 2>&1 &
  waiting+=("$!" "$name")
}
collect() {
  while [ "${#waiting[@]}" -gt 0 ]; do
    local pid="${waiting[0]}" name="${waiting[1]}"
    waiting=("${waiting[@]:2}")
    if wait "$pid"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    cat "build/ci/${name// /_}.out"
  done
}

# FUNCTION
# The release 2.2 benches run on the patched copy of the sources, beside the others.
step "ECO sources" make eco-src
background "bench wcu_top_eco" signoff run signoff/wcu_top_eco.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci_top_eco_bench
step "bench and mutants wcu_part" signoff run signoff/wcu_part.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_part_bench
background "bench wcu_top_125" signoff run signoff/wcu_top_125.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci_top125_bench
step "bench and mutants wcu_top" signoff run signoff/wcu_top.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_bench
collect
step "bench wcu_part_125" signoff run signoff/wcu_part_125.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci_part125_bench
step "bench wcu_part_eco" signoff run signoff/wcu_part_eco.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci_part_eco_bench
step "ECO tests on the release 2.1 RTL" make eco-bench-old
step "ECO four-state reset" make eco-xcheck
step "four-state reset" make sim-xcheck
step "gated groups" make sim-gates sim-gates-cases

# LAYOUT
step "flow" make flow THREADS="$THREADS"
step "early wcu_part" signoff run signoff/wcu_part.toml -j "$THREADS" --early build/wcu_part/3_place.def --out build/signoff/ci_part_early
step "early wcu_top" signoff run signoff/wcu_top.toml -j "$THREADS" --early build/wcu_top/3_place.def --out build/signoff/ci_top_early
step "floorplan targets" make check-floorplan
step "equivalence" make equiv-part equiv-top
step "supply feed points" make check-power-sources
step "scan shift wcu_part" make sim-scan-shift LEVEL=wcu_part
step "scan shift wcu_top" make sim-scan-shift LEVEL=wcu_top
step "scan_en window cases" make sim-scan-shift-cases LEVEL=wcu_part
step "scan timeset wcu_top" make sim-scan-timeset
step "spare cells and decaps" make check-spares check-case-spares
step "hand-off read-back" make check-handoff
# At 125 MHz only the slack differs: the constraint checks of the 110 MHz steps read the
# same SDC, and make signoff runs every check at both grades.
background "routed wcu_top_125" signoff run signoff/wcu_top_125.toml -j "$THREADS" --only slack --out build/signoff/ci_top125_routed
step "routed wcu_part" signoff run signoff/wcu_part.toml -j "$THREADS" --only placement,macros,grid,routing,antenna,slack,constrained --out build/signoff/ci_part_routed
step "routed wcu_part_125" signoff run signoff/wcu_part_125.toml -j "$THREADS" --only slack --out build/signoff/ci_part125_routed
step "routed wcu_top" signoff run signoff/wcu_top.toml -j "$THREADS" --only placement,macros,grid,routing,antenna,slack,constrained --out build/signoff/ci_top_routed
collect

# FLAT TIMING
# Every path, transition, capacitance and pulse width of both levels at ss, tt and ff and
# both grades, with the SRAM pins apart, and the change of scan_en in scan mode. Sign-off's
# rows for the SRAM misses match whole items, so this is what judges the rest of them.
step "flat timing" make check-flat-timing THREADS="$THREADS"
step "flat timing cases" make check-flat-cases THREADS="$THREADS"

# RELEASE 2.2 LAYOUTS
# The ECO stages of both levels on the databases just built, their equivalence, and the
# frozen, routing and slack checks of sign-off on the ECO layouts.
step "ECO layouts" make eco-part eco-top THREADS="$THREADS"
step "ECO equivalence" make eco-part-equiv eco-top-equiv
background "routed wcu_top_eco" signoff run signoff/wcu_top_eco.toml -j "$THREADS" --only frozen,routing,antenna,slack --out build/signoff/ci_top_eco_routed
step "routed wcu_part_eco" signoff run signoff/wcu_part_eco.toml -j "$THREADS" --only frozen,routing,antenna,slack --out build/signoff/ci_part_eco_routed
step "ECO scan shift" make eco-part-scan eco-top-scan
collect
step "ECO flat timing" make eco-flat-timing THREADS="$THREADS"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
