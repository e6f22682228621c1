#!/usr/bin/env python3
"""Worst setup path of each mode at SS and worst hold path at FF, from sign-off's timing reports."""

import argparse
import glob
import gzip
import os
import re
import sys

MODES = ("FAST", "SLOW", "SHIFT")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
MAIN_CLOCK = {"FAST": "ck_core", "SLOW": "ck_core", "SHIFT": "ck_shift"}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PIN_LINE = re.compile(r"^([\^v])\s+(\S+)\s+\((.+)\)$")


class Failure(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# Report lines
# A line is its numbers, then a description. Only Delay and Time are used:
# they are the last two numbers of a line, or Time alone.
def parse_line(line):
    tokens = line.split()
    index = 0
    while index < len(tokens) and number(tokens[index]) is not None:
        index += 1
    numbers = [float(token) for token in tokens[:index]]
    text = " ".join(tokens[index:])
    entry = {"text": text, "line": line.rstrip(), "time": numbers[-1] if numbers else None,
             "delay": numbers[-2] if len(numbers) >= 2 else None}
    match = PIN_LINE.match(text)
    if match:
        entry["pin"] = match.group(2)
        entry["cell"] = match.group(3)
    return entry


def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: ") and re.search(r"slack \((MET|VIOLATED)\)", block):
            paths.append(block)
    return paths


def parse_path(block):
    path = {"block": block}
    path["start"] = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    path["end"] = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    descriptions = re.findall(r"^(?:Startpoint|Endpoint): \S+\s*\n?\s*(\([^)]*\))", block, re.M)
    path["start_kind"], path["end_kind"] = (descriptions + ["", ""])[:2]
    path["group"] = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
    path["type"] = re.search(r"^Path Type: (\S+)", block, re.M).group(1)
    path["slack"] = float(re.search(r"(-?\d+\.\d+)\s+slack \(", block).group(1))

    lines = block.splitlines()
    rule = next(index for index, line in enumerate(lines) if line.startswith("-----"))
    arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required = next(index for index, line in enumerate(lines)
                    if index > arrival and line.strip().endswith("data required time"))
    path["launch"] = [parse_line(line) for line in lines[rule + 1:arrival] if line.strip()]
    path["capture"] = [parse_line(line) for line in lines[arrival + 1:required] if line.strip()]
    return path


def worst_path(report):
    if not os.path.isfile(report):
        raise Failure(f"missing report {report}")
    with open(report) as handle:
        blocks = split_paths(handle.read())
    if not blocks:
        raise Failure(f"no timed path in {report}")
    try:
        paths = [parse_path(block) for block in blocks]
    except (AttributeError, StopIteration, ValueError) as error:
        raise Failure(f"cannot read a path of {report}: {error}")
    return min(paths, key=lambda path: path["slack"]), paths


# Sign-off's own figures of the scene: its worst slack, and the worst
# endpoint whose worst path starts at an SRAM output
def scene_facts(folder, side):
    facts = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(facts):
        raise Failure(f"missing {facts}")
    worst = None
    sram = None
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == side and len(fields) >= 7 and "u_macro/" in fields[6]:
                slack = float(fields[4])
                if sram is None or slack < sram[0]:
                    sram = (slack, fields[6], fields[5])
    if worst is None:
        raise Failure(f"no worst {side} slack in {facts}")
    return worst, sram


def derates(folder):
    found = {"early": 1.0, "late": 1.0}
    constraints = os.path.join(folder, "effective.sdc")
    if os.path.isfile(constraints):
        with open(constraints) as handle:
            for line in handle:
                match = re.match(r"set_timing_derate -(early|late) ([\d.]+)\s*$", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
    return found


# Path makeup
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def makeup(path):
    try:
        return breakdown(path)
    except (StopIteration, KeyError, IndexError, TypeError) as error:
        raise Failure(f"cannot break down the path to {path['end']}: {error!r}")


def breakdown(path):
    launch = path["launch"]
    capture = path["capture"]
    start = path["start"]
    port_start = "input port" in path["start_kind"]
    # A set_max_delay path without clock latency (SHIFT's worst setup into
    # the clock mux) has no clock edge: it starts at 0 and ends at the bound.
    edge = next((entry for entry in launch if entry["text"].startswith("clock ") and "edge)" in entry["text"]), None)
    bound = next((entry for entry in capture if entry["text"] == "max_delay"), None)
    if edge is None and bound is None:
        raise Failure(f"no launch clock edge and no max_delay in the path to {path['end']}")
    edge_time = edge["time"] if edge else 0.0
    figures = {"launch_edge": edge_time}

    # Launch
    if port_start:
        external = next((entry for entry in launch if entry["text"].endswith("input external delay")), None)
        port = next(index for index, entry in enumerate(launch)
                    if entry.get("pin") == start and entry.get("cell") == "in")
        before = launch.index(external) if external else port
        figures["launch_latency"] = launch[before - 1]["time"] - edge_time if before > 0 else 0.0
        figures["input_delay"] = external["delay"] if external else 0.0
        output = port
        figures["clock_to_output"] = None
    else:
        clock_pin = next(index for index, entry in enumerate(launch)
                         if "pin" in entry and instance(entry["pin"]) == start)
        figures["launch_latency"] = launch[clock_pin]["time"] - edge_time
        output = clock_pin + 1
        figures["clock_to_output"] = launch[output]["delay"]
        figures["start_cell"] = launch[output]["cell"]
    figures["sram_start"] = not port_start and "fakeram" in figures.get("start_cell", "")

    # Data path between the launch point and the endpoint pin
    stages = [entry for entry in launch[output + 1:] if "pin" in entry]
    if not stages:
        raise Failure(f"no endpoint pin in the path to {path['end']}")
    end_pin = stages[-1]
    cells = stages[:-1]
    figures["levels"] = len(cells)
    figures["buffers"] = sum(1 for entry in cells if BUFFER.match(entry["cell"]))
    figures["hold_buffers"] = sum(1 for entry in cells if instance(entry["pin"]).startswith("hold"))
    figures["hold_delay"] = sum(entry["delay"] for entry in cells if instance(entry["pin"]).startswith("hold"))
    figures["data_delay"] = end_pin["time"] - launch[output]["time"]
    figures["last_wire"] = end_pin["delay"]
    figures["arrival"] = end_pin["time"]
    figures["chain"] = [launch[output]] + stages

    # Capture
    capture_edge = next((entry for entry in capture if entry["text"].startswith("clock ") and "edge)" in entry["text"]), None)
    if capture_edge is None and bound is None:
        raise Failure(f"no capture clock edge and no max_delay in the path to {path['end']}")
    figures["capture_edge"] = capture_edge["time"] if capture_edge else bound["time"]
    ideal = next((entry for entry in capture if entry["text"] == "clock network delay (ideal)"), None)
    clock_pins = [entry for entry in capture if "pin" in entry and instance(entry["pin"]) == instance(path["end"])]
    if clock_pins:
        figures["capture_latency"] = clock_pins[-1]["time"] - figures["capture_edge"]
    elif ideal:
        figures["capture_latency"] = ideal["delay"]
    else:
        figures["capture_latency"] = 0.0
    for key, text in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                      ("library", "library setup time"), ("library", "library hold time"),
                      ("library", "library recovery time"), ("library", "library removal time"),
                      ("output_delay", "output external delay")):
        entry = next((entry for entry in capture if entry["text"].endswith(text)), None)
        if entry is not None:
            figures[key] = entry["delay"]
    figures["skew"] = figures["capture_latency"] - figures["launch_latency"]
    return figures


# Wire delay
# The report gives a wire alone only at the endpoint pin. Along the path it
# is estimated as the Elmore delay of sign-off's extraction, with the load
# pins' capacitance from the Liberty of the corner, times the derate.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_capacitances(library_folder, corner, masters):
    wanted = set(masters)
    found = {}
    files = sorted(glob.glob(os.path.join(library_folder, f"asap7sc7p5t_*_{corner}_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(library_folder, "fakeram*.lib")))
    files = [name for name in files if "_SRAM_" not in name and "FAKE" not in name]
    if not files:
        raise Failure(f"no Liberty of {corner} in {library_folder}")
    token = re.compile(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)|\bcell\s*\(\s*\"?([\w]+)\"?\s*\)"
                       r"|\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bcapacitance\s*:\s*([\d.eE+-]+)")
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        scale = 1e-3
        cell = None
        pin = None
        for match in token.finditer(text):
            unit_value, unit, cell_name, pin_name, capacitance = match.groups()
            if unit:
                scale = float(unit_value) * (1.0 if unit.lower() == "pf" else 1e-3)
            elif cell_name:
                cell = cell_name if cell_name in wanted else None
                pin = None
            elif pin_name and cell:
                pin = pin_name
            elif capacitance and cell and pin and (cell, pin) not in found:
                found[(cell, pin)] = float(capacitance) * scale
    return found


def read_nets(spef, drivers):
    """The RC networks of the nets that the given pins (instance, pin) or ports (None, port) drive."""
    names = {}
    nets = {}
    net = None
    part = None
    in_names = False
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = unescape(match.group(2))
                    continue
                if not line.strip():
                    continue
                in_names = False
            if line.startswith("*D_NET"):
                net = {"name": line.split()[1], "conn": {}, "caps": [], "res": []}
                part = None
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                if "driver" in net:
                    nets[net["driver"]] = net
                net = None
            elif part == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                fields = line.split()
                node = fields[1]
                direction = fields[2]
                master = fields[fields.index("*D") + 1] if "*D" in fields else None
                if fields[0] == "*P":
                    key = (None, unescape(node))
                else:
                    reference, pin = node.rsplit(":", 1)
                    key = (names.get(reference, reference), unescape(pin))
                net["conn"][node] = (key, direction, master)
                outward = direction == ("I" if fields[0] == "*P" else "O")
                if outward and key in drivers:
                    net["driver"] = key
                    net["driver_node"] = node
            elif "driver" not in net or not line.strip():
                continue
            elif part == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["caps"].append((fields[1], float(fields[2])))
                elif len(fields) == 4:
                    net["caps"].append((fields[1], fields[2], float(fields[3])))
            elif part == "res":
                fields = line.split()
                net["res"].append((fields[1], fields[2], float(fields[3])))
    return nets


def elmore(net, capacitances):
    own = net["name"]

    def ours(node):
        return node in net["conn"] or node.split(":")[0] == own

    node_caps = {}
    for entry in net["caps"]:
        if len(entry) == 2:
            node_caps[entry[0]] = node_caps.get(entry[0], 0.0) + entry[1]
        else:
            first, second, value = entry
            node = first if ours(first) else second
            node_caps[node] = node_caps.get(node, 0.0) + value
    for label, (key, direction, master) in net["conn"].items():
        if label != net["driver_node"] and master is not None:
            node_caps[label] = node_caps.get(label, 0.0) + capacitances.get((master, key[1]),
                                                                            capacitances.get((master, re.sub(r"\[\d+\]$", "", key[1])), 0.0))

    neighbours = {}
    for first, second, ohms in net["res"]:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    root = net["driver_node"]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours.get(node, []):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = {node: node_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    loads = {}
    for label, (key, direction, master) in net["conn"].items():
        if label != root and label in delay:
            loads[key] = delay[label]
    return loads


def wire_split(scenes, parasitics, libraries):
    """Adds the estimated wire delay of each scene's data path, in place."""
    for corner in sorted({scene["corner"] for scene in scenes}):
        chosen = [scene for scene in scenes if scene["corner"] == corner]
        drivers = set()
        masters = set()
        for scene in chosen:
            for entry in scene["figures"]["chain"][:-1]:
                drivers.add((None, entry["pin"]) if entry["cell"] == "in" else tuple(entry["pin"].rsplit("/", 1)))
            for entry in scene["figures"]["chain"]:
                if entry["cell"] not in ("in", "out"):
                    masters.add(entry["cell"])
        spef = os.path.join(parasitics, f"{corner}.spef")
        if not os.path.isfile(spef):
            raise Failure(f"missing extraction {spef}")
        nets = read_nets(spef, drivers)
        capacitances = pin_capacitances(libraries, corner, masters)
        for scene in chosen:
            figures = scene["figures"]
            derate = scene["derate"]["late" if scene["side"] == "max" else "early"]
            wires = []
            chain = figures["chain"]
            for driver, load in zip(chain[:-1], chain[1:]):
                key = (None, driver["pin"]) if driver["cell"] == "in" else tuple(driver["pin"].rsplit("/", 1))
                net = nets.get(key)
                if net is None:
                    raise Failure(f"no extracted net driven by {driver['pin']} in {spef}")
                delays = elmore(net, capacitances)
                target = load["pin"]
                if load["cell"] == "out":
                    candidates = [value for (inst, pin), value in delays.items() if inst is None and pin == target]
                elif load is chain[-1]:
                    candidates = [value for (inst, pin), value in delays.items() if (inst, pin) == tuple(target.rsplit("/", 1))]
                else:
                    candidates = [value for (inst, pin), value in delays.items() if inst == instance(target)]
                if not candidates:
                    raise Failure(f"{target} is not on the net of {driver['pin']} in {spef}")
                wires.append(max(candidates) * 1e-3 * derate)
            figures["wire"] = sum(wires)
            figures["last_wire_estimate"] = wires[-1]


# Output
def ps(value):
    return f"{value * 1000:+.1f}" if value is not None else "n/a"


def plain(value):
    return f"{value * 1000:.1f}"


def describe(scene):
    figures = scene["figures"]
    path = scene["path"]
    lines = []
    title = f"{scene['mode']} {scene['check']} at {scene['corner']}"
    lines.append(f"{title}: slack {ps(path['slack'])} ps, group {path['group']}")
    lines.append(f"  from {path['start']} {path['start_kind']}")
    lines.append(f"  to   {path['end']} {path['end_kind']}")
    if "input port" in path["start_kind"]:
        lines.append(f"  launch: clock latency {plain(figures['launch_latency'])} ps, input delay {plain(figures['input_delay'])} ps")
    else:
        kind = "SRAM clock to output" if figures["sram_start"] else "clock to output"
        lines.append(f"  launch: clock latency {plain(figures['launch_latency'])} ps, {kind} "
                     f"{plain(figures['clock_to_output'])} ps ({figures['start_cell']})")
    capture = f"  capture: clock latency {plain(figures['capture_latency'])} ps"
    for key, label in (("uncertainty", "uncertainty"), ("crpr", "pessimism removed"), ("library", "library check"),
                       ("output_delay", "output delay")):
        if key in figures:
            capture += f", {label} {ps(figures[key])}"
    lines.append(capture)
    lines.append(f"  skew (capture minus launch latency): {ps(figures['skew'])} ps")
    logic = figures["levels"] - figures["buffers"]
    lines.append(f"  data path: {plain(figures['data_delay'])} ps through {figures['levels']} cells "
                 f"({logic} logic, {figures['buffers']} buffers and inverters, {figures['hold_buffers']} of them hold buffers "
                 f"taking {plain(figures['hold_delay'])} ps)")
    if "wire" in figures:
        cell = figures["data_delay"] - figures["wire"]
        lines.append(f"  cells {plain(cell)} ps, wires {plain(figures['wire'])} ps (estimated; last wire "
                     f"{plain(figures['last_wire'])} ps in the report, {plain(figures['last_wire_estimate'])} ps estimated)")
    chain = figures["chain"]
    shown = chain if len(chain) <= 8 else chain[:4] + [None] + chain[-3:]
    lines.append("  report lines:")
    for entry in shown:
        lines.append("    ..." if entry is None else "    " + entry["line"].strip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--parasitics", help="sign-off's extraction folder (CORNER.spef), for the wire delays")
    parser.add_argument("--liberty", help="the platform's Liberty folder, for the load pins' capacitance")
    parser.add_argument("--output", help="file to write the result to, as well as the terminal")
    arguments = parser.parse_args()

    scenes = []
    extra = []
    for mode in MODES:
        for check, corner, side in CHECKS:
            folder = os.path.join(arguments.timing, mode, corner)
            if not os.path.isdir(folder):
                raise Failure(f"no {mode} {corner} timing in {arguments.timing}")
            worst, paths = worst_path(os.path.join(folder, f"{check}.rpt"))
            signoff_worst, sram = scene_facts(folder, side)
            if abs(worst["slack"] - signoff_worst) > 0.00006:
                raise Failure(f"{mode} {corner} {check}: the report's worst path has {ps(worst['slack'])} ps, "
                              f"sign-off's worst slack is {ps(signoff_worst)} ps")
            scene = {"mode": mode, "corner": corner, "check": check, "side": side, "path": worst,
                     "sram": sram, "derate": derates(folder)}
            scene["figures"] = makeup(worst)
            scenes.append(scene)
            if check == "setup" and worst["group"] != MAIN_CLOCK[mode]:
                own = [path for path in paths if path["group"] == MAIN_CLOCK[mode]]
                if own:
                    path = min(own, key=lambda path: path["slack"])
                    other = dict(scene, path=path, check=f"setup ({MAIN_CLOCK[mode]})")
                    other["figures"] = makeup(path)
                    extra.append(other)

    everything = scenes + extra
    if arguments.parasitics and arguments.liberty:
        wire_split(everything, arguments.parasitics, arguments.liberty)

    lines = []
    for scene in everything:
        lines.extend(describe(scene))
        if scene in scenes and scene["sram"]:
            slack, start, end = scene["sram"]
            lines.append(f"  worst endpoint reached from an SRAM: {ps(slack)} ps, {start} to {end}")
        lines.append("")
    summary = ", ".join(f"{scene['mode']} {scene['check']} {scene['corner']} {ps(scene['path']['slack'])} ps"
                        for scene in scenes)
    lines.append(f"worst_paths PASS {summary}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"worst_paths FAIL {failure}")
        sys.exit(1)
