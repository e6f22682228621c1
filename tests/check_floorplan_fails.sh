#!/usr/bin/env bash
# The floorplan check must fail on a layout and settings with planted faults, naming each one
set -uo pipefail

placed=$1
work=build/flow/check_faults
mkdir -p "$work"

env CHECK_DEF=$placed FAULT_DEF=$work/faults.def $PNR_RUN tests/cases/floorplan_faults/plant.tcl > "$work/plant.log" 2>&1 \
  || { tail -20 "$work/plant.log"; echo "could not plant the faults"; exit 1; }

env CHECK_DEF=$work/faults.def CHECK_SETTINGS=tests/cases/floorplan_faults $PNR_RUN scripts/check_floorplan.tcl \
  > "$work/check.log" 2>&1
status=$?
grep '^check_floorplan' "$work/check.log"

missed=0
if [ "$status" -ne 1 ]; then
  echo "the check ended with $status on the planted faults, not 1"
  missed=1
fi
for item in macro_u_tag pin_sides halos scan_chains routing_layers; do
  if ! grep -q "^check_floorplan FAIL $item:" "$work/check.log"; then
    echo "the check missed the planted fault in $item"
    missed=1
  fi
done
if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "check_floorplan failed on each planted fault, as it must"
