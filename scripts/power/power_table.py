#!/usr/bin/env python3
# ==========================================================================
# power_table.py
# Sign-off power by unit and by class
# ==========================================================================
"""Group a sign-off run's per-instance power by unit and by class.

Reads power/instances.tsv, layout/final.v and activity/activity.tcl of one
run folder, and the [power] macro_mw entries of its configuration. Prints
tables in reStructuredText, or JSON with --json.
"""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PINS = {"CLK", "clk"}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP_|PHY_EDGE)")
CLASSES = ["macros", "flops, free clock", "flops, gated clock", "clock gates",
           "clock tree", "combinational", "hold buffers", "spare cells"]


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed power {fields[2:]}")
            rows[name.replace("\\", "")] = (cell, internal + switching, leakage, total)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Cell and pin-to-net map of each leaf instance"""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().replace("\\", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.strip().replace("\\", "")] = (cell, pins)
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}: unparsed line {line.strip()[:60]}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def macro_adders(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    return settings.get("power", {}).get("macro_mw", {})


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
def clock_cells(instances):
    """Buffers and inverters that lie between a clock port and a clock pin"""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = (name, pins.get("A"))
        elif GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, pins.get("CLK"))
    found = set()
    queue = [pins[pin] for cell, pins in instances.values() for pin in CLOCK_PINS if pin in pins]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, upstream = drivers[net]
        if BUFFER.match(instances[name][0]):
            found.add(name)
        if upstream:
            queue.append(upstream)
    return found


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------
def classify(name, cell, clock_tree, activity, clock_rate, blocks):
    if cell.startswith("fakeram") or cell in blocks:
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if FLOP.match(cell):
        rate = activity.get(f"{name}.CLK")
        if rate is None:
            raise Unreadable(f"no clock activity for {name}")
        return "flops, free clock" if rate >= 0.99 * clock_rate else "flops, gated clock"
    if GATE.match(cell):
        return "clock gates"
    if name in clock_tree:
        return "clock tree"
    if re.match(r"^(eco_)?hold\d", name):
        return "hold buffers"
    return "combinational"


def unit_of(name, cell, group):
    if group == "macros" or "." not in name:
        if group in ("clock tree", "hold buffers", "spare cells"):
            return f"({group})"
        if group == "macros":
            return name.split(".")[0]
        return "(flow buffers and ports)"
    return name.split(".")[0]


def tables(run, config, clock, blocks):
    run = Path(run)
    rows = read_instances(run / "power" / "instances.tsv")
    instances = read_netlist(run / "layout" / "final.v")
    activity = read_activity(run / "activity" / "activity.tcl")
    if clock not in activity:
        raise Unreadable(f"no activity for clock port {clock}")
    adders = macro_adders(config)
    clock_tree = clock_cells(instances)

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = []
    leakage = 0.0
    missing = [name for name in instances if name not in rows and not PHYSICAL.match(instances[name][0])]
    if missing:
        raise Unreadable(f"{len(missing)} instances have no power, such as {missing[0]}")
    for name, (cell, dynamic, leak, total) in rows.items():
        if PHYSICAL.match(cell):
            continue
        group = classify(name, cell, clock_tree, activity, activity[clock], blocks)
        unit = unit_of(name, cell, group)
        entry = by_class[group]
        entry[0] += 1
        entry[1] += dynamic * 1e3
        entry[2] += leak * 1e3
        if group != "macros":
            leakage += leak * 1e3
        by_unit[unit][group] += total * 1e3
        if group == "macros":
            adder = float(adders.get(cell, 0.0))
            macros.append({"instance": name, "cell": cell, "liberty_mw": total * 1e3,
                           "estimate_mw": total * 1e3 + adder, "clock_rate": activity.get(f"{name}.clk")})
    return {"classes": {group: {"cells": count, "dynamic_mw": dynamic, "leakage_mw": leak}
                        for group, (count, dynamic, leak) in by_class.items()},
            "units": {unit: dict(groups) for unit, groups in by_unit.items()},
            "macros": macros, "leakage_mw": leakage,
            "cells_mw": sum(entry[1] + entry[2] for group, entry in by_class.items() if group != "macros")}


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def print_rst(result):
    rows = []
    for group in CLASSES:
        if group in result["classes"]:
            entry = result["classes"][group]
            rows.append([group, entry["cells"], f"{entry['dynamic_mw']:.3f}", f"{entry['leakage_mw']:.4f}"])
    print(rst_table(["Class", "Cells", "Dynamic (mW)", "Leakage (mW)"], rows))
    print()
    print(f"Standard cells: {result['cells_mw']:.3f} mW, of which leakage {result['leakage_mw']:.4f} mW")
    print()
    rows = []
    for unit in sorted(result["units"], key=lambda name: -sum(result["units"][name].values())):
        groups = result["units"][unit]
        rows.append([unit, f"{sum(groups.values()):.3f}"] +
                    [f"{groups.get(group, 0.0):.3f}" for group in CLASSES[1:6]])
    print(rst_table(["Unit", "Total (mW)", "Free flops", "Gated flops", "Gates", "Tree", "Comb."], rows))
    print()
    rows = [[macro["instance"], macro["cell"], f"{macro['liberty_mw']:.3f}", f"{macro['estimate_mw']:.3f}",
             "none" if macro["clock_rate"] is None else f"{macro['clock_rate'] / 2e6:.0f}"]
            for macro in sorted(result["macros"], key=lambda macro: macro["instance"])]
    print(rst_table(["Macro", "Cell", "Liberty (mW)", "With estimate (mW)", "Clock edges (M/s)"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--block", action="append", default=[], help="hardened block cell, counted as a macro")
    parser.add_argument("--json", action="store_true")
    args = parser.parse_args()
    try:
        result = tables(args.run, args.config, args.clock, set(args.block))
    except (OSError, Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    if args.json:
        json.dump(result, sys.stdout, indent=1)
        print()
    else:
        print_rst(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
