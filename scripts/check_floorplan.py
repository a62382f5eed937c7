#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ==========================================================================
"""Hold a placed DEF and the layout settings to the floorplan targets.

Every fault found is printed as one FAIL line, and the exit status is 1
if there is any.
"""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ORIENT_NAMES, placed_box, read_def, read_lef_macros, read_settings  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UPRIGHT = {"N", "FN"}
# Single-input cells that repair puts into scan and enable nets
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    """Area covered by a few boxes, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


class Checker:
    def __init__(self, design, macros, settings, limits):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.limits = limits
        self.units = design.units
        self.faults = []
        self.notes = []

    def fail(self, message):
        self.faults.append(message)

    def um(self, value):
        return value / self.units

    def dbu(self, name):
        return round(float(self.settings[name]) * self.units)

    def box_of(self, component):
        width, height = self.macros[component.master][:2]
        return placed_box(component, width, height, self.units)

    def block_components(self):
        return [component for component in self.design.components.values()
                if self.macros.get(component.master, (0, 0, ""))[2] == "BLOCK"]

    # ----------------------------------------------------------------------
    # Routing layers
    # ----------------------------------------------------------------------
    def check_layers(self):
        top = self.limits.get("routing", {}).get("top_layer", "M6")
        highest = LAYERS.index(top)
        for name in ("ROUTING_LAYER_MAX", "CLOCK_LAYER_MAX", "PDN_PIN_LAYER", "PIN_LAYER"):
            if LAYERS.index(self.settings[name]) > highest:
                self.fail(f"{name} = {self.settings[name]} is above the top layer {top}")
        low = LAYERS.index(self.settings["ROUTING_LAYER_MIN"])
        if not low <= LAYERS.index(self.settings["PIN_LAYER"]) <= LAYERS.index(self.settings["ROUTING_LAYER_MAX"]):
            self.fail(f"pin layer {self.settings['PIN_LAYER']} is outside the routing layers")
        for layer in sorted(self.design.wire_layers & set(LAYERS), key=LAYERS.index):
            if LAYERS.index(layer) > highest:
                self.fail(f"wires on {layer}, above the top layer {top}")

    # ----------------------------------------------------------------------
    # Macros: orientation, pins facing the middle, tracks, halos
    # ----------------------------------------------------------------------
    def check_macros(self):
        die = self.design.die
        middle = (die[0] + die[2]) / 2
        halo = self.dbu("MACRO_HALO")
        blocks = self.block_components()
        for master in (self.settings["VALUE_MACRO"], self.settings["TAG_MACRO"]):
            count = sum(1 for component in blocks if component.master == master)
            if count != 2:
                self.fail(f"{count} {master} macros placed, expected 2")
        tracks = {}
        for (layer, axis), track in self.design.tracks.items():
            if axis == "Y":
                tracks[layer] = track
        for component in blocks:
            name = component.name
            box = self.box_of(component)
            if component.status not in ("FIXED", "FIRM", "PLACED"):
                self.fail(f"macro {name} is not placed")
                continue
            if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
                self.fail(f"macro {name} lies outside the die")
            if component.orient not in UPRIGHT:
                self.fail(f"macro {name} is turned {ORIENT_NAMES.get(component.orient, component.orient)},"
                          " not upright (R0 or MY)")
                continue

            # Side of the signal pins after mirroring
            width = self.macros[component.master][0]
            shapes = self.macros[component.master][3]
            pin_x = sum((shape[2] + shape[4]) / 2 for shape in shapes) / max(len(shapes), 1)
            if component.orient == "FN":
                pin_x = width - pin_x
            pins_east = pin_x > width / 2
            west_half = (box[0] + box[2]) / 2 < middle
            if pins_east != west_half:
                self.fail(f"macro {name} ({ORIENT_NAMES[component.orient]}) has its pins facing away from the middle")

            # Pin centres on their layer's tracks
            off_track = 0
            for shape in shapes:
                start, _, step = tracks.get(shape[1], (0, 0, 1))
                centre = component.y + round((shape[3] + shape[5]) / 2 * self.units)
                if (centre - start) % step:
                    off_track += 1
            if off_track:
                self.fail(f"macro {name} has {off_track} pins off their tracks")

            # Halo: other macros, rows and cells stay out
            keep_out = grow(box, halo - 1)
            for other in blocks:
                if other is not component and overlaps(keep_out, self.box_of(other)):
                    self.fail(f"macros {name} and {other.name} are closer than the halo")
            for row in self.design.rows:
                row_box = (row[2], row[3], row[2] + row[5] * row[7], row[3] + self.row_height)
                if overlaps(keep_out, row_box):
                    self.fail(f"row {row[0]} reaches into the halo of {name}")
                    break
            for cell in self.design.components.values():
                if cell.master in self.macros and self.macros[cell.master][2] != "BLOCK" \
                        and cell.status != "UNPLACED" and overlaps(keep_out, self.box_of(cell)):
                    self.fail(f"cell {cell.name} lies in the halo of {name}")
                    break

    # ----------------------------------------------------------------------
    # Pins
    # ----------------------------------------------------------------------
    def check_pins(self):
        die = self.design.die
        prefix = self.settings["PIN_NORTH_PREFIX"]
        layer = self.settings["PIN_LAYER"]
        for pin in self.design.pins.values():
            if pin.name in ("VDD", "VSS"):
                continue
            if pin.status == "UNPLACED":
                self.fail(f"pin {pin.name} is not placed")
                continue
            box = pin.box()
            if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
                self.fail(f"pin {pin.name} lies outside the die")
            if pin.layer != layer:
                self.fail(f"pin {pin.name} is on {pin.layer}, not {layer}")
            north = box[3] == die[3]
            south = box[1] == die[1]
            if pin.name.startswith(prefix) and not north:
                self.fail(f"pin {pin.name} is not on the north edge")
            if not pin.name.startswith(prefix) and not south:
                self.fail(f"pin {pin.name} is not on the south edge")
        clock = self.design.pins.get("clk")
        if clock is None:
            self.fail("no clk pin")
        else:
            centre = (clock.box()[0] + clock.box()[2]) / 2
            tolerance = self.dbu("PIN_CLOCK_TOLERANCE")
            if abs(centre - (die[0] + die[2]) / 2) > tolerance:
                self.fail(f"clk is {self.um(centre):.3f} um along the south edge, not in its middle")

    # ----------------------------------------------------------------------
    # Scan
    # ----------------------------------------------------------------------
    def check_scan(self):
        flop = self.settings["SCAN_FLOP"]
        scan_flops = {name for name, component in self.design.components.items()
                      if component.master.startswith(flop)}
        plain = [name for name, component in self.design.components.items()
                 if re.match(r"DFF", component.master)]
        if plain:
            self.fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

        pins_of = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                pins_of.setdefault(instance, {})[pin] = net
        loads = self.design.nets

        # A spare flop may stay off the chains only with D, SI and SE tied
        # low. Any other spare flop is checked as every scan flop is.
        tied_low = {net for net, connections in loads.items()
                    if any(pin == "L" and instance in self.design.components
                           and self.design.components[instance].master.startswith("TIELO")
                           for instance, pin in connections)}
        idle = {name for name in scan_flops if name.startswith("spare_")
                and all(pins_of.get(name, {}).get(pin) in tied_low for pin in ("D", "SI", "SE"))}
        scan_flops -= idle
        if idle:
            self.notes.append(f"scan: {len(idle)} spare flops tied off the chains")

        def follow(net, depth=0):
            """Next scan flop, or the scan output port, reached from a net
            directly or through buffers and inverters, which repair puts in."""
            for instance, pin in loads.get(net, []):
                if pin == "SI" and instance in scan_flops:
                    return ("flop", instance)
            for instance, pin in loads.get(net, []):
                if instance == "PIN" and pin.startswith(self.settings["SCAN_OUT"] + "["):
                    return ("out", pin)
            if depth < 6:
                for instance, pin in loads.get(net, []):
                    component = self.design.components.get(instance)
                    if component and REPEATER.match(component.master) and pin == "A":
                        found = follow(pins_of[instance].get("Y"), depth + 1)
                        if found:
                            return found
            return None

        # Scan enable to every SE pin, through buffers and inverter pairs
        enable = self.settings["SCAN_ENABLE"]
        start = next((net for net, connections in loads.items() if ("PIN", enable) in connections), None)
        reached = {}
        pending = [(start, 0)] if start else []
        visited = set()
        while pending:
            net, parity = pending.pop()
            if (net, parity) in visited or net is None:
                continue
            visited.add((net, parity))
            for instance, pin in loads.get(net, []):
                component = self.design.components.get(instance)
                if component is None:
                    continue
                if pin == "SE":
                    reached.setdefault(instance, set()).add(parity)
                elif pin == "A" and REPEATER.match(component.master):
                    inverts = 1 if "INV" in component.master else 0
                    pending.append((pins_of[instance].get("Y"), parity ^ inverts))
        unreached = sorted(name for name in scan_flops if reached.get(name) != {0})
        if unreached:
            self.fail(f"{len(unreached)} scan flops do not take {enable} on SE, such as {unreached[0]}")

        chains = int(self.settings["SCAN_CHAINS"])
        limit = int(self.settings["SCAN_MAX_LENGTH"])
        seen = set()
        lengths = []
        for index in range(chains):
            port = f"{self.settings['SCAN_IN']}[{index}]"
            net = next((net for net, connections in loads.items() if ("PIN", port) in connections), None)
            if net is None:
                self.fail(f"scan input {port} is not connected")
                continue
            length = 0
            while True:
                found = follow(net)
                if found is None:
                    self.fail(f"chain {index} breaks after {length} flops")
                    break
                kind, name = found
                if kind == "out":
                    if name != f"{self.settings['SCAN_OUT']}[{index}]":
                        self.fail(f"chain {index} ends on {name}")
                    break
                if name in seen:
                    self.fail(f"chain {index} reaches {name} a second time")
                    break
                seen.add(name)
                length += 1
                net = pins_of[name].get("QN")
            lengths.append(length)
            if length > limit:
                self.fail(f"chain {index} has {length} flops, over {limit}")
        missing = scan_flops - seen
        if missing:
            self.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths:
            self.notes.append(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    # ----------------------------------------------------------------------
    # Utilization
    # ----------------------------------------------------------------------
    def check_utilization(self):
        die = self.design.die
        halo = self.dbu("MACRO_HALO")
        keep_outs = [clip(grow(self.box_of(component), halo), die) for component in self.block_components()]
        free = (die[2] - die[0]) * (die[3] - die[1]) - union_area(keep_outs)
        cells = 0
        for component in self.design.components.values():
            macro = self.macros.get(component.master)
            if macro is None:
                self.fail(f"no LEF for {component.master}")
                return
            if macro[2] in ("BLOCK",) or "WELLTAP" in macro[2] or "ENDCAP" in macro[2]:
                continue
            cells += macro[0] * macro[1]
        utilization = 100 * cells * self.units ** 2 / free
        target = float(self.settings["UTIL_TARGET"])
        tolerance = float(self.settings["UTIL_TOLERANCE"])
        highest = float(self.settings["UTIL_MAX"])
        self.notes.append(f"utilization: {utilization:.1f}% ({cells:.1f} um2 of cells over"
                          f" {free / self.units ** 2:.1f} um2 outside macros and halos)")
        if utilization > highest:
            self.fail(f"utilization {utilization:.1f}% is over {highest:g}%")
        off_target = abs(utilization - target) > tolerance
        if off_target and self.settings["OUTLINE_FROZEN"] == "1":
            self.fail(f"utilization {utilization:.1f}% is off the {target:g}% target by more than {tolerance:g} points")
        elif off_target:
            # Free area that the target asks for, for resizing at RTL freeze
            wanted = cells / (target / 100) * self.units ** 2
            self.notes.append(f"the {target:g}% target needs {wanted / self.units ** 2:.0f} um2 outside macros"
                              f" and halos; the outline is not frozen yet")

    def run(self):
        die = self.design.die
        row_ys = sorted({row[3] for row in self.design.rows})
        self.row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0)
        site = self.design.rows[0][7] if self.design.rows else 0
        if not site or not self.row_height:
            self.fail("the DEF has no rows")
        elif (die[2] - die[0]) % site or (die[3] - die[1]) % self.row_height:
            self.fail("the outline is not a whole number of sites and rows")
        self.check_layers()
        self.check_macros()
        self.check_pins()
        self.check_scan()
        self.check_utilization()
        return self.faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, os.environ)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    checker = Checker(read_def(args.def_file), read_lef_macros(args.lef), settings, limits)
    faults = checker.run()
    for note in checker.notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"check_floorplan.py: {args.def_file}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
