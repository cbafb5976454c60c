#!/bin/bash
# Usage: stamp.sh STAMP FILE...
# Writes STAMP only when the content of the files, or the text in STAMP_SETTINGS, has changed,
# so that make redoes a stage on new content and not on new dates.
set -euo pipefail

stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: $file is missing" >&2
        exit 1
    fi
done

fresh=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; sha256sum "$@"; } | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$fresh" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$fresh" > "$stamp"
