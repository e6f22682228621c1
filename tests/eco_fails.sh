#!/usr/bin/env bash
# The ECO's own checks must stop on each planted fault: a base layout that is
# not the base release's, a net outside the patch whose wiring moved, and a changed
# net that the router left without wiring.
# Usage: BASE_DEF_SHA256=... tests/eco_fails.sh BASE_DEF ECO_DIR WORK_DIR
set -uo pipefail

base=$1
eco=$2
work=$3
rm -rf "$work"
mkdir -p "$work"
failed=0

expect_failure() {
  local name=$1 says=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "eco_fails: $name passed the check"
    failed=1
  elif ! grep -q "$says" "$work/$name.log"; then
    echo "eco_fails: $name failed without saying '$says':"
    tail -5 "$work/$name.log"
    failed=1
  else
    echo "eco_fails: $name caught: $(grep -m1 "$says" "$work/$name.log")"
  fi
}

# a base layout with one cell moved by a site
python3 - "$base" "$work/moved_cell.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\n    - \S+ \S+ .*?\+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1)
open(sys.argv[2], "w").write(text)
PY
cmp -s "$base" "$work/moved_cell.def" && { echo "eco_fails: moved_cell planted nothing"; exit 1; }
expect_failure moved_cell "has SHA-256" flow/check_digest.sh "$work/moved_cell.def" "$BASE_DEF_SHA256"

# a net outside the patch whose first wire is a site longer in the patched layout
held=$(grep -m1 -B0 '+ ROUTED M2' "$eco/eco_1_patch.def" | head -n 1)
[ -n "$held" ] || { echo "eco_fails: no routed net found to move"; exit 1; }
python3 - "$eco/eco_1_patch.def" "$eco/eco_nets.txt" "$work/held_net_moved.def" <<'PY'
import re, sys
changed = set(open(sys.argv[2]).read().split())
lines = open(sys.argv[1]).readlines()
in_nets = False
current = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    if in_nets and line.strip().startswith("- "):
        current = line.split()[1]
    if in_nets and current and current not in changed and "+ ROUTED M2" in line:
        match = re.search(r"\( (\d+) (\d+) \)", line)
        lines[index] = line[:match.start()] + "( %d %s )" % (int(match.group(1)) + 54, match.group(2)) + line[match.end():]
        print("moved a wire of", current)
        break
open(sys.argv[3], "w").writelines(lines)
PY
expect_failure held_net_moved "changed outside the patch" python3 flow/eco_splice.py --base "$base" \
  --patched "$work/held_net_moved.def" --routed "$eco/eco_2_route_scratch.def" --nets "$eco/eco_nets.txt" \
  --cells "$eco/eco_cells.txt" --out "$work/held_net_moved_out.def"

# a changed net with no wiring from the router
first=$(head -n 1 "$eco/eco_nets.txt")
python3 - "$eco/eco_2_route_scratch.def" "$first" "$work/unrouted.def" <<'PY'
import sys
lines = open(sys.argv[1]).readlines()
out = []
inside = False
current = None
for line in lines:
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        inside = False
    if inside and line.strip().startswith("- "):
        current = line.split()[1]
    if inside and current == sys.argv[2] and ("+ ROUTED" in line or line.strip().startswith("NEW ")):
        if line.rstrip().endswith(";"):
            out.append("      ;\n")
        continue
    out.append(line)
open(sys.argv[3], "w").writelines(out)
PY
expect_failure changed_net_unrouted "has no wiring" python3 flow/eco_splice.py --base "$base" \
  --patched "$eco/eco_1_patch.def" --routed "$work/unrouted.def" --nets "$eco/eco_nets.txt" \
  --cells "$eco/eco_cells.txt" --out "$work/unrouted_out.def"

[ $failed -eq 0 ] || { echo "eco_fails: FAIL"; exit 1; }
echo "eco_fails: PASS, every planted fault was caught"
