#!/usr/bin/env bash
# Four-state reset check of a netlist of wpq in Poppy (scripts/reset_x_tb.sv),
# one run for each scenario of the bench, two at a time.
# Usage: tools/reset_x_gates.sh NETLIST WORK_DIR
# Passes only when every run exits 0 with RESET X PASS as its last line.
set -euo pipefail

netlist=$1
work=$2
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
scenarios=(fast slow core_first apb_first apb_late apb_stopped)

for file in "$netlist" models/fakeram7_64x256.sv models/fakeram_256x64.sv scripts/reset_x_tb.sv; do
  [ -s "$file" ] || { echo "RESET X FAIL missing $file"; exit 1; }
done
grep -q '^module wpq\b' "$netlist" || { echo "RESET X FAIL no module wpq in $netlist"; exit 1; }
mkdir -p "$work/cells"

# cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so each gets a copy with its own suffix.
libraries=()
for file in "$cells"/asap7sc7p5t_*.v; do
  name=$(basename "$file" .v)
  libraries+=(-v "$file")
  for suffix in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$file" > "$work/cells/${name}_$suffix.v"
    libraries+=(-v "$work/cells/${name}_$suffix.v")
  done
done
[ ${#libraries[@]} -ge 30 ] || { echo "RESET X FAIL cell models missing in $cells"; exit 1; }

# flop delays
# The models run at zero delay, and a clock tree puts chains of buffers
# before some flops. A flop on a short branch could then change its output
# before a flop on a long branch has sampled it. Every flop's clock-to-output
# path is given 10 ps by SDF, so all flops sample an edge before any of them
# switches. The bench samples the outputs 50 ps after each edge.
awk '
/^module /{name = $2; sub(/\(.*/, "", name); flop = 0}
/altos_dff/{flop = 1}
/\((posedge|negedge) CLK =>/ && flop && name != "" {
  edge = ($0 ~ /posedge CLK/) ? "posedge" : "negedge"
  output = $0; sub(/.*CLK => \(/, "", output); sub(/[^A-Za-z0-9_].*/, "", output)
  sub(/_ASAP7_75t_R$/, "", name)
  print name, edge, output; name = ""
}' "$cells"/asap7sc7p5t_*.v | sort -u > "$work/flop_paths.txt"
[ -s "$work/flop_paths.txt" ] || { echo "RESET X FAIL no flop found in the cell models"; exit 1; }

flops=0
instances=0
{
  echo '(DELAYFILE'
  echo '  (SDFVERSION "3.0")'
  echo '  (DESIGN "wpq")'
  echo '  (TIMESCALE 1ps)'
  while read -r cell edge output; do
    for suffix in R L SL; do
      count=$(grep -c "^ *${cell}_ASAP7_75t_$suffix " "$netlist" || true)
      [ "$count" -gt 0 ] || continue
      echo "  (CELL (CELLTYPE \"${cell}_ASAP7_75t_$suffix\") (INSTANCE *)"
      echo "    (DELAY (ABSOLUTE (IOPATH ($edge CLK) $output (10) (10)))))"
      flops=$((flops + 1))
      instances=$((instances + count))
    done
  done < "$work/flop_paths.txt"
  echo ')'
} > "$work/flops.sdf"
[ $flops -gt 0 ] || { echo "RESET X FAIL no flop of the kit in $netlist"; exit 1; }

run_scenario() {
  local scenario=$1
  local log=$work/$scenario.log
  local status=0
  timeout 1800 poppy sim -notimingchecks -sdf "reset_x_tb.dut=$work/flops.sdf" "${libraries[@]}" "$netlist" \
    models/fakeram7_64x256.sv models/fakeram_256x64.sv scripts/reset_x_tb.sv \
    --top reset_x_tb --threads 2 +scenario="$scenario" > "$log" 2>&1 || status=$?
  echo "$status" > "$work/$scenario.status"
}

# two runs at a time, the next one starting as soon as either ends
running=0
for scenario in "${scenarios[@]}"; do
  run_scenario "$scenario" &
  running=$((running + 1))
  if (( running == 2 )); then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# A run passes on exit 0 with its own pass line last, and only if the
# simulator put the delay on every flop of the netlist.
failed=()
for scenario in "${scenarios[@]}"; do
  log=$work/$scenario.log
  status=$(cat "$work/$scenario.status")
  echo "scenario $scenario"
  grep -E '^\[sdf\]' "$log" | head -n 1 || true
  grep -v 'warning' "$log" | grep -v -E '^ *Time:|^\[(sdf|tchk)\]' || true
  last=$(grep -v 'warning' "$log" | grep -v -E '^ *Time:|^\[(sdf|tchk)\]' | tail -n 1)
  annotated=$(grep -cE "^\[sdf\].* cells $flops/$flops matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH $instances \($instances applied\)" "$log" || true)
  if [ "$annotated" != 1 ]; then
    echo "RESET X FAIL $scenario: the flop delays did not reach all $instances flops of $flops kinds"
    failed+=("$scenario")
  elif [ "$status" -eq 0 ] && [[ $last == "RESET X PASS $scenario:"* ]]; then
    continue
  else
    [[ $last == *"RESET X FAIL $scenario:"* ]] || echo "RESET X FAIL $scenario: simulator exit $status (124 is the time-out)"
    failed+=("$scenario")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "RESET X FAIL in ${#failed[@]} of ${#scenarios[@]} scenarios: ${failed[*]}"
  exit 1
fi
echo "RESET X PASS ${#scenarios[@]} scenarios: ${scenarios[*]}"
