#!/usr/bin/env python3
# ==========================================================================
# make_floorplan_cases.py
# Small placed DEFs for the floorplan checker
# ==========================================================================
"""Write a small placed partition that meets every floorplan target, and
copies of it with one fault each, into tests/cases/floorplan/.

The partition has the real outline, macros, rows and halos, a few ports
and 16 short scan chains. cases.txt lists each file with the message that
check_floorplan.py must give for it and the settings it is run with.
"""

import argparse
import os

UNITS = 1000
SITE = 54
ROW = 270
SITES = 1981
ROWS = 374
WIDTH = SITES * SITE
HEIGHT = ROWS * ROW
HALO = 2160
PIN_HALF = 96
TRACK_START = 12
TRACK_STEP = 48

# Placed as the flow places them on this outline
MACROS = [
    ("u_value_way0", "fakeram_256x128", 0, 15120, "FN", 16720, 84000),
    ("u_value_way1", "fakeram_256x128", 90234, 15120, "N", 16720, 84000),
    ("u_tag_way0", "fakeram7_64x28", 28026, 84240, "FN", 14630, 6000),
    ("u_tag_way1", "fakeram7_64x28", 64314, 84240, "N", 14630, 6000),
]
CHAINS = 16
CHAIN_LENGTH = 3
FLOP = "SDFHx1_ASAP7_75t_L"
FLOP_WIDTH = 1350
BUFFER = "BUFx2_ASAP7_75t_L"


def track(x):
    return TRACK_START + round((x - TRACK_START) / TRACK_STEP) * TRACK_STEP


class Layout:
    def __init__(self):
        self.macros = [list(macro) for macro in MACROS]
        self.rows = self.cut_rows()
        self.cells = []
        self.pins = []
        self.nets = []
        self.special = []
        self.build_scan()
        self.build_enable()
        self.build_spare()
        self.build_pins()

    def cut_rows(self):
        rows = []
        for index in range(ROWS):
            bottom, top = index * ROW, (index + 1) * ROW
            blocked = sorted((x - HALO, x + width + HALO) for _, _, x, y, _, width, height in MACROS
                             if y - HALO < top and bottom < y + height + HALO)
            start = 0
            spans = []
            for left, right in blocked:
                if left > start:
                    spans.append((start, left))
                start = max(start, right)
            if start < WIDTH:
                spans.append((start, WIDTH))
            for piece, (left, right) in enumerate(spans):
                first = -(-left // SITE)
                last = right // SITE
                if last > first:
                    orient = "FS" if index % 2 else "N"
                    rows.append((f"ROW_{index}_{piece}", first * SITE, bottom, orient, last - first))
        return rows

    def build_scan(self):
        for chain in range(CHAINS):
            previous = ("PIN", f"scan_in[{chain}]")
            x = 20000 + chain * 3240
            for position in range(CHAIN_LENGTH):
                name = f"chain{chain}_flop{position}"
                self.cells.append([name, FLOP, x, 2700 + position * ROW * 2, "N"])
                self.nets.append([f"{name}_si", [previous, (name, "SI")]])
                previous = (name, "QN")
            buffer = f"scan_out_buffer_{chain}"
            self.cells.append([buffer, BUFFER, x + FLOP_WIDTH * 2, 2700, "N"])
            self.nets.append([f"{buffer}_a", [previous, (buffer, "A")]])
            self.nets.append([f"scan_out[{chain}]", [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]])

    def build_enable(self):
        loads = [(name, "SE") for name, master, *_ in self.cells if master == FLOP]
        self.nets.append(["scan_en", [("PIN", "scan_en")] + loads])

    def build_spare(self):
        self.cells.append(["spare_compare_0", FLOP, 60000, 40500, "N"])
        self.cells.append(["spare_tie_0", "TIELOx1_ASAP7_75t_L", 62160, 40500, "N"])
        self.nets.append(["spare_low_0", [("spare_tie_0", "L"), ("spare_compare_0", "D"),
                                          ("spare_compare_0", "SI"), ("spare_compare_0", "SE")]])

    def build_pins(self):
        self.pins.append(["ret_valid", "INPUT", track(WIDTH / 2 - 2000), HEIGHT - PIN_HALF])
        self.pins.append(["ret_ready", "OUTPUT", track(WIDTH / 2 - 1000), HEIGHT - PIN_HALF])
        self.pins.append(["clk", "INPUT", track(WIDTH / 2), PIN_HALF])
        self.pins.append(["pkt_valid", "OUTPUT", track(WIDTH / 2 - 3000), PIN_HALF])
        self.pins.append(["scan_en", "INPUT", track(WIDTH / 2 + 3000), PIN_HALF])
        for chain in range(CHAINS):
            centre = 20000 + chain * 3240
            self.pins.append([f"scan_in[{chain}]", "INPUT", track(centre - 200), PIN_HALF])
            self.pins.append([f"scan_out[{chain}]", "OUTPUT", track(centre + 200), PIN_HALF])

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dte_encoder ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;"]
        for name, x, y, orient, count in self.rows:
            lines.append(f"ROW {name} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;")
        lines.append(f"TRACKS X {TRACK_START} DO {WIDTH // TRACK_STEP} STEP {TRACK_STEP} LAYER M5 ;")
        lines.append(f"TRACKS Y 12 DO {HEIGHT // 48} STEP 48 LAYER M4 ;")
        components = [(name, master, x, y, orient, "FIXED") for name, master, x, y, orient, _, _ in self.macros]
        components += [(name, master, x, y, orient, "PLACED") for name, master, x, y, orient in self.cells]
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, x, y, orient, status in components:
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, x, y in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M5 ( -12 -{PIN_HALF} ) ( 12 {PIN_HALF} ) + FIXED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for name, layer, width, x0, y0, x1, y1 in self.special:
            lines.append(f"    - {name} + ROUTED {layer} {width} + SHAPE STRIPE ( {x0} {y0} ) ( {x1} {y1} ) + USE POWER ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, connections in self.nets:
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            lines.append(f"    - {name} {pins} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def pin(layout, name):
    return next(entry for entry in layout.pins if entry[0] == name)


def macro(layout, name):
    return next(entry for entry in layout.macros if entry[0] == name)


# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------
def rotated_macro(layout):
    macro(layout, "u_value_way0")[4] = "W"


def macro_facing_out(layout):
    macro(layout, "u_value_way0")[4] = "N"


def macro_off_track(layout):
    macro(layout, "u_tag_way1")[3] += 24


def pin_wrong_edge(layout):
    pin(layout, "ret_valid")[3] = PIN_HALF


def clock_off_middle(layout):
    pin(layout, "clk")[2] = track(WIDTH / 2 + 10000)


def row_in_halo(layout):
    layout.rows.append(("ROW_halo", 43200, 86400, "N", 40))


def cell_in_halo(layout):
    layout.cells.append(["stray_flop", FLOP, 17280, 50000 // ROW * ROW, "N"])


def broken_chain(layout):
    net = next(entry for entry in layout.nets if entry[0] == "chain5_flop1_si")
    net[1] = net[1][:1]


def enable_missing(layout):
    net = next(entry for entry in layout.nets if entry[0] == "scan_en")
    net[1] = [connection for connection in net[1] if connection[0] != "chain9_flop2"]


def spare_untied(layout):
    net = next(entry for entry in layout.nets if entry[0] == "spare_low_0")
    net[1] = [connection for connection in net[1] if connection != ("spare_compare_0", "SE")]
    enable = next(entry for entry in layout.nets if entry[0] == "scan_en")
    enable[1].append(("spare_compare_0", "SE"))


def wire_above_top(layout):
    layout.special.append(("VDD", "M7", 320, 10000, 0, 10000, HEIGHT))


CASES = [
    ("good.def", None, "PASS", "UTIL_TARGET=0"),
    ("rotated_macro.def", rotated_macro, "not upright", "UTIL_TARGET=0"),
    ("macro_facing_out.def", macro_facing_out, "facing away from the middle", "UTIL_TARGET=0"),
    ("macro_off_track.def", macro_off_track, "off their tracks", "UTIL_TARGET=0"),
    ("pin_wrong_edge.def", pin_wrong_edge, "ret_valid is not on the north edge", "UTIL_TARGET=0"),
    ("clock_off_middle.def", clock_off_middle, "clk is", "UTIL_TARGET=0"),
    ("row_in_halo.def", row_in_halo, "reaches into the halo", "UTIL_TARGET=0"),
    ("cell_in_halo.def", cell_in_halo, "stray_flop lies in the halo", "UTIL_TARGET=0"),
    ("broken_chain.def", broken_chain, "chain 5 breaks", "UTIL_TARGET=0"),
    ("long_chain.def", None, "has 3 flops, over 2", "UTIL_TARGET=0 SCAN_MAX_LENGTH=2"),
    ("enable_missing.def", enable_missing, "1 scan flops do not take scan_en", "UTIL_TARGET=0"),
    ("wire_above_top.def", wire_above_top, "wires on M7", "UTIL_TARGET=0"),
    ("spare_untied.def", spare_untied, "1 scan flops are in no chain, such as spare_compare_0", "UTIL_TARGET=0"),
    ("low_utilization.def", None, "off the 54% target", "OUTLINE_FROZEN=1"),
    ("high_utilization.def", None, "is over 0.1%", "UTIL_MAX=0.1"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/floorplan")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    manifest = ["# file | message that the checker must print, or PASS | settings"]
    for name, fault, expected, overrides in CASES:
        layout = Layout()
        if fault:
            fault(layout)
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(layout.text())
        manifest.append(f"{name} | {expected} | {overrides}")
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    print(f"make_floorplan_cases.py: {len(CASES)} cases in {args.out}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
