#!/usr/bin/env python3
# ==========================================================================
# masks.py
# Routing shapes changed by the metal ECO, by layer
# ==========================================================================
"""Compare the routed wires and vias of two DEF files net by net, report
the shapes changed on each metal and via layer, and fail when a kept layer
changed. With --avoid, the spares nearest each changed shape on a kept
layer are added to a list that the next plan leaves unused."""

import argparse
import collections
import math
import os
import re
import sys

VIA_LAYER = re.compile(r"VIA(\d)(\d)")

# Footprint of a spare gate (DEF units): the widest spare and one row
SPARE_WIDTH = 1000
ROW = 270


def routed(path):
    """Each net's routing statements, one per wire, via or patch."""
    nets = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                nets[net] = set()
                continue
            text = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line.strip().rstrip(";").strip())
            if re.match(r"^M\d", text):
                nets[net].add(text)
    return nets


def layers_of(statement):
    """The metal layer of a statement, and its via layer if it has one."""
    found = [statement.split()[0]]
    via = VIA_LAYER.search(statement)
    if via:
        found.append(f"V{via.group(1)}")
    return found


def place(statement):
    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", statement)
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--kept", nargs="+", default=["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", help="the plan's report, for the spares it used")
    parser.add_argument("--avoid", help="list of spares to leave unused, extended in place")
    args = parser.parse_args()

    start = routed(args.start)
    final = routed(args.final)
    if not start or not final:
        print("masks.py: no routed nets read", file=sys.stderr)
        return 1
    counts = collections.Counter()
    nets = collections.defaultdict(set)
    kept_shapes = []
    for net in set(start) | set(final):
        for statement in start.get(net, set()) ^ final.get(net, set()):
            for layer in layers_of(statement):
                counts[layer] += 1
                nets[layer].add(net)
                if layer in args.kept:
                    kept_shapes.append((net, statement))

    order = sorted(counts, key=lambda name: (name[0] == "V", int(name[1:])))
    lines = [f"{'layer':<6} {'shapes':>7} {'nets':>6}"]
    for layer in order:
        lines.append(f"{layer:<6} {counts[layer]:>7} {len(nets[layer]):>6}")
    changed_nets = {net for layer in nets for net in nets[layer]}
    lines.append(f"{'all':<6} {sum(counts.values()):>7} {len(changed_nets):>6}")
    kept = [layer for layer in args.kept if counts[layer]]
    lines.append("kept layers unchanged: " + ("no, " + " ".join(kept) if kept else "yes, " + " ".join(args.kept)))
    for net, statement in sorted(kept_shapes):
        lines.append(f"  {net}: {statement}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if kept and args.avoid and args.plan:
        spares = []
        for line in open(args.plan):
            fields = line.split()
            if len(fields) == 7 and fields[0].startswith("spare_") and "/" not in fields[0]:
                try:
                    spares.append((fields[0], float(fields[5]) * 1000, float(fields[6]) * 1000))
                except ValueError:
                    continue
        avoid = set(open(args.avoid).read().split()) if os.path.exists(args.avoid) else set()
        for net in sorted({net for net, _statement in kept_shapes}):
            # A standing net moved up to a kept layer to clear the way to a
            # spare's pins: the spares under its own low wires are left out
            under = set()
            for statement in start.get(net, set()):
                match = re.match(r"M[23]\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement)
                if not match:
                    continue
                x0, y0 = int(match.group(1)), int(match.group(2))
                x1 = x0 if match.group(3) == "*" else int(match.group(3))
                y1 = y0 if match.group(4) == "*" else int(match.group(4))
                for name, x, y in spares:
                    if min(x0, x1) <= x + SPARE_WIDTH and max(x0, x1) >= x and min(y0, y1) <= y + ROW and max(y0, y1) >= y:
                        under.add(name)
            if not under:
                point = place(next(statement for other, statement in kept_shapes if other == net))
                under.add(min(spares, key=lambda spare: math.hypot(spare[1] - point[0], spare[2] - point[1]))[0])
            avoid |= under
        open(args.avoid, "w").write("\n".join(sorted(avoid)) + "\n")
    return 1 if kept else 0


if __name__ == "__main__":
    sys.exit(main())
