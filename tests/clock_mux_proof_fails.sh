#!/usr/bin/env bash
# The clock mux proof must find a counterexample on each planted fault of
# tests/cases/clock_mux_proof, applied to a copy, against one of the
# properties that the case breaks. The solver reports whichever of them its
# trace reaches first.
# Usage: tests/clock_mux_proof_fails.sh [WORK_DIR]
set -uo pipefail

work=${1:-build/formal_F/faults}

# properties that each case breaks
declare -A expected=(
  [interlock_tied_high]="one_source high_pulse_starts_with_source high_pulse_follows_source low_pulse_holds_a_phase low_pulse_holds_b_phase"
  [second_stage_bypassed]="fast_moves_while_low high_pulse_follows_source"
)

failed=0
for case in tests/cases/clock_mux_proof/*.patch; do
  [ -e "$case" ] || { echo "clock_mux_proof_fails: no case in tests/cases/clock_mux_proof"; exit 1; }
  name=$(basename "$case" .patch)
  [ -v "expected[$name]" ] || { echo "clock_mux_proof_fails: $name has no expected properties"; exit 1; }
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl formal "$work/$name/"
  patch -s -d "$work/$name" -p1 < "$case" || { echo "clock_mux_proof_fails: $name does not apply"; exit 1; }

  # sby returns 2 for a counterexample, other codes for an error or no answer
  (cd "$work/$name" && sby -f -j 1 -d proof formal/clock_mux.sby prove > proof.log 2>&1)
  status=$?
  if [ $status -eq 0 ]; then
    echo "clock_mux_proof_fails: $name passed the proof"
    failed=1
    continue
  fi
  if [ $status -ne 2 ]; then
    echo "clock_mux_proof_fails: $name did not run through (sby status $status)"
    failed=1
    continue
  fi
  broken=$(grep -oE 'failed assertion clock_mux_formal\.[a-z_]+' "$work/$name/proof.log" | sed 's/.*\.//' | sort -u)
  caught=""
  for property in $broken; do
    [[ " ${expected[$name]} " == *" $property "* ]] && caught="$caught $property"
  done
  if [ -n "$caught" ]; then
    echo "clock_mux_proof_fails: $name caught by$caught"
  else
    echo "clock_mux_proof_fails: $name failed on other properties:" $broken
    failed=1
  fi
done
[ $failed -eq 0 ] || { echo "clock_mux_proof_fails: FAIL"; exit 1; }
echo "clock_mux_proof_fails: PASS, every planted fault was caught"
