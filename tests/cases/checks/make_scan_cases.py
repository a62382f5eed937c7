#!/usr/bin/env python3
# ==========================================================================
# make_scan_cases.py
# Broken scan netlists derived from scan_good.v
# ==========================================================================

import os

HERE = os.path.dirname(os.path.abspath(__file__))

# name, line of scan_good.v to change, replacement, description
CASES = [
    ("scan_broken_link.v", ".SI(q0_1), .QN(q0_2)", ".SI(data), .QN(q0_2)",
     "Bad input, chain 0 cut after its second flop"),
    ("scan_enable_tied.v", ".D(mix), .SE(scan_en)", ".D(mix), .SE(1'b0)",
     "Bad input, one flop of chain 0 never shifts"),
    ("scan_gate_test_off.v", ".ENA(data), .SE(scan_en)", ".ENA(data), .SE(1'b0)",
     "Bad input, clock gate of chain 1 closed in shift"),
    ("scan_spare_untied.v", ".SE(spare_low), .SI(spare_low)", ".SE(scan_en), .SI(spare_low)",
     "Bad input, a spare flop that scan_en reaches but no chain holds"),
]


def main():
    with open(os.path.join(HERE, "scan_good.v")) as handle:
        good = handle.read()
    for name, old, new, description in CASES:
        if good.count(old) != 1:
            raise SystemExit(f"{name}: the text to change is not in scan_good.v exactly once")
        text = good.replace(old, new)
        text = text.replace("// scan_good.v\n// Hand-stitched netlist of three scan chains", f"// {name}\n// {description}")
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
