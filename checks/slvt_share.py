#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, leaf_cells, read_modules, top_module

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="threshold flavour share of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        top = top_module(modules, args.top)
        counts = leaf_cells(modules, top)
    except (OSError, NetlistError) as error:
        print(f"SLVT_SHARE FAIL: {args.netlist}: {error}")
        return 1

    flavours = {name: 0 for name in NAMES.values()}
    macros = physical = 0
    unknown = {}
    for cell, count in counts.items():
        match = FLAVOUR.search(cell)
        if MACRO.match(cell):
            macros += count
        elif match and PHYSICAL.match(cell):
            physical += count
        elif match:
            flavours[NAMES[match.group(1)]] += count
        else:
            unknown[cell] = count

    total = sum(flavours.values())
    print(f"netlist {args.netlist}, top {top}")
    for name, count in flavours.items():
        share = 100.0 * count / total if total else 0.0
        print(f"  {name:<5} {count:8d}  {share:5.1f}%")
    print(f"  cells {total:8d}")
    print(f"  macros {macros} and physical cells {physical} not counted")

    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"  unknown cell {cell} x{count}")
        print(f"SLVT_SHARE FAIL: {len(unknown)} cell types of no known flavour")
        return 1
    if total == 0:
        print("SLVT_SHARE FAIL: no standard cells found")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    if share > args.max_slvt:
        print(f"SLVT_SHARE FAIL: SLVT {share:.1f}% of cells, above {args.max_slvt:g}%")
        return 1
    print(f"SLVT_SHARE PASS: SLVT {share:.1f}% of cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
