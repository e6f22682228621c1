#!/usr/bin/env bash
# Scan shift simulation of a placed netlist through all 16 chains.
# Usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT|trace WORK_DIR
# With trace, the chain lengths are traced in the netlist itself. Passes only
# when the bench's last line is SCAN SHIFT PASS.
set -euo pipefail

netlist=$1
report=$2
work=$3
timeout_s=${SCAN_SHIFT_TIMEOUT:-900}

mkdir -p "$work"
if [ "$report" = trace ]; then
  [ -s "$netlist" ] || { echo "SCAN SHIFT FAIL missing $netlist"; exit 1; }
  report=$work/traced.rpt
  scripts/scan_trace.py "$netlist" "$report" || { echo "SCAN SHIFT FAIL chains not traced"; exit 1; }
fi

for file in "$netlist" "$report" models/fakeram7_64x256.sv models/fakeram_256x64.sv scripts/scan_shift_tb.sv; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAIL missing $file"; exit 1; }
done

# chain lengths, one line a chain, all 16 present
plusargs=()
declare -A seen=()
while IFS= read -r line; do
  [ -z "$line" ] && continue
  if [[ $line =~ ^chain\ ([0-9]+)\ [a-z_]+\ ([0-9]+)\ flops, ]]; then
    chain=${BASH_REMATCH[1]}
    [ -z "${seen[$chain]:-}" ] || { echo "SCAN SHIFT FAIL chain $chain listed twice in $report"; exit 1; }
    seen[$chain]=1
    plusargs+=("+length$chain=${BASH_REMATCH[2]}")
  else
    echo "SCAN SHIFT FAIL unparsed line in $report: $line"
    exit 1
  fi
done < "$report"
for chain in $(seq 0 15); do
  [ -n "${seen[$chain]:-}" ] || { echo "SCAN SHIFT FAIL chain $chain missing from $report"; exit 1; }
done
[ ${#seen[@]} -eq 16 ] || { echo "SCAN SHIFT FAIL ${#seen[@]} chains in $report, 16 expected"; exit 1; }

scripts/scan_cells.sh "$work/cells.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" models/fakeram7_64x256.sv models/fakeram_256x64.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "SCAN SHIFT FAIL compile"; exit 1; }

status=0
timeout "$timeout_s" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$work/run.log" || true
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL simulator exit $status (124 is the time-out)"
  exit 1
fi
last=$(tail -n 1 "$work/run.log")
[[ $last == "SCAN SHIFT PASS"* ]] || { echo "SCAN SHIFT FAIL last line: $last"; exit 1; }
