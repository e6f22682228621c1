#!/usr/bin/env bash
# The four-state reset check must fail on RTL with one control flop's reset
# taken out, the software flush request or pf_done without the APB domain's
# synchronized reset
# (tests/cases/reset_faults), and on the RTL top whose outputs are not held
# low in reset (tests/cases/reset_x_window), each applied to a copy of the
# RTL that is checked.
# Usage: RESET_X_RUN=runner tests/reset_x_fails.sh WORK_DIR RTL_DIR CASE_DIR...
set -uo pipefail

work=$1
rtl=$2
shift 2
case_dirs=("$@")

# outputs that the failure lines must list between them, the scenarios that
# must fail and a problem that one of them must report, by case
declare -A unknown_expected=(
  [apb_pslverr_no_reset]="apb_pslverr"
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_urgent"
  [flush_request_ungated]="fe_wr_ready"
  [flush_request_ungated_from_zero]=""
  [pf_done_ungated]="pf_done"
)
declare -A not_low_expected=(
  [apb_pslverr_no_reset]=""
  [outputs_from_flops]="fe_ack_valid fe_rsp_valid dr_valid dr_urgent"
  [flush_request_ungated]=""
  [flush_request_ungated_from_zero]=""
  [pf_done_ungated]=""
)
declare -A scenarios_expected=(
  [apb_pslverr_no_reset]="fast slow core_first apb_first apb_late apb_stopped"
  [outputs_from_flops]="fast slow core_first apb_first apb_late apb_stopped"
  [flush_request_ungated]="apb_late apb_stopped"
  [flush_request_ungated_from_zero]="apb_late"
  [pf_done_ungated]="apb_stopped"
)
declare -A problem_expected=(
  [flush_request_ungated_from_zero]="after the request held release"
)

# The ungated request runs a second time with every register starting at 0,
# so that no power-up X can reach the outputs and only the request held at 1
# across both resets can fail the check.
declare -A from_zero=(
  [flush_request_ungated]=flush_request_ungated_from_zero
)

[ -s "$rtl/wpq.sv" ] || { echo "reset_x_fails: $rtl missing"; exit 1; }
[ ${#case_dirs[@]} -gt 0 ] || { echo "reset_x_fails: no case folder given"; exit 1; }

cases=()
for folder in "${case_dirs[@]}"; do
  [ -d "$folder" ] || { echo "reset_x_fails: $folder missing"; exit 1; }
  for case in "$folder"/*.patch; do
    [ -e "$case" ] || { echo "reset_x_fails: no case in $folder"; exit 1; }
    cases+=("$case")
  done
done

# judge_run NAME LOG: the failure lines of one run against the expected ones
judge_run() {
  local name=$1
  local log=$2
  local unknown_list=" "
  local not_low_list=" "
  local failing=" "
  local pattern='RESET X FAIL ([a-z_]+): [0-9]+ outputs unknown:([^,]*), [0-9]+ not 0 in reset:([^(]*)'
  local line
  while IFS= read -r line; do
    [[ $line =~ $pattern ]] || continue
    failing="$failing${BASH_REMATCH[1]} "
    unknown_list="$unknown_list${BASH_REMATCH[2]} "
    not_low_list="$not_low_list${BASH_REMATCH[3]} "
  done < "$log"
  if [ "$failing" = " " ]; then
    echo "reset_x_fails: $name did not run through"
    return 1
  fi

  local missing=""
  local scenario output
  for scenario in ${scenarios_expected[$name]}; do
    [[ $failing == *" $scenario "* ]] || missing="$missing $scenario (passed)"
  done
  for output in ${unknown_expected[$name]}; do
    [[ $unknown_list == *" $output "* ]] || missing="$missing $output (unknown)"
  done
  for output in ${not_low_expected[$name]}; do
    [[ $not_low_list == *" $output "* ]] || missing="$missing $output (not 0 in reset)"
  done
  if [ -v "problem_expected[$name]" ] && ! grep -q "RESET X FAIL [a-z_]*: .*${problem_expected[$name]}" "$log"; then
    missing="$missing the problem \"${problem_expected[$name]}\""
  fi
  if [ -n "$missing" ]; then
    echo "reset_x_fails: $name failed without naming$missing"
    grep 'RESET X FAIL' "$log"
    return 1
  fi
  echo "reset_x_fails: $name caught in${failing% }"
  grep -E 'RESET X FAIL [a-z_]+: ' "$log" | grep -v ' in [0-9]* of [0-9]* scenarios' | sed 's/^.*RESET X FAIL/  RESET X FAIL/'
}

failed=0
for case in "${cases[@]}"; do
  name=$(basename "$case" .patch)
  [ -v "unknown_expected[$name]" ] || { echo "reset_x_fails: $name has no expected outputs"; exit 1; }
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$rtl" "$work/$name/rtl"
  patch -s --fuzz=0 -d "$work/$name" -p1 < "$case" || { echo "reset_x_fails: $name does not apply"; exit 1; }

  runs=("$name")
  [ -v "from_zero[$name]" ] && runs+=("${from_zero[$name]}")
  for run in "${runs[@]}"; do
    start=x
    [ "$run" = "$name" ] || start=zero
    if RESET_X_START=$start $RESET_X_RUN "$work/$name/rtl" "$work/$name/sim_$start" > "$work/$name/check_$start.log" 2>&1; then
      echo "reset_x_fails: $run passed the check"
      failed=1
      continue
    fi
    judge_run "$run" "$work/$name/check_$start.log" || failed=1
  done
done
[ $failed -eq 0 ] || { echo "reset_x_fails: FAIL"; exit 1; }
echo "reset_x_fails: PASS, every planted fault was caught"
