#!/usr/bin/env python3
"""Hand-off views of one release against those of an earlier one."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("fast", "slow", "shift")
CORNERS = ("ss", "tt", "ff")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
# an arc's key besides its pin; the sdf_cond keeps early and late groups apart
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
PUNCTUATION = set("(){}:;,")
SHOWN = 20
LISTED = 100


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# LEF abstract

SUPPLY_USES = ("POWER", "GROUND")
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE")


def read_lef(path):
    """Size, macro statements, pins in file order, and obstructions of MACRO wpq."""
    size, statements, pins, obstructions = None, {}, {}, set()
    in_macro, pin, shapes, layer = False, None, None, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not in_macro:
            in_macro = words[:2] == ["MACRO", "wpq"]
            continue

        if shapes is not None:
            if words == ["END"]:
                shapes = None
            elif words[-1] != ";":
                raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
            elif words[0] == "LAYER":
                layer = words[1]
            else:
                coordinates = [f"{float(word):.4f}" if NUMBER.fullmatch(word) else word for word in words[:-1]]
                shapes.add((layer, " ".join(coordinates)))
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] in MACRO_STATEMENTS and pin is None:
            statements[words[0]] = " ".join(words[1:-1])
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise ViewError(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
        elif words[0] in ("DIRECTION", "USE") and pin is not None:
            pins[pin][words[0]] = words[1]
        elif words == ["PORT"] and pin is not None:
            shapes, layer = pins[pin]["shapes"], None
        elif words == ["OBS"]:
            shapes, layer = obstructions, None
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words == ["END", "wpq"]:
            if size is None or not pins:
                raise ViewError(f"{path}: macro wpq has no SIZE or no pins")
            return size, statements, pins, obstructions
    raise ViewError(f"{path}: no complete MACRO wpq")


def compare_lef(base_path, new_path, report, failures):
    base_size, base_statements, base_pins, base_obstructions = read_lef(base_path)
    new_size, new_statements, new_pins, new_obstructions = read_lef(new_path)
    report.append(f"LEF: size {base_size[0]} x {base_size[1]} um in base, {new_size[0]} x {new_size[1]} um in new")
    if base_size != new_size:
        failures.append("size differs")
    for name in sorted(base_statements.keys() | new_statements.keys()):
        base, new = base_statements.get(name), new_statements.get(name)
        if base != new:
            report.append(f"  {name}: {base} in base, {new} in new")
            failures.append(f"{name} differs")

    missing = base_pins.keys() - new_pins.keys()
    added = new_pins.keys() - base_pins.keys()
    changed = sorted(name for name in base_pins.keys() & new_pins.keys() if base_pins[name] != new_pins[name])
    report.append(f"LEF: {len(base_pins)} pins in base, {len(new_pins)} in new, {len(missing)} missing, "
                  f"{len(added)} added, {len(changed)} changed")
    if missing:
        failures.append(f"pins missing: {listed(missing)}")
    if added:
        failures.append(f"pins added: {listed(added)}")
    for name in changed[:SHOWN]:
        base, new = base_pins[name], new_pins[name]
        for key in ("DIRECTION", "USE"):
            if base[key] != new[key]:
                report.append(f"  pin {name}: {key.lower()} {base[key]} in base, {new[key]} in new")
        for layer, shape in sorted(base["shapes"] - new["shapes"]):
            report.append(f"  pin {name}: base only {layer} {shape}")
        for layer, shape in sorted(new["shapes"] - base["shapes"]):
            report.append(f"  pin {name}: new only  {layer} {shape}")
    if changed:
        failures.append(f"pins changed: {listed(changed)}")

    # Supply pins are left out of the order, which is no part of the
    # interface and which the abstract writer does not keep between layouts.
    def signal_order(pins, others):
        return [name for name, pin in pins.items() if pin["USE"] not in SUPPLY_USES and name in others]

    def supply_order(pins):
        return " ".join(name for name, pin in pins.items() if pin["USE"] in SUPPLY_USES) or "none"

    base_order = signal_order(base_pins, new_pins)
    new_order = signal_order(new_pins, base_pins)
    report.append(f"LEF: supply pins {supply_order(base_pins)} in base, {supply_order(new_pins)} in new "
                  f"(order not compared)")
    if base_order == new_order:
        report.append(f"LEF: {len(base_order)} signal pins in the same order")
    else:
        first = next(index for index, (base, new) in enumerate(zip(base_order, new_order)) if base != new)
        report.append(f"LEF: signal pin order differs from place {first + 1}: {base_order[first]} in base, "
                      f"{new_order[first]} in new")
        failures.append(f"signal pin order differs from {base_order[first]}")

    layers = sorted({layer for layer, _ in base_obstructions | new_obstructions})
    report.append(f"LEF obstructions: {'layer':8} {'base':>6} {'new':>6} {'added':>6} {'removed':>8}")
    for layer in layers:
        base = {shape for shape in base_obstructions if shape[0] == layer}
        new = {shape for shape in new_obstructions if shape[0] == layer}
        report.append(f"{'':18}{layer:8} {len(base):6} {len(new):6} {len(new - base):6} {len(base - new):8}")
    changed_layers = sorted({layer for layer, _ in base_obstructions ^ new_obstructions})
    if changed_layers:
        failures.append(f"obstructions differ on {listed(changed_layers)}")


# SDC of each mode
#
# The views' SDC are written from the layout, so some of their objects are
# the layout's own: the register that the port budgets refer to, found at the
# clocks' mean arrival, clones that repair made of a constrained register
# (name_1234), and cells that the flow named. Such an object is compared by
# what it is, from the netlist of its views, and every command is broken into
# one constraint for each object it applies to.

OBJECT_QUERIES = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
                  "get_nets": "net", "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin"}
ALL_QUERIES = ("all_inputs", "all_outputs", "all_clocks", "all_registers")
VALUE_OPTIONS = {"-name", "-period", "-waveform", "-source", "-master_clock", "-divide_by", "-multiply_by",
                 "-edges", "-edge_shift", "-duty_cycle", "-clock", "-reference_pin", "-from", "-to", "-through",
                 "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through",
                 "-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                 "-input_transition_fall", "-group", "-analysis_type", "-comment"}
# one constraint for each object of these
SPREAD_OPTIONS = ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to")
CLONE = re.compile(r"(.*\$_[A-Za-z0-9_]*_)_\d+")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def master_class(master):
    for prefix, kind in (("fakeram", "SRAM"), ("ICG", "clock gate"), ("DFF", "register"), ("SDF", "register"),
                         ("ASYNC_DFF", "register"), ("DHL", "latch"), ("DLL", "latch"), ("BUF", "buffer"),
                         ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"), ("TIE", "tie cell")):
        if master.startswith(prefix):
            return kind
    return "gate"


class Netlist:
    """Masters and clock drivers of the flat netlist that the views were written from."""

    def __init__(self, path):
        self.path = path
        self.masters, self.inputs, self.drivers = {}, {}, {}
        text = read_text(path)
        if not re.search(r"^\s*module\s+wpq\b", text, re.M):
            raise ViewError(f"{path}: no module wpq")
        self.ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
        for master, name, connections in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections)}
            self.inputs[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        if not self.masters:
            raise ViewError(f"{path}: no instances")

    def master(self, name):
        if name not in self.masters:
            raise ViewError(f"{self.path}: no instance {name}")
        return self.masters[name]

    def root(self, instance, pin):
        """Where the clock at a pin comes from: a port, or the first cell on its way that is no buffer,
        inverter or clock gate."""
        for _ in range(200):
            net = self.inputs.get(instance, {}).get(pin)
            if net is None:
                raise ViewError(f"{self.path}: no pin {instance}/{pin}")
            if net not in self.drivers:
                if net.split("[")[0] not in self.ports:
                    raise ViewError(f"{self.path}: net {net} at {instance}/{pin} has no driver")
                return f"port {net}"
            instance, output = self.drivers[net]
            kind = master_class(self.master(instance))
            if kind in ("buffer", "inverter"):
                pin = "A"
            elif kind == "clock gate":
                pin = "CLK"
            else:
                return f"{instance_kind(instance, lambda: self)}/{output}"
        raise ViewError(f"{self.path}: no root of the clock at {instance}/{pin}")


def instance_kind(name, netlist):
    clone = CLONE.fullmatch(name)
    if clone:
        name = clone.group(1)
    if name.startswith(("u_", "spare_")):
        return name
    return f"<{master_class(netlist().master(name))}>"


def split_words(text, path):
    """Tcl words of one command: braces and brackets kept whole."""
    words, position = [], 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start, depth = position, 0
        while position < len(text) and (depth or not text[position].isspace()):
            if text[position] in "[{":
                depth += 1
            elif text[position] in "]}":
                depth -= 1
                if depth < 0:
                    raise ViewError(f"{path}: unbalanced {text[position]} in: {text[:120]}")
            position += 1
        if depth:
            raise ViewError(f"{path}: unbalanced brackets in: {text[:120]}")
        words.append(text[start:position])
    return words


def number(word):
    if NUMBER.fullmatch(word):
        return f"{float(word):.6f}".rstrip("0").rstrip(".")
    return word


class SdcView:
    """The constraints of one SDC file, each as a line of text in which layout objects stand by kind."""

    def __init__(self, path, netlist_path):
        self.path = path
        self.netlist_path = netlist_path
        self.loaded = None
        self.commands = 0
        self.references = {}
        self.constraints = set()
        lines, command = [], ""
        for line in read_text(path).splitlines():
            if not command and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            lines.append(command + line)
            command = ""
        if command:
            raise ViewError(f"{path}: the file ends inside a command")
        if not lines:
            raise ViewError(f"{path}: no commands")
        for line in lines:
            self.commands += 1
            self.constraints.update(self.expand(split_words(line, path)))

    def netlist(self):
        if self.loaded is None:
            self.loaded = Netlist(self.netlist_path)
        return self.loaded

    def objects(self, word, option=None):
        """The objects of a bracketed query, each by name or by kind."""
        inner = word[1:-1].strip()
        words = split_words(inner, self.path)
        if not words:
            raise ViewError(f"{self.path}: empty query {word}")
        if words[0] == "list":
            found = []
            for part in words[1:]:
                if not part.startswith("["):
                    raise ViewError(f"{self.path}: unparsed list member {part}")
                found += self.objects(part, option)
            return found
        if words[0] in ALL_QUERIES and len(words) == 1:
            return [words[0]]
        if words[0] not in OBJECT_QUERIES or len(words) != 2 or words[1].startswith("-"):
            raise ViewError(f"{self.path}: unparsed query {word}")
        kind = OBJECT_QUERIES[words[0]]
        names = words[1].strip("{}").split()
        if kind == "cell":
            return [f"cell:{instance_kind(name, self.netlist)}" for name in names]
        if kind != "pin":
            return [f"{kind}:{name}" for name in names]
        found = []
        for name in names:
            instance, _, pin = name.rpartition("/")
            if not instance:
                raise ViewError(f"{self.path}: pin {name} has no instance")
            if option == "-reference_pin":
                master = self.netlist().master(instance)
                kind = f"<{pin} of a {master_class(master)} on the clock of {self.netlist().root(instance, pin)}>"
                self.references[name] = kind
                found.append(kind)
            else:
                found.append(f"pin:{instance_kind(instance, self.netlist)}/{pin}")
        return found

    def expand(self, words):
        command, flags, options, positional = words[0], [], [], []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and not NUMBER.fullmatch(word):
                if word in VALUE_OPTIONS:
                    if index + 1 >= len(words):
                        raise ViewError(f"{self.path}: {command} {word} without its value")
                    options.append((word, words[index + 1]))
                    index += 2
                    continue
                flags.append(word)
            else:
                positional.append(word)
            index += 1

        fixed, spread = sorted(flags), []
        for option, value in options:
            if value.startswith("["):
                objects = sorted(set(self.objects(value, option)))
                if option in SPREAD_OPTIONS:
                    spread.append([f"{option} {item}" for item in objects])
                    continue
                value = objects[0] if len(objects) == 1 else "{" + " ".join(objects) + "}"
            fixed.append(f"{option} {number(value.strip('{}'))}")
        fixed.sort()
        for word in positional:
            if word.startswith("["):
                spread.append(sorted(set(self.objects(word))))
            else:
                fixed.append(number(word.strip("{}")))

        constraints = [" ".join([command] + fixed)]
        for choices in spread:
            constraints = [f"{constraint} {choice}" for constraint in constraints for choice in choices]
        return constraints


def read_changes(path):
    """Declared changes: lines of 'FILE + CONSTRAINT' or 'FILE - CONSTRAINT'."""
    changes = set()
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"(wpq_(?:fast|slow|shift)\.sdc) ([+-]) (\S.*)", line.strip())
        if not match:
            raise ViewError(f"{path}:{number_}: unparsed line: {line.strip()}")
        changes.add(match.groups())
    return changes


def compare_sdc(base_folder, new_folder, base_netlist, new_netlist, changes, report, failures):
    """Constraints of each mode by kind; every difference must be declared and every declared change seen."""
    seen = set()
    for mode in MODES:
        name = f"wpq_{mode}.sdc"
        try:
            base = SdcView(base_folder / name, base_netlist)
            new = SdcView(new_folder / name, new_netlist)
        except ViewError as error:
            failures.append(str(error))
            report.append(f"SDC {name}: not compared")
            continue
        removed = sorted(base.constraints - new.constraints)
        added = sorted(new.constraints - base.constraints)
        report.append(f"SDC {name}: {base.commands} commands in base, {new.commands} in new; "
                      f"{len(base.constraints)} and {len(new.constraints)} constraints; "
                      f"{len(added)} added, {len(removed)} removed")
        for label, view in (("base", base), ("new", new)):
            for pin, kind in sorted(view.references.items()):
                report.append(f"  reference pin in {label}: {pin} taken as {kind}")
        shown = 0
        for sign, constraints in (("-", removed), ("+", added)):
            for constraint in constraints:
                declared = (name, sign, constraint) in changes
                if declared:
                    seen.add((name, sign, constraint))
                else:
                    failures.append(f"{name}: {'added' if sign == '+' else 'removed'} {constraint}")
                shown += 1
                if shown <= LISTED:
                    report.append(f"{name} {sign} {constraint}" + ("" if declared else "    (not declared)"))
        if shown > LISTED:
            report.append(f"{name}: ... and {shown - LISTED} more")
    for name, sign, constraint in sorted(changes - seen):
        report.append(f"declared, not found: {name} {sign} {constraint}")
        failures.append(f"{name}: declared change not found: {sign} {constraint}")
    return len(seen)


# Liberty model

def parse_group(tokens, position, closing):
    attributes, groups = {}, []
    while position < len(tokens):
        name = tokens[position]
        if name == "}" and closing:
            return attributes, groups, position + 1
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":" and position + 2 < len(tokens) and tokens[position + 2] not in PUNCTUATION:
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            try:
                end = tokens.index(")", position + 2)
            except ValueError:
                raise ViewError("the file ends inside an argument list")
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                sub_attributes, sub_groups, position = parse_group(tokens, position + 1, True)
                groups.append((name, arguments, sub_attributes, sub_groups))
            else:
                attributes[name] = arguments
        else:
            raise ViewError(f"unexpected {name!r} after {' '.join(tokens[max(position - 6, 0):position])}")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    if closing:
        raise ViewError("the file ends inside a group")
    return attributes, groups, position


def unit_scale(path, text, units, what):
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise ViewError(f"{path}: unknown {what} unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_model(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    try:
        _, libraries, _ = parse_group(tokens, 0, False)
    except ViewError as error:
        raise ViewError(f"{path}: {error}")
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ViewError(f"{path}: not one library group")
    _, _, library, groups = libraries[0]
    if "time_unit" not in library or "capacitive_load_unit" not in library:
        raise ViewError(f"{path}: no time_unit or capacitive_load_unit")
    to_ps = unit_scale(path, library["time_unit"], TIME_UNITS, "time")
    load = library["capacitive_load_unit"]
    to_ff = float(load[0]) * unit_scale(path, "1" + load[1], CAPACITANCE_UNITS, "capacitance")
    cells = [group for group in groups if group[0] == "cell" and group[1] == ["wpq"]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell wpq")

    pins, arcs = {}, {}
    for kind, names, attributes, children in cells[0][3]:
        if kind not in ("pin", "bus"):
            continue
        members = [(names, attributes, children)]
        members += [(group[1], group[2], group[3]) for group in children if group[0] == "pin"]
        for member_names, member, member_children in members:
            pin = " ".join(member_names)
            capacitance = member.get("capacitance")
            pins[pin] = (member.get("direction"), None if capacitance is None else float(capacitance) * to_ff)
            for timing in (group for group in member_children if group[0] == "timing"):
                key = (pin,) + tuple(timing[2].get(name, "") for name in ARC_KEYS)
                if key in arcs:
                    raise ViewError(f"{path}: two timing groups of {' '.join(filter(None, key))}")
                worst = arcs[key] = {}
                for table, _, table_attributes, _ in timing[3]:
                    if table not in TABLES:
                        continue
                    try:
                        values = [float(value) for row in table_attributes["values"]
                                  for value in row.split(",")]
                        value = round(max(values) * to_ps, 6)
                    except (KeyError, ValueError) as error:
                        raise ViewError(f"{path}: pin {pin}: unparsed {table} table ({error})")
                    worst[table] = value
                if not worst:
                    raise ViewError(f"{path}: pin {pin}: a timing group with no delay or constraint table")
    if not arcs:
        raise ViewError(f"{path}: cell wpq has no timing groups")
    return pins, arcs


def compare_model(name, base_path, new_path, threshold, summary, moved, failures):
    base_pins, base_arcs = read_model(base_path)
    new_pins, new_arcs = read_model(new_path)

    for label, names in (("missing", base_pins.keys() - new_pins.keys()),
                         ("added", new_pins.keys() - base_pins.keys())):
        if names:
            failures.append(f"{name}: pins {label}: {listed(names)}")
    common_pins = base_pins.keys() & new_pins.keys()
    turned = [pin for pin in common_pins if base_pins[pin][0] != new_pins[pin][0]]
    if turned:
        failures.append(f"{name}: pin direction changed: {listed(turned)}")
    # a load has changed when it moved by more than half the last printed digit
    loads = [pin for pin in common_pins if base_pins[pin][1] is not None and new_pins[pin][1] is not None
             and abs(new_pins[pin][1] - base_pins[pin][1]) > 0.0005]

    for label, keys in (("missing", base_arcs.keys() - new_arcs.keys()),
                        ("added", new_arcs.keys() - base_arcs.keys())):
        if keys:
            failures.append(f"{name}: arcs {label}: {listed(' '.join(filter(None, key)) for key in keys)}")
    common = base_arcs.keys() & new_arcs.keys()
    unchanged = identical = 0
    for key in sorted(common):
        base, new = base_arcs[key], new_arcs[key]
        if base.keys() != new.keys():
            failures.append(f"{name}: arc {' '.join(filter(None, key))} has other tables")
            continue
        identical += base == new
        rows = [(key, table, base[table], new[table]) for table in TABLES
                if table in base and abs(new[table] - base[table]) > threshold]
        unchanged += not rows
        moved.extend((name,) + row for row in rows)
    summary.append(f"{name:14} {len(base_arcs):6} {len(new_arcs):6} {len(common):8} {unchanged:9} {identical:9} "
                   f"{len(common) - unchanged:6} {len(loads):9}")
    for pin in sorted(loads, key=lambda pin: -abs(new_pins[pin][1] - base_pins[pin][1]))[:5]:
        summary.append(f"  {pin} capacitance {base_pins[pin][1]:.4f} fF in base, {new_pins[pin][1]:.4f} fF in new")
    return len(common)


def lef_main(arguments):
    report = [f"LEF abstract {arguments.new} against {arguments.base} (base)"]
    failures = []
    try:
        compare_lef(arguments.base, arguments.new, report, failures)
    except (ViewError, ValueError, IndexError) as error:
        failures.append(str(error))
    if failures:
        report += [f"fail: {failure}" for failure in failures]
        report.append(f"COMPARE LEF FAIL {'; '.join(failures)[:2000]}")
    else:
        report.append("COMPARE LEF PASS size, pins, pin shapes, signal pin order and obstructions equal")
    return report, failures


def models_main(arguments):
    report = [f"Liberty views of {arguments.new} against {arguments.base} (base)",
              "Moved arcs are listed, not failed. A missing, added or unreadable arc, pin or file fails.", ""]
    failures = []

    summary = [f"Liberty, worst value of each table, moved when more than {arguments.threshold} ps apart",
               f"{'model':14} {'base':>6} {'new':>6} {'compared':>8} {'unchanged':>9} {'identical':>9} "
               f"{'moved':>6} {'pin loads':>9}"]
    moved, compared = [], 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"wpq_{mode}_{corner}"
            try:
                compared += compare_model(name, arguments.base / f"{name}.lib", arguments.new / f"{name}.lib",
                                          arguments.threshold, summary, moved, failures)
            except (ViewError, ValueError) as error:
                failures.append(f"{name}: {error}")
                summary.append(f"{name:14} not compared")
    report += summary + [""]

    moved.sort(key=lambda row: -abs(row[4] - row[3]))
    ports = {}
    for row in moved:
        ports.setdefault(re.sub(r"\[\d+\]$", "", row[1][0]), []).append(row)
    report.append("Moved tables by port, largest move first (ps)")
    report.append(f"{'port':14} {'bits':>5} {'tables':>6} {'largest':>9}  where")
    for port, rows in ports.items():
        name, key, table, base, new = rows[0]
        bits = len({row[1][0] for row in rows})
        report.append(f"{port:14} {bits:5} {len(rows):6} {new - base:9.2f}  {name} {key[0]} {table} "
                      f"{key[2]} from {key[1] or '-'}")
    report.append("")

    report.append(f"Moved tables, largest first (ps): {len(moved)}")
    report.append(f"{'model':14} {'pin':20} {'related':12} {'type':16} {'sense':16} {'when, sdf_cond':16} "
                  f"{'table':16} {'base':>9} {'new':>9} {'new-base':>9}")
    for name, (pin, related, kind, sense, when, condition), table, base, new in moved[:arguments.rows]:
        condition = ", ".join(filter(None, (when, condition))) or "-"
        report.append(f"{name:14} {pin:20} {related or '-':12} {kind or '-':16} {sense or '-':16} {condition:16} "
                      f"{table:16} {base:9.2f} {new:9.2f} {new - base:9.2f}")
    if len(moved) > arguments.rows:
        report.append(f"... and {len(moved) - arguments.rows} more")
    report.append("")

    if failures:
        report += [f"fail: {failure}" for failure in failures]
        report.append(f"COMPARE MODELS FAIL {'; '.join(failures)[:2000]}")
    else:
        report.append(f"COMPARE MODELS PASS {compared} arcs in 9 models, "
                      f"{len(moved)} tables moved by more than {arguments.threshold} ps")
    return report, failures


def sdc_main(arguments):
    report = [f"SDC of {arguments.new} against {arguments.base} (base), by constraint",
              "Layout objects (reference pins, clones of registers, cells that the flow named) are taken by kind.",
              "A constraint added or removed fails unless it is declared, and so does a declared change not found."]
    failures = []
    changes = set()
    if arguments.changes:
        try:
            changes = read_changes(arguments.changes)
        except ViewError as error:
            failures.append(str(error))
        report.append(f"Declared changes: {len(changes)} in {arguments.changes}")
    else:
        report.append("Declared changes: none")
    report.append("")
    found = compare_sdc(arguments.base, arguments.new, arguments.base_netlist or arguments.base / "wpq.v",
                        arguments.new_netlist or arguments.new / "wpq.v", changes, report, failures)
    report.append("")
    if failures:
        report += [f"fail: {failure}" for failure in failures[:SHOWN]]
        if len(failures) > SHOWN:
            report.append(f"fail: ... and {len(failures) - SHOWN} more")
        report.append(f"COMPARE SDC FAIL {len(failures)} faults: {'; '.join(failures)[:500]}")
    else:
        report.append(f"COMPARE SDC PASS the three modes equal by kind but for the {found} declared changes")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="views", required=True)
    lef = views.add_parser("lef", help="the LEF abstract: size, pins, pin shapes, pin order, obstructions")
    lef.add_argument("base", type=Path, help="LEF of the earlier release")
    lef.add_argument("new", type=Path, help="LEF of the release")
    lef.set_defaults(run=lef_main)
    models = views.add_parser("models", help="the nine Liberty models")
    models.add_argument("base", type=Path, help="views folder of the earlier release")
    models.add_argument("new", type=Path, help="views folder of the release")
    models.add_argument("--threshold", type=float, default=0.5, help="ps of worst value that counts as moved")
    models.add_argument("--rows", type=int, default=100, help="moved tables listed")
    models.set_defaults(run=models_main)
    sdc = views.add_parser("sdc", help="the SDC of each mode, layout objects by kind")
    sdc.add_argument("base", type=Path, help="views folder of the earlier release")
    sdc.add_argument("new", type=Path, help="views folder of the release")
    sdc.add_argument("--changes", type=Path, help="the release's declared changes, FILE +|- CONSTRAINT a line")
    sdc.add_argument("--base-netlist", type=Path, help="netlist of the base's SDC (default: its wpq.v)")
    sdc.add_argument("--new-netlist", type=Path, help="netlist of the new SDC (default: its wpq.v)")
    sdc.set_defaults(run=sdc_main)
    for subparser in (lef, models, sdc):
        subparser.add_argument("--report", type=Path, help="file that also takes the report")
    arguments = parser.parse_args()

    report, failures = arguments.run(arguments)
    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
