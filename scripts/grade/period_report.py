#!/usr/bin/env python3
# ==========================================================================
# period_report.py
# Failing ends of both levels sorted by class
# ==========================================================================
"""Time the routed layouts at the flat level (the top with its partitions
and their parasitics) and at the partition alone with period_report.tcl,
setup at the slow corner and hold at the fast one, and sort every end
short of slack into the classes below.

With --parse LEVEL=LOG the given logs are read without running anything.
The report is written whole or not at all: an unread line, a missing
summary, a tool error or a list that does not add up to the tool's own
worst and total negative slack ends the script with status 2.
"""

import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys

LEVELS = ("flat", "partition")
CHECKS = (("setup", "slow"), ("hold", "fast"))
UNCONSTRAINED = 1e20

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------
# First match wins. Each end of a path is written SCOPE:NAME, where SCOPE is
# port (a port of the level timed), part (a pin inside a partition, less
# the instance name) or top (a pin of the top's own cells). A path between
# two different partitions has a start of scope peer and falls to other.
# Patterns are shell globs, several to a field, and a path matches a row
# when its start matches one start pattern and its end one end pattern.
# Clocks "differ" takes only paths launched and captured by two clocks.
CLASSES = (
    # class                     clocks    start                                              end
    ("clk/axi_clk crossing",    "differ", "*",                                               "*"),
    ("retirement ready",        "*",      "*",                                               "port:ret*_ready"),
    ("retirement input",        "*",      "port:ret*",                                       "part:*"),
    ("retirement to counters",  "*",      "port:ret*",                                       "top:u_reg_clk.*"),
    ("pkt_ready to FIFO gates", "*",      "port:pkt_ready top:u_spine.*.pkt_ready*",         "part:u_fifo.*"),
    ("resets",                  "*",      "port:rst_n port:axi_rst_n top:u_reset.*",         "*"),
    ("spine to partition",      "*",      "port:* top:*",                                    "part:*"),
    ("partition to spine",      "*",      "part:*",                                          "port:* top:*"),
    ("lookup and macros",       "*",      "part:u_lookup.* part:u_tag_way* part:u_val_way*", "part:*"),
    ("lookup and macros",       "*",      "part:*",                                          "part:u_lookup.* part:u_tag_way* part:u_val_way*"),
    ("u_delta",                 "*",      "part:*",                                          "part:u_packet.u_delta.*"),
    ("u_packet",                "*",      "part:*",                                          "part:u_packet.*"),
    ("u_port",                  "*",      "part:*",                                          "part:u_port.*"),
    ("u_shadow",                "*",      "part:*",                                          "part:u_shadow.*"),
    ("u_fifo",                  "*",      "part:*",                                          "part:u_fifo.*"),
    ("u_resync",                "*",      "part:*",                                          "part:u_resync.*"),
    ("trace buffer and ECC",    "*",      "top:u_tbuf_lo.u_ram/* top:u_tbuf_hi.u_ram/*",     "top:*"),
    ("trace buffer and ECC",    "*",      "*",                                               "top:u_tbuf*"),
    ("funnel port",             "*",      "port:fnl_*",                                      "*"),
    ("funnel port",             "*",      "*",                                               "top:u_funnel.* port:fnl_*"),
    ("register block",          "*",      "*",                                               "top:u_reg_axi.* top:u_reg_clk.* port:s_axi_*"),
    ("packer",                  "*",      "*",                                               "top:u_packer.*"),
    ("spine and merge",         "*",      "*",                                               "top:u_spine.* top:u_merge.* top:u_enable.*"),
)
OTHER = "other"
CLASS_NAMES = list(dict.fromkeys(row[0] for row in CLASSES)) + [OTHER]

# --------------------------------------------------------------------------
# Log lines
# --------------------------------------------------------------------------
END = re.compile(r"^PERIOD_END check=(setup|hold) corner=(slow|fast) slack=(\S+) "
                 r"start_clock=(\S+) end_clock=(\S+) start=(\S+) end=(\S+)\s*$")
SUMMARY = re.compile(r"^PERIOD_SUMMARY check=(setup|hold) corner=(slow|fast) worst=(\S+) tns=(\S+) listed=(\d+)\s*$")
CLOCK = re.compile(r"^PERIOD_CLOCK name=(\S+) period=(\S+)\s*$")
DANGLING = re.compile(r"^PERIOD_DANGLING (\d+)\s*$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.", re.M)
TOOL_ERROR = re.compile(r"^\s*(\[ERROR\b|Error:|ERROR:)|^PERIOD_REPORT ")


class ReportError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{what} is {text!r}")
    if not math.isfinite(value):
        raise ReportError(f"{what} is {text!r}")
    return value


def scope(name, level, instances):
    """(scope, name inside it, partition instance or None)."""
    if "/" not in name:
        return "port", name, None
    if level == "partition":
        return "part", name, None
    head, rest = name.split("/", 1)
    if head in instances:
        return "part", rest, head
    return "top", name, None


def matches(patterns, text):
    return any(fnmatch.fnmatchcase(text, pattern) for pattern in patterns.split())


def classify(level, start, end, start_clock, end_clock, instances):
    start_scope, start_name, start_instance = scope(start, level, instances)
    end_scope, end_name, end_instance = scope(end, level, instances)
    if start_instance and end_instance and start_instance != end_instance:
        start_scope = "peer"
    start_key = f"{start_scope}:{start_name}"
    end_key = f"{end_scope}:{end_name}"
    differ = "none" not in (start_clock, end_clock) and start_clock != end_clock
    for name, clocks, start_patterns, end_patterns in CLASSES:
        if clocks == "differ" and not differ:
            continue
        if matches(start_patterns, start_key) and matches(end_patterns, end_key):
            return name
    return OTHER


# --------------------------------------------------------------------------
# Reading a log
# --------------------------------------------------------------------------
def parse(text, level, instances, margins, unannotated_limit=0):
    """{'clocks': [...], check: {'worst', 'tns', 'ends': {end: record}}}."""
    lines = text.splitlines()
    for line in lines:
        if TOOL_ERROR.search(line):
            raise ReportError(f"{level}: the run reported {line.strip()[:120]!r}")

    # Parasitics read under a wrong -path leave the partition's nets bare
    counts = {kind: int(count) for count, kind in ANNOTATION.findall(text)}
    if len(counts) != 2:
        raise ReportError(f"{level}: no parasitic annotation summary in the log")
    dangling = [int(match.group(1)) for match in map(DANGLING.match, lines) if match]
    if len(dangling) != 1 or dangling[0] > counts["unannotated"]:
        raise ReportError(f"{level}: unreadable count of outputs that drive nothing")
    counts["unannotated"] -= dangling[0]
    for kind, count in counts.items():
        if count > unannotated_limit:
            raise ReportError(f"{level}: {count} {kind} drivers (at most {unannotated_limit})")

    result = {"clocks": []}
    listed = {check: 0 for check, _ in CHECKS}
    corners = dict(CHECKS)
    for line_number, line in enumerate(lines, 1):
        if line.startswith("PERIOD_CLOCK"):
            match = CLOCK.match(line)
            if not match:
                raise ReportError(f"{level}, line {line_number}: cannot read {line.strip()[:120]!r}")
            period = number(match.group(2), f"{level}: the period of {match.group(1)}")
            result["clocks"].append((match.group(1), period))
        elif line.startswith("PERIOD_SUMMARY"):
            match = SUMMARY.match(line)
            if not match:
                raise ReportError(f"{level}, line {line_number}: cannot read {line.strip()[:120]!r}")
            check, corner, worst, tns, count = match.groups()
            if corner != corners[check]:
                raise ReportError(f"{level}: {check} reported at the {corner} corner")
            if "worst" in result.get(check, {}):
                raise ReportError(f"{level}: {check} is summarized twice")
            worst = number(worst, f"{level}: the worst {check} slack")
            if abs(worst) >= UNCONSTRAINED:
                raise ReportError(f"{level}: nothing was timed for {check}")
            entry = result.setdefault(check, {"ends": {}})
            entry.update(worst=worst, tns=number(tns, f"{level}: the {check} TNS"), listed=int(count))
        elif line.startswith("PERIOD_END"):
            match = END.match(line)
            if not match:
                raise ReportError(f"{level}, line {line_number}: cannot read {line.strip()[:120]!r}")
            check, corner, slack, start_clock, end_clock, start, end = match.groups()
            if corner != corners[check]:
                raise ReportError(f"{level}, line {line_number}: {check} at the {corner} corner")
            slack = number(slack, f"{level}, line {line_number}: the slack")
            listed[check] += 1
            ends = result.setdefault(check, {"ends": {}})["ends"]
            # An end in two path groups keeps its worst path
            if end not in ends or slack < ends[end]["slack"]:
                ends[end] = {"slack": slack, "start": start, "end": end,
                             "class": classify(level, start, end, start_clock, end_clock, instances)}

    if not result["clocks"]:
        raise ReportError(f"{level}: no clock was read from the constraints")
    for check, _ in CHECKS:
        entry = result.get(check, {})
        if "worst" not in entry:
            raise ReportError(f"{level}: no {check} summary in the log")
        if entry["listed"] != listed[check]:
            raise ReportError(f"{level}: {listed[check]} {check} ends listed, the summary says {entry['listed']}")
        slacks = [record["slack"] for record in entry["ends"].values()]
        if slacks and abs(min(slacks) - entry["worst"]) > 0.01:
            raise ReportError(f"{level}: the worst listed {check} slack {min(slacks):.3f} ps is not the "
                              f"tool's {entry['worst']:.3f} ps")
        if entry["worst"] < margins[check] and not slacks:
            raise ReportError(f"{level}: the worst {check} slack is {entry['worst']:.3f} ps and no end is listed")
        total = sum(min(slack, 0.0) for slack in slacks)
        if abs(total - entry["tns"]) > 0.01 + 0.001 * len(slacks):
            raise ReportError(f"{level}: the listed {check} ends add up to {total:.3f} ps, the tool's "
                              f"total negative slack is {entry['tns']:.3f} ps")
    return result


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def class_rows(ends, margin):
    rows = {}
    for name in CLASS_NAMES:
        slacks = [record["slack"] for record in ends.values() if record["class"] == name]
        failing = [slack for slack in slacks if slack < 0]
        rows[name] = {
            "failing": len(failing),
            "close": sum(1 for slack in failing if slack > -margin),
            "near": sum(1 for slack in slacks if 0 <= slack < margin),
            "worst": min(slacks) if slacks else None,
            "tns": sum(failing),
        }
    return rows


def write_report(results, sources, margins):
    lines = ["Failing ends by class", ""]
    lines.append(f"{'level':<10} {'input':<40} clocks")
    for level, result in results.items():
        clocks = ", ".join(f"{name} {period:.0f} ps" for name, period in result["clocks"])
        lines.append(f"{level:<10} {sources.get(level, '-'):<40} {clocks}")
    lines.append("")

    levels = list(results)
    for check, corner in CHECKS:
        margin = margins[check]
        lines.append(f"{check.capitalize()} at the {corner} corner (ps)")
        lines.append(f"  {'':<26}" + "".join(f"  {' ' + level + ' ':-^52}" for level in levels))
        lines.append(f"  {'class':<26}" + f"  {'failing':>7} {f'> -{margin:g}':>7} {'worst':>8} {'TNS':>9} "
                     f"{'needed':>7} {f'< {margin:g}':>8}" * len(levels))
        rows = {level: class_rows(results[level][check]["ends"], margin) for level in levels}
        for name in CLASS_NAMES:
            line = f"  {name:<26}"
            for level in levels:
                row = rows[level][name]
                worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
                needed = max(0.0, -row["worst"]) if row["worst"] is not None else 0.0
                line += (f"  {row['failing']:>7} {row['close']:>7} {worst:>8} {row['tns']:>9.1f} "
                         f"{needed:>7.1f} {row['near']:>8}")
            lines.append(line)
        line = f"  {'all':<26}"
        for level in levels:
            entry = results[level][check]
            line += (f"  {sum(row['failing'] for row in rows[level].values()):>7} "
                     f"{sum(row['close'] for row in rows[level].values()):>7} {entry['worst']:>8.1f} "
                     f"{entry['tns']:>9.1f} {max(0.0, -entry['worst']):>7.1f} "
                     f"{sum(row['near'] for row in rows[level].values()):>8}")
        lines.append(line)
        lines.append(f"  Columns: failing ends, those failing by less than {margin:g} ps, the worst slack (\"-\" where")
        lines.append(f"  every end passes by {margin:g} ps or more), total negative slack, the ps needed, and the")
        lines.append(f"  ends that pass by less than {margin:g} ps.")
        lines.append("")

    lines.append("Rules, first match wins")
    lines.append(f"  {'class':<26} {'clocks':<7} {'start':<50} end")
    for name, clocks, start, end in CLASSES:
        lines.append(f"  {name:<26} {clocks:<7} {start:<50} {end}")
    lines.append(f"  {OTHER:<26} {'*':<7} {'*':<50} *")
    lines.append("")

    for check, corner in CHECKS:
        lines.append(f"Failing ends, {check} at the {corner} corner")
        count = 0
        for level, result in results.items():
            ends = result[check]["ends"].values()
            order = {name: index for index, name in enumerate(CLASS_NAMES)}
            for record in sorted((record for record in ends if record["slack"] < 0),
                                 key=lambda record: (order[record["class"]], record["slack"], record["end"])):
                lines.append(f"  {record['class']:<26} {level:<10} {record['slack']:>9.3f}  "
                             f"{record['start']} -> {record['end']}")
                count += 1
        if not count:
            lines.append("  none")
        lines.append("")

    summary = []
    for level, result in results.items():
        for check, corner in CHECKS:
            failing = sum(1 for record in result[check]["ends"].values() if record["slack"] < 0)
            summary.append(f"{level} {check} {failing}")
    lines.append("period report: failing ends " + ", ".join(summary))
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Running a level
# --------------------------------------------------------------------------
def run(args, level):
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, f"{level}.log")
    environment = dict(os.environ)
    environment.update({
        "PERIOD_LEVEL": level,
        "PERIOD_SETUP_MARGIN": str(args.setup_margin),
        "PERIOD_HOLD_MARGIN": str(args.hold_margin),
        "PERIOD_TOP": args.top,
        "PERIOD_PARTITION": args.partition,
        "PERIOD_INSTANCES": " ".join(args.instances),
        "PERIOD_PARTITION_NETLIST": args.partition_netlist,
        "PERIOD_PARTITION_SPEF_SLOW": args.partition_spef_slow,
        "PERIOD_PARTITION_SPEF_FAST": args.partition_spef_fast,
        "PERIOD_TOP_NETLIST": args.top_netlist if level == "flat" else "",
        "PERIOD_TOP_SPEF": args.top_spef if level == "flat" else "",
        "PERIOD_SDC": args.top_sdc if level == "flat" else args.partition_sdc,
        "PERIOD_LIBS_SLOW": " ".join(args.libs_slow),
        "PERIOD_LIBS_FAST": " ".join(args.libs_fast),
    })
    command = shlex.split(args.sta) + [args.tcl]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=args.timeout)
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise ReportError(f"{level}: the run exited with {result.returncode}; see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--parse", action="append", default=[], metavar="LEVEL=LOG",
                        help="read this level's log instead of running the timer")
    parser.add_argument("--sta", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "period_report.tcl"))
    parser.add_argument("--top", default="dte_top")
    parser.add_argument("--partition", default="dte_encoder")
    parser.add_argument("--instances", nargs="+", default=[f"u_enc{index}" for index in range(4)])
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-sdc")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef-slow")
    parser.add_argument("--partition-spef-fast")
    parser.add_argument("--partition-sdc")
    parser.add_argument("--libs-slow", nargs="+", default=[])
    parser.add_argument("--libs-fast", nargs="+", default=[])
    parser.add_argument("--setup-margin", type=float, default=30.0, help="list setup ends under this slack (ps)")
    parser.add_argument("--hold-margin", type=float, default=10.0, help="list hold ends under this slack (ps)")
    parser.add_argument("--unannotated", type=int, default=0, help="most drivers allowed without parasitics")
    parser.add_argument("--out", help="folder for the logs and period_report.txt")
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    margins = {"setup": args.setup_margin, "hold": args.hold_margin}
    results = {}
    sources = {}
    try:
        if args.parse:
            logs = {}
            for entry in args.parse:
                level, _, path = entry.partition("=")
                if level not in LEVELS or not path:
                    raise ReportError(f"--parse {entry}: give flat=LOG or partition=LOG")
                if not os.path.isfile(path):
                    raise ReportError(f"missing {path}")
                logs[level] = path
            for level in LEVELS:
                if level in logs:
                    with open(logs[level], errors="replace") as handle:
                        results[level] = parse(handle.read(), level, args.instances, margins, args.unannotated)
                    sources[level] = logs[level]
        else:
            if not args.sta or not args.out:
                raise ReportError("give --sta and --out, or --parse")
            named = {"top netlist": args.top_netlist, "top SPEF": args.top_spef, "top SDC": args.top_sdc,
                     "partition netlist": args.partition_netlist, "partition SDC": args.partition_sdc,
                     "slow partition SPEF": args.partition_spef_slow,
                     "fast partition SPEF": args.partition_spef_fast}
            for what, path in named.items():
                if not path:
                    raise ReportError(f"no {what} given")
            if not args.libs_slow or not args.libs_fast:
                raise ReportError("the Liberty of both corners must be given")
            missing = [path for path in list(named.values()) + args.libs_slow + args.libs_fast + [args.tcl]
                       if not os.path.isfile(path)]
            if missing:
                raise ReportError("missing " + ", ".join(missing))
            for level in LEVELS:
                results[level] = parse(run(args, level), level, args.instances, margins, args.unannotated)
            sources = {"flat": args.top_sdc, "partition": args.partition_sdc}
    except (ReportError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("period report FAIL (not measured)")
        return 2

    report = write_report(results, sources, margins)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "period_report.txt"), "w") as handle:
            handle.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
