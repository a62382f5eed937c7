#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py
# Flat setup and hold of both levels
# ==========================================================================
"""Run flat_timing.tcl once per mode on the top's and the partition's
final netlists and parasitics, read the worst setup and hold slack at the
slow and fast corners from its log, and fail on a negative setup slack or
a hold slack below --hold-min-ps (5 ps by default, the margin beyond the
uncertainty that the 1.0 GHz grade keeps at every timed end).

With --parse the given logs are read without running anything.
"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "fast")
RESULT = re.compile(r"^FLAT_TIMING mode=(\S+) corner=(\S+) setup=(\S+) hold=(\S+)\s*$")
TOOL_ERROR = re.compile(r"^\s*(\[ERROR\b|Error:|ERROR:)|^FLAT_TIMING setting")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.", re.M)
DANGLING = re.compile(r"^FLAT_TIMING_DANGLING (\d+)\s*$", re.M)
UNCONSTRAINED = 1e20


class ReportError(Exception):
    pass


def parse(text, mode, unannotated_limit=0):
    """{(corner, check): slack in ps} from one mode's log."""
    for line in text.splitlines():
        if TOOL_ERROR.search(line):
            raise ReportError(f"mode {mode}: the run reported {line.strip()[:100]!r}")

    # Parasitics read under a wrong -path leave the partition's nets bare
    counts = {kind: int(count) for count, kind in ANNOTATION.findall(text)}
    if len(counts) != 2:
        raise ReportError(f"mode {mode}: no parasitic annotation summary in the log")
    dangling = [int(count) for count in DANGLING.findall(text)]
    if len(dangling) > 1 or (dangling and dangling[0] > counts["unannotated"]):
        raise ReportError(f"mode {mode}: unreadable count of outputs that drive nothing")
    if dangling:
        counts["unannotated"] -= dangling[0]
    for kind, count in counts.items():
        if count > unannotated_limit:
            raise ReportError(f"mode {mode}: {count} {kind} drivers (at most {unannotated_limit})")
    found = {}
    for line in text.splitlines():
        if not line.startswith("FLAT_TIMING") or line.startswith("FLAT_TIMING_DANGLING"):
            continue
        match = RESULT.match(line)
        if not match:
            raise ReportError(f"mode {mode}: cannot read {line.strip()[:100]!r}")
        line_mode, corner, *values = match.groups()
        if line_mode != mode or corner not in CORNERS:
            raise ReportError(f"mode {mode}: unexpected result {line.strip()!r}")
        for check, value in zip(("setup", "hold"), values):
            try:
                slack = float(value)
            except ValueError:
                raise ReportError(f"mode {mode}: {check} slack at {corner} is {value!r}")
            if not math.isfinite(slack) or abs(slack) >= UNCONSTRAINED:
                raise ReportError(f"mode {mode}: nothing was timed for {check} at {corner}")
            if (corner, check) in found:
                raise ReportError(f"mode {mode}: {check} at {corner} is reported twice")
            found[(corner, check)] = slack
    missing = [f"{check} at {corner}" for corner in CORNERS for check in ("setup", "hold")
               if (corner, check) not in found]
    if missing:
        raise ReportError(f"mode {mode}: no result for {', '.join(missing)}")
    return found


def run(args, mode, sdc):
    os.makedirs(args.log_dir, exist_ok=True)
    log = os.path.join(args.log_dir, f"{mode}.log")
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_SDC": sdc,
        "FLAT_TOP": args.top,
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_PARTITION_NETLIST": args.partition_netlist,
        "FLAT_PARTITION_SPEF": args.partition_spef,
        "FLAT_LIBS_SLOW": " ".join(args.libs_slow),
        "FLAT_LIBS_FAST": " ".join(args.libs_fast),
    })
    command = shlex.split(args.sta) + [args.tcl]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=args.timeout)
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise ReportError(f"mode {mode}: the run exited with {result.returncode}; see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=FILE",
                        help="a mode and its SDC (or its log with --parse)")
    parser.add_argument("--parse", action="store_true", help="read the logs given by --mode")
    parser.add_argument("--sta", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--top", default="dte_top")
    parser.add_argument("--instances", nargs="+", default=[f"u_enc{index}" for index in range(4)])
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--libs-slow", nargs="+", default=[])
    parser.add_argument("--libs-fast", nargs="+", default=[])
    parser.add_argument("--log-dir", default="build/checks/flat_timing")
    parser.add_argument("--unannotated", type=int, default=0, help="most drivers allowed without parasitics")
    parser.add_argument("--hold-min-ps", type=float, default=5.0, help="least hold slack that passes")
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    modes = []
    for entry in args.mode:
        name, _, path = entry.partition("=")
        if not name or not path:
            parser.error(f"--mode {entry}: give NAME=FILE")
        modes.append((name, path))

    results = {}
    try:
        inputs = [path for _, path in modes]
        if not args.parse:
            if not args.sta:
                raise ReportError("no --sta command")
            named = {"top netlist": args.top_netlist, "top SPEF": args.top_spef,
                     "partition netlist": args.partition_netlist, "partition SPEF": args.partition_spef}
            for what, path in named.items():
                if not path:
                    raise ReportError(f"no {what} given")
            if not args.libs_slow or not args.libs_fast:
                raise ReportError("the Liberty of both corners must be given")
            inputs += list(named.values()) + args.libs_slow + args.libs_fast + [args.tcl]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise ReportError("missing " + ", ".join(missing))
        for name, path in modes:
            if args.parse:
                with open(path, errors="replace") as handle:
                    text = handle.read()
            else:
                text = run(args, name, path)
            results[name] = parse(text, name, args.unannotated)
    except (ReportError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("flat timing FAIL (not measured)")
        return 2

    failed = False
    print(f"hold passes at {args.hold_min_ps:.1f} ps or more")
    print(f"{'mode':<6} {'corner':<6} {'setup':>9} {'hold':>9}   ps")
    for name, _ in modes:
        for corner in CORNERS:
            setup = results[name][(corner, "setup")]
            hold = results[name][(corner, "hold")]
            verdict = "ok" if setup >= 0 and hold >= args.hold_min_ps else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{name:<6} {corner:<6} {setup:>9.1f} {hold:>9.1f}   {verdict}")
    print(f"flat timing {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
