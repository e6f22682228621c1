#!/usr/bin/env bash
# Runs each landing check in turn and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(function place eqcheck early check-floorplan check-floorplan-fails)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
    echo "=== make $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
