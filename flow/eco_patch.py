#!/usr/bin/env python3
"""Functional patch for the ECO: the registers whose next state differs between
the base layout and the new synthesis, and the gates that compute the new
next state from nets the base layout already has."""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PREFIX = "eco_"


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pins, directions and output functions of every cell."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell["area"] = float(area.group(1)) if area else 1.0
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cell["output_buses"] = []
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell["output_buses"].append(bus.group(1))
            cells[name] = cell
    return cells


BRACES = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACES.finditer(text, brace):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def function_source(expression, pins):
    """A Liberty function as a Python expression over the pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = "(MASK ^ %s)" % parse_not()
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError("bad function " + expression)
        else:
            token = take()
            if token == "1":
                value = "MASK"
            elif token == "0":
                value = "0"
            elif token in pins:
                value = "v[%r]" % token
            else:
                raise ValueError("unknown pin %s in %s" % (token, expression))
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    result = parse_or()
    if position != len(tokens):
        raise ValueError("bad function " + expression)
    return result


def compile_function(expression, pins):
    """A Liberty function as a Python function of the pin values."""
    return eval("lambda v: " + function_source(expression, pins), {"MASK": MASK})


# Netlists

def verilog_to_def(name):
    """Escaped Verilog identifiers carry their brackets escaped in the layout."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_verilog(path):
    """Instances of a flat netlist: name, master and pin to net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]", text)
    instances = {}
    ports = {}
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("module",):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            low = high = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if direction != "wire":
                        if high is None:
                            ports[name] = direction
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                ports["%s[%d]" % (name, bit)] = direction
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        master = token
        name = tokens[position + 1]
        position += 2
        if tokens[position] != "(":
            raise ValueError("unexpected %s near %s" % (tokens[position], name))
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError("unexpected %s in %s" % (tokens[position], name))
            pin = tokens[position + 1]
            position += 3
            expression = []
            depth = 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(tokens[position])
                position += 1
            position += 1
            if expression and expression[0] == "{":
                bits = []
                index = 1
                while expression[index] != "}":
                    if expression[index] == ",":
                        index += 1
                        continue
                    if expression[index + 1] == "[":
                        bits.append("%s[%s]" % (expression[index], expression[index + 2]))
                        index += 4
                    else:
                        bits.append(expression[index])
                        index += 1
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = verilog_to_def(bit)
            elif expression:
                net = expression[0]
                if len(expression) == 4 and expression[1] == "[":
                    net = "%s[%s]" % (expression[0], expression[2])
                elif len(expression) != 1:
                    raise ValueError("unsupported connection %s.%s" % (name, pin))
                pins[pin] = verilog_to_def(net)
        position += 2
        instances[verilog_to_def(name)] = {"master": master, "pins": pins}
    return instances, ports


def read_def(path):
    """Components with their places, and each net's pins, from a layout."""
    instances = {}
    places = {}
    nets = {}
    net_use = {}
    ports = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                instances[fields[1]] = {"master": fields[2], "pins": {}}
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if place:
                    places[fields[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == "pins" and stripped.startswith("- "):
                fields = stripped.split()
                direction = re.search(r"\+ DIRECTION (\w+)", stripped)
                current = fields[1]
                ports[current] = direction.group(1).lower() if direction else None
            elif section == "pins" and "+ DIRECTION" in stripped and current:
                ports[current] = re.search(r"\+ DIRECTION (\w+)", stripped).group(1).lower()
            elif section == "pins" and ("PLACED" in stripped or "FIXED" in stripped) and current:
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                places.setdefault("PIN " + current, (int(place.group(1)), int(place.group(2))))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    net_use[current] = "SIGNAL"
                    stripped = stripped[2 + len(current) + 1:]
                if current is None:
                    continue
                if "+ ROUTED" in stripped or "NEW " in stripped or stripped.startswith("+ "):
                    use = re.search(r"\+ USE (\w+)", stripped)
                    if use:
                        net_use[current] = use.group(1)
                    head = stripped.split("+")[0]
                else:
                    head = stripped
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if re.fullmatch(r"[-\d*]+", inst) or re.fullmatch(r"[-\d*]+", pin):
                        continue
                    nets[current].append((inst, pin))
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    net_use[current] = use.group(1)
                if stripped.endswith(";"):
                    current = None
    port_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
                continue
            instances[inst]["pins"][pin] = net
    return instances, ports, port_nets, places, net_use


# Random simulation

class Simulation:
    def __init__(self, instances, ports, port_nets, cells, seed_values):
        self.instances = instances
        self.cells = cells
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.seed_values = seed_values
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        for name, inst in instances.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_keys = {}
        for port, direction in ports.items():
            if direction == "input":
                self.value[port_nets.get(port, port)] = seed_values(("port", port))
                self.port_keys[port_nets.get(port, port)] = ("port", port)
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.functions[key]

    def net(self, net):
        """The signature of a net, evaluated on demand."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.seed_values(("floating", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            if cell["sequential"] or cell["outputs"].get(pin) is None:
                state = self.seed_values(("state", name))
                function = cell["outputs"].get(pin)
                if function is not None and re.fullmatch(r"\s*!\s*\w+\s*", function):
                    state ^= MASK
                elif function is None or not re.fullmatch(r"\s*\w+\s*", function):
                    state = self.seed_values(("output", name, pin))
                self.value[current] = state
                stack.pop()
                continue
            missing = [inst["pins"][input_pin] for input_pin in cell["inputs"]
                       if input_pin in inst["pins"] and inst["pins"][input_pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.value[inst["pins"][input_pin]] for input_pin in cell["inputs"]
                      if input_pin in inst["pins"]}
            self.value[current] = self.function(inst["master"], pin)(inputs)
            stack.pop()
        return self.value[net]


def make_seeds(seed, held_low, forced=()):
    """Random patterns for each register, port or floating net, the first
    columns balanced and the later ones biased, and the last ones taken from
    the forced assignments."""
    chunks = [(0.5, 1024), (0.25, 1024), (0.75, 1024), (0.0625, 512), (0.9375, 512)]
    cache = {}

    def draw(key):
        if key in cache:
            return cache[key]
        if key[0] == "port" and key[1] in held_low:
            cache[key] = 0
            return 0
        generator = random.Random("%s/%s" % (seed, "/".join(str(part) for part in key)))
        value = 0
        offset = 0
        for probability, width in chunks:
            if probability == 0.5:
                part = generator.getrandbits(width)
            elif probability < 0.5:
                part = generator.getrandbits(width)
                for _ in range({0.25: 1, 0.0625: 3}[probability]):
                    part &= generator.getrandbits(width)
            else:
                part = generator.getrandbits(width)
                for _ in range({0.75: 1, 0.9375: 3}[probability]):
                    part |= generator.getrandbits(width)
            value |= part << offset
            offset += width
        for column, assignment in enumerate(forced):
            if key in assignment:
                bit = 1 << (WIDTH - 1 - column)
                value = value | bit if assignment[key] else value & ~bit
        cache[key] = value
        return value

    return draw


def enable_net(instances, driver, cells, register):
    """The enable and test enable of the clock gate that clocks a register,
    through the clock tree's buffers and inverters, or None."""
    net = instances[register]["pins"].get("CLK")
    for _ in range(64):
        if net not in driver:
            return None
        name, _ = driver[net]
        inst = instances[name]
        if inst["master"].startswith("ICG"):
            return inst["pins"].get("ENA"), inst["pins"].get("SE")
        if cells[inst["master"]]["inputs"] != ["A"]:
            return None
        net = inst["pins"].get("A")
    return None


def enable_signature(sim, instances, register):
    pins = enable_net(instances, sim.driver, sim.cells, register)
    if pins is None:
        return MASK
    enable, test = pins
    value = sim.net(enable) if enable else MASK
    if test:
        value |= sim.net(test)
    return value


def verilog_function(expression, pins, names):
    """A Liberty function as a Verilog expression over the named wires."""
    python = function_source(expression, pins)
    python = python.replace("(MASK ^ ", "(~")
    python = re.sub(r"\bMASK\b", "1'b1", python)
    return re.sub(r"v\['(\w+)'\]", lambda match: names[match.group(1)], python)


class Cone:
    """Verilog wires for the cones of one netlist's nets, down to registers
    and ports, with the same leaves as the simulation."""

    def __init__(self, sim, side, variables, held_low, lines):
        self.sim = sim
        self.side = side
        self.variables = variables
        self.held_low = held_low
        self.lines = lines
        self.wires = {}
        self.count = 0

    def variable(self, key):
        if key[0] == "port" and key[1] in self.held_low:
            return "1'b0"
        if key not in self.variables:
            self.variables[key] = "x%d" % len(self.variables)
        return self.variables[key]

    def wire(self, net):
        sim = self.sim
        wires = self.wires
        stack = [net]
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                wires[current] = current
            elif current in sim.port_keys:
                wires[current] = self.variable(sim.port_keys[current])
            elif current not in sim.driver:
                wires[current] = self.variable(("floating", current))
            else:
                name, pin = sim.driver[current]
                inst = sim.instances[name]
                cell = sim.cells[inst["master"]]
                function = cell["outputs"].get(pin)
                if cell["sequential"] or function is None:
                    if function is not None and re.fullmatch(r"\s*!\s*\w+\s*", function):
                        wires[current] = "(~%s)" % self.variable(("state", name))
                    elif function is not None and re.fullmatch(r"\s*\w+\s*", function):
                        wires[current] = self.variable(("state", name))
                    else:
                        wires[current] = self.variable(("output", name, pin))
                else:
                    inputs = {input_pin: inst["pins"][input_pin] for input_pin in cell["inputs"] if input_pin in inst["pins"]}
                    missing = [input_net for input_net in inputs.values() if input_net not in wires]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.count += 1
                    wire = "%s%d" % (self.side, self.count)
                    names = {input_pin: wires[input_net] for input_pin, input_net in inputs.items()}
                    self.lines.append("  wire %s = %s;" % (wire, verilog_function(function, cell["inputs"], names)))
                    wires[current] = wire
            stack.pop()
        return wires[net]


def prove(patch, base, base_ports, base_port_nets, new, new_ports, cells, held_low, folder):
    """None if the patched layout computes the new synthesis's function at
    every changed endpoint, else a counterexample as an assignment of the
    registers and ports."""
    patched = {name: inst for name, inst in base.items() if name not in patch["removed"]}
    for name, pin, net in patch["rewired"]:
        patched[name] = dict(patched[name], pins=dict(patched[name]["pins"], **{pin: net}))
    for cell_name, master, connections in patch["new_cells"]:
        patched[cell_name] = {"master": master, "pins": dict(connections)}

    def no_seed(key):
        return 0

    patched_sim = Simulation(patched, base_ports, base_port_nets, cells, no_seed)
    new_sim = Simulation(new, new_ports, {}, cells, no_seed)
    variables = {}
    lines = []
    differences = []
    left_cone = Cone(patched_sim, "a", variables, held_low, lines)
    right_cone = Cone(new_sim, "b", variables, held_low, lines)
    def enable_wire(cone, instances, register):
        pins = enable_net(instances, cone.sim.driver, cells, register)
        if pins is None:
            return "1'b1"
        enable, test = pins
        wires = [cone.wire(enable) if enable else "1'b1"] + ([cone.wire(test)] if test else [])
        return "(%s)" % " | ".join(wires)

    # Every endpoint is proved, not only those that random patterns found
    # changed: a change behind a rare decode, such as one register address,
    # is seldom hit by them.
    for name, pin, new_net, base_net, _ in patch["endpoints"]:
        old_net = base_net if base_net in base_port_nets.values() else patched[name]["pins"][pin]
        register = patch["registers"].get((name, pin))
        if register is None:
            differences.append("(%s ^ %s)" % (left_cone.wire(old_net), right_cone.wire(new_net)))
            continue
        # next states, each register held where its clock gate is shut
        state = left_cone.variable(("state", register))
        left_enable = enable_wire(left_cone, patched, register)
        right_enable = enable_wire(right_cone, new, register)
        differences.append("(((%s & %s) | (~%s & %s)) ^ ((%s & %s) | (~%s & %s)))" % (
            left_enable, left_cone.wire(old_net), left_enable, state,
            right_enable, right_cone.wire(new_net), right_enable, state))
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "miter.v")
    with open(source, "w") as handle:
        handle.write("// generated by flow/eco_patch.py: the patched layout against the new synthesis\n")
        handle.write("module miter(%s);\n" % ", ".join(["output diff"] + ["input " + name for name in variables.values()]))
        handle.write("\n".join(lines) + "\n")
        # one wire per endpoint and a reduction, since one long expression
        # of thousands of terms is too deep for the reader
        for index, difference in enumerate(differences):
            handle.write("  wire d%d = %s;\n" % (index, difference))
        handle.write("  assign diff = |{%s};\n" % ", ".join("d%d" % index for index in range(len(differences))))
        handle.write("endmodule\n")
    # The miter is proved by ABC's SAT sweeping, which finds the many equal
    # nets of two netlists of one function much faster than a plain SAT
    # solver.
    log = os.path.join(folder, "miter.log")
    graph = os.path.join(folder, "miter.aig")
    names = os.path.join(folder, "miter.map")
    found = os.path.join(folder, "miter.cex")
    for path in (graph, names, found):
        if os.path.exists(path):
            os.remove(path)
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; hierarchy -top miter; proc; opt_clean; aigmap; "
                                 "write_aiger -map %s %s" % (source, names, graph)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        if status == 0:
            status = subprocess.run(["yosys-abc", "-c", "read_aiger %s; iprove; write_cex -n %s" % (graph, found)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    with open(log) as handle:
        text = handle.read()
    if status == 0 and re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
        return None
    if status != 0 or not re.search(r"^SATISFIABLE", text, re.MULTILINE) or not os.path.exists(found):
        sys.exit("eco_patch: the proof did not run to an end, see %s" % log)
    inputs = {}
    with open(names) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "input":
                inputs[int(fields[1])] = fields[3]
    keys = {name: key for key, name in variables.items()}
    assignment = {}
    with open(found) as handle:
        for line in handle:
            match = re.fullmatch(r"pi(\d+)@0=([01])", line.strip())
            if match:
                assignment[keys[inputs[int(match.group(1))]]] = match.group(2) == "1"
    if not assignment:
        sys.exit("eco_patch: no counterexample values in %s" % found)
    return assignment


def is_output(cell, pin):
    return pin in cell["outputs"] or pin.split("[")[0] in cell["output_buses"]


def constant_like(signature):
    return signature == 0 or signature == MASK


# Patch

# Spare cells

def map_to_spares(new_cells, rewired, base, places, cells, spare_pool, taken, base_sim, arguments):
    """The patch's gates mapped by ABC onto the masters of the spare cells, and
    each mapped gate given the nearest free spare of its master. Buffers that
    the patch puts beside a far net's driver keep that place and become spare
    buffers of the strongest kind."""
    folder = os.path.dirname(arguments.spare_map) or "."
    os.makedirs(folder, exist_ok=True)
    masters = sorted(master for master in spare_pool if not cells[master]["sequential"])
    buffer_master = max((master for master in masters if master.startswith("BUF")), key=lambda master: cells[master]["area"])

    buffers = [cell for cell in new_cells if cell[1].startswith("BUF")]
    logic = [cell for cell in new_cells if not cell[1].startswith("BUF")]
    driven = set()
    used = set()
    for _, master, connections in logic:
        for pin, net in connections.items():
            (driven if is_output(cells[master], pin) else used).add(net)
    needed = {net for _, _, net in rewired} | {connections["A"] for _, _, connections in buffers}
    inputs = sorted(used - driven)
    outputs = sorted(driven & needed)
    ident = {}
    for net in inputs + outputs:
        ident[net] = "n%d" % len(ident)
    for net in sorted(driven - set(outputs)):
        ident[net] = "w%d" % len(ident)

    # the patch's logic as one module, for ABC
    source = os.path.join(folder, "spare_patch.v")
    with open(source, "w") as handle:
        handle.write("// generated by flow/eco_patch.py: the patch's logic before it is mapped onto spare cells\n")
        handle.write("module eco_patch(%s);\n" % ", ".join(["input " + ident[net] for net in inputs] +
                                                        ["output " + ident[net] for net in outputs]))
        for net in sorted(driven - set(outputs)):
            handle.write("  wire %s;\n" % ident[net])
        for _, master, connections in logic:
            cell = cells[master]
            names = {pin: ident[net] for pin, net in connections.items() if pin in cell["inputs"]}
            for pin, net in connections.items():
                if is_output(cell, pin):
                    handle.write("  assign %s = %s;\n" % (ident[net], verilog_function(cell["outputs"][pin], cell["inputs"], names)))
        handle.write("endmodule\n")
    library = os.path.join(folder, "spare_cells.lib")
    with open(library, "w") as handle:
        handle.write("/* generated by flow/eco_patch.py: functions and areas of the spare cells' masters */\n")
        handle.write("library (spare_cells) {\n")
        for master in masters:
            cell = cells[master]
            handle.write("  cell (%s) {\n    area : %g;\n" % (master, cell["area"]))
            for pin in cell["inputs"]:
                handle.write("    pin (%s) { direction : input; }\n" % pin)
            for pin, function in cell["outputs"].items():
                handle.write("    pin (%s) { direction : output; function : \"%s\"; }\n" % (pin, function))
            handle.write("  }\n")
        handle.write("}\n")
    mapped_path = os.path.join(folder, "spare_patch_mapped.v")
    log = os.path.join(folder, "spare_patch_mapped.log")
    script = ("read_verilog %s; hierarchy -top eco_patch; proc; opt; techmap; opt; abc -liberty %s; opt_clean -purge; "
              "insbuf -buf %s A Y; opt_clean -purge; write_verilog -noattr %s"
              % (source, library, min((m for m in masters if m.startswith("BUF")), key=lambda m: cells[m]["area"]), mapped_path))
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not os.path.exists(mapped_path):
        sys.exit("eco_patch: mapping onto the spare masters failed, see %s" % log)
    mapped, _ = read_verilog(mapped_path)
    back = {value: net for net, value in ident.items() if net in inputs or net in outputs}
    fresh = {}

    def patch_net(name):
        if name in back:
            return back[name]
        if name in ("1'b0", "1'b1"):
            sys.exit("eco_patch: the mapped patch has a constant on a spare input")
        if name not in fresh:
            fresh[name] = "%sspare_net%d" % (PREFIX, len(fresh) + 1)
        return fresh[name]

    gates = []
    for name, inst in sorted(mapped.items()):
        if inst["master"] not in spare_pool:
            sys.exit("eco_patch: %s is mapped to %s, which no spare has" % (name, inst["master"]))
        gates.append([name, inst["master"], {pin: patch_net(net) for pin, net in inst["pins"].items()}])
    for _, _, connections in buffers:
        gates.append([None, buffer_master, dict(connections)])

    # Places: a base net pulls a gate toward its driver, a rewired pin toward
    # its cell, and gates on one new net toward each other
    anchors = {}
    for net in inputs + [connections["A"] for _, _, connections in buffers]:
        driver = base_sim.driver.get(net)
        if driver is not None and driver[0] in places:
            anchors[net] = places[driver[0]]
    pulls = defaultdict(list)
    for name, pin, net in rewired:
        pulls[net].append(places[name])
    points = [point for point in anchors.values()] + [point for values in pulls.values() for point in values]
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    position = [centre for _ in gates]
    for _ in range(30):
        on_net = defaultdict(list)
        for index, (_, _, connections) in enumerate(gates):
            for net in connections.values():
                on_net[net].append(index)
        updated = []
        for index, (_, master, connections) in enumerate(gates):
            targets = []
            for pin, net in connections.items():
                if net in anchors:
                    targets.append(anchors[net])
                targets.extend(pulls.get(net, []))
                targets.extend(position[other] for other in on_net[net] if other != index)
            if master == buffer_master and connections["A"] in anchors:
                targets = [anchors[connections["A"]]]
            updated.append((sum(point[0] for point in targets) / len(targets), sum(point[1] for point in targets) / len(targets))
                           if targets else centre)
        position = updated

    free = {master: [name for name in names if name not in taken] for master, names in spare_pool.items()}
    order = sorted(range(len(gates)), key=lambda index: -sum(1 for net in gates[index][2].values() if net in anchors or net in pulls))
    result = []
    for index in order:
        _, master, connections = gates[index]
        if not free.get(master):
            sys.exit("eco_patch: no free spare %s left" % master)
        target = position[index]
        spare = min(free[master], key=lambda name: abs(places[name][0] - target[0]) + abs(places[name][1] - target[1]))
        free[master].remove(spare)
        result.append((spare, master, connections))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held-low", nargs="*", default=["scan_en"])
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_SL")
    parser.add_argument("--or-and-cell", default="OA21x2_ASAP7_75t_SL")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_SL")
    parser.add_argument("--or3-cell", default="OR3x1_ASAP7_75t_SL")
    parser.add_argument("--port-buffer-cell", default="BUFx4f_ASAP7_75t_R")
    parser.add_argument("--buffer-cell", default="BUFx4_ASAP7_75t_SL")
    parser.add_argument("--far-um", type=float, default=20.0)
    parser.add_argument("--stage-ps", type=float, default=40.0)
    parser.add_argument("--proof-rounds", type=int, default=12)
    parser.add_argument("--variants", type=int, default=63)
    parser.add_argument("--proof-dir", default="build/eco/proof")
    parser.add_argument("--wire-ps-per-um2", type=float, default=0.0043)
    parser.add_argument("--spares", action="store_true",
                        help="map the patch onto the base layout's spare cells, adding no cell")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-map", default="build/eco/spare_map.rpt")
    parser.add_argument("--spares-used", default="build/eco/spares_used.txt")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base, base_ports, base_port_nets, places, net_use = read_def(arguments.base_def)
    new, new_ports = read_verilog(arguments.new_netlist)
    for instances in (base, new):
        unknown = sorted({inst["master"] for inst in instances.values()} - set(cells))
        unknown = [master for master in unknown if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
        if unknown:
            sys.exit("eco_patch: no Liberty for " + " ".join(unknown))

    # Registers of the new synthesis that the base lacks. With spares, each
    # takes a spare flop of the base, which stands in the base model under the
    # register's name with its data input on its tie net, its output on a net
    # of its own, and its clock on the nearest leaf of the register's clock.
    # The flop goes where most of its module's cells are.
    aliases = {}
    new_registers = sorted(name for name, inst in new.items()
                           if cells[inst["master"]]["sequential"] and name not in base and "D" in inst["pins"])
    spare_pool = {}
    if arguments.spares:
        for name, inst in base.items():
            if name.startswith(arguments.spare_prefix) and not inst["master"].startswith("TIE") and name in places:
                spare_pool.setdefault(inst["master"], []).append(name)
        clock_loads = defaultdict(set)
        for name, inst in new.items():
            if cells[inst["master"]]["sequential"] and "CLK" in inst["pins"]:
                clock_loads[inst["pins"]["CLK"]].add(name)
        base_clock_drivers = {}
        for name, inst in base.items():
            cell = cells.get(inst["master"])
            if cell is not None:
                for pin, net in inst["pins"].items():
                    if is_output(cell, pin):
                        base_clock_drivers[net] = name
        for register in new_registers:
            inst = new[register]
            module = register.split(".")[0] + "."
            members = [places[name] for name in base if name.startswith(module) and name in places]
            if not members:
                sys.exit("eco_patch: no base cell of %s to place %s by" % (module, register))
            target = (sum(point[0] for point in members) / len(members), sum(point[1] for point in members) / len(members))
            candidates = [name for name in spare_pool.get(inst["master"], []) if name not in aliases.values()]
            if not candidates:
                sys.exit("eco_patch: no spare %s left for %s" % (inst["master"], register))
            spare = min(candidates, key=lambda name: abs(places[name][0] - target[0]) + abs(places[name][1] - target[1]))
            # leaf nets of the base that clock registers which share the new
            # register's clock in the new synthesis
            siblings = clock_loads[inst["pins"]["CLK"]] - {register}
            leaves = {base[name]["pins"]["CLK"] for name in siblings if name in base and "CLK" in base[name]["pins"]}
            leaves = [net for net in leaves if net in base_clock_drivers and base_clock_drivers[net] in places]
            if not leaves:
                sys.exit("eco_patch: no clock leaf for %s" % register)
            leaf = min(leaves, key=lambda net: abs(places[base_clock_drivers[net]][0] - places[spare][0]) +
                       abs(places[base_clock_drivers[net]][1] - places[spare][1]))
            pins = dict(base[spare]["pins"])
            pins["CLK"] = leaf
            outputs = [pin for pin in cells[inst["master"]]["outputs"] if pin in inst["pins"]]
            for pin in outputs:
                pins[pin] = "%sq_%s" % (PREFIX, re.sub(r"\W", "_", register))
            base[register] = {"master": base[spare]["master"], "pins": pins}
            places[register] = places[spare]
            del base[spare]
            aliases[register] = spare
            print("eco_patch: register %s takes spare %s, clock %s" % (register, spare, leaf))
    elif new_registers:
        sys.exit("eco_patch: registers missing from the base layout: " + " ".join(new_registers[:20]))
    tie_nets = {net for name, inst in base.items() if inst["master"].startswith("TIE") for net in inst["pins"].values()}

    registers_of = {}

    def build_patch(forced):
        """The patch that random simulation finds, with the forced patterns in its
        last columns."""
        seeds = make_seeds(1, set(arguments.held_low), forced)
        base_sim = Simulation(base, base_ports, base_port_nets, cells, seeds)
        new_sim = Simulation(new, new_ports, {}, cells, seeds)

        # Registers whose next state differs
        def data_pin(inst):
            cell = cells[inst["master"]]
            for pin in ("D",):
                if pin in cell["inputs"] and pin in inst["pins"]:
                    return pin
            return None

        registers = sorted(name for name, inst in new.items()
                           if cells[inst["master"]]["sequential"] and data_pin(inst))
        missing = [name for name in registers if name not in base]
        if missing:
            sys.exit("eco_patch: registers missing from the base layout: " + " ".join(missing[:20]))
        # Endpoints whose function differs: a register's data input, or the input
        # of the buffer or inverter that drives an output port. Each has the base
        # net at its pin and the function that it must have now.
        # A chain of buffers in front of a register's data input, such as hold
        # buffers, stays in place, and the endpoint is the chain's first input.
        endpoints = []
        for name in registers:
            new_net = new[name]["pins"][data_pin(new[name])]
            base_net = base[name]["pins"].get(data_pin(base[name]) or "D")
            if base_net is None:
                sys.exit("eco_patch: %s has no data input in the base layout" % name)
            endpoint = (name, "D")
            while base_net in base_sim.driver and len(base_sim.loads[base_net]) == 1:
                driver, _ = base_sim.driver[base_net]
                if not base[driver]["master"].startswith("BUF") or "A" not in base[driver]["pins"]:
                    break
                endpoint = (driver, "A")
                base_net = base[driver]["pins"]["A"]
            # A register behind a clock gate keeps its state while the gate's
            # enable is low, and synthesis leaves its data input free there,
            # so two syntheses may differ in it. The function that the base
            # net must have is the new next state where the base's gate is
            # open, and the base net's own function where it is shut.
            state = seeds(("state", name))
            base_enable = enable_signature(base_sim, base, name)
            new_enable = enable_signature(new_sim, new, name)
            new_next = (new_enable & new_sim.net(new_net)) | (~new_enable & state & MASK)
            wanted = (base_enable & new_next) | (~base_enable & base_sim.net(base_net) & MASK)
            if (~base_enable & (new_next ^ state)) & MASK:
                sys.exit("eco_patch: %s changes state while its base clock gate is shut" % name)
            registers_of[endpoint] = name
            endpoints.append((endpoint[0], endpoint[1], new_net, base_net, wanted))
        for port, direction in sorted(new_ports.items()):
            if direction != "output" or port not in base_port_nets:
                continue
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_ports):
                continue
            driver = base_sim.driver.get(base_port_nets[port])
            if driver is None:
                continue
            name, pin = driver
            endpoints.append((name, pin, port, base_port_nets[port], new_sim.net(port)))
        changed = [endpoint for endpoint in endpoints if endpoint[4] != base_sim.net(endpoint[3])]
        if not changed:
            sys.exit("eco_patch: no register or output changed its function")
        print("eco_patch: %d endpoints change: %s" % (len(changed), " ".join("%s/%s" % (name, pin) for name, pin, _, _, _ in changed[:12])))

        # Base nets by signature, each kept with its driver's place
        by_signature = defaultdict(list)
        for net, (name, pin) in base_sim.driver.items():
            if net_use.get(net, "SIGNAL") != "SIGNAL":
                continue
            signature = base_sim.net(net)
            if not constant_like(signature):
                by_signature[signature].append(net)
        # An input port is reached through its port buffer when the patch is
        # made of spares, since every port keeps one buffer to the logic
        for port, direction in base_ports.items():
            net = base_port_nets.get(port)
            if arguments.spares:
                continue
            if direction == "input" and net and port not in arguments.held_low and not constant_like(base_sim.net(net)):
                by_signature[base_sim.net(net)].append(net)

        net_ports = {net: port for port, net in base_port_nets.items()}
        port_inputs = {net for port, net in base_port_nets.items() if base_ports.get(port) == "input"}

        def distance(net, target):
            """How far the nearest pin of a base net, driver or load, stands from a place."""
            points = [places["PIN " + net_ports[net]]] if net in net_ports and "PIN " + net_ports[net] in places else []
            if net in base_sim.driver:
                points.append(places.get(base_sim.driver[net][0]))
            points.extend(places.get(name) for name, _ in base_sim.loads.get(net, []))
            points = [point for point in points if point is not None]
            if not points:
                return float("inf")
            return min(abs(point[0] - target[0]) + abs(point[1] - target[1]) for point in points)

        # Copy each changed register's cone until it meets a base net of the same function
        new_cells = []
        mapped = {}
        reused = {}
        counter = [0]

        def new_name(kind):
            counter[0] += 1
            return "%s%s%d" % (PREFIX, kind, counter[0])

        # Buffer and inverter stages between a base net and the gate or register
        # that makes its function
        stages = {}

        def depth(net):
            if net not in stages:
                stages[net] = 0
                driver = base_sim.driver.get(net)
                if driver is not None:
                    master = base[driver[0]]["master"]
                    if master.startswith(("BUF", "INV")) and "A" in base[driver[0]]["pins"]:
                        stages[net] = 1 + depth(base[driver[0]]["pins"]["A"])
            return stages[net]

        # A base net with no pin near the patch reaches it through a buffer of the
        # patch's own, placed beside the net's driver, so that the long wire loads
        # no base cell. Of the base nets with the same function, the one with the
        # earliest estimated arrival at the patch is taken. A buffer stage counts
        # as 40 ps, and a wire grows with the square of its length: 330 um from the
        # core reset's synchronizer to the dr_last gate took 470 ps at SS, while
        # the last taps of the reset's buffer tree, eleven stages deep, arrived
        # 480 ps after its root.
        def arrival(net, target):
            length = distance(net, target) / 1000
            return arguments.stage_ps * depth(net) + arguments.wire_ps_per_um2 * length * length

        def reuse_note(net, target):
            reused[net] = "stages %d, %.1f um away" % (depth(net), distance(net, target) / 1000)

        buffered = {}

        def reuse(net, target):
            reuse_note(net, target)
            if distance(net, target) <= arguments.far_um * 1000 or net in port_inputs:
                return net
            if net not in buffered:
                output = new_name("net")
                new_cells.append((new_name("cell"), arguments.buffer_cell, {"A": net, "Y": output}))
                buffered[net] = output
            return buffered[net]

        def map_net(net, target):
            if net in mapped:
                return mapped[net]
            signature = new_sim.net(net)
            candidates = by_signature.get(signature, [])
            if candidates:
                best = min(candidates, key=lambda candidate: arrival(candidate, target))
                mapped[net] = reuse(best, target)
                return mapped[net]
            if net not in new_sim.driver:
                sys.exit("eco_patch: %s has no driver and no match in the base layout" % net)
            name, pin = new_sim.driver[net]
            inst = new[name]
            cell = cells[inst["master"]]
            if cell["sequential"]:
                sys.exit("eco_patch: register output %s has no match in the base layout" % net)
            output = new_name("net")
            mapped[net] = output
            connections = {pin: output}
            for input_pin in cell["inputs"]:
                if input_pin in inst["pins"]:
                    connections[input_pin] = map_net(inst["pins"][input_pin], target)
            new_cells.append((new_name("cell"), inst["master"], connections))
            return output

        def cone_cost(net, seen, limit=None):
            """Gates to copy for a net of the new synthesis, counted until the
            count passes the limit."""
            if limit is None:
                limit = len(new) + 1
            count = 0
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen or new_sim.net(current) in by_signature:
                    continue
                seen.add(current)
                if current not in new_sim.driver:
                    return len(new) + 1
                name, pin = new_sim.driver[current]
                cell = cells[new[name]["master"]]
                if cell["sequential"]:
                    return len(new) + 1
                count += 1
                if count > limit:
                    return count
                stack.extend(new[name]["pins"][input_pin] for input_pin in cell["inputs"] if input_pin in new[name]["pins"])
            return count

        # Where each new function is the old one ANDed with a condition, or ORed
        # with one, the patch puts a gate after the old net and leaves its cone
        # alone. The condition is a net, or the OR of two nets, of the base layout
        # or of the new synthesis, whose cone is then copied as above.
        def gating_for(group):
            old_states = [base_sim.net(endpoint[3]) for endpoint in group]
            new_states = [endpoint[4] for endpoint in group]
            if all(new_state & ~old_state & MASK == 0 for new_state, old_state in zip(new_states, old_states)):
                form = "and"
                blocked = 0
                for new_state, old_state in zip(new_states, old_states):
                    blocked |= old_state & ~new_state & MASK
                needed = new_states
            elif all(old_state & ~new_state & MASK == 0 for new_state, old_state in zip(new_states, old_states)):
                form = "or"
                blocked = 0
                for new_state in new_states:
                    blocked |= ~new_state & MASK
                needed = [new_state & ~old_state & MASK for new_state, old_state in zip(new_states, old_states)]
            else:
                return None
            conditions = {}
            target = places[group[0][0]]
            # a base condition keeps all its nets until it is chosen
            for signature, nets in by_signature.items():
                if signature & blocked == 0:
                    conditions[signature] = (0, nets, "base")
            for net in new_sim.driver:
                signature = new_sim.net(net)
                if signature & blocked == 0 and not constant_like(signature) and signature not in conditions:
                    cost = cone_cost(net, set(), len(group) + 4)
                    if cost <= len(group) + 4:
                        conditions[signature] = (cost, net, "new")
            ranked = sorted(conditions, key=lambda signature: conditions[signature][0])
            best = None
            for first in ranked:
                if all(need & ~first & MASK == 0 for need in needed):
                    best = (conditions[first][0], form, [conditions[first]])
                    break
            # Pairs are sought among the conditions that cover most of what is
            # needed, since a pair over all of them takes hours
            wanted = 0
            for need in needed:
                wanted |= need
            covering = sorted((signature for signature in ranked if signature & wanted),
                              key=lambda signature: -bin(signature & wanted).count("1"))[:400]
            covering.sort(key=lambda signature: conditions[signature][0])
            for first in covering:
                for second in covering:
                    cost = conditions[first][0] + conditions[second][0] + 1
                    if best is not None and cost >= best[0]:
                        break
                    if all(need & ~(first | second) & MASK == 0 for need in needed):
                        best = (cost, form, [conditions[first], conditions[second]])
                        break
            if best is not None:
                best = (best[0], best[1], [(cost, min(net, key=lambda candidate: arrival(candidate, target)), source)
                                           if source == "base" else (cost, net, source) for cost, net, source in best[2]])
            return best

        gates = {("and", 1): (arguments.and_cell, ["A"]), ("and", 2): (arguments.or_and_cell, ["A1", "A2"]),
                 ("or", 1): (arguments.or_cell, ["B"]), ("or", 2): (arguments.or3_cell, ["B", "C"])}
        old_pin = {("and", 1): "B", ("and", 2): "B", ("or", 1): "A", ("or", 2): "A"}

        # Endpoints that share a condition are gated by one copy of it. Groups are
        # taken greedily, the longest run of endpoints in name order first.
        rewired = []
        remaining = [endpoint for endpoint in changed if endpoint[3] not in tie_nets]
        for name, pin, new_net, base_net, _ in changed:
            if base_net in tie_nets:
                rewired.append((name, pin, map_net(new_net, places[name])))
        while remaining:
            for size in range(len(remaining), 0, -1):
                gating = gating_for(remaining[:size])
                if gating is not None:
                    break
            group = remaining[:size] if gating is not None else remaining[:1]
            remaining = remaining[len(group):]
            if gating is None:
                name, pin, new_net, base_net, _ = group[0]
                if base_net in net_ports:
                    sys.exit("eco_patch: output %s needs a new cone, which only a gate after its driver can take" % base_net)
                rewired.append((name, pin, map_net(new_net, places[name])))
                continue
            _, form, condition = gating
            target = places[group[0][0]]
            inputs = [reuse(net, target) if source == "base" else map_net(net, target) for _, net, source in condition]
            master, condition_pins = gates[(form, len(inputs))]
            for name, pin, _, base_net, _ in group:
                output = new_name("net")
                pins = dict(zip(condition_pins, inputs))
                if base_net in net_ports:
                    # The port's old driver gets a net of its own, and the
                    # gate drives the port through a port buffer, as every
                    # output has one. The buffer is listed first, so that it
                    # is placed after the gate, beside it.
                    gated = new_name("net")
                    new_cells.append((new_name("cell"), arguments.port_buffer_cell, {"A": gated, "Y": base_net}))
                    pins[old_pin[(form, len(inputs))]] = output
                    pins["Y"] = gated
                    rewired.append((name, pin, output))
                else:
                    pins[old_pin[(form, len(inputs))]] = base_net
                    pins["Y"] = output
                    rewired.append((name, pin, output))
                new_cells.append((new_name("cell"), master, pins))

        # Gates of the base that drive nothing once the patch is in
        loads = defaultdict(set)
        for name, inst in base.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                if not is_output(cell, pin):
                    loads[net].add((name, pin))
        for name, pin, net in rewired:
            loads[base[name]["pins"][pin]].discard((name, pin))
            loads[net].add((name, pin))
        for cell_name, master, connections in new_cells:
            for pin, net in connections.items():
                if pin in cells[master]["inputs"]:
                    loads[net].add((cell_name, pin))
        port_nets = set(base_port_nets.values())
        removed = []
        # A metal-only change removes no cell: gates left without loads stay
        queue = [] if arguments.spares else [base[name]["pins"][pin] for name, pin, _ in rewired]
        while queue:
            net = queue.pop()
            if loads[net] or net in port_nets or net not in base_sim.driver:
                continue
            name, _ = base_sim.driver[net]
            if name in removed:
                continue
            cell = cells[base[name]["master"]]
            if cell["sequential"]:
                continue
            outputs = [base[name]["pins"][pin] for pin in cell["outputs"] if pin in base[name]["pins"]]
            if any(loads[output] for output in outputs):
                continue
            removed.append(name)
            for pin, input_net in base[name]["pins"].items():
                if pin in cell["inputs"]:
                    loads[input_net].discard((name, pin))
                    queue.append(input_net)
        if arguments.spares:
            new_cells = map_to_spares(new_cells, rewired, base, places, cells, spare_pool, set(aliases.values()),
                                      base_sim, arguments)
        return {"changed": changed, "new_cells": new_cells, "rewired": rewired, "removed": removed,
                "reused": reused, "base_sim": base_sim, "new_sim": new_sim, "registers": dict(registers_of),
                "endpoints": endpoints}

    # A patch found by simulation can miss a function that differs only in
    # rare states, such as an equality of two registered keys. Each patch is
    # therefore proved on the changed endpoints, and a counterexample is
    # added to the simulation as a pattern of its own until the proof holds.
    forced = []
    for attempt in range(1, arguments.proof_rounds + 1):
        patch = build_patch(forced)
        counterexample = prove(patch, base, base_ports, base_port_nets, new, new_ports, cells,
                               set(arguments.held_low), arguments.proof_dir)
        if counterexample is None:
            print("eco_patch: the patched layout is proved equal to the new synthesis at every register and output, "
                  "in round %d" % attempt)
            break
        # The counterexample goes in with variants that flip a few of its
        # values each, since the rare states that tell two functions apart,
        # such as equal keys, come in neighbourhoods.
        generator = random.Random(attempt)
        forced.append(counterexample)
        for _ in range(arguments.variants):
            forced.append({key: value ^ (generator.random() < 0.03) for key, value in counterexample.items()})
        print("eco_patch: round %d: %d new cells, counterexample over %d registers and ports"
              % (attempt, len(patch["new_cells"]), len(counterexample)))
    else:
        sys.exit("eco_patch: no proved patch after %d rounds" % arguments.proof_rounds)
    changed = patch["changed"]
    new_cells = patch["new_cells"]
    rewired = patch["rewired"]
    removed = patch["removed"]
    reused = patch["reused"]
    base_sim = patch["base_sim"]

    # The new registers' spare flops take their clock and output nets
    real = lambda name: aliases.get(name, name)
    for register, spare in sorted(aliases.items()):
        for pin, net in sorted(base[register]["pins"].items()):
            if pin == "CLK" or net.startswith(PREFIX):
                rewired.append((register, pin, net))

    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from %s and %s\n" % (arguments.base_def, arguments.new_netlist))
        handle.write("set eco_spares %d\n" % (1 if arguments.spares else 0))
        handle.write("set eco_endpoints {%s}\n" %  " ".join("{%s/%s}" % (real(name), pin) for name, pin, _, _, _ in changed))
        handle.write("set eco_cells {\n")
        for cell_name, master, connections in new_cells:
            pins = " ".join("{%s} {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            handle.write("  {%s %s {%s}}\n" % (cell_name, master, pins))
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for name, pin, net in rewired:
            handle.write("  {{%s} %s {%s}}\n" % (real(name), pin, net))
        handle.write("}\n")
        handle.write("set eco_removed {%s}\n" % " ".join("{%s}" % name for name in removed))

    with open(arguments.report, "w") as handle:
        handle.write("eco_patch: %d endpoints with a new function: %s\n"
                     % (len(changed),  " ".join("%s/%s" % (real(name), pin) for name, pin, _, _, _ in changed)))
        handle.write("eco_patch: %d %s, %d base nets reused, %d base cells left without loads\n"
                     % (len(new_cells), "spare cells used" if arguments.spares else "new cells", len(reused), len(removed)))
        for register, spare in sorted(aliases.items()):
            handle.write("eco_patch: register %s is spare flop %s\n" % (register, spare))
        for cell_name, master, connections in new_cells:
            handle.write("new %s %s %s\n" % (cell_name, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))
        for name in removed:
            handle.write("removed %s %s\n" % (name, base[name]["master"]))
        for net, note in sorted(reused.items()):
            handle.write("reused %s %s\n" % (net, note))

    # The spare map: each spare taken, its cluster, what it does and the wire
    # from each of its pins to the nearest other pin of the net
    if arguments.spares:
        pin_places = defaultdict(list)
        final = {name: dict(inst["pins"]) for name, inst in base.items()}
        for name, pin, net in rewired:
            final[name][pin] = net
        for cell_name, master, connections in new_cells:
            final[cell_name] = dict(connections)
        for name, pins in final.items():
            if name in places:
                for pin, net in pins.items():
                    pin_places[net].append((name, places[name]))
        lines = []
        used = []
        total = 0.0
        for name, master, connections in [(register, base[register]["master"], final[register]) for register in sorted(aliases)] + \
                list(new_cells):
            spare = real(name)
            used.append(spare)
            wires = []
            for pin, net in sorted(connections.items()):
                others = [point for other, point in pin_places[net] if other != name]
                length = min((abs(point[0] - places[name][0]) + abs(point[1] - places[name][1])) / 1000.0 for point in others) if others else 0.0
                total += length
                wires.append("%s=%s(%.1f)" % (pin, net, length))
            cluster = spare[len(arguments.spare_prefix):].split("_")[0]
            role = "register %s" % name if name in aliases else "gate"
            lines.append("%s %s %s %s %s" % (spare, cluster, master, role, " ".join(wires)))
        with open(arguments.spare_map, "w") as handle:
            handle.write("# generated by flow/eco_patch.py: spares used by the patch, as spare, cluster, master, role and\n")
            handle.write("# each pin's net with the distance in um to the nearest other pin of that net\n")
            handle.write("\n".join(lines) + "\n")
            handle.write("# %d spares, %.1f um of wire by that estimate\n" % (len(lines), total))
        with open(arguments.spares_used, "w") as handle:
            handle.write("\n".join(sorted(used)) + "\n")
    with open(arguments.report) as handle:
        print("".join(line for line in handle if line.startswith("eco_patch")), end="")


if __name__ == "__main__":
    main()
