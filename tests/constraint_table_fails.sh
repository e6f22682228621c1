#!/usr/bin/env bash
# The constraint-table check must fail on each planted case and name it:
# exceptions added to the FAST views, and stale rows added to the FAST table
# (tests/cases/constraint_table).
# Usage: tests/constraint_table_fails.sh DOC SDC_DIR WORK
set -uo pipefail

doc=$1
views=$2
work=$3
cases=tests/cases/constraint_table
failed=0

for mode in fast slow shift; do
  [ -s $views/wpq_$mode.sdc ] || { echo "constraint_table_fails: missing $views/wpq_$mode.sdc: run make views"; exit 1; }
done
[ -s $doc ] || { echo "constraint_table_fails: missing $doc"; exit 1; }
mkdir -p $work

expect_fail() {
  local name=$1 expected=$2 table=$3 sdc_dir=$4
  if python3 scripts/constraint_table.py $table $sdc_dir/wpq_fast.sdc $sdc_dir/wpq_slow.sdc $sdc_dir/wpq_shift.sdc \
      > $work/$name.log 2>&1; then
    echo "constraint_table_fails: $name passed the check"
    failed=1
  elif ! grep -qF -- "$expected" $work/$name.log; then
    echo "constraint_table_fails: $name failed without naming the planted case"
    failed=1
  else
    echo "constraint_table_fails: $name caught: $(grep -F -- "$expected" $work/$name.log | head -1)"
  fi
}

# exceptions appended to the FAST views
for planted in $cases/*.sdc; do
  name=$(basename $planted .sdc)
  mkdir -p $work/$name
  cp $views/wpq_slow.sdc $views/wpq_shift.sdc $work/$name/
  cat $views/wpq_fast.sdc $planted > $work/$name/wpq_fast.sdc
  line=$(( $(wc -l < $views/wpq_fast.sdc) + $(grep -n -m1 -v '^#' $planted | cut -d: -f1) ))
  expect_fail $name "FAST: $work/$name/wpq_fast.sdc:$line " $doc $work/$name
done

# rows added at the end of the FAST table
for planted in $cases/*.rst; do
  name=$(basename $planted .rst)
  key=$(sed -n 's/^ *\* - ``\(.*\)``$/\1/p' $planted | head -1)
  [ -n "$key" ] || { echo "constraint_table_fails: $planted holds no row"; failed=1; continue; }
  awk -v snippet=$planted '
    function plant(  row) {
      while ((getline row < snippet) > 0) {
        if (row !~ /^\.\./) print row
      }
      print ""
      in_table = 0
    }
    /^\.\. list-table:: FAST/ { in_table = 1; print; next }
    in_table && /^[^ \t]/ { plant() }
    { print }
    END { if (in_table) plant() }
  ' $doc > $work/$name.rst
  expect_fail $name "row matches no command: $key" $work/$name.rst $views
  grep -F -- "row matches no command: $key" $work/$name.log | grep -qF "FAIL FAST: $work/$name.rst:" \
    || { echo "constraint_table_fails: $name was not reported in the FAST table"; failed=1; }
done

[ $failed -eq 0 ] || { echo "constraint_table_fails: FAIL"; exit 1; }
echo "constraint_table_fails: PASS, every planted case was caught"
