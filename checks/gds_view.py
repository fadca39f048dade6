import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYER = "M9"


def fail(message):
    print(f"GDS_VIEW FAIL: {message}")
    sys.exit(1)


def netlist_ports(path):
    """Name of the top module and the bit names of its ports, from its input and output declarations."""
    ports = []
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    for direction, high, low, names in re.findall(r"\b(input|output|inout)(?:\s*\[(\d+):(\d+)\]\s*|\s+)([^;]+);", module.group(3)):
        for name in names.replace(",", " ").split():
            if high:
                step = 1 if int(high) >= int(low) else -1
                ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.append(name)
    if not ports:
        raise ValueError(f"{path}: no ports declared")
    return module.group(1), ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the hand-off cell's name")
    parser.add_argument("--black-box", action="append", default=[],
                        help="master that the kit has no layout for, kept as an empty cell")
    arguments = parser.parse_args()

    try:
        module, ports = netlist_ports(arguments.netlist)
        technology = open(arguments.technology).read()
    except (OSError, ValueError) as error:
        fail(str(error))
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'(M\d+(?:\.PIN|\.LABEL)?) : (\d+)/(\d+)'", technology)}
    if len(numbers) < 27:
        fail(f"{arguments.technology} maps {len(numbers)} metal layers, not the 27 of M1 to M9")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    failures = []

    # one top, named for the block, as the netlist's module
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, not [{arguments.top}]")
    if module != arguments.top:
        failures.append(f"the netlist's module is {module}, not {arguments.top}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top}")

    # every referenced cell has a layout, black boxes aside
    referenced = {}
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            referenced.setdefault(instance.cell.name, 0)
            referenced[instance.cell.name] += 1
    empty = []
    black = []
    for name in sorted(referenced):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            (black if name in arguments.black_box else empty).append(name)
    if empty:
        failures.append(f"{len(empty)} referenced cells without a layout: {' '.join(empty[:10])}")
    ghosts = [name for name in arguments.black_box if name not in referenced]
    if ghosts:
        failures.append(f"black boxes that the block does not use: {' '.join(ghosts)}")
    unnamed = [cell.name for cell in layout.each_cell() if not cell.name]
    if unnamed:
        failures.append(f"{len(unnamed)} cells without a name")

    # pins: a label for every port on a pin layer, signals on M4 to M7, supplies on M9
    labels = {}
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, set()).add(name.split(".")[0])
    pin_shapes = {}
    for name, (layer, datatype) in numbers.items():
        if name.endswith(".PIN"):
            index = layout.find_layer(layer, datatype)
            if index is not None and not top.shapes(index).is_empty():
                pin_shapes[name.split(".")[0]] = top.shapes(index).size()
    for port in ports:
        layers = labels.get(port)
        if not layers:
            failures.append(f"port {port} has no pin label")
        elif not layers <= SIGNAL_LAYERS:
            failures.append(f"port {port} on {' '.join(sorted(layers))}")
    for supply in ("VDD", "VSS"):
        if labels.get(supply) != {SUPPLY_LAYER}:
            failures.append(f"{supply} labelled on {' '.join(sorted(labels.get(supply, []))) or 'no layer'}")
    strangers = sorted(set(labels) - set(ports) - {"VDD", "VSS"})
    if strangers:
        failures.append(f"{len(strangers)} labels of no port, e.g. {strangers[0]}")
    stray = sorted(set(pin_shapes) - SIGNAL_LAYERS - {SUPPLY_LAYER})
    if stray:
        failures.append(f"pin shapes on {' '.join(stray)}")

    print(f"gds: {arguments.gds}, top {', '.join(tops)}, {layout.cells()} cells, {len(referenced)} referenced")
    print(f"black boxes, empty as the kit has no layout for them: {' '.join(black) or 'none'}")
    print("pin shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(pin_shapes.items())))
    print(f"ports: {len(ports)} of module {module} in {arguments.netlist}, {sum(port in labels for port in ports)} labelled")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} faults, the first: {failures[0]}")
    print(f"GDS_VIEW PASS: one top cell {arguments.top}, every referenced cell has a layout but the "
          f"{len(black)} black boxes, {len(ports)} ports labelled on M4 to M7 and the supplies on M9")


if __name__ == "__main__":
    main()
