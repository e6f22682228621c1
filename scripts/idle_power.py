#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two sign-off power runs."""

import json
import sys

LIMIT_PCT = 15.0


def fail(message):
    print(f"idle_power: {message}")
    print("idle_power FAIL")
    sys.exit(1)


def cell_power(path, expected_name):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    if report.get("name") != expected_name:
        fail(f"{path} is a run of {report.get('name')!r}, not {expected_name!r}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: the power check ended as {power.get('status')!r}")

    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    if figures["workload_ns"] <= 0:
        fail(f"{path}: empty power window ({figures['workload_ns']} ns)")

    # The macros are charged a fixed power by the configuration, so the
    # standard cells' share is what is left. It holds the hold cells and the
    # spare cells, whose inputs are tied, so they only leak. Decap and fill are
    # physical only and have no power model, so they are in neither run.
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if cells <= 0:
        fail(f"{path}: no standard-cell power left ({cells:.4f} mW)")
    return report, cells


def main():
    if len(sys.argv) != 3:
        fail("usage: idle_power.py LOAD_REPORT IDLE_REPORT")
    load_report, load = cell_power(sys.argv[1], "wpq")
    idle_report, idle = cell_power(sys.argv[2], "wpq-idle")

    # Both windows must come from the same layout, netlist and bench
    load_inputs = load_report.get("inputs", {})
    idle_inputs = idle_report.get("inputs", {})
    shared = set(load_inputs) & set(idle_inputs)
    if not any(name.endswith(".def") for name in shared):
        fail("the two runs name no common layout")
    for name in sorted(shared):
        if load_inputs[name] != idle_inputs[name]:
            fail(f"the two runs read different versions of {name}")

    ratio = 100.0 * idle / load
    print("idle_power: standard cells with hold and spare cells (spares leak only), without decap and fill")
    print(f"idle_power: full load {load:.3f} mW over {load_report['figures']['workload_ns']:.1f} ns")
    print(f"idle_power: idle {idle:.3f} mW over {idle_report['figures']['workload_ns']:.1f} ns")
    print(f"idle_power: ratio {ratio:.2f}%, limit {LIMIT_PCT:.0f}%")
    if ratio > LIMIT_PCT:
        print("idle_power FAIL")
        sys.exit(1)
    print("idle_power PASS")


main()
