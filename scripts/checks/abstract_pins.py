#!/usr/bin/env python3
# ==========================================================================
# abstract_pins.py
# Signal pins of a block abstract clear of obstructions
# ==========================================================================
"""Fail when a signal pin shape of a block abstract overlaps an
obstruction on its own layer, since a router then cannot reach it."""

import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def rect_of(path, number, words):
    values = [word for word in words[1:] if word != ";"]
    if len(values) != 4:
        raise LefError(f"{path}:{number}: cannot read '{' '.join(words)}'")
    try:
        x0, y0, x1, y1 = (float(value) for value in values)
    except ValueError:
        raise LefError(f"{path}:{number}: cannot read '{' '.join(words)}'") from None
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_abstract(path):
    """Pins as {name: (use, [(layer, rect)])} and obstructions as [(layer, rect)]."""
    pins = {}
    obstructions = []
    macro = None
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif keyword == "PIN" and macro:
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
                section = "pin"
            elif keyword == "OBS" and macro:
                section = "obs"
            elif keyword == "USE" and section == "pin":
                pins[pin][0] = words[1].rstrip(";")
            elif keyword == "LAYER" and section:
                layer = words[1]
            elif keyword == "RECT" and section:
                if layer is None:
                    raise LefError(f"{path}:{number}: a shape before any layer")
                shape = (layer, rect_of(path, number, words))
                if section == "pin":
                    pins[pin][1].append(shape)
                else:
                    obstructions.append(shape)
            elif keyword in ("POLYGON", "PATH"):
                raise LefError(f"{path}:{number}: {keyword} shapes are not read")
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
                layer = None
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
                layer = None
    if macro is None:
        raise LefError(f"{path}: no macro")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pin")
    return macro, pins, obstructions


def overlaps(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+", help="abstract of one block")
    parser.add_argument("--show", type=int, default=5, help="faults to print for each abstract")
    args = parser.parse_args()

    failed = False
    for path in args.lef:
        try:
            macro, pins, obstructions = read_abstract(path)
        except (LefError, OSError) as error:
            print(f"ERROR: {error}")
            print(f"abstract pins FAIL (not measured): {path}")
            return 2

        by_layer = {}
        for layer, rect in obstructions:
            by_layer.setdefault(layer, []).append(rect)

        shapes = 0
        faults = []
        for name, (use, pin_shapes) in sorted(pins.items()):
            if use in SUPPLY_USES:
                continue
            if not pin_shapes:
                faults.append(f"pin {name} has no shape")
            for layer, rect in pin_shapes:
                shapes += 1
                if any(overlaps(rect, other) for other in by_layer.get(layer, [])):
                    faults.append(f"pin {name} on {layer} at {rect[0]:g} {rect[1]:g} lies in an obstruction")

        verdict = "FAIL" if faults else "ok"
        failed |= bool(faults)
        print(f"{macro:<14} {len(pins):>5} pins {shapes:>6} signal shapes {len(faults):>6} in obstructions  {verdict}")
        for fault in faults[:args.show]:
            print(f"  {fault}")
    print(f"abstract pins {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
