#!/usr/bin/env python3
# ==========================================================================
# shift_arc.py
# Copy of a timing view with one arc changed
# ==========================================================================
"""Write a copy of a Liberty view in which one timing group of one pin
has a table shifted by a number of ps, or is left out. The group is named
by its related pin and timing type and must be the only such group of
the pin. Bad cases for the Liberty check are made this way at test time.
"""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def shift_values(body, table, amount):
    match = re.search(rf"\b{re.escape(table)}\s*\([^)]*\)\s*\{{", body)
    if not match:
        raise ValueError(f"no {table} table in the group")
    end = group_end(body, match.start())
    values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body[match.start():end], re.S)
    if not values:
        raise ValueError(f"the {table} table has no values")

    def shifted(number):
        return f"{float(number.group(0)) + amount:g}"
    start = match.start() + values.start(1)
    stop = match.start() + values.end(1)
    return body[:start] + re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", shifted, body[start:stop]) + body[stop:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True, help="related pin of the timing group")
    parser.add_argument("--type", required=True, help="timing type of the timing group")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift", nargs=2, metavar=("TABLE", "PS"), help="add PS to every value of TABLE")
    action.add_argument("--drop", action="store_true", help="leave the timing group out")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            text = handle.read()
        pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
        if not pin:
            raise ValueError(f"no pin {args.pin}")
        pin_end = group_end(text, pin.start())
        groups = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            end = group_end(text, start)
            body = text[start:end]
            if re.search(rf'\brelated_pin\s*:\s*"?{re.escape(args.related)}"?\s*;', body) and \
                    re.search(rf"\btiming_type\s*:\s*{re.escape(args.type)}\s*;", body):
                groups.append((start, end))
        if len(groups) != 1:
            raise ValueError(f"{len(groups)} {args.type} groups of pin {args.pin} on {args.related}, not one")
        start, end = groups[0]
        if args.drop:
            line_start = text.rindex("\n", 0, start) + 1
            changed = text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")
        else:
            table, amount = args.shift
            changed = text[:start] + shift_values(text[start:end], table, float(amount)) + text[end:]
    except (OSError, ValueError) as error:
        print(f"shift_arc.py: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(changed)
    what = "left out" if args.drop else f"{args.shift[0]} shifted by {args.shift[1]} ps"
    print(f"shift_arc.py: {args.out}, pin {args.pin} {args.type} on {args.related} {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
