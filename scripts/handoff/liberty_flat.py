#!/usr/bin/env python3
# ==========================================================================
# liberty_flat.py
# Timing view of a block against its flat timing
# ==========================================================================
"""Compare every setup, hold and clock-to-output arc of a block's timing
model at one corner with the same figure of the block's layouts timed
flat, and fail when a port differs by more than the tolerance or has an
arc on one side only.
"""

import argparse
import bisect
import math
import os
import re
import shlex
import subprocess
import sys
import time

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_TYPES = {"rising_edge": "rise"}
# Arcs of a clock port about the clock itself, not port-to-register figures
CLOCK_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
EPSILON = 1e-6


class CheckError(Exception):
    pass


# ==========================================================================
# Liberty
# ==========================================================================
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    words = list(tokens(text))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "the end"
            raise CheckError(f"{path}: expected {word!r} and found {found!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while words[position] != ")":
            if words[position] != ",":
                found.append(unquote(words[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(unquote(words[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: cannot read {name!r} {words[position]!r}")

    try:
        name = words[position]
        position += 1
        library = Group(name, arguments())
        expect("{")
        body(library)
        expect("}")
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a group") from None
    if library.kind != "library":
        raise CheckError(f"{path}: no library group")
    return library


def numbers(path, text):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: cannot read the values {text[:60]!r}") from None


class Table:
    """A table as {variable: axis} and values by index along each axis"""

    def __init__(self, path, group, templates):
        template = group.name()
        if template == "scalar":
            self.variables, axes = [], []
        elif template in templates:
            self.variables, axes = templates[template]
        else:
            raise CheckError(f"{path}: no template {template}")
        axes = list(axes)
        for number in (1, 2, 3):
            if f"index_{number}" in group.complex:
                while len(axes) < number:
                    axes.append(None)
                axes[number - 1] = numbers(path, " ".join(group.complex[f"index_{number}"][0]))
        if "values" not in group.complex:
            raise CheckError(f"{path}: a {group.kind} table without values")
        rows = [numbers(path, row) for row in group.complex["values"][0]]
        if len(axes) != len(self.variables) or any(axis is None for axis in axes):
            raise CheckError(f"{path}: a {group.kind} table whose axes do not match its template")
        if len(axes) == 0:
            shape = (1, 1)
        elif len(axes) == 1:
            shape = (1, len(axes[0]))
        elif len(axes) == 2:
            shape = (len(axes[0]), len(axes[1]))
        else:
            raise CheckError(f"{path}: a {group.kind} table of three axes")
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise CheckError(f"{path}: a {group.kind} table of the wrong size")
        self.axes = dict(zip(self.variables, axes))
        self.rows = rows

    def axis(self, variable):
        return self.axes.get(variable)

    def value(self, point):
        """Value at {variable: value}, each an index point or, for one
        variable named in point['interpolate'], between two of them"""
        position = []
        for variable in self.variables:
            axis = self.axes[variable]
            target = point[variable]
            exact = [index for index, value in enumerate(axis) if abs(value - target) < EPSILON]
            if exact:
                position.append((exact[0], exact[0], 0.0))
            elif variable == point.get("interpolate"):
                if target < axis[0] or target > axis[-1]:
                    raise CheckError(f"{variable} {target:g} lies outside the table's {axis[0]:g} to {axis[-1]:g}")
                upper = bisect.bisect_left(axis, target)
                lower = upper - 1
                position.append((lower, upper, (target - axis[lower]) / (axis[upper] - axis[lower])))
            else:
                raise CheckError(f"{variable} {target:g} is no index point of {axis}")
        if not position:
            return self.rows[0][0]
        if len(position) == 1:
            lower, upper, share = position[0]
            row = self.rows[0]
            return row[lower] + share * (row[upper] - row[lower])
        (row_low, row_high, row_share), (column_low, column_high, column_share) = position

        def along(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])
        return along(row_low) + row_share * (along(row_high) - along(row_low))


def read_model(path):
    """Ports as {name: {direction, capacitance, checks, outputs}} of the one cell"""
    library = read_liberty(path)
    time_unit = library.attributes.get("time_unit")
    if time_unit != "1ps":
        raise CheckError(f"{path}: time unit {time_unit}, not 1ps")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or [word.lower() for word in load_unit[0]] != ["1", "ff"]:
        raise CheckError(f"{path}: capacitive load unit {load_unit}, not 1 fF")
    templates = {}
    for group in library.children("lu_table_template"):
        variables, axes = [], []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                break
            variables.append(variable)
            if f"index_{number}" not in group.complex:
                raise CheckError(f"{path}: template {group.name()} has no index_{number}")
            axes.append(numbers(path, " ".join(group.complex[f"index_{number}"][0])))
        templates[group.name()] = (variables, axes)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")
    ports = {}
    for pin in pins:
        name = pin.name()
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path}: pin {name} has direction {direction}")
        capacitance = numbers(path, pin.attributes.get("capacitance", "0"))
        if len(capacitance) != 1:
            raise CheckError(f"{path}: pin {name} has no single capacitance")
        port = {"direction": direction, "capacitance": capacitance[0], "checks": {}, "outputs": {}}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in CLOCK_TYPES:
                continue
            if clock is None:
                raise CheckError(f"{path}: pin {name} has a {kind} arc without a related pin")
            tables = {group.kind: Table(path, group, templates) for group in timing.groups}
            if kind in CHECK_TYPES:
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" not in tables:
                        raise CheckError(f"{path}: pin {name} {kind} arc has no {edge}_constraint")
                    key = (clock, CHECK_TYPES[kind], edge)
                    if key in port["checks"]:
                        raise CheckError(f"{path}: pin {name} has two {kind} arcs on {clock}")
                    port["checks"][key] = tables[f"{edge}_constraint"]
            elif kind in OUTPUT_TYPES:
                # Each clock-to-output arc is given twice, the early times
                # in the group that has an sdf_cond
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        raise CheckError(f"{path}: pin {name} {kind} arc has no cell_{edge}")
                    key = (clock, side, edge)
                    if key in port["outputs"]:
                        raise CheckError(f"{path}: pin {name} has two {side} {kind} arcs on {clock}")
                    port["outputs"][key] = tables[f"cell_{edge}"]
            else:
                raise CheckError(f"{path}: pin {name} has a {kind} arc, which this check does not compare")
        for clock in {key[0] for key in port["outputs"]}:
            for edge in ("rise", "fall"):
                if (clock, "early", edge) not in port["outputs"] or (clock, "late", edge) not in port["outputs"]:
                    raise CheckError(f"{path}: pin {name} lacks an early or late {edge} arc on {clock}")
        ports[name] = port
    if not ports:
        raise CheckError(f"{path}: the cell has no pins")
    return ports


# ==========================================================================
# Index points
# ==========================================================================
def shared_axis(tables, variable, what):
    """Index values that every table has on one axis"""
    shared = None
    for table in tables:
        axis = table.axis(variable)
        if axis is None:
            raise CheckError(f"{what}: a table without {variable}")
        shared = list(axis) if shared is None else [value for value in shared
                                                    if any(abs(value - other) < EPSILON for other in axis)]
    if not shared:
        raise CheckError(f"{what}: the tables share no {variable} index")
    return shared


def nearest(axis, target):
    return min(axis, key=lambda value: (abs(value - target), value))


# Each transition is read at the index nearest the transition that the
# SDC's driving cell gives the port. The load is the SDC's own, and falls
# between index points, because the load axes of one port's tables differ.
def choose_points(ports, slews):
    """Transitions to set in the flat session, each an index point"""
    clocks = sorted({key[0] for port in ports.values() for key in list(port["checks"]) + list(port["outputs"])})
    for clock in clocks:
        if clock not in slews:
            raise CheckError(f"no transition of clock port {clock} in the flat session")
        if clock not in ports or ports[clock]["direction"] != "input":
            raise CheckError(f"clock {clock} is no input of the model")
    check_clock, output_clock, data = {}, {}, {}
    for clock in clocks:
        checks = [table for port in ports.values() for key, table in port["checks"].items() if key[0] == clock]
        outputs = [table for port in ports.values() for key, table in port["outputs"].items() if key[0] == clock]
        if checks:
            check_clock[clock] = nearest(shared_axis(checks, "related_pin_transition", f"checks on {clock}"),
                                         slews[clock][0])
        if outputs:
            output_clock[clock] = nearest(shared_axis(outputs, "input_net_transition", f"outputs on {clock}"),
                                          slews[clock][0])
    for name, port in ports.items():
        if not port["checks"]:
            continue
        if name not in slews:
            raise CheckError(f"no transition of port {name} in the flat session")
        edges = []
        for index, edge in enumerate(("rise", "fall")):
            tables = [table for key, table in port["checks"].items() if key[2] == edge]
            edges.append(nearest(shared_axis(tables, "constrained_pin_transition", f"port {name}"),
                                 slews[name][index]))
        data[name] = edges
    return check_clock, output_clock, data


def tcl_word(word):
    return "{" + word + "}"


def write_points(path, ports, load, check_clock, output_clock, data):
    lines = [f"set output_load {load:g}", ""]
    lines.append("set clock_check_transition [dict create " +
                 " ".join(f"{tcl_word(clock)} {value:g}" for clock, value in sorted(check_clock.items())) + "]")
    lines.append("set clock_output_transition [dict create " +
                 " ".join(f"{tcl_word(clock)} {value:g}" for clock, value in sorted(output_clock.items())) + "]")
    lines += ["", "set arc_clocks [dict create \\"]
    for name in sorted(ports):
        clocks = sorted({key[0] for key in ports[name]["checks"]})
        if clocks:
            lines.append(f"    {tcl_word(name)} {tcl_word(' '.join(clocks))} \\")
    lines += ["]", "", "set data_transition [dict create \\"]
    for name in sorted(data):
        lines.append(f"    {tcl_word(name)} {tcl_word(' '.join(f'{value:g}' for value in data[name]))} \\")
    lines += ["]", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ==========================================================================
# Flat session
# ==========================================================================
LINE = re.compile(r"^LIBERTY_(SLEW|CHECK|OUTPUT|UNREAD|DANGLING|DONE)\b\s*(.*)$")
TOOL_ERROR = re.compile(r"^\s*(\[ERROR\b|Error:|ERROR:)|^LIBERTY_FLAT setting")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.", re.M)


def run_flat(args, mode, work, points=None):
    log = os.path.join(work, f"flat_{mode}.log")
    environment = dict(os.environ)
    environment.update({
        "LIBERTY_FLAT_MODE": mode,
        "LIBERTY_FLAT_CORNER": args.corner,
        "LIBERTY_POINTS": points or "",
        "FLAT_SDC": args.sdc,
        "FLAT_TOP": args.top,
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_PARTITION_NETLIST": args.partition_netlist,
        "FLAT_PARTITION_SPEF": args.partition_spef,
        "FLAT_LIBS": " ".join(args.libs),
    })
    command = shlex.split(args.pnr) + [os.path.abspath(args.tcl)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=args.timeout)
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError(f"the {mode} session exited with {result.returncode}; see {log}")
    for line in text.splitlines():
        if TOOL_ERROR.search(line):
            raise CheckError(f"the {mode} session reported {line.strip()[:100]!r}; see {log}")
    found = {"SLEW": [], "CHECK": [], "OUTPUT": [], "UNREAD": [], "DANGLING": [], "DONE": []}
    for line in text.splitlines():
        if not line.startswith("LIBERTY_"):
            continue
        match = LINE.match(line)
        if not match:
            raise CheckError(f"cannot read {line.strip()[:100]!r} in {log}")
        found[match.group(1)].append(match.group(2).split())
    if len(found["DONE"]) != 1:
        raise CheckError(f"the {mode} session did not finish; see {log}")
    # Parasitics read under a wrong path leave the partitions' nets bare
    counts = {kind: int(count) for count, kind in ANNOTATION.findall(text)}
    if len(counts) != 2 or len(found["DANGLING"]) != 1 or len(found["DANGLING"][0]) != 1 \
            or not found["DANGLING"][0][0].isdigit():
        raise CheckError(f"the {mode} session gave no parasitic annotation summary; see {log}")
    bare = counts["unannotated"] - int(found["DANGLING"][0][0])
    if bare != 0 or counts["partially unannotated"]:
        raise CheckError(f"the {mode} session left {bare} drivers that have loads unannotated and "
                         f"{counts['partially unannotated']} partly; see {log}")
    if found["UNREAD"]:
        raise CheckError(f"cannot read the arrival of {' '.join(found['UNREAD'][0])}; see {log}")
    return found


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{what}: cannot read {text!r}") from None
    if not math.isfinite(value) or abs(value) > 1e9:
        raise CheckError(f"{what}: {text} is no timed figure")
    return value


def read_slews(found):
    slews = {}
    for words in found["SLEW"]:
        if len(words) != 3:
            raise CheckError(f"cannot read the transition '{' '.join(words)}'")
        slews[words[0]] = (number(words[1], words[0]), number(words[2], words[0]))
    return slews


def read_figures(found):
    checks, outputs = {}, {}
    for words in found["CHECK"]:
        if len(words) != 5 or words[2] not in ("setup", "hold") or words[3] not in ("rise", "fall"):
            raise CheckError(f"cannot read the check '{' '.join(words)}'")
        key = (words[0], words[1], words[2], words[3])
        if key in checks:
            raise CheckError(f"the check '{' '.join(words[:4])}' is given twice")
        checks[key] = number(words[4], " ".join(words[:4]))
    for words in found["OUTPUT"]:
        if len(words) != 6 or words[3] not in ("rise", "fall"):
            raise CheckError(f"cannot read the output '{' '.join(words)}'")
        name, clock, clock_edge, edge = words[:4]
        if clock_edge != "rise":
            raise CheckError(f"output {name} is launched on the falling edge of {clock}, which the model has no arc for")
        for side, value in zip(("early", "late"), words[4:]):
            key = (name, clock, side, edge)
            if key in outputs:
                raise CheckError(f"the output '{' '.join(key)}' is given twice")
            outputs[key] = number(value, " ".join(key))
    return checks, outputs


# ==========================================================================
# Comparison
# ==========================================================================
def compare(ports, checks, outputs, load, check_clock, output_clock, data):
    """[(port, arc, model, flat)] of every arc, and arcs found on one side only"""
    rows = []
    model_keys = set()
    point_values = {}
    for name, port in ports.items():
        for (clock, check, edge), table in port["checks"].items():
            key = (name, clock, check, edge)
            model_keys.add(("check",) + key)
            point = {"related_pin_transition": check_clock[clock],
                     "constrained_pin_transition": data[name][0 if edge == "rise" else 1]}
            try:
                model = table.value(point)
            except CheckError as error:
                raise CheckError(f"port {name} {check} {edge} on {clock}: {error}") from None
            if key in checks:
                rows.append((name, f"{check} {edge} {clock}", model, checks[key]))
        for (clock, side, edge), table in port["outputs"].items():
            key = (name, clock, side, edge)
            model_keys.add(("output",) + key)
            # The load axis starts at the pin's own capacitance, which the
            # SDC's load adds to
            point = {"input_net_transition": output_clock[clock],
                     "total_output_net_capacitance": load + port["capacitance"],
                     "interpolate": "total_output_net_capacitance"}
            try:
                model = table.value(point)
            except CheckError as error:
                raise CheckError(f"port {name} {side} {edge} on {clock}: {error}") from None
            if key in outputs:
                rows.append((name, f"{side} {edge} {clock}", model, outputs[key]))
            point_values[(name, clock, side, edge)] = model
        for clock, _, edge in port["outputs"]:
            if point_values[(name, clock, "early", edge)] > point_values[(name, clock, "late", edge)] + EPSILON:
                raise CheckError(f"port {name} {edge} on {clock}: the early arc lies above the late one")
    flat_keys = {("check",) + key for key in checks} | {("output",) + key for key in outputs}
    unknown = sorted(key[1] for key in flat_keys if key[1] not in ports)
    if unknown:
        raise CheckError(f"the flat session has ports that the model lacks: {' '.join(unknown[:5])}")
    model_only = sorted(" ".join(key[1:]) for key in model_keys - flat_keys)
    flat_only = sorted(" ".join(key[1:]) for key in flat_keys - model_keys)
    return rows, model_only, flat_only


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty", help="timing model of the block at this corner")
    parser.add_argument("--corner", required=True, help="name of the corner, such as slow")
    parser.add_argument("--libs", nargs="+", required=True, help="cell and macro Liberty of the corner")
    parser.add_argument("--sdc", required=True, help="the SDC that the model was written with")
    parser.add_argument("--pnr", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_flat.tcl"))
    parser.add_argument("--top", default="dte_top")
    parser.add_argument("--instances", nargs="+", default=[f"u_enc{index}" for index in range(4)])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="load in fF on every output, as the SDC has it")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    parser.add_argument("--show", type=int, default=10, help="worst ports to print")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        inputs = [args.liberty, args.sdc, args.tcl, args.top_netlist, args.top_spef, args.partition_netlist,
                  args.partition_spef] + args.libs
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        ports = read_model(args.liberty)
        os.makedirs(args.work, exist_ok=True)
        slews = read_slews(run_flat(args, "slews", args.work))
        check_clock, output_clock, data = choose_points(ports, slews)
        points = os.path.abspath(os.path.join(args.work, "points.tcl"))
        write_points(points, ports, args.load, check_clock, output_clock, data)
        checks, outputs = read_figures(run_flat(args, "figures", args.work, points))
        rows, model_only, flat_only = compare(ports, checks, outputs, args.load, check_clock, output_clock, data)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print(f"liberty against flat {args.corner} FAIL (not measured)")
        return 2

    elapsed = time.monotonic() - started
    differences = sorted(rows, key=lambda row: -abs(row[3] - row[2]))
    over = [row for row in differences if abs(row[3] - row[2]) > args.tolerance]
    inputs_compared = len({row[0] for row in rows if row[1].startswith(("setup", "hold"))})
    outputs_compared = len({row[0] for row in rows if row[1].startswith(("early", "late"))})
    print(f"{args.liberty}: corner {args.corner}, load {args.load:g} fF, tolerance {args.tolerance:g} ps")
    print("clock transitions (ps):  checks " +
          ", ".join(f"{clock} {value:g}" for clock, value in sorted(check_clock.items())) + ";  outputs " +
          ", ".join(f"{clock} {value:g}" for clock, value in sorted(output_clock.items())))
    print(f"{'inputs compared':<28} {inputs_compared:>6}")
    print(f"{'outputs compared':<28} {outputs_compared:>6}")
    print(f"{'arcs compared':<28} {len(rows):>6}")
    print(f"{'arcs in the model only':<28} {len(model_only):>6}")
    print(f"{'arcs in flat timing only':<28} {len(flat_only):>6}")
    print(f"{'arcs over the tolerance':<28} {len(over):>6}")
    if differences:
        worst = differences[0]
        print(f"{'worst difference':<28} {worst[3] - worst[2]:>+6.1f} ps  {worst[0]} {worst[1]}")
    print(f"{'run time':<28} {elapsed:>6.0f} s")
    shown = differences[:max(args.show, len(over))]
    print(f"  {'port':<20} {'arc':<22} {'model':>9} {'flat':>9} {'flat-model':>10}   ps")
    for name, arc, model, flat in shown:
        mark = "  over" if abs(flat - model) > args.tolerance else ""
        print(f"  {name:<20} {arc:<22} {model:>9.1f} {flat:>9.1f} {flat - model:>+10.1f}{mark}")
    for label, keys in (("model only", model_only), ("flat only", flat_only)):
        for key in keys:
            print(f"  {label}: {key}")
    failed = bool(over or model_only or flat_only or not rows)
    print(f"liberty against flat {args.corner} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
