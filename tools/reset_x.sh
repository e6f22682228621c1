#!/usr/bin/env bash
# Four-state reset check of the RTL top in Poppy (scripts/reset_x_tb.sv), one
# run for each scenario of the bench.
# Usage: tools/reset_x.sh RTL_DIR WORK_DIR
# Passes only when every run exits 0 with RESET X PASS as its last line.
# RESET_X_START=zero starts every register at 0 rather than unknown, for a
# planted case that only a known 1 can show.
set -euo pipefail

rtl=$1
work=$2
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
scenarios=(fast slow core_first apb_first apb_late apb_stopped)

start_options=()
case ${RESET_X_START:-x} in
  x) ;;
  zero) start_options=(--x-initial 0) ;;
  *) echo "RESET X FAIL start $RESET_X_START is neither x nor zero"; exit 1 ;;
esac

mkdir -p "$work"
ls "$rtl"/*.sv > "$work/files.f" 2> /dev/null || { echo "RESET X FAIL no RTL in $rtl"; exit 1; }
libraries=()
for file in "$cells"/asap7sc7p5t_*.v; do
  libraries+=(-v "$file")
done
[ ${#libraries[@]} -ge 10 ] || { echo "RESET X FAIL cell models missing in $cells"; exit 1; }

# the kit's cell models run without their timing checks
failed=()
for scenario in "${scenarios[@]}"; do
  status=0
  timeout 300 poppy sim -nospecify "${libraries[@]}" -f "$work/files.f" \
    models/fakeram7_64x256.sv models/fakeram_256x64.sv scripts/reset_x_tb.sv \
    --top reset_x_tb --threads 2 "${start_options[@]}" +scenario="$scenario" > "$work/$scenario.log" 2>&1 || status=$?
  echo "scenario $scenario"
  grep -v 'warning' "$work/$scenario.log" | grep -v '^ *Time:' || true
  last=$(grep -v 'warning' "$work/$scenario.log" | grep -v '^ *Time:' | tail -n 1)
  if [ $status -eq 0 ] && [[ $last == "RESET X PASS $scenario:"* ]]; then
    continue
  fi
  [[ $last == *"RESET X FAIL $scenario:"* ]] || echo "RESET X FAIL $scenario: simulator exit $status (124 is the time-out)"
  failed+=("$scenario")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "RESET X FAIL in ${#failed[@]} of ${#scenarios[@]} scenarios: ${failed[*]}"
  exit 1
fi
echo "RESET X PASS ${#scenarios[@]} scenarios: ${scenarios[*]}"
