#!/usr/bin/env bash
# The shares check must fail on each planted case: limits set just below the
# measured figures, and a layout whose clock gates are bypassed for a tenth of
# the flops (tests/cases/share_faults).
# Usage: SHARES_RUN=runner tests/shares_fails.sh DEF
set -uo pipefail

def=$1
work=build/checks/share_fault
mkdir -p $work
failed=0

expect_fail() {
  local name=$1
  shift
  if env "$@" $SHARES_RUN scripts/shares.tcl > $work/$name.log 2>&1; then
    echo "shares_fails: $name passed the check"
    failed=1
  elif ! grep -qE '^shares FAIL (slvt|gated):' $work/$name.log; then
    echo "shares_fails: $name did not run through"
    failed=1
  else
    echo "shares_fails: $name caught: $(grep '^shares FAIL' $work/$name.log | head -1)"
  fi
}

while read -r name settings; do
  [[ -z $name || $name == \#* ]] && continue
  expect_fail "$name" SHARES_DEF="$def" $settings
done < tests/cases/share_faults/limits.txt

FAULT_DEF_IN="$def" FAULT_DEF_OUT=$work/bypassed.def $SHARES_RUN tests/cases/share_faults/bypass_gates.tcl \
  > $work/bypass_gates.log 2>&1 || { tail -5 $work/bypass_gates.log; echo "shares_fails: the fault was not planted"; exit 1; }
grep '^bypass_gates:' $work/bypass_gates.log
expect_fail bypass_gates SHARES_DEF=$work/bypassed.def

[ $failed -eq 0 ] || { echo "shares_fails: FAIL"; exit 1; }
echo "shares_fails: PASS, every planted case was caught"
