#!/usr/bin/env bash
# The four-state reset check of a netlist must fail on the synthesized twin
# whose pslverr flop has no reset: every scenario fails and names the output
# that the unknown flop reaches.
# Usage: RESET_X_RUN=runner tests/reset_x_base_fails.sh NETLIST WORK_DIR
set -uo pipefail

netlist=$1
work=$2
unknown_expected="apb_pslverr"
scenarios_expected="fast slow core_first apb_first apb_late apb_stopped"

[ -s "$netlist" ] || { echo "reset_x_base_fails: $netlist missing"; exit 1; }
mkdir -p "$work"
if $RESET_X_RUN "$netlist" "$work/sim" > "$work/check.log" 2>&1; then
  echo "reset_x_base_fails: FAIL, $netlist passed the check"
  exit 1
fi

failing=" "
unknown_list=" "
pattern='RESET X FAIL ([a-z_]+): [0-9]+ outputs unknown:([^,]*),'
while IFS= read -r line; do
  [[ $line =~ $pattern ]] || continue
  failing="$failing${BASH_REMATCH[1]} "
  unknown_list="$unknown_list${BASH_REMATCH[2]} "
  echo "  ${line#*RESET X FAIL}"
done < "$work/check.log"
[ "$failing" != " " ] || { echo "reset_x_base_fails: FAIL, the check did not run through"; tail -5 "$work/check.log"; exit 1; }

missing=""
for scenario in $scenarios_expected; do
  [[ $failing == *" $scenario "* ]] || missing="$missing $scenario (passed)"
done
for output in $unknown_expected; do
  [[ $unknown_list == *" $output "* ]] || missing="$missing $output (unknown)"
done
[ -z "$missing" ] || { echo "reset_x_base_fails: FAIL, failed without naming$missing"; exit 1; }
echo "reset_x_base_fails: PASS, $netlist failed in${failing% }"
