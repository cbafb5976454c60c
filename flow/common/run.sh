#!/bin/bash
# Usage: run.sh LOG COMMAND...
# Runs one stage, keeps its log, and adds the wall time to times.tsv beside the log.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
printf '%s\t%d\t%d\n' "$(basename "$log" .log)" $((end - start)) $status >> "$(dirname "$log")/times.tsv"
if [ $status -ne 0 ]; then
    echo "run.sh: $(basename "$log" .log) failed ($status), see $log" >&2
    tail -n 20 "$log" >&2
fi
exit $status
