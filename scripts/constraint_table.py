#!/usr/bin/env python3
"""The constraint tables of doc/constraints.rst against the SDC of each mode."""

import itertools
import re
import sys

MODES = ("FAST", "SLOW", "SHIFT")

OBJECT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through")

# kind: flags, options with a value, options with objects, positional words
COMMANDS = {
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}, (), "objects?"),
    "create_generated_clock": ({"-add", "-combinational", "-invert"},
                               {"-name", "-divide_by", "-multiply_by", "-duty_cycle", "-edges", "-edge_shift",
                                "-comment"},
                               ("-source", "-master_clock"), "objects"),
    "set_clock_latency": ({"-source", "-early", "-late", "-rise", "-fall", "-min", "-max"}, set(), ("-clock",),
                          "value objects"),
    "set_clock_uncertainty": ({"-setup", "-hold", "-rise", "-fall"}, set(),
                              ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"), "value objects?"),
    "set_clock_transition": ({"-rise", "-fall", "-min", "-max"}, set(), (), "value objects"),
    "set_propagated_clock": (set(), set(), (), "objects"),
    "set_clock_groups": ({"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"},
                         {"-name", "-comment"}, ("-group",), ""),
    "set_clock_sense": ({"-positive", "-negative", "-stop_propagation"}, {"-pulse"}, ("-clocks", "-clock"),
                        "objects"),
    "set_sense": ({"-positive", "-negative", "-stop_propagation"}, {"-type", "-pulse"}, ("-clocks", "-clock"),
                  "objects"),
    "set_clock_gating_check": ({"-rise", "-fall", "-high", "-low"}, {"-setup", "-hold"}, (), "objects?"),
    "set_case_analysis": (set(), set(), (), "value objects"),
    "set_logic_zero": (set(), set(), (), "objects"),
    "set_logic_one": (set(), set(), (), "objects"),
    "set_logic_dc": (set(), set(), (), "objects"),
    "set_disable_timing": (set(), {"-from", "-to"}, (), "objects"),
    "set_false_path": ({"-setup", "-hold", "-rise", "-fall"}, {"-comment"}, OBJECT_OPTIONS, ""),
    "set_max_delay": ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}, {"-comment"}, OBJECT_OPTIONS,
                      "value"),
    "set_min_delay": ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}, {"-comment"}, OBJECT_OPTIONS,
                      "value"),
    "set_multicycle_path": ({"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"}, {"-comment"},
                            OBJECT_OPTIONS, "value"),
}

# Commands that the tables leave out: port budgets, loads, drivers and derates.
# Any other command fails, so that a new kind of constraint can't pass unseen.
IGNORED = {"current_design", "set_units", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
           "set_input_transition", "set_timing_derate", "set_max_transition", "set_max_capacitance",
           "set_max_fanout", "set_max_area", "set_operating_conditions", "set_wire_load_model",
           "set_wire_load_mode", "set_port_fanout_number", "set_fanout_load", "set_resistance"}

CASE_VALUES = {"zero": "0", "one": "1", "rise": "rising", "rising": "rising", "fall": "falling", "falling": "falling"}

CLOCK_TARGETS = {"set_clock_latency", "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock"}

GETTERS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock", "get_nets": "net",
           "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin"}

# Tcl words only as far as SDC uses them: braces, quotes, whole-word command
# substitution, and backslash-newline continuation.


class ParseError(Exception):
    pass


def parse_script(text, first_line=1):
    """Split Tcl text into commands, each (line, [word]), a word being ("text", s) or ("subst", commands)."""
    commands = []
    words = []
    start_line = None
    line = first_line
    i = 0
    n = len(text)
    while i < n:
        c = text[i]
        if c == "\\" and i + 1 < n and text[i + 1] == "\n":
            i += 2
            line += 1
            while i < n and text[i] in " \t":
                i += 1
            continue
        if c in " \t":
            i += 1
            continue
        if c in "\n;":
            if words:
                commands.append((start_line, words))
                words = []
            if c == "\n":
                line += 1
            i += 1
            continue
        if c == "#" and not words:
            while i < n and text[i] != "\n":
                i += 1
            continue
        if not words:
            start_line = line
        if c == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise ParseError("unbalanced braces", start_line)
            word = text[i + 1:j - 1]
            line += word.count("\n")
            words.append(("text", word))
            i = j
        elif c == '"':
            j = i + 1
            while j < n and text[j] != '"':
                if text[j] in "[$":
                    raise ParseError("substitution inside quotes", start_line)
                j += 2 if text[j] == "\\" else 1
            if j >= n:
                raise ParseError("unbalanced quotes", start_line)
            word = text[i + 1:j]
            line += word.count("\n")
            words.append(("text", word))
            i = j + 1
        elif c == "[":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth_brace = 1
                    j += 1
                    while j < n and depth_brace:
                        if text[j] == "{":
                            depth_brace += 1
                        elif text[j] == "}":
                            depth_brace -= 1
                        j += 1
                    continue
                elif text[j] == "[":
                    depth += 1
                elif text[j] == "]":
                    depth -= 1
                j += 1
            if depth:
                raise ParseError("unbalanced brackets", start_line)
            inner = text[i + 1:j - 1]
            inner_commands = parse_script(inner, line)
            line += inner.count("\n")
            if j < n and text[j] not in " \t\n;" and text[j:j + 2] != "\\\n":
                raise ParseError("text after a command substitution", start_line)
            words.append(("subst", inner_commands))
            i = j
        else:
            j = i
            chars = []
            while j < n and text[j] not in " \t\n;":
                if text[j] == "\\" and j + 1 < n:
                    if text[j + 1] == "\n":
                        break
                    chars.append(text[j + 1])
                    j += 2
                    continue
                if text[j] in "[]{}$\"":
                    raise ParseError("unquoted %r inside a word" % text[j], start_line)
                chars.append(text[j])
                j += 1
            words.append(("text", "".join(chars)))
            i = j
    if words:
        commands.append((start_line, words))
    return commands


def split_list(text, line):
    """Elements of a Tcl list. Brackets and dollars in a list are plain text."""
    elements = []
    i = 0
    n = len(text)
    while i < n:
        if text[i] in " \t\n":
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth or (j < n and text[j] not in " \t\n"):
                raise ParseError("badly braced list element", line)
            elements.append(text[i + 1:j - 1])
            i = j
            continue
        chars = []
        while i < n and text[i] not in " \t\n":
            if text[i] in "{}\"":
                raise ParseError("unquoted %r inside a list element" % text[i], line)
            if text[i] == "\\" and i + 1 < n:
                i += 1
            chars.append(text[i])
            i += 1
        elements.append("".join(chars))
    return elements


def objects_of(word, line, bare_type):
    """Typed object names of one word: [get_* {names}], [list ...] of those, or bare names."""
    kind, value = word
    if kind == "text":
        if bare_type is None:
            raise ParseError("object %r without get_ports, get_pins, get_cells or get_clocks" % value, line)
        return [(bare_type, name) for name in split_list(value, line)]
    if len(value) != 1:
        raise ParseError("more than one command in a substitution", line)
    _, inner = value[0]
    name = inner[0][1] if inner[0][0] == "text" else None
    if name == "list":
        result = []
        for element in inner[1:]:
            result.extend(objects_of(element, line, bare_type))
        return result
    if name in GETTERS:
        if len(inner) != 2 or inner[1][0] != "text" or inner[1][1].startswith("-"):
            raise ParseError("%s with options or without one pattern list" % name, line)
        return [(GETTERS[name], element) for element in split_list(inner[1][1], line)]
    raise ParseError("object command %r" % name, line)


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def canonical_number(text):
    value = float(text)
    if value == int(value):
        return str(int(value))
    return ("%.6f" % value).rstrip("0").rstrip(".")


def canonical_value(text, line):
    elements = split_list(text, line)
    if elements and all(is_number(element) for element in elements):
        return " ".join(canonical_number(element) for element in elements)
    return text


class Command:
    """One clock command or exception: its signature and its objects by slot."""

    def __init__(self, line, words):
        self.line = line
        self.kind = words[0][1]
        flags, value_options, object_options, layout = COMMANDS[self.kind]
        self.options = []
        self.slots = {}
        positional = []
        counts = {}
        rest = words[1:]
        i = 0
        while i < len(rest):
            kind, value = rest[i]
            if kind == "text" and value.startswith("-") and not is_number(value):
                if value in flags:
                    self.options.append(value)
                    i += 1
                    continue
                if i + 1 >= len(rest):
                    raise ParseError("%s without a value" % value, line)
                if value in value_options:
                    if rest[i + 1][0] != "text":
                        raise ParseError("%s takes a value" % value, line)
                    if value != "-comment":
                        self.options.append("%s %s" % (value, canonical_value(rest[i + 1][1], line)))
                elif value in object_options:
                    counts[value] = counts.get(value, 0) + 1
                    slot = value if counts[value] == 1 else "%s#%d" % (value, counts[value])
                    bare = "clock" if value in ("-clock", "-clocks", "-master_clock", "-group") else None
                    self.slots[slot] = objects_of(rest[i + 1], line, bare)
                else:
                    raise ParseError("%s takes no option %s" % (self.kind, value), line)
                i += 2
                continue
            positional.append(rest[i])
            i += 1
        self.value = None
        fields = layout.split()
        if fields and fields[0] == "value":
            word = positional[0][1] if positional and positional[0][0] == "text" else None
            if word is not None and is_number(word):
                self.value = canonical_number(word)
            elif self.kind == "set_case_analysis" and word in CASE_VALUES:
                self.value = CASE_VALUES[word]
            else:
                raise ParseError("%s without its value" % self.kind, line)
            positional = positional[1:]
            fields = fields[1:]
        if fields and fields[0].startswith("objects"):
            if not positional and not fields[0].endswith("?"):
                raise ParseError("%s without objects" % self.kind, line)
            bare = "clock" if self.kind in CLOCK_TARGETS else None
            if positional:
                objects = []
                for word in positional:
                    objects.extend(objects_of(word, line, bare))
                self.slots["objects"] = objects
            positional = []
        if positional:
            raise ParseError("%s has words it does not take" % self.kind, line)
        for slot, objects in self.slots.items():
            if not objects:
                raise ParseError("%s %s names no object" % (self.kind, slot), line)
        self.options.sort()
        self.signature = (self.kind, tuple(self.options), self.value, tuple(sorted(self.slots)))

    def entries(self):
        """One entry for each combination of one object per slot."""
        slots = sorted(self.slots)
        for combination in itertools.product(*(self.slots[slot] for slot in slots)):
            yield tuple(zip(slots, combination))

    def describe(self, entry=None):
        text = self.kind
        if self.options:
            text += " " + " ".join(self.options)
        if self.value is not None:
            text += " " + self.value
        if entry is not None:
            text += "".join(" %s %s %s" % ("" if slot == "objects" else slot, kind, name)
                            for slot, (kind, name) in entry).replace("  ", " ")
        return text


def read_commands(path, tracked_only=True):
    with open(path) as handle:
        text = handle.read()
    result = []
    for line, words in parse_script(text):
        if words[0][0] != "text":
            raise ParseError("a command substitution where a command name belongs", line)
        name = words[0][1]
        if name in COMMANDS:
            result.append(Command(line, words))
        elif name not in IGNORED:
            raise ParseError("unknown command %s" % name, line)
    return result


# Tables of the document

def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Row:
    def __init__(self, line, key, stage):
        self.line = line
        self.key = key
        self.stage = stage
        commands = parse_script(key, line)
        if len(commands) != 1:
            raise ParseError("a row key must hold exactly one command", line)
        words = commands[0][1]
        if words[0][0] != "text" or words[0][1] not in COMMANDS:
            raise ParseError("row key of no clock or exception command: %s" % key, line)
        self.command = Command(line, words)
        self.patterns = {slot: [(kind, pattern, pattern_regex(pattern)) for kind, pattern in objects]
                         for slot, objects in self.command.slots.items()}
        self.used = {(slot, kind, pattern) for slot, objects in self.command.slots.items()
                     for kind, pattern in objects}
        self.covered = 0

    def covers(self, entry):
        hits = []
        for slot, (kind, name) in entry:
            hit = None
            for pattern_kind, pattern, regex in self.patterns[slot]:
                if pattern_kind == kind and regex.match(name):
                    hit = (slot, kind, pattern)
                    break
            if hit is None:
                return None
            hits.append(hit)
        return hits


STAGES = {"both": True, "after tree": True, "before tree": False}


def read_tables(path):
    """Rows of each mode's list-table, keyed by mode."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = {}
    i = 0
    while i < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[i])
        if not match:
            i += 1
            continue
        indent = len(match.group(1))
        title = match.group(2).split()
        mode = title[0] if title and title[0] in MODES else None
        header_rows = 0
        rows = []
        i += 1
        while i < len(lines):
            text = lines[i]
            if text.strip() and len(text) - len(text.lstrip()) <= indent:
                break
            option = re.match(r"^\s*:header-rows:\s*(\d+)", text)
            if option:
                header_rows = int(option.group(1))
            row = re.match(r"^(\s*)\* - ?(.*)$", text)
            cell = re.match(r"^(\s*)- ?(.*)$", text)
            if row:
                rows.append((i + 1, len(row.group(1)), [[row.group(2)]]))
            elif cell and rows and len(cell.group(1)) == rows[-1][1] + 2:
                rows[-1][2].append([cell.group(2)])
            elif rows and text.strip():
                rows[-1][2][-1].append(text.strip())
            i += 1
        if mode is None:
            continue
        if mode in tables:
            raise ParseError("a second table for %s" % mode, rows[0][0] if rows else i)
        cells = [(line, [" ".join(part.strip() for part in cell).strip() for cell in row_cells])
                 for line, _, row_cells in rows]
        header = [name.lower() for name in cells[0][1]] if header_rows else []
        stage_column = header.index("stage") if "stage" in header else None
        table = []
        for line, row_cells in cells[header_rows:]:
            key = re.match(r"^``([^`]+)``$", row_cells[0])
            if not key:
                raise ParseError("first cell is not one ``constraint``: %s" % row_cells[0], line)
            stage = "both"
            if stage_column is not None:
                stage = row_cells[stage_column].lower() if stage_column < len(row_cells) else ""
                if stage not in STAGES:
                    raise ParseError("stage %r is none of %s" % (stage, ", ".join(STAGES)), line)
            table.append(Row(line, key.group(1), stage))
        tables[mode] = table
    return tables


def check_mode(mode, sdc_path, rows, doc_path, problems):
    try:
        commands = read_commands(sdc_path)
    except ParseError as error:
        problems.append("%s: %s:%s cannot be parsed: %s" % (mode, sdc_path, error.args[1], error.args[0]))
        return
    live = [row for row in rows if STAGES[row.stage]]
    by_signature = {}
    for row in live:
        by_signature.setdefault(row.command.signature, []).append(row)
    entries = 0
    for command in commands:
        missing = []
        for entry in command.entries():
            entries += 1
            matches = []
            for row in by_signature.get(command.signature, []):
                hits = row.covers(entry)
                if hits is not None:
                    matches.append((row, hits))
            if not matches:
                missing.append(entry)
                continue
            if len(matches) > 1:
                problems.append("%s: %s:%d %s is covered by more than one row (%s)" % (
                    mode, sdc_path, command.line, command.describe(entry),
                    ", ".join("%s:%d" % (doc_path, row.line) for row, _ in matches)))
            for row, hits in matches:
                row.covered += 1
                row.used.difference_update(hits)
        if missing:
            shown = "; ".join(command.describe(entry) for entry in missing[:3])
            more = " and %d more" % (len(missing) - 3) if len(missing) > 3 else ""
            problems.append("%s: %s:%d %s has no row in the %s table: %s%s" % (
                mode, sdc_path, command.line, command.kind, mode, shown, more))
    for row in live:
        if row.covered == 0:
            problems.append("%s: %s:%d row matches no command: %s" % (mode, doc_path, row.line, row.key))
        elif row.used:
            names = ", ".join("%s %s %s" % (slot, kind, pattern) for slot, kind, pattern in sorted(row.used))
            problems.append("%s: %s:%d row names what no command holds (%s): %s" % (
                mode, doc_path, row.line, names, row.key))
    print("constraint_table %s: %d commands (%d entries) in %s against %d rows, %d rows before the tree left out" % (
        mode, len(commands), entries, sdc_path, len(live), len(rows) - len(live)))


def main(argv):
    if len(argv) < 3:
        print("usage: constraint_table.py DOC SDC...")
        return 1
    doc_path = argv[1]
    problems = []
    try:
        tables = read_tables(doc_path)
    except OSError as error:
        print("constraint_table FAIL: %s" % error)
        return 1
    except ParseError as error:
        print("constraint_table FAIL: %s:%s: %s" % (doc_path, error.args[1], error.args[0]))
        return 1
    given = {}
    for path in argv[2:]:
        match = re.search(r"_(fast|slow|shift)\.sdc$", path, re.IGNORECASE)
        if not match:
            problems.append("cannot tell the mode of %s from its name" % path)
            continue
        mode = match.group(1).upper()
        if mode in given:
            problems.append("two SDC files for %s" % mode)
        given[mode] = path
    for mode in MODES:
        if mode not in tables:
            problems.append("%s has no table in %s" % (mode, doc_path))
        elif mode not in given:
            problems.append("no SDC file for the %s table" % mode)
    for mode in MODES:
        if mode in tables and mode in given:
            try:
                check_mode(mode, given[mode], tables[mode], doc_path, problems)
            except OSError as error:
                problems.append("%s: %s" % (mode, error))
    for problem in problems:
        print("constraint_table FAIL %s" % problem)
    if problems:
        print("constraint_table FAIL: %d problem%s" % (len(problems), "" if len(problems) == 1 else "s"))
        return 1
    print("constraint_table PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
