#!/usr/bin/env bash
# The four-state reset check must fail on RTL with one control flop's reset
# taken out (tests/cases/reset_faults, applied to a copy).
# Usage: RESET_X_RUN=runner tests/reset_x_fails.sh
set -uo pipefail

work=build/checks/reset_fault
failed=0
for case in tests/cases/reset_faults/*.patch; do
  [ -e "$case" ] || { echo "reset_x_fails: no cases"; exit 1; }
  name=$(basename "$case" .patch)
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  patch -s -d "$work/$name" -p1 < "$case" || { echo "reset_x_fails: $name does not apply"; exit 1; }
  if $RESET_X_RUN "$work/$name/rtl" "$work/$name/sim" > "$work/$name/check.log" 2>&1; then
    echo "reset_x_fails: $name passed the check"
    failed=1
  elif ! grep -qE 'RESET X FAIL [0-9]+ outputs unknown' "$work/$name/check.log"; then
    echo "reset_x_fails: $name did not run through"
    failed=1
  else
    echo "reset_x_fails: $name caught: $(grep -E 'last X|RESET X' "$work/$name/check.log" | grep -v ' 0 unknown' | tr '\n' ' ')"
  fi
done
[ $failed -eq 0 ] || { echo "reset_x_fails: FAIL"; exit 1; }
echo "reset_x_fails: PASS, every planted fault was caught"
