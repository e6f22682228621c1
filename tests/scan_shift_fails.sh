#!/usr/bin/env bash
# The scan shift check must fail on a placed netlist with one chain broken.
# Usage: tests/scan_shift_fails.sh NETLIST CHAIN_REPORT
set -uo pipefail

netlist=$1
report=$2
work=build/checks/scan_fault
mkdir -p $work

# exchange the SI nets of the two flops named in the case
python3 - "$netlist" tests/cases/scan_faults/swap_si.txt $work/broken.v <<'PY' || exit 1
import re, sys
netlist, case, output = sys.argv[1:]
names = [line.strip() for line in open(case) if line.strip() and not line.startswith('#')]
text = open(netlist).read()
spans = []
for name in names:
    match = re.search(r'\n\s*SDFH\w+\s+' + re.escape(name) + r'\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit(f'scan_shift_fails: {name} not in {netlist}')
    pin = re.search(r'\.SI\(([^()]*)\)', match.group(0))
    spans.append((match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)))
if len(spans) != 2:
    sys.exit('scan_shift_fails: the case must name two flops')
(start0, end0, net0), (start1, end1, net1) = sorted(spans)
text = text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]
open(output, 'w').write(text)
print(f'scan_shift_fails: SI nets {net0} and {net1} exchanged')
PY

if scripts/scan_shift.sh $work/broken.v "$report" $work > $work/check.log 2>&1; then
  cat $work/check.log
  echo "scan_shift_fails: FAIL, the check passed a broken chain"
  exit 1
fi
# only a chain that shifts wrongly counts, not a check that could not run
grep -E '^chain .*mismatches [1-9]|^chain .*known_early [1-9]|^SCAN' $work/check.log
grep -qE '^SCAN SHIFT FAIL [0-9]+ chains' $work/check.log || { echo "scan_shift_fails: FAIL, the check did not run through"; exit 1; }

# with lengths traced in the netlist, the unbroken netlist must pass first, so
# that a break that the tracer reports is the planted one
if ! scripts/scan_shift.sh "$netlist" trace $work/traced_clean > $work/check_traced_clean.log 2>&1; then
  tail -3 $work/check_traced_clean.log
  echo "scan_shift_fails: FAIL, the traced check fails on the unbroken netlist"
  exit 1
fi

# then the tracer must find the break in the broken one, in one
# of the forms it takes with the flops' places on their chains: flops cut off
# the chains, a chain that ends at another chain's output, loops or is lost at
# a net that reaches no scan input
if scripts/scan_shift.sh $work/broken.v trace $work/traced > $work/check_traced.log 2>&1; then
  echo "scan_shift_fails: FAIL, the traced check passed a broken chain"
  exit 1
fi
grep -E 'scan_trace: ([0-9]+ scan flops on no chain|chain [0-9]+ (ends at scan_out\[[0-9]+\]|loops|lost at net))' $work/check_traced.log \
  || { echo "scan_shift_fails: FAIL, the traced check did not run through"; exit 1; }
echo "scan_shift_fails: PASS, the broken chain was caught"
