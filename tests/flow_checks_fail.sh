#!/usr/bin/env bash
# The flow's own checks must stop on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro and an open supply pin
set -uo pipefail

work=build/flow/flow_faults
mkdir -p "$work"
env $PNR_RUN tests/cases/flow_faults/plant.tcl > "$work/plant.log" 2>&1
status=$?
grep '^flow check' "$work/plant.log"
if [ "$status" -ne 0 ]; then
  tail -5 "$work/plant.log"
  exit 1
fi
