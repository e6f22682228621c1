#!/usr/bin/env bash
# The idle-power check must pass on a good pair of reports and fail on each
# planted one (tests/cases/idle_power_faults): idle power over the limit, a
# failed or missing power check or figure, another layout, the wrong run and
# an empty window.
set -uo pipefail

cases=tests/cases/idle_power_faults
failed=0

if python3 scripts/idle_power.py $cases/load.json $cases/idle_good.json > /dev/null; then
  echo "idle_power_fails: the good pair passes"
else
  echo "idle_power_fails: the good pair failed"
  failed=1
fi

for idle in idle_high idle_failed_check idle_missing_figure idle_other_layout idle_wrong_run idle_empty_window; do
  output=$(python3 scripts/idle_power.py $cases/load.json $cases/$idle.json)
  if [ $? -eq 0 ]; then
    echo "idle_power_fails: $idle passed the check"
    failed=1
  elif [ "$(tail -n 1 <<< "$output")" != "idle_power FAIL" ]; then
    echo "idle_power_fails: $idle did not run through"
    failed=1
  else
    echo "idle_power_fails: $idle caught: $(tail -n 2 <<< "$output" | head -n 1)"
  fi
done

[ $failed -eq 0 ] || { echo "idle_power_fails: FAIL"; exit 1; }
echo "idle_power_fails: PASS, every planted case was caught"
