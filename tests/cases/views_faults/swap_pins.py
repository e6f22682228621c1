#!/usr/bin/env python3
"""Exchanges the places of two PIN blocks in a LEF abstract: the first two
signal pins, or the first supply pin of each use."""
import re
import sys

lef, which, output = sys.argv[1:]
text = open(lef).read()
blocks = list(re.finditer(r"^\s*PIN (\S+)\s*\n.*?^\s*END \1\s*\n", text, re.S | re.M))
supply = [block for block in blocks if re.search(r"^\s*USE (POWER|GROUND)\s*;", block.group(0), re.M)]
if which == "signal":
    chosen = [block for block in blocks if block not in supply][:2]
else:
    uses = {}
    for block in supply:
        uses.setdefault(re.search(r"USE (POWER|GROUND)", block.group(0)).group(1), block)
    chosen = sorted(uses.values(), key=lambda block: block.start())
if len(chosen) != 2:
    sys.exit(f"swap_pins: no two {which} pins in {lef}")
first, second = chosen
text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
        + text[second.end():])
open(output, "w").write(text)
print(f"swap_pins: {first.group(1)} and {second.group(1)} exchanged")
