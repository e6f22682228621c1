#!/usr/bin/env python3
"""Hand-off views of one release against those of an earlier one."""

import argparse
import difflib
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

def sdc_commands(path):
    lines = [line.rstrip() for line in read_text(path).splitlines()]
    commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not commands:
        raise ViewError(f"{path}: no commands")
    return commands


def compare_sdc(base_path, new_path, report, failures):
    base, new = sdc_commands(base_path), sdc_commands(new_path)
    differences = [line for line in difflib.unified_diff(base, new, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    report.append(f"SDC {new_path.name}: {len(base)} commands in base, {len(new)} in new, "
                  f"{len(differences)} lines differ")
    for line in differences[:SHOWN]:
        report.append(f"  {line}")
    if differences:
        failures.append(f"{new_path.name} differs in {len(differences)} lines")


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
    report = [f"SDC and Liberty views of {arguments.new} against {arguments.base} (base)",
              "Moved arcs are listed, not failed. A missing, added or unreadable arc, pin or file fails.", ""]
    failures = []

    for mode in MODES:
        try:
            compare_sdc(arguments.base / f"wpq_{mode}.sdc", arguments.new / f"wpq_{mode}.sdc", report, failures)
        except ViewError as error:
            failures.append(str(error))
    report.append("")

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
        report.append(f"COMPARE MODELS PASS SDC equal, {compared} arcs in 9 models, "
                      f"{len(moved)} tables moved by more than {arguments.threshold} ps")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="views", required=True)
    lef = views.add_parser("lef", help="the LEF abstract: size, pins, pin shapes, pin order, obstructions")
    lef.add_argument("base", type=Path, help="LEF of the earlier release")
    lef.add_argument("new", type=Path, help="LEF of the release")
    lef.set_defaults(run=lef_main)
    models = views.add_parser("models", help="the SDC of each mode and the nine Liberty models")
    models.add_argument("base", type=Path, help="views folder of the earlier release")
    models.add_argument("new", type=Path, help="views folder of the release")
    models.add_argument("--threshold", type=float, default=0.5, help="ps of worst value that counts as moved")
    models.add_argument("--rows", type=int, default=100, help="moved tables listed")
    models.set_defaults(run=models_main)
    for subparser in (lef, models):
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
