#!/usr/bin/env bash
# The SDC comparison on its planted cases (tests/cases/sdc_faults), against
# the base's views: a crossing bound added to a copy of the constraints and
# written by the views' own shapes session must pass with its declared
# changes and fail without its bound; layout names moved must pass; APB
# budgets referred to a register of another clock, and one input delay
# changed, must fail.
# Usage: PNR_RUN=runner tests/compare_sdc_fails.sh BASE_VIEWS BASE_LAYOUT WORK
set -uo pipefail

views=$1
layout=$2
work=$3
cases=tests/cases/sdc_faults
declared=$cases/crossing_bound_changes.txt
netlist=$layout/6_final.v
failed=0
rm -rf $work
mkdir -p $work

compare() {
  python3 scripts/compare_views.py sdc $views "$@" --base-netlist $netlist --new-netlist $netlist
}

# the bound, written from the layout by the views' shapes session
mkdir -p $work/bound/constraints
cp constraints/*.sdc constraints/*.tcl $work/bound/constraints
patch -s -d $work/bound -p1 < $cases/crossing_bound.patch || { echo "compare_sdc_fails: the bound was not planted"; exit 1; }
sed -i "s#^source constraints/#source $work/bound/constraints/#" $work/bound/constraints/*.sdc $work/bound/constraints/*.tcl
env VIEW_CORNER=shapes VIEW_LAYOUT=$layout VIEW_DIR=$work/bound VIEW_CONSTRAINTS=$work/bound/constraints \
  $PNR_RUN flow/views.tcl > $work/bound/shapes.log 2>&1 \
  || { tail -20 $work/bound/shapes.log; echo "compare_sdc_fails: the shapes session failed"; exit 1; }

if ! compare $work/bound --changes $declared > $work/bound.log 2>&1; then
  echo "compare_sdc_fails: bound failed with its declared changes"
  grep '^fail\|^COMPARE' $work/bound.log
  failed=1
elif [ "$(grep -c '^wpq_[a-z]*\.sdc [+-] ' $work/bound.log)" -ne "$(grep -c '^wpq_' $declared)" ]; then
  echo "compare_sdc_fails: bound listed other changes than its declared ones"
  failed=1
else
  echo "compare_sdc_fails: bound passed, showing only its declared changes:"
  grep '^wpq_[a-z]*\.sdc [+-] ' $work/bound.log
fi

# each case: name, declared changes or none, and the verdict it must get
while read -r name changes verdict; do
  if [ $name = bound_missing ]; then
    folder=$views
  else
    python3 $cases/plant.py $name $views $netlist $work/$name > $work/$name.plant.log 2>&1 \
      || { cat $work/$name.plant.log; echo "compare_sdc_fails: $name was not planted"; exit 1; }
    folder=$work/$name
  fi
  options=()
  [ $changes = none ] || options=(--changes $changes)
  compare $folder "${options[@]}" > $work/$name.log 2>&1
  status=$?
  if [ $verdict = PASS ] && [ $status -eq 0 ]; then
    echo "compare_sdc_fails: $name passed, as it must: $(tail -n 1 $work/$name.log)"
  elif [ $verdict = FAIL ] && [ $status -eq 1 ] && tail -n 1 $work/$name.log | grep -q '^COMPARE SDC FAIL '; then
    echo "compare_sdc_fails: $name caught: $(tail -n 1 $work/$name.log | cut -c1-220)"
  else
    echo "compare_sdc_fails: $name ended with exit $status, where it must $verdict"
    tail -n 3 $work/$name.log
    failed=1
  fi
done <<CASES
bound_missing $declared FAIL
layout_names none PASS
reference_clock none FAIL
input_delay none FAIL
CASES

[ $failed -eq 0 ] || { echo "compare_sdc_fails: FAIL"; exit 1; }
echo "compare_sdc_fails: PASS, the planted bound showed alone, moved layout names passed, and every planted change was caught"
