#!/usr/bin/env bash
# Runs each landing check and ends with a pass and fail count.
# The RTL checks and the flow to placement run side by side; once placement
# is done, every check that reads it starts at once. Each step writes its own
# log under build/ci, which is printed when the step ends.
# A step that fails while signoff/pending lists it under its own name (a key
# without a colon) counts as a listed miss; a listed step that passes fails,
# since its row is stale.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

first=(function bench-depth-32 bench-depth-32-fails proof-clock-mux proof-clock-mux-fails place)
after_place=(equivalence early check-floorplan check-floorplan-fails checks checks-fail)
steps=("${first[@]}" "${after_place[@]}")
declare -A pids

run_step() {
    local step=$1
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        echo pass > "$logs/$step.result"
    else
        echo fail > "$logs/$step.result"
    fi
    echo $(( $(date +%s) - start )) > "$logs/$step.seconds"
}

listed() {
    [ -f signoff/pending ] && grep -q -E "^$1[[:space:]]" signoff/pending
}

started=$(date +%s)

# The testbench's copy with the patches of bench/ is made once, before the
# steps that read it run side by side. A failure here shows again in the
# steps that need it.
make --no-print-directory bench-copy > "$logs/bench-copy.log" 2>&1 \
    || echo "the testbench's copy failed, see $logs/bench-copy.log"

for step in "${first[@]}"; do
    run_step "$step" &
    pids[$step]=$!
done

# The checks that read the placement start from one copy of it, taken before
# they run side by side.
wait "${pids[place]}"
if [ "$(cat "$logs/place.result")" = pass ]; then
    make --no-print-directory check-placed-copy > "$logs/check-placed-copy.log" 2>&1 \
        || echo "copy of the placement failed, see $logs/check-placed-copy.log"
fi
for step in "${after_place[@]}"; do
    if [ "$(cat "$logs/place.result")" = pass ]; then
        run_step "$step" &
        pids[$step]=$!
    else
        echo "placement failed" > "$logs/$step.log"
        echo fail > "$logs/$step.result"
        echo 0 > "$logs/$step.seconds"
    fi
done
wait

passed=0
failed=0
missed=0
failures=()
for step in "${steps[@]}"; do
    echo "=== make $step"
    cat "$logs/$step.log"
    result=$(cat "$logs/$step.result" 2>/dev/null || echo fail)
    seconds=$(cat "$logs/$step.seconds" 2>/dev/null || echo 0)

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

echo "all steps in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
