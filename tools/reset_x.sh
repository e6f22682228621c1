#!/usr/bin/env bash
# Four-state reset check of the RTL top in Poppy (scripts/reset_x_tb.sv).
# Usage: tools/reset_x.sh RTL_DIR WORK_DIR
# Passes only on exit 0 with RESET X PASS as the bench's last line.
set -euo pipefail

rtl=$1
work=$2
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

mkdir -p "$work"
ls "$rtl"/*.sv > "$work/files.f" 2> /dev/null || { echo "RESET X FAIL no RTL in $rtl"; exit 1; }
libraries=()
for file in "$cells"/asap7sc7p5t_*.v; do
  libraries+=(-v "$file")
done
[ ${#libraries[@]} -ge 10 ] || { echo "RESET X FAIL cell models missing in $cells"; exit 1; }

# the kit's cell models run without their timing checks
status=0
timeout 300 poppy sim -nospecify "${libraries[@]}" -f "$work/files.f" \
  models/fakeram7_64x256.sv models/fakeram_256x64.sv scripts/reset_x_tb.sv \
  --top reset_x_tb --threads 2 > "$work/run.log" 2>&1 || status=$?
grep -v 'warning' "$work/run.log" | grep -v '^ *Time:' || true
[ $status -eq 0 ] || { echo "RESET X FAIL simulator exit $status (124 is the time-out)"; exit 1; }
last=$(grep -v 'warning' "$work/run.log" | tail -n 1)
[[ $last == "RESET X PASS"* ]] || { echo "RESET X FAIL last line: $last"; exit 1; }
