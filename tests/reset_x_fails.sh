#!/usr/bin/env bash
# The four-state reset check must fail on RTL with one control flop's reset
# taken out or the drain pick's fix taken out (tests/cases/reset_faults) and on
# the RTL top whose outputs are not held low in reset
# (tests/cases/reset_x_window), each applied to a copy of rtl/.
# Usage: RESET_X_RUN=runner tests/reset_x_fails.sh [WORK_DIR]
set -uo pipefail

work=${1:-build/checks/reset_fault}
rtl=rtl

# outputs that the failure lines must list between them, and the scenarios
# that must fail, by case
declare -A unknown_expected=(
  [apb_pslverr_no_reset]="apb_pslverr"
  [drain_pick_without_fix]="fe_wr_ready fe_rd_ready fe_ack_valid"
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_urgent"
)
declare -A not_low_expected=(
  [apb_pslverr_no_reset]=""
  [drain_pick_without_fix]=""
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_valid dr_urgent"
)
declare -A scenarios_expected=(
  [apb_pslverr_no_reset]="fast slow core_first apb_first"
  [drain_pick_without_fix]="fast slow core_first apb_first"
  [outputs_from_flops]="fast slow core_first apb_first"
)

[ -s "$rtl/wpq.sv" ] || { echo "reset_x_fails: $rtl missing"; exit 1; }

failed=0
cases=(tests/cases/reset_faults/*.patch tests/cases/reset_x_window/*.patch)
for case in "${cases[@]}"; do
  [ -e "$case" ] || { echo "reset_x_fails: $case missing"; exit 1; }
  name=$(basename "$case" .patch)
  [ -v "unknown_expected[$name]" ] || { echo "reset_x_fails: $name has no expected outputs"; exit 1; }
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$rtl" "$work/$name/rtl"
  patch -s --fuzz=0 -d "$work/$name" -p1 < "$case" || { echo "reset_x_fails: $name does not apply"; exit 1; }
  if $RESET_X_RUN "$work/$name/rtl" "$work/$name/sim" > "$work/$name/check.log" 2>&1; then
    echo "reset_x_fails: $name passed the check"
    failed=1
    continue
  fi

  # one failure line per failing scenario
  unknown_list=" "
  not_low_list=" "
  failing=" "
  pattern='RESET X FAIL ([a-z_]+): [0-9]+ outputs unknown:([^,]*), [0-9]+ not 0 in reset:([^(]*)'
  while IFS= read -r line; do
    [[ $line =~ $pattern ]] || continue
    failing="$failing${BASH_REMATCH[1]} "
    unknown_list="$unknown_list${BASH_REMATCH[2]} "
    not_low_list="$not_low_list${BASH_REMATCH[3]} "
  done < "$work/$name/check.log"
  if [ "$failing" = " " ]; then
    echo "reset_x_fails: $name did not run through"
    failed=1
    continue
  fi

  missing=""
  for scenario in ${scenarios_expected[$name]}; do
    [[ $failing == *" $scenario "* ]] || missing="$missing $scenario (passed)"
  done
  for output in ${unknown_expected[$name]}; do
    [[ $unknown_list == *" $output "* ]] || missing="$missing $output (unknown)"
  done
  for output in ${not_low_expected[$name]}; do
    [[ $not_low_list == *" $output "* ]] || missing="$missing $output (not 0 in reset)"
  done
  if [ -n "$missing" ]; then
    echo "reset_x_fails: $name failed without naming$missing"
    grep 'RESET X FAIL' "$work/$name/check.log"
    failed=1
  else
    echo "reset_x_fails: $name caught in${failing% }"
    grep -E 'RESET X FAIL [a-z_]+: [0-9]+ outputs unknown' "$work/$name/check.log" | sed 's/^.*RESET X FAIL/  RESET X FAIL/'
  fi
done
[ $failed -eq 0 ] || { echo "reset_x_fails: FAIL"; exit 1; }
echo "reset_x_fails: PASS, every planted fault was caught"
