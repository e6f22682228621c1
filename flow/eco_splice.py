#!/usr/bin/env python3
"""Splice the changed nets' new wiring into the patched layout, and stop if
anything outside the patch differs from the base layout."""

import argparse
import re
import sys


def sections(path):
    """The DEF as its head, its sections by name and its tail."""
    with open(path) as handle:
        lines = handle.readlines()
    parts = []
    current = None
    body = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if current is None and word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
                                       "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
            parts.append(("text", "".join(body)))
            current = word
            body = [line]
        elif current is not None and line.strip() == "END %s" % current:
            body.append(line)
            parts.append((current, body))
            current = None
            body = []
        else:
            body.append(line)
    parts.append(("text", "".join(body)))
    return parts


def entries(body):
    """Entries of a section by name, each with its text."""
    found = {}
    order = []
    current = None
    for line in body[1:-1]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            found[current] = []
            order.append(current)
        if current is not None:
            found[current].append(line)
            if stripped.endswith(";"):
                current = None
    return order, {name: "".join(text) for name, text in found.items()}


def section(parts, name):
    for kind, body in parts:
        if kind == name:
            return body
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = set(handle.read().split())
    listed = {}
    with open(arguments.cells) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                listed.setdefault(fields[0], set()).update(fields[1:])

    base = sections(arguments.base)
    patched = sections(arguments.patched)
    routed = sections(arguments.routed)
    faults = []

    # New wiring of each changed net
    _, routed_nets = entries(section(routed, "NETS"))
    order, patched_nets = entries(section(patched, "NETS"))
    for name in sorted(changed):
        if name not in routed_nets:
            faults.append("changed net %s is missing from the routed layout" % name)
        elif "+ ROUTED" not in routed_nets[name] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name].split("+")[0])) > 1:
            # a net left with its driver alone, such as a tie cell whose
            # loads the change took, needs no wiring
            faults.append("changed net %s has no wiring" % name)
        if name not in patched_nets:
            faults.append("changed net %s is missing from the patched layout" % name)

    # Vias that the router added
    base_order, base_vias = entries(section(patched, "VIAS") or ["", ""])
    routed_order, routed_vias = entries(section(routed, "VIAS") or ["", ""])
    for name in base_order:
        if routed_vias.get(name) != base_vias[name]:
            faults.append("via %s differs in the routed layout" % name)

    spliced = []
    for kind, body in patched:
        if kind == "NETS":
            text = [body[0]]
            for name in order:
                text.append(routed_nets[name] if name in changed and name in routed_nets else patched_nets[name])
            text.append(body[-1])
            spliced.append("".join(text))
        elif kind == "VIAS":
            added = [name for name in routed_order if name not in base_vias]
            head = re.sub(r"VIAS \d+", "VIAS %d" % (len(base_order) + len(added)), body[0])
            spliced.append(head + "".join(base_vias[name] for name in base_order) +
                           "".join(routed_vias[name] for name in added) + body[-1])
        elif kind == "text":
            spliced.append(body)
        else:
            spliced.append("".join(body))
    with open(arguments.out, "w") as handle:
        handle.write("".join(spliced))

    # Against the base: wiring outside the changed nets, supplies, pins and cells
    result = sections(arguments.out)
    _, base_nets = entries(section(base, "NETS"))
    _, result_nets = entries(section(result, "NETS"))
    kept = 0
    dropped = listed.get("dropped", set())
    for name, text in base_nets.items():
        if name in dropped:
            if name in result_nets:
                faults.append("net %s should have left" % name)
            continue
        if name in changed:
            continue
        if result_nets.get(name) != text:
            faults.append("net %s changed outside the patch" % name)
        else:
            kept += 1
    for name in result_nets:
        if name not in base_nets and name not in changed:
            faults.append("net %s is new and not in the patch" % name)
    for name in ("SPECIALNETS", "PINS"):
        if section(base, name) != section(result, name):
            faults.append("%s differ from the base layout" % name)
    _, base_cells = entries(section(base, "COMPONENTS"))
    _, result_cells = entries(section(result, "COMPONENTS"))
    gone = listed.get("removed", set()) | listed.get("fill", set())
    for name, text in base_cells.items():
        if name in gone:
            if name in result_cells:
                faults.append("cell %s should have left" % name)
        elif result_cells.get(name) != text:
            faults.append("cell %s moved, changed or left" % name)
    for name in result_cells:
        if name not in base_cells and name not in listed.get("added", set()):
            faults.append("cell %s is new and not in the patch" % name)

    # Layers whose wiring the change touches: those of the changed nets' old
    # and new wires, and of their vias' cuts and plates
    via_layers = {}
    for name, text in list(base_vias.items()) + list(routed_vias.items()):
        via_layers[name] = set(re.findall(r"\bLAYERS (\w+) (\w+) (\w+)", text)[0]) \
            if re.search(r"\bLAYERS ", text) else set(re.findall(r"\+ RECT (\w+)", text))
    touched = set()
    for name in changed:
        for text in (base_nets.get(name, ""), result_nets.get(name, "")):
            for segment in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
                words = segment.split()
                touched.add(words[0])
                via = re.search(r"\)\s+(\w+)\s*(?:;|$)", segment.strip())
                if via and via.group(1) not in ("N", "S", "E", "W"):
                    tech = re.fullmatch(r"VIA(\d)(\d)", via.group(1))
                    touched.update({"M" + tech.group(1), "V" + tech.group(1), "M" + tech.group(2)} if tech
                                   else via_layers.get(via.group(1), {via.group(1)}))
    print("eco_splice: layers touched by the changed nets' old and new wiring: %s" % " ".join(sorted(touched)))

    print("eco_splice: %d nets routed again, %d nets kept as in the base, %d removed, %d vias added, %d cells added, "
          "%d removed, %d fillers taken" % (len(changed), kept, len(dropped), len([n for n in routed_order if n not in base_vias]),
                                            len(listed.get("added", ())), len(listed.get("removed", ())),
                                            len(listed.get("fill", ()))))
    for fault in faults[:50]:
        print("eco_splice: " + fault)
    if faults:
        print("eco_splice: FAIL, %d differences" % len(faults))
        sys.exit(1)
    print("eco_splice: PASS")


if __name__ == "__main__":
    main()
