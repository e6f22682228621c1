#!/usr/bin/env bash
# The spare reach check must fail without its limit, on a copy of the layout
# without the cluster whose loss leaves the widest gap, and on a list of used
# spares that names a spare the layout lacks (tests/cases/spare_faults). With
# a list that takes a cluster's flop and some of its gates, it must pass and
# report what the next change has left beyond the limit.
# Usage: SPARE_RUN=runner SPARE_REACH_UM=limit tests/spare_reach_fails.sh DEF
set -uo pipefail

def=$1
work=build/checks/spare_fault
mkdir -p $work
failed=0

if env -u SPARE_REACH_UM SPARE_DEF="$def" $SPARE_RUN scripts/spare_reach.tcl > $work/no_limit.log 2>&1; then
  echo "spare_reach_fails: no_limit passed the check"
  failed=1
elif ! grep -q '^spare_reach FAIL SPARE_REACH_UM is not set' $work/no_limit.log; then
  echo "spare_reach_fails: no_limit did not fail for its limit"
  failed=1
else
  echo "spare_reach_fails: no_limit caught: $(grep '^spare_reach FAIL' $work/no_limit.log)"
fi

FAULT_DEF_IN="$def" FAULT_DEF_OUT=$work/cluster_removed.def $SPARE_RUN tests/cases/spare_faults/remove_cluster.tcl \
  > $work/remove_cluster.log 2>&1 || { tail -5 $work/remove_cluster.log; echo "spare_reach_fails: the fault was not planted"; exit 1; }
grep '^remove_cluster:' $work/remove_cluster.log || { echo "spare_reach_fails: the fault was not planted"; exit 1; }

if SPARE_DEF=$work/cluster_removed.def $SPARE_RUN scripts/spare_reach.tcl > $work/cluster_removed.log 2>&1; then
  echo "spare_reach_fails: cluster_removed passed the check"
  failed=1
elif ! grep -qE '^spare_reach FAIL .* over the limit ' $work/cluster_removed.log; then
  echo "spare_reach_fails: cluster_removed did not run through"
  grep '^spare_reach' $work/cluster_removed.log
  failed=1
else
  echo "spare_reach_fails: cluster_removed caught: $(grep '^spare_reach FAIL' $work/cluster_removed.log)"
fi

if SPARE_DEF="$def" SPARE_USED=tests/cases/spare_faults/spares_used_unknown.txt $SPARE_RUN scripts/spare_reach.tcl \
  > $work/unknown_spare.log 2>&1; then
  echo "spare_reach_fails: unknown_spare passed the check"
  failed=1
elif ! grep -q '^spare_reach FAIL spare_r09c03_dff_1 .* is no spare cell' $work/unknown_spare.log; then
  echo "spare_reach_fails: unknown_spare did not fail for its name"
  grep '^spare_reach' $work/unknown_spare.log
  failed=1
else
  echo "spare_reach_fails: unknown_spare caught: $(grep '^spare_reach FAIL' $work/unknown_spare.log)"
fi

if ! SPARE_DEF="$def" SPARE_USED=tests/cases/spare_faults/spares_used.txt SPARE_REACH_UM=$SPARE_REACH_UM $SPARE_RUN \
  scripts/spare_reach.tcl > $work/spares_used.log 2>&1; then
  echo "spare_reach_fails: spares_used failed the check"
  grep '^spare_reach' $work/spares_used.log
  failed=1
elif ! grep -q '^spare_reach MISS for the next change: dff ' $work/spares_used.log; then
  echo "spare_reach_fails: spares_used left the flop of its cluster unreported"
  failed=1
else
  echo "spare_reach_fails: spares_used passed and reported what is left:"
  grep '^spare_reach MISS' $work/spares_used.log
fi

[ $failed -eq 0 ] || { echo "spare_reach_fails: FAIL"; exit 1; }
echo "spare_reach_fails: PASS, every planted case was caught, and the used spares' misses were reported"
