#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

MACRO = re.compile(r"^(fakeram|fakeregfile)")
FILLER = re.compile(r"^FILLER")


class DefError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise DefError("no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise DefError(f"cannot read DIEAREA '{die.group(1).strip()}'")
    if len(points) > 2:
        raise DefError("DIEAREA is a polygon, not a rectangle")
    (x0, y0), (x1, y1) = points
    die_box = (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(.*?);", text, re.M):
        words = match.group(1).split()
        try:
            x, y = int(words[2]), int(words[3])
            count_x, count_y = int(words[6]), int(words[8])
            step_x, step_y = int(words[10]), int(words[11])
        except (IndexError, ValueError):
            raise DefError(f"cannot read ROW {match.group(1).strip()}")
        rows.append((x, y, count_x, count_y, step_x, step_y))
    if not rows:
        raise DefError("no ROW")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError("no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"cannot read component '{statement.strip()[:80]}'")
        components.append((words[1], words[2], "UNPLACED" not in words))
    if len(components) != int(section.group(1)):
        raise DefError(f"COMPONENTS says {section.group(1)}, found {len(components)}")

    return scale, die_box, rows, components


def core_box(rows, scale):
    heights = sorted({y for _, y, *_ in rows})
    pitches = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    row_height = min(pitches) if pitches else None
    if row_height is None:
        raise DefError("a single row gives no row height")
    left = min(x for x, *_ in rows)
    right = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
    bottom = min(y for _, y, *_ in rows)
    top = max(y + count_y * row_height for _, y, _, count_y, _, _ in rows)
    return left / scale, bottom / scale, right / scale, top / scale


def main():
    parser = argparse.ArgumentParser(description="die outline and utilization of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--stage", choices=["floorplan", "place", "route", "final"], required=True)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--aspect-tolerance", type=float, default=2.0, help="percent")
    parser.add_argument("--utilization", type=float, default=52.0, help="percent, at the floorplan")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="points")
    parser.add_argument("--netlist", help="synthesized netlist, whose cells give the starting utilization")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        scale, die, rows, components = read_def(args.def_file)
        core = core_box(rows, scale)
    except (OSError, DefError) as error:
        print(f"OUTLINE FAIL: {error}")
        return 1

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    cells = macros = fillers = unplaced = 0
    missing = set()
    for name, master, placed in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if not placed:
            unplaced += 1
        if MACRO.match(master):
            macro_area += width * height
            macros += 1
        elif FILLER.match(master):
            fillers += 1
        else:
            cell_area += width * height
            cells += 1

    print(f"def {args.def_file}, stage {args.stage}")
    print(f"  die        {die_width:9.3f} x {die_height:8.3f} um")
    print(f"  core       {core[2] - core[0]:9.3f} x {core[3] - core[1]:8.3f} um, {core_area:.1f} um2")
    print(f"  cells      {cells:9d}  {cell_area:10.1f} um2 (fillers {fillers} not counted)")
    print(f"  macros     {macros:9d}  {macro_area:10.1f} um2")
    if missing:
        for master in sorted(missing):
            print(f"  no LEF size for {master}")
        print(f"OUTLINE FAIL: {len(missing)} masters without a LEF size")
        return 1
    if die_height <= 0 or core_area <= 0:
        print("OUTLINE FAIL: empty die or core")
        return 1

    failures = []
    aspect = die_width / die_height
    aspect_error = 100.0 * (aspect - args.aspect) / args.aspect
    print(f"  aspect     {aspect:9.3f} : 1 ({aspect_error:+.2f}% from {args.aspect:g})")
    if abs(aspect_error) > args.aspect_tolerance:
        failures.append(f"aspect {aspect:.3f} off {args.aspect:g} by more than {args.aspect_tolerance:g}%")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"  utilization {utilization:8.2f}% (placed components)")

    # the floorplan is sized from the synthesized cells, before taps and scan flops
    if args.netlist:
        try:
            with open_text(args.netlist) as handle:
                instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", handle.read(), re.M)
        except OSError as error:
            print(f"OUTLINE FAIL: {error}")
            return 1
        netlist_cells = [master for master in instances if master in sizes and not MACRO.match(master)]
        netlist_macros = [master for master in instances if MACRO.match(master)]
        if not netlist_cells or any(master not in sizes for master in netlist_macros):
            print(f"OUTLINE FAIL: no cells with a LEF size in {args.netlist}")
            return 1
        netlist_area = sum(sizes[master][0] * sizes[master][1] for master in netlist_cells + netlist_macros)
        print(f"  netlist    {len(netlist_cells):9d}  cells and {len(netlist_macros)} macros, {netlist_area:.1f} um2")
        utilization = 100.0 * netlist_area / core_area
        print(f"  utilization {utilization:8.2f}% (synthesized netlist)")
    if args.stage == "floorplan":
        if abs(utilization - args.utilization) > args.utilization_tolerance:
            failures.append(f"utilization {utilization:.2f}% not within {args.utilization_tolerance:g} points of {args.utilization:g}%")
    if unplaced and args.stage != "floorplan":
        failures.append(f"{unplaced} components unplaced")

    if failures:
        print("OUTLINE FAIL: " + ", ".join(failures))
        return 1
    print(f"OUTLINE PASS: aspect {aspect:.3f}, utilization {utilization:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
