#!/usr/bin/env bash
# Runs each landing check in turn and ends with a pass and fail count.
# A step that fails while signoff/pending lists it under its own name (a key
# without a colon) counts as a listed miss; a listed step that passes fails,
# since its row is stale.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(function place eqcheck early check-floorplan check-floorplan-fails checks checks-fail)
passed=0
failed=0
missed=0
failures=()

listed() {
    [ -f signoff/pending ] && grep -q -E "^$1[[:space:]]" signoff/pending
}

for step in "${steps[@]}"; do
    echo "=== make $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        result=pass
    else
        result=fail
    fi
    seconds=$(( $(date +%s) - start ))

    if [ "$result" = pass ] && listed "$step"; then
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step passed in $seconds s, but signoff/pending still lists it"
    elif [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "=== $step passed in $seconds s"
    elif listed "$step"; then
        missed=$((missed + 1))
        echo "=== $step failed in $seconds s, a listed miss: $(grep -E "^$step[[:space:]]" signoff/pending)"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $seconds s"
    fi
done

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
