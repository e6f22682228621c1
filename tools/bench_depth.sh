#!/usr/bin/env bash
# The bench at DRAIN_DEPTH 32 in Poppy: the testbench's copy with a second top
# that sets the slice's parameter, one run a test.
# Usage: tools/bench_depth.sh RTL_DIR BENCH_DIR WORK_DIR TEST...
# Passes only when every run ends with BENCH PASS; Poppy's exit status is not
# its verdict.
set -euo pipefail

rtl=$1
bench=$2
work=$3
shift 3
[ $# -gt 0 ] || { echo "BENCH DEPTH FAIL no test named"; exit 1; }
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
depth_top=tests/cases/drain_depth_32/wpq_tb_drain_depth_32.sv

mkdir -p "$work"
ls "$rtl"/*.sv > "$work/files.f" 2> /dev/null || { echo "BENCH DEPTH FAIL no RTL in $rtl"; exit 1; }
ls "$bench"/*.sv > /dev/null 2>&1 || { echo "BENCH DEPTH FAIL no bench in $bench"; exit 1; }
[ -f "$depth_top" ] || { echo "BENCH DEPTH FAIL missing $depth_top"; exit 1; }
libraries=()
for file in "$cells"/asap7sc7p5t_*.v; do
  libraries+=(-v "$file")
done
[ ${#libraries[@]} -ge 10 ] || { echo "BENCH DEPTH FAIL cell models missing in $cells"; exit 1; }

# registers start at 0, as in the sign-off's two-state simulator
failed=()
for test in "$@"; do
  status=0
  timeout 300 poppy sim -nospecify "${libraries[@]}" -f "$work/files.f" models/fakeram7_64x256.sv models/fakeram_256x64.sv \
    "$bench"/*.sv "$depth_top" --top wpq_tb --top wpq_tb_drain_depth_32 --threads 2 --x-initial 0 +test="$test" \
    > "$work/$test.log" 2>&1 || status=$?
  grep -E '^drain stream|BENCH|error' "$work/$test.log" | grep -v warning || true
  last=$(grep -v 'warning' "$work/$test.log" | grep -v '^ *Time:' | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "BENCH DEPTH PASS $test"
  else
    echo "BENCH DEPTH FAIL $test: last line '$last', simulator exit $status (124 is the time-out)"
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "BENCH DEPTH FAIL ${#failed[@]} of $# tests at DRAIN_DEPTH 32: ${failed[*]}"
  exit 1
fi
echo "BENCH DEPTH PASS $# tests at DRAIN_DEPTH 32: $*"
