#!/bin/bash
# Stage runner with content hashes
# Usage: flow/stage.sh STAGE OUTPUT 'INPUT...' COMMAND...
set -euo pipefail

stage=$1
output=$2
inputs=$3
shift 3

directory=build/$stage
stamp=$directory/inputs.sha256
mkdir -p "$directory"

# Hash the inputs' content, the command and FLOW_SETTINGS, never file dates
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$stage: missing input $file" >&2
        exit 1
    fi
done
digest=$( {
    for file in $inputs; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf '%s\n' "$*" "${FLOW_SETTINGS:-}"
} | sha256sum | cut -d' ' -f1 )

# Skip a stage whose inputs are unchanged
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$stage: up to date ($output)"
    exit 0
fi

# Run the stage and keep its log
rm -f "$stamp"
echo "$stage: running"
start=$(date +%s)
if ! "$@" > "$directory/$stage.log" 2>&1; then
    echo "$stage: FAILED, see $directory/$stage.log" >&2
    tail -n 30 "$directory/$stage.log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$stage: FAILED, $output was not written" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s ($output)"
