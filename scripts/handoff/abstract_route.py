#!/usr/bin/env python3
# ==========================================================================
# abstract_route.py
# Route a test die against a block abstract
# ==========================================================================
"""Place one instance of a block abstract in the middle of a test die,
give every signal pin a port on the nearest die edge, route each pin to
its port, and fail unless every net is routed, reaches both of its pins
and the router leaves no design rule violation.
"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

SUPPLY_USES = ("POWER", "GROUND")
INSTANCE = "u_block"


class CheckError(Exception):
    pass


# ==========================================================================
# LEF
# ==========================================================================
def lef_words(path):
    """(line number, words) of each statement line, comments dropped"""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield number, words


def read_number(path, number, word):
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{path}:{number}: cannot read {word!r} as a number") from None


def read_rect(path, number, words):
    values = [word for word in words[1:] if word != ";"]
    if len(values) != 4:
        raise CheckError(f"{path}:{number}: cannot read '{' '.join(words)}'")
    x0, y0, x1, y1 = (read_number(path, number, value) for value in values)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_tech(path):
    """Database units, routing layers {name: (direction, width)} and via layers {name: [layer]}"""
    units = None
    layers = {}
    vias = {}
    section = None
    name = None
    for number, words in lef_words(path):
        keyword = words[0]
        if keyword == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
            units = int(read_number(path, number, words[2]))
        elif keyword == "LAYER" and section is None:
            section, name = "layer", words[1]
            layers[name] = {"type": None, "direction": None, "width": None}
        elif keyword == "VIA" and section is None:
            section, name = "via", words[1]
            vias[name] = []
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO", "SPACING", "PROPERTYDEFINITIONS",
                         "UNITS") and section is None:
            section, name = "other", words[1] if len(words) > 1 and words[1] != ";" else keyword
        elif keyword == "END" and section is not None and (len(words) == 1 or words[1] == name):
            section = name = None
        elif section == "layer" and keyword == "TYPE":
            layers[name]["type"] = words[1]
        elif section == "layer" and keyword == "DIRECTION":
            layers[name]["direction"] = words[1]
        elif section == "layer" and keyword == "WIDTH" and layers[name]["width"] is None and len(words) == 3:
            layers[name]["width"] = read_number(path, number, words[1])
        elif section == "via" and keyword == "LAYER":
            vias[name].append(words[1])
    if units is None:
        raise CheckError(f"{path}: no DATABASE MICRONS")
    routing = {name: (layer["direction"], layer["width"]) for name, layer in layers.items()
               if layer["type"] == "ROUTING"}
    if not routing or any(direction is None or width is None for direction, width in routing.values()):
        raise CheckError(f"{path}: routing layers without a direction or width")
    return units, routing, vias


def read_abstract(path):
    """Macro name, size and pins as {name: (use, direction, [(layer, rect)])}"""
    macro = None
    size = None
    pins = {}
    section = None
    pin = None
    layer = None
    for number, words in lef_words(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: a second macro, {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE" and section is None:
            if len(words) < 4 or words[2] != "BY":
                raise CheckError(f"{path}:{number}: cannot read '{' '.join(words)}'")
            size = (read_number(path, number, words[1]), read_number(path, number, words[3]))
        elif keyword == "ORIGIN" and section is None:
            if [read_number(path, number, word) for word in words[1:3]] != [0.0, 0.0]:
                raise CheckError(f"{path}:{number}: an origin other than 0 0")
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", "INPUT", []]
            section = "pin"
            layer = None
        elif keyword == "OBS":
            section = "obs"
        elif section == "pin" and keyword == "USE":
            pins[pin][0] = words[1]
        elif section == "pin" and keyword == "DIRECTION":
            pins[pin][1] = words[1]
        elif section == "pin" and keyword == "LAYER":
            layer = words[1]
        elif section == "pin" and keyword == "RECT":
            if layer is None:
                raise CheckError(f"{path}:{number}: a shape before any layer")
            pins[pin][2].append((layer, read_rect(path, number, words)))
        elif section == "pin" and keyword in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{path}:{number}: {keyword} pin shapes are not read")
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if macro is None:
        raise CheckError(f"{path}: no macro")
    if size is None:
        raise CheckError(f"{path}: macro {macro} has no size")
    if not pins:
        raise CheckError(f"{path}: macro {macro} has no pin")
    return macro, size, pins


# ==========================================================================
# Test die
# ==========================================================================
def edge_shape(name, shapes, size):
    """(edge, layer, rect) of the pin shape nearest the macro boundary"""
    width, height = size
    best = None
    for layer, rect in shapes:
        for edge, distance in (("west", rect[0]), ("east", width - rect[2]),
                               ("south", rect[1]), ("north", height - rect[3])):
            if best is None or distance < best[0]:
                best = (distance, edge, layer, rect)
    if best is None:
        raise CheckError(f"pin {name} has no shape")
    return best[1:]


def to_dbu(value, units):
    return int(round(value * units))


def test_die(macro, size, pins, units, routing, margin, grid):
    """DEF text of the test die, and each net's two terminals as [(layer, rect in dbu)]"""
    # The margin is a whole number of grid steps, so the abstract's pins
    # stay on the tracks that its own design had.
    step = to_dbu(grid, units)
    offset = math.ceil(to_dbu(margin, units) / step) * step
    width = to_dbu(size[0], units) + 2 * offset
    height = to_dbu(size[1], units) + 2 * offset

    ports = []
    terminals = {}
    for name in sorted(pins):
        use, direction, shapes = pins[name]
        if use in SUPPLY_USES:
            continue
        edge, layer, rect = edge_shape(name, shapes, size)
        if layer not in routing:
            raise CheckError(f"pin {name} lies on {layer}, which is no routing layer")
        x0, y0, x1, y1 = (to_dbu(value, units) + offset for value in rect)
        span_x, span_y = x1 - x0, y1 - y0
        if edge == "west":
            port = (0, y0, span_x, y1)
        elif edge == "east":
            port = (width - span_x, y0, width, y1)
        elif edge == "south":
            port = (x0, 0, x1, span_y)
        else:
            port = (x0, height - span_y, x1, height)
        block = [(other, tuple(to_dbu(value, units) + offset for value in shape)) for other, shape in shapes]
        terminals[name] = [[(layer, port)], block]
        ports.append((name, direction, layer, port))
    if not ports:
        raise CheckError(f"macro {macro} has no signal pin")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN abstract_route ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", "",
             "COMPONENTS 1 ;", f"- {INSTANCE} {macro} + FIXED ( {offset} {offset} ) N ;", "END COMPONENTS", "",
             f"PINS {len(ports)} ;"]
    for name, direction, layer, (x0, y0, x1, y1) in ports:
        center_x, center_y = (x0 + x1) // 2, (y0 + y1) // 2
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
                     f" + LAYER {layer} ( {x0 - center_x} {y0 - center_y} ) ( {x1 - center_x} {y1 - center_y} )"
                     f" + FIXED ( {center_x} {center_y} ) N ;")
    lines += ["END PINS", "", f"NETS {len(ports)} ;"]
    for name, *_ in ports:
        lines.append(f"- {name} ( PIN {name} ) ( {INSTANCE} {name} ) + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    return "\n".join(lines), terminals, (width, height, offset)


# ==========================================================================
# Routed DEF
# ==========================================================================
def def_statements(text, section):
    """Statements of one DEF section, each as a list of words"""
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    statements = []
    for statement in match.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            statements.append(words)
    return statements


def generated_vias(text):
    """{via: [layer]} of the VIAS section of a DEF"""
    vias = {}
    for words in def_statements(text, "VIAS") or []:
        if words[0] != "-":
            raise CheckError(f"cannot read the via '{' '.join(words[:6])}'")
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON"):
                layers.append(words[index + 1])
        vias[words[1]] = layers
    return vias


def route_items(name, words, routing, vias, units):
    """(layer, rect) and (via layers, point) items of one net's routed wiring, in dbu"""
    items = []
    layer = None
    points = []
    index = 0

    def point_at(start):
        if words[start] != "(":
            raise CheckError(f"net {name}: cannot read the wiring at '{' '.join(words[start:start + 4])}'")
        end = words.index(")", start)
        values = words[start + 1:end]
        if len(values) not in (2, 3):
            raise CheckError(f"net {name}: cannot read the point '{' '.join(words[start:end + 1])}'")
        return values, end + 1

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            if layer not in routing:
                raise CheckError(f"net {name}: wiring on {layer}, which is no routing layer")
            points = []
            index += 2
        elif word in ("TAPER", "MASK"):
            index += 1 if word == "TAPER" else 2
        elif word in ("TAPERRULE", "STYLE"):
            index += 2
        elif word == "(":
            values, index = point_at(index)
            previous = points[-1] if points else None
            try:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
            except (TypeError, ValueError):
                raise CheckError(f"net {name}: cannot read the point ( {' '.join(values)} )") from None
            points.append((x, y, extension))
            if previous is not None:
                half = routing[layer][1] * units / 2
                start_extension = half if previous[2] is None else previous[2]
                end_extension = half if extension is None else extension
                if previous[0] == x:
                    low, high = sorted(((previous[1], start_extension), (y, end_extension)))
                    items.append((layer, (x - half, low[0] - low[1], x + half, high[0] + high[1])))
                elif previous[1] == y:
                    low, high = sorted(((previous[0], start_extension), (x, end_extension)))
                    items.append((layer, (low[0] - low[1], y - half, high[0] + high[1], y + half)))
                else:
                    raise CheckError(f"net {name}: a diagonal wire on {layer}")
        elif word == "RECT":
            if not points:
                raise CheckError(f"net {name}: a patch before any point")
            values = words[index + 2:index + 6]
            try:
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
            except ValueError:
                raise CheckError(f"net {name}: cannot read the patch '{' '.join(values)}'") from None
            x, y, _ = points[-1]
            items.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
            index += 7
        elif word == "VIRTUAL":
            _, index = point_at(index + 1)
        elif word in vias:
            if not points:
                raise CheckError(f"net {name}: the via {word} before any point")
            x, y, _ = points[-1]
            items.append((tuple(vias[word]), (x, y, x, y)))
            index += 1
        else:
            raise CheckError(f"net {name}: cannot read '{word}' in the wiring")
    return items



def layers_of(item):
    return item[0] if isinstance(item[0], tuple) else (item[0],)


def touches(first, second):
    a, b = first[1], second[1]
    if a[0] > b[2] or b[0] > a[2] or a[1] > b[3] or b[1] > a[3]:
        return False
    return bool(set(layers_of(first)) & set(layers_of(second)))


def connected(items, terminals):
    """True when the wiring joins every terminal into one piece"""
    nodes = list(items) + [shape for terminal in terminals for shape in terminal]
    owner = list(range(len(nodes)))

    def root(node):
        while owner[node] != node:
            owner[node] = owner[owner[node]]
            node = owner[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if touches(nodes[first], nodes[second]):
                owner[root(first)] = root(second)
    # Shapes of one terminal are one pin
    start = len(items)
    groups = []
    for terminal in terminals:
        members = list(range(start, start + len(terminal)))
        for member in members[1:]:
            owner[root(member)] = root(members[0])
        groups.append(members[0])
        start += len(terminal)
    return len({root(member) for member in groups}) == 1


def check_wiring(path, terminals, routing, tech_vias, units):
    """Nets without wire and nets whose wire misses a pin"""
    with open(path) as handle:
        text = handle.read()
    nets = def_statements(text, "NETS")
    if nets is None:
        raise CheckError(f"{path}: no NETS section")
    vias = dict(tech_vias)
    vias.update(generated_vias(text))
    unrouted, open_nets, seen = [], [], set()
    for words in nets:
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: cannot read the net '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        if name not in terminals:
            raise CheckError(f"{path}: net {name} is not one of the test die's")
        seen.add(name)
        start = next((index for index, word in enumerate(words)
                      if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+"), None)
        if start is None:
            unrouted.append(name)
            continue
        end = next((index for index in range(start + 1, len(words)) if words[index] == "+"), len(words))
        items = route_items(name, words[start:end], routing, vias, units)
        if not items:
            unrouted.append(name)
        elif not connected(items, terminals[name]):
            open_nets.append(name)
    missing = sorted(set(terminals) - seen)
    return sorted(unrouted + missing), sorted(open_nets)


# ==========================================================================
# Router reports
# ==========================================================================
VIOLATION = re.compile(r"^violation type:\s*(\S.*)$")
VIOLATION_DETAIL = re.compile(r"^\s+(srcs:.*|bbox = \(.*\) on Layer \S+|comment:.*|cell:.*)$")


def read_violations(path):
    """[(kind, [detail lines])] of a violation report; an empty file has none"""
    if not os.path.isfile(path):
        raise CheckError(f"no violation report {path}")
    found = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                found.append((match.group(1).strip(), []))
            elif VIOLATION_DETAIL.match(line) and found:
                found[-1][1].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()[:100]!r}")
    return found


RESULT = re.compile(r"^ABSTRACT_ROUTE (router_violations (\d+)|done)\s*$")


def read_log(text):
    violations = None
    done = False
    for line in text.splitlines():
        if not line.startswith("ABSTRACT_ROUTE"):
            continue
        match = RESULT.match(line)
        if not match:
            raise CheckError(f"cannot read {line.strip()[:100]!r}")
        if match.group(2) is not None:
            violations = int(match.group(2))
        else:
            done = True
    if violations is None or not done:
        raise CheckError("the route did not finish; no violation count in the log")
    return violations


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--tracks", required=True, help="Tcl file that makes the routing tracks")
    parser.add_argument("--pnr", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "abstract_route.tcl"))
    parser.add_argument("--work", required=True, help="folder for the test die and the router's files")
    parser.add_argument("--margin", type=float, default=20.0, help="least space in um around the abstract")
    # 0.576 um is the least common multiple of the M3 to M7 track pitches
    parser.add_argument("--grid", type=float, default=0.576, help="step in um that the margin is rounded up to")
    parser.add_argument("--layers", default="M2-M7", help="signal routing layers, as LOW-HIGH")
    parser.add_argument("--show", type=int, default=10, help="failing nets to print")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        bottom, _, top = args.layers.partition("-")
        if not bottom or not top:
            raise CheckError(f"--layers {args.layers}: give LOW-HIGH")
        missing = [path for path in (args.abstract, args.tech, args.tracks, args.tcl) if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        units, routing, tech_vias = read_tech(args.tech)
        for layer in (bottom, top):
            if layer not in routing:
                raise CheckError(f"--layers {args.layers}: {layer} is no routing layer")
        macro, size, pins = read_abstract(args.abstract)
        die, terminals, (width, height, offset) = test_die(macro, size, pins, units, routing,
                                                           args.margin, args.grid)

        os.makedirs(args.work, exist_ok=True)
        files = {name: os.path.abspath(os.path.join(args.work, name))
                 for name in ("die.def", "drc.rpt", "check.rpt", "routed.def", "route.log")}
        for name in ("drc.rpt", "check.rpt", "routed.def"):
            if os.path.exists(files[name]):
                os.remove(files[name])
        with open(files["die.def"], "w") as handle:
            handle.write(die)
        print(f"{macro}: {len(terminals)} signal pins, die {width / units:.3f} x {height / units:.3f} um, "
              f"block at {offset / units:.3f} um, routing {bottom} to {top}")

        environment = dict(os.environ)
        environment.update({
            "ROUTE_TECH_LEF": os.path.abspath(args.tech),
            "ROUTE_ABSTRACT": os.path.abspath(args.abstract),
            "ROUTE_DEF": files["die.def"],
            "ROUTE_TRACKS": os.path.abspath(args.tracks),
            "ROUTE_LAYER_MIN": bottom,
            "ROUTE_LAYER_MAX": top,
            "ROUTE_DRC": files["drc.rpt"],
            "ROUTE_CHECK": files["check.rpt"],
            "ROUTE_RESULT": files["routed.def"],
        })
        command = shlex.split(args.pnr) + [os.path.abspath(args.tcl)]
        with open(files["route.log"], "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=args.work, timeout=args.timeout)
        with open(files["route.log"], errors="replace") as handle:
            log = handle.read()
        if result.returncode != 0:
            raise CheckError(f"the route exited with {result.returncode}; see {files['route.log']}")
        router_count = read_log(log)
        router = read_violations(files["drc.rpt"])
        check = read_violations(files["check.rpt"])
        if router_count != len(router):
            raise CheckError(f"the router counts {router_count} violations and its report lists {len(router)}")
        if not os.path.isfile(files["routed.def"]):
            raise CheckError(f"no routed DEF {files['routed.def']}")
        unrouted, open_nets = check_wiring(files["routed.def"], terminals, routing, tech_vias, units)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("abstract route FAIL (not measured)")
        return 2

    elapsed = time.monotonic() - started
    routed = len(terminals) - len(unrouted) - len(open_nets)
    print(f"{'nets':<28} {len(terminals):>6}")
    print(f"{'routed to both pins':<28} {routed:>6}")
    print(f"{'without wire':<28} {len(unrouted):>6}")
    print(f"{'wire that misses a pin':<28} {len(open_nets):>6}")
    print(f"{'router violations':<28} {len(router):>6}")
    print(f"{'violations on recheck':<28} {len(check):>6}")
    print(f"{'run time':<28} {elapsed:>6.0f} s")

    faults = [f"net {name} has no wire" for name in unrouted]
    faults += [f"net {name} does not reach both pins" for name in open_nets]
    for label, violations in (("router", router), ("recheck", check)):
        for kind, details in violations:
            faults.append(f"{label}: {kind}: {'; '.join(details)}")
    for fault in faults[:args.show]:
        print(f"  {fault}")
    if len(faults) > args.show:
        print(f"  ... {len(faults) - args.show} more")
    print(f"abstract route {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
