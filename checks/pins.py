#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = 1000
CLOCK_PITCH = 64
CLOCK_OFFSET = 16
CLOCK_SPREAD = 640
CLOCK_HALF_WIDTH = 16
CLOCK_LENGTH = 500
SHOWN = 3

# DEF orientation as a map of a point relative to the pin's placed point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
TABLE_LINE = re.compile(r"pin_shape\s+(\{[^}]*\}|\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")


class PinError(Exception):
    pass


def box(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def show(shape):
    return "{} ({} {} {} {})".format(*shape)


def read_table(path):
    shapes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = TABLE_LINE.fullmatch(text)
            if not match:
                raise PinError(f"cannot read line {number} of {path}: {text[:80]}")
            name = match.group(1).strip("{}")
            coordinates = (int(value) for value in match.groups()[2:])
            shapes.setdefault(name, []).append(box(match.group(2), *coordinates))
    if not shapes:
        raise PinError(f"no pin_shape line in {path}")
    return shapes


def clock_shapes(die):
    # flow/pins.tcl rounds the middle of the die onto the M7 grid and puts
    # core_clk 0.64 um west of it and hclk 0.64 um east. The middle is kept
    # doubled, so an odd die width stays exact in integers.
    doubled_middle = die[0] + die[2]
    grid = (doubled_middle - 2 * CLOCK_OFFSET + CLOCK_PITCH) // (2 * CLOCK_PITCH)
    centre = grid * CLOCK_PITCH + CLOCK_OFFSET
    shapes = {}
    for name, x in (("core_clk", centre - CLOCK_SPREAD), ("hclk", centre + CLOCK_SPREAD)):
        shapes[name] = [box("M7", x - CLOCK_HALF_WIDTH, die[1], x + CLOCK_HALF_WIDTH, die[1] + CLOCK_LENGTH)]
    return shapes


def point(tokens, index, statement):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise PinError(f"cannot read a point in '{statement}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise PinError(f"cannot read a point in '{statement}'")


def read_pin(statement):
    tokens = TOKEN.findall(statement)
    text = " ".join(tokens)[:100]
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinError(f"cannot read PINS entry '{text}'")
    name = tokens[1]
    supply = False
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise PinError(f"cannot read PINS entry '{text}'")
        keyword = tokens[index + 1]
        index += 2

        if keyword in ("NET", "DIRECTION") and index < len(tokens):
            index += 1
        elif keyword == "USE" and index < len(tokens):
            supply = supply or tokens[index] in ("POWER", "GROUND")
            index += 1
        elif keyword == "SPECIAL":
            supply = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER" and index < len(tokens):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(tokens, index, text)
            high = point(tokens, index + 4, text)
            port["shapes"].append((layer, low, high))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER") and index + 4 < len(tokens):
            if port is None or port["place"] is not None:
                raise PinError(f"placement without a port of its own in '{text}'")
            orientation = tokens[index + 4]
            if orientation not in ORIENTATIONS:
                raise PinError(f"unknown orientation {orientation} in '{text}'")
            port["place"] = (point(tokens, index, text), orientation)
            index += 5
        else:
            raise PinError(f"cannot read '+ {keyword}' in PINS entry '{text}'")

    shapes = []
    unplaced = False
    for port in ports:
        if port["place"] is None:
            unplaced = True
            continue
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            x0, y0 = turn(*low)
            x1, y1 = turn(*high)
            shapes.append(box(layer, origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1))
    return name, supply, shapes, unplaced


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise PinError(f"no UNITS DISTANCE MICRONS in {path}")
    if int(units.group(1)) != UNITS:
        raise PinError(f"{path} has {units.group(1)} units to the micron, the table {UNITS}")

    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise PinError(f"no rectangular DIEAREA in {path}")
    die = tuple(int(value) for value in die.groups())

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise PinError(f"no PINS section in {path}")
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    if not statements:
        raise PinError(f"empty PINS section in {path}")
    if len(statements) != int(section.group(1)):
        raise PinError(f"PINS {section.group(1)} in {path} but {len(statements)} entries")

    pins = {}
    supplies = []
    unplaced = []
    for statement in statements:
        name, supply, shapes, loose = read_pin(statement)
        if name in pins or name in supplies:
            raise PinError(f"port {name} twice in PINS of {path}")
        if supply:
            supplies.append(name)
            continue
        if loose:
            unplaced.append(name)
        pins[name] = shapes
    if not pins:
        raise PinError(f"no signal pins in {path}")
    return die, pins, supplies, unplaced


def differences(expected, actual, unplaced):
    found = []
    for name, shapes in expected.items():
        if name not in actual:
            found.append(f"{name} missing from the DEF")
            continue
        if name in unplaced:
            found.append(f"{name} has a port with no placement")
        wanted = sorted(shapes)
        have = sorted(actual[name])
        if wanted == have:
            continue
        if len(wanted) == 1 and len(have) == 1:
            found.append(f"{name} {show(have[0])} where the table has {show(wanted[0])}")
            continue
        lacking = [shape for shape in wanted if shape not in have]
        extra = [shape for shape in have if shape not in wanted]
        parts = [f"lacks {show(shape)}" for shape in lacking] + [f"has extra {show(shape)}" for shape in extra]
        found.append(f"{name} {', '.join(parts) or 'repeats a shape'}")
    for name in actual:
        if name not in expected:
            found.append(f"{name} not in the table")
    return found


def main():
    parser = argparse.ArgumentParser(description="final pins against the level's pin table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        die, pins, supplies, unplaced = read_def(args.def_path)
    except (OSError, UnicodeDecodeError, PinError) as error:
        print(f"PINS FAIL: {error}")
        return 1

    clocks = clock_shapes(die)
    expected = {name: list(shapes) for name, shapes in table.items()}
    for name, shapes in clocks.items():
        expected.setdefault(name, []).extend(shapes)

    print(f"table: {sum(len(shapes) for shapes in table.values())} shapes of {len(table)} pins in {args.table}")
    print("clocks: " + ", ".join(f"{name} {show(shapes[0])}" for name, shapes in clocks.items()))
    print(f"def: {len(pins)} signal pins, {sum(len(shapes) for shapes in pins.values())} shapes, "
          f"supply pins not compared: {' '.join(supplies) or 'none'}")

    found = differences(expected, pins, unplaced)
    for line in found:
        print(f"  {line}")
    if found:
        count = f"{len(found)} difference" + ("s" if len(found) > 1 else "")
        print(f"PINS FAIL: {count} from {args.table}: {'; '.join(found[:SHOWN])}"
              + ("; ..." if len(found) > SHOWN else ""))
        return 1
    print(f"PINS PASS: {len(expected)} pins as in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
