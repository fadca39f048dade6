import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYER = "M9"
OPEN_LAYERS = {f"M{index}" for index in range(1, 8)}
# M8 and M9 may carry blockage only where the block has metal of its own
METAL_LAYERS = {"M8", "M9"}


def fail(message):
    print(f"LEF_ABSTRACT FAIL: {message}")
    sys.exit(1)


class LefError(Exception):
    pass


def read_lef(path, macro_name):
    """Size, pins {name: (use, [(layer, box)])} and blockages [(layer, box)] of one macro."""
    with open(path) as handle:
        statements = []
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append((number, line))
    size = None
    pins = {}
    blockages = []
    macro = None
    pin = None
    block = None
    layer = None
    units = None
    for number, line in statements:
        words = line.rstrip(";").split()
        head = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if head == "MACRO":
                if words[1] == macro_name:
                    macro = words[1]
                continue
            if head == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            continue
        if block is None and pin is None:
            if head == "END" and len(words) == 2 and words[1] == macro:
                return units, size, pins, blockages
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            elif head == "OBS":
                block = "OBS"
            elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise LefError(f"{where}: cannot read '{line}' in MACRO")
            continue
        if block == "OBS":
            if head == "END":
                block = None
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                blockages.append((layer, tuple(float(word) for word in words[1:5])))
            else:
                raise LefError(f"{where}: cannot read '{line}' in OBS")
            continue
        if head == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif head == "END":
            pass
        elif head == "USE":
            pins[pin][0] = words[1]
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            pins[pin][1].append((layer, tuple(float(word) for word in words[1:5])))
        elif head in ("DIRECTION", "PORT", "SHAPE") or head.startswith("ANTENNA"):
            pass
        else:
            raise LefError(f"{where}: cannot read '{line}' in PIN {pin}")
    raise LefError(f"{path}: no MACRO {macro_name}, or it has no END")


def layer_numbers(technology_file):
    """{name: (layer, datatype)} for the drawing, pin and label purposes of the metals."""
    numbers = {}
    for name, layer, datatype in re.findall(r"'(M\d+(?:\.PIN|\.LABEL)?) : (\d+)/(\d+)'", open(technology_file).read()):
        numbers[name] = (int(layer), int(datatype))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True, help="the hand-off cell's name")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance

    try:
        _, size, pins, blockages = read_lef(arguments.lef, arguments.top)
        numbers = layer_numbers(arguments.technology)
    except (OSError, LefError, ValueError, IndexError) as error:
        fail(str(error))
    if size is None:
        fail(f"{arguments.lef} gives no SIZE")
    if len(numbers) < 27:
        fail(f"{arguments.technology} maps {len(numbers)} metal layers, not the 27 of M1 to M9")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has top cells {tops}")
    top = layout.top_cell()
    dbu = layout.dbu

    def box_of(box):
        return (round(box.left * dbu, 6), round(box.bottom * dbu, 6), round(box.right * dbu, 6), round(box.top * dbu, 6))

    # GDS pins: label texts on the metals' label purpose inside pin shapes
    gds_pins = {}
    gds_shapes = {}
    for metal in sorted({name.split(".")[0] for name in numbers}):
        if f"{metal}.PIN" not in numbers or f"{metal}.LABEL" not in numbers:
            continue
        pin_index = layout.find_layer(*numbers[f"{metal}.PIN"])
        label_index = layout.find_layer(*numbers[f"{metal}.LABEL"])
        if pin_index is None or label_index is None:
            continue
        shapes = [shape.box for shape in top.shapes(pin_index).each() if shape.is_box()]
        polygons = [shape for shape in top.shapes(pin_index).each() if not shape.is_box()]
        if polygons:
            fail(f"{len(polygons)} pin shapes on {metal} are no rectangles")
        gds_shapes[metal] = [box_of(box) for box in shapes]
        for text in top.shapes(label_index).each():
            if not text.is_text():
                continue
            point = db.Point(text.text.x, text.text.y)
            inside = [box for box in shapes if box.contains(point)]
            if not inside:
                fail(f"label {text.text.string} on {metal} lies on no pin shape")
            gds_pins.setdefault(text.text.string, []).extend((metal, box_of(box)) for box in inside)

    # die from the GDS's die area layer
    die_layer = re.search(r"'DIEAREA : (\d+)/(\d+)'", open(arguments.technology).read())
    if not die_layer:
        fail(f"{arguments.technology} maps no DIEAREA layer")
    boundary = layout.find_layer(int(die_layer.group(1)), int(die_layer.group(2)))
    outline = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if outline.empty():
        fail("the GDS has no die area")
    width, height = outline.width() * dbu, outline.height() * dbu

    failures = []
    if abs(size[0] - width) > tolerance or abs(size[1] - height) > tolerance:
        failures.append(f"SIZE {size[0]} by {size[1]} against the GDS boundary {width:.3f} by {height:.3f}")

    def near(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    signal = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    supply = {name: (use, shapes) for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    other = [name for name, (use, _) in pins.items() if use not in ("SIGNAL", "POWER", "GROUND", "CLOCK")]
    signal.update({name: shapes for name, (use, shapes) in pins.items() if use == "CLOCK"})
    if other:
        failures.append(f"pins of another use: {', '.join(other)}")

    # signal pins, both ways
    moved = []
    for name, shapes in sorted(signal.items()):
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        for layer, box in shapes:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} on {layer}")
            if box[3] >= height - tolerance:
                failures.append(f"pin {name} on the north edge")
            matches = [gds for gds in gds_pins.get(name, []) if gds[0] == layer and near(gds[1], box)]
            if not matches:
                moved.append(f"{name} {layer} {box} (GDS: {gds_pins.get(name, 'none')})")
    missing = sorted(name for name in gds_pins if name not in pins)
    unlabelled = sum(len(boxes) for layer, boxes in gds_shapes.items() if layer != SUPPLY_LAYER) \
        - sum(len(entries) for name, entries in gds_pins.items() if name not in ("VDD", "VSS"))
    if unlabelled:
        failures.append(f"{unlabelled} GDS signal pin shapes without a label")
    if moved:
        failures.append(f"{len(moved)} pins not where the GDS has them, e.g. {moved[0]}")
    if missing:
        failures.append(f"{len(missing)} GDS pins missing from the LEF, e.g. {missing[0]}")

    # Supplies on M9. The GDS labels one strap of each, so every LEF shape must
    # be a GDS pin shape, the labelled strap must be among them, and the GDS
    # must have no other M9 pin shape.
    supply_shapes = 0
    for name in ("VDD", "VSS"):
        if name not in supply:
            failures.append(f"no supply pin {name}")
            continue
        use, shapes = supply[name]
        supply_shapes += len(shapes)
        layers = sorted({layer for layer, _ in shapes})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"{name} on {', '.join(layers) or 'no layer'}")
        for layer, box in shapes:
            if not any(near(gds, box) for gds in gds_shapes.get(layer, [])):
                failures.append(f"{name} shape {box} is no GDS pin shape")
                break
        labelled = [box for layer, box in gds_pins.get(name, []) if layer == SUPPLY_LAYER]
        if not labelled or not all(any(near(box, own) for _, own in shapes) for box in labelled):
            failures.append(f"the GDS label of {name} is on no LEF shape of {name}")
    if len(gds_shapes.get(SUPPLY_LAYER, [])) != supply_shapes:
        failures.append(f"{len(gds_shapes.get(SUPPLY_LAYER, []))} GDS pin shapes on {SUPPLY_LAYER}, {supply_shapes} supply shapes in the LEF")

    # blockages: open layers anywhere in the die, M8 and M9 only on own metal
    metal_regions = {}
    for layer in METAL_LAYERS:
        index = layout.find_layer(*numbers[layer])
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        metal_regions[layer] = region.merged()
    counts = {}
    for layer, box in blockages:
        counts[layer] = counts.get(layer, 0) + 1
        if layer in OPEN_LAYERS:
            if box[0] < -tolerance or box[1] < -tolerance or box[2] > width + tolerance or box[3] > height + tolerance:
                failures.append(f"blockage on {layer} outside the die: {box}")
        elif layer in METAL_LAYERS:
            shape = db.Region(db.Box(*(round(value / dbu) for value in box)))
            uncovered = shape - metal_regions[layer]
            if not uncovered.is_empty():
                failures.append(f"blockage on {layer} at {box} is not over the block's own {layer}")
        else:
            failures.append(f"blockage on {layer}")

    print(f"lef: {arguments.lef}, SIZE {size[0]} by {size[1]}, {len(signal)} signal pins, supplies {', '.join(sorted(supply))}")
    print(f"gds: {arguments.gds}, {len(gds_pins)} labelled pins")
    print("blockages: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    print(f"tolerance: {tolerance} um on every edge of a pin")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} faults, the first: {failures[0]}")
    print(f"LEF_ABSTRACT PASS: {len(signal)} signal pins on M4 to M7 as in the GDS, none on the north edge, "
          f"supplies on M9, blockages on M1 to M7 and over the block's own M8")


if __name__ == "__main__":
    main()
