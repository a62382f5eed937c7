#!/usr/bin/env python3
# ==========================================================================
# macro_floor.py
# Macro power against its estimate in a sign-off run
# ==========================================================================
"""Check that every macro instance of a sign-off power report carries at
least the specification's estimate for its cell, its Liberty power and the
configuration's power.macro_mw together.

Exit status 0 when every macro meets its estimate, 1 when one falls below,
and 2 for a report or configuration that cannot be read.
"""

import argparse
import sys
import tomllib

# Section 8.4 of the specification (mW)
ESTIMATES = {"fakeram_256x128": 3.0, "fakeram7_64x28": 0.5, "fakeram7_2048x39": 4.0}


def check(instances, config):
    with open(config, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    found = 0
    failed = 0
    with open(instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{instances}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{instances}:{number}: {len(fields)} fields")
            cell = fields[1]
            if not cell.startswith("fakeram"):
                continue
            if cell not in ESTIMATES:
                raise ValueError(f"{instances}:{number}: no estimate for {cell}")
            found += 1
            try:
                liberty = float(fields[-1]) * 1e3
            except ValueError:
                raise ValueError(f"{instances}:{number}: unparsed power {fields[-1]}")
            counted = liberty + float(adders.get(cell, 0.0))
            verdict = "ok" if counted >= ESTIMATES[cell] - 1e-6 else "BELOW"
            failed += verdict != "ok"
            print(f"{fields[0]:<24} {cell:<18} Liberty {liberty:6.3f}  counted {counted:6.3f}  "
                  f"estimate {ESTIMATES[cell]:4.1f} mW  {verdict}")
    if not found:
        raise ValueError(f"{instances}: no macro instances")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    args = parser.parse_args()
    try:
        failed = check(args.instances, args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"macro_floor: {error}", file=sys.stderr)
        return 2
    print(f"macro floor: {'FAIL' if failed else 'PASS'}, {failed} below the estimate")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
