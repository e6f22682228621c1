#!/usr/bin/env bash
# The four-state reset check must fail on RTL with one control flop's reset
# taken out (tests/cases/reset_faults) and on the RTL top whose outputs are
# not held low in reset (tests/cases/reset_x_window), each applied to a copy.
# Usage: RESET_X_RUN=runner tests/reset_x_fails.sh [WORK_DIR]
set -uo pipefail

work=${1:-build/checks/reset_fault}

# outputs that the failure line must list, by case
declare -A unknown_expected=(
  [apb_pslverr_no_reset]="apb_pslverr"
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_urgent"
)
declare -A not_low_expected=(
  [apb_pslverr_no_reset]=""
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_valid dr_urgent"
)

failed=0
cases=(tests/cases/reset_faults/*.patch tests/cases/reset_x_window/*.patch)
for case in "${cases[@]}"; do
  [ -e "$case" ] || { echo "reset_x_fails: $case missing"; exit 1; }
  name=$(basename "$case" .patch)
  [ -v "unknown_expected[$name]" ] || { echo "reset_x_fails: $name has no expected outputs"; exit 1; }
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  patch -s -d "$work/$name" -p1 < "$case" || { echo "reset_x_fails: $name does not apply"; exit 1; }
  if $RESET_X_RUN "$work/$name/rtl" "$work/$name/sim" > "$work/$name/check.log" 2>&1; then
    echo "reset_x_fails: $name passed the check"
    failed=1
    continue
  fi
  line=$(grep -oE 'RESET X FAIL [0-9]+ outputs unknown:[^,]*, [0-9]+ not 0 in reset:[^(]*' "$work/$name/check.log" | head -n 1)
  if [ -z "$line" ]; then
    echo "reset_x_fails: $name did not run through"
    failed=1
    continue
  fi
  unknown_list=" ${line#*outputs unknown:}"
  unknown_list="${unknown_list%%,*} "
  not_low_list=" ${line#*not 0 in reset:}"
  missing=""
  for output in ${unknown_expected[$name]}; do
    [[ $unknown_list == *" $output "* ]] || missing="$missing $output (unknown)"
  done
  for output in ${not_low_expected[$name]}; do
    [[ $not_low_list == *" $output "* ]] || missing="$missing $output (not 0 in reset)"
  done
  if [ -n "$missing" ]; then
    echo "reset_x_fails: $name failed without naming$missing: $line"
    failed=1
  else
    echo "reset_x_fails: $name caught: $line"
  fi
done
[ $failed -eq 0 ] || { echo "reset_x_fails: FAIL"; exit 1; }
echo "reset_x_fails: PASS, every planted fault was caught"
