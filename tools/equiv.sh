#!/bin/bash
# Usage: tools/equiv.sh LEVEL [--broken]
# Make passes the level's synthesis settings (SYNTH_*) and EQUIV_NETLIST, EQUIV_BUILD,
# EQUIV_CLOCKS, EQUIV_HOLD (PORT=VALUE ...), EQUIV_REMOVE_PORTS, EQUIV_TIE_PINS
# (MODULE.PIN=WIDTH ...) and EQUIV_BUDGET_S.
set -euo pipefail

level=$1
broken=0
if [ "${2:-}" = "--broken" ]; then
    broken=1
elif [ -n "${2:-}" ]; then
    echo "equiv: unknown option $2" >&2
    exit 1
fi
tools=$(cd "$(dirname "$0")" && pwd -P)
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

fail() {
    echo "equiv: $level: $*" >&2
    exit 1
}

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the resolved folder with every input one folder below.
work=$(readlink -f "$EQUIV_BUILD")/$level
if [ $broken = 1 ]; then
    work=${work}_broken
fi
rm -rf "$work"
mkdir -p "$work/in"
netlist=$(readlink -f "$EQUIV_NETLIST")
[ -f "$netlist" ] || fail "no netlist $EQUIV_NETLIST"
libs=()
for lib in $SYNTH_CELL_LIB ${SYNTH_MACRO_LIBS:-}; do
    [ -f "$lib" ] || fail "no Liberty $lib"
    libs+=("$(readlink -f "$lib")")
done
start=$(date +%s.%N)

# STAGES
# The level's synthesis runs again to write its stages for the checker.
EQUIV_STAGES=$work/in/stages SYNTH_OUTPUT=$work/in/synth.v SYNTH_REPORTS=$work/reports \
    gatesyn "$tools/equiv_synth.tcl" > "$work/synth.log" 2>&1 || fail "synthesis failed, see $work/synth.log"
[ -f "$work/in/stages/hints.lec" ] || fail "synthesis wrote no stages"
if [ -n "${EQUIV_SYNTH_NETLIST:-}" ] && ! cmp -s "$work/in/synth.v" "$EQUIV_SYNTH_NETLIST"; then
    echo "equiv: $level: note: the stages come from a netlist that differs from $EQUIV_SYNTH_NETLIST"
fi

# REFERENCE
ref_args=(--top "$SYNTH_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for module in ${SYNTH_BLACKBOXES:-}; do
    ref_args+=(--blackbox "$module")
done
for port in ${EQUIV_REMOVE_PORTS:-}; do
    ref_args+=(--remove-port "$port")
done
# shellcheck disable=SC2086
gatesyn ref "${ref_args[@]}" $SYNTH_RTL > "$work/ref.log" 2>&1 || fail "no reference, see $work/ref.log"
[ -f "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "no reference, see $work/ref.log"

# Block pins that the layout rewires and the block does not read in this mode (the
# partitions' scan_in) are tied to 0 on both sides.
if [ -n "${EQUIV_TIE_PINS:-}" ]; then
    tie_args=(--top "$SYNTH_TOP")
    for pin in $EQUIV_TIE_PINS; do
        tie_args+=(--tie-pin "$pin")
    done
    python3 "$tools/equiv_netlist.py" "${tie_args[@]}" "$work/in/ref.v" "$work/in/ref_tied.v" > "$work/tie.log" \
        || fail "no tied reference"
    mv "$work/in/ref_tied.v" "$work/in/ref.v"
fi

# An x, an undriven net or a case pragma of the RTL leaves values open, and the job then lets
# such an x match any value. A three-state driver or a stop has no place in this design.
golden_x=free
if grep -Eq '^(stop|z) ' "$work/in/ref.findings"; then
    fail "the reference has findings that stop the check: $(grep -E '^(stop|z) ' "$work/in/ref.findings" | head -3)"
fi
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: $level: note: the RTL leaves values open, so an x of it matches any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | head -5
fi

# NETLIST COPY
# Ports that only the netlist drives in full (the scan outputs) go from both sides.
copy_args=(--top "$SYNTH_TOP")
for port in ${EQUIV_REMOVE_PORTS:-}; do
    copy_args+=(--remove-port "$port")
done
for pin in ${EQUIV_TIE_PINS:-}; do
    copy_args+=(--tie-pin "$pin")
done
if [ $broken = 1 ]; then
    copy_args+=(--break)
fi
python3 "$tools/equiv_netlist.py" "${copy_args[@]}" "$netlist" "$work/in/net.v" || fail "no netlist copy"

# JOB
quote_list() {
    local out="" item
    for item in "$@"; do
        out="$out${out:+, }'$item'"
    done
    echo "[$out]"
}
clocks=(${EQUIV_CLOCKS:-})
[ ${#clocks[@]} -gt 0 ] || fail "no clock is listed"
constants=""
for pair in ${EQUIV_HOLD:-}; do
    constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$SYNTH_TOP'"
    echo "verilog_design2_top: '$SYNTH_TOP'"
    echo "liberty_files: $(quote_list "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote_list "${clocks[@]}")"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constants}"
    fi
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
} > "$work/job.yaml"

# CHECK
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1 | cut -c1-400 || true)
printf 'level\t%s\nnetlist\t%s\nbroken\t%d\nexit\t%d\nseconds\t%s\nverdict\t%s\n' \
    "$level" "$netlist" $broken $status "$seconds" "$verdict" > "$work/summary.tsv"
echo "equiv: $level: exit $status after $seconds s"
echo "equiv: $level: ${verdict:-no verdict, see $work/run.log}"

# Only 0 is a proof. 2 (no answer) fails like any other end.
if [ $broken = 1 ]; then
    [ $status = 1 ] || fail "the broken copy was not found different (exit $status)"
    echo "equiv: $level: the broken copy fails, as it must"
    exit 0
fi
[ $status = 0 ] || fail "not proved equivalent (exit $status), see $work/run.log"
echo "equiv: $level: PASS"
