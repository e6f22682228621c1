#!/usr/bin/env python3
"""Planted cases for the SDC comparison, written from a folder of view SDC."""
import re
import sys
from pathlib import Path

case, views, netlist, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
output.mkdir(parents=True, exist_ok=True)
files = {mode: (views / f"wpq_{mode}.sdc").read_text() for mode in ("fast", "slow", "shift")}
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)/CLK\}\]")


def registers_by_clock_net():
    text = netlist.read_text()
    clock_net, on_net = {}, {}
    for master, name, clock in re.findall(r"^\s*((?:SDF|DFF)\w+)\s+\\?(\S+)\s*\(\.CLK\(\\?([^\s)]+)", text, re.M):
        clock_net[name] = clock
        on_net.setdefault(clock, []).append(name)
    return clock_net, on_net


# Every reference pin moved to another register on its clock net, and the
# clones of registers numbered anew
changed = 0
if case == "layout_names":
    clock_net, on_net = registers_by_clock_net()
    for mode, text in files.items():
        for old in sorted(set(REFERENCE.findall(text))):
            others = [name for name in on_net[clock_net[old]] if name != old and "$_" in name]
            if not others:
                sys.exit(f"plant: no other register on the clock net of {old}")
            text = text.replace(f"{{{old}/CLK}}", f"{{{others[0]}/CLK}}")
            changed += 1
            print(f"plant: {mode}: reference {old} moved to {others[0]}")
        text, clones = re.subn(r"(\$_[A-Za-z0-9_]*_)_(\d+)\}",
                               lambda match: f"{match.group(1)}_{int(match.group(2)) + 1000}}}", text)
        changed += clones
        print(f"plant: {mode}: {clones} clone names numbered anew")
        files[mode] = text
# The APB budgets referred to a register of ck_core
elif case == "reference_clock":
    for mode in ("fast", "slow"):
        text = files[mode]
        apb = re.search(r"-clock \[get_clocks \{ck_apb\}\][^\n]*" + REFERENCE.pattern, text).group(1)
        core = re.search(r"-clock \[get_clocks \{ck_core\}\][^\n]*" + REFERENCE.pattern, text).group(1)
        changed += text.count(f"{{{apb}/CLK}}")
        files[mode] = text.replace(f"{{{apb}/CLK}}", f"{{{core}/CLK}}")
        print(f"plant: {mode}: the ck_apb budgets refer to {core}, a register of ck_core, instead of {apb}")
# fe_wr_valid's input delay in FAST 10 ps short
elif case == "input_delay":
    pattern = re.compile(r"^set_input_delay 400\.000( -clock \[get_clocks \{ck_core\}\] -max .*\[get_ports \{fe_wr_valid\}\])$",
                         re.M)
    files["fast"], changed = pattern.subn(r"set_input_delay 390.000\1", files["fast"])
    print("plant: fast: fe_wr_valid's input delay 390 ps instead of 400 ps")
else:
    sys.exit(f"plant: no case {case}")

if not changed:
    sys.exit(f"plant: {case} changed nothing")
for mode, text in files.items():
    (output / f"wpq_{mode}.sdc").write_text(text)
