import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 3
LISTED = 20
SUPPLY_USES = ("POWER", "GROUND")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
UNIT_WORDS = ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY")


class LefError(Exception):
    pass


def fail(message):
    print(f"LEF DROP-IN FAIL: {message}")
    sys.exit(1)


def statements(path):
    """(line number, words, ended by a semicolon) for every statement of the file."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = []
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if word == ";":
                    if not words:
                        raise LefError(f"{path}:{number}: empty statement")
                    yield number, words, True
                    words = []
                else:
                    words.append(word)
            if words:
                yield number, words, False


def numbers(words, where):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{where}: cannot read numbers in '{' '.join(words)}'")


def shape(words, where):
    if words[1] == "MASK":
        words = words[:1] + words[3:]
    values = numbers(words[1:], where)
    if words[0] == "RECT":
        if len(values) != 4:
            raise LefError(f"{where}: RECT needs four numbers")
        x0, y0, x1, y1 = values
        return ("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"{where}: cannot read POLYGON")
    return ("POLYGON",) + values


def read_lef(path):
    macros = []
    macro = pin = port = None
    block = None
    layer = None
    for number, words, ended in statements(path):
        where = f"{path}:{number}"
        head = words[0]
        opener = head in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END")
        if ended == opener:
            raise LefError(f"{where}: cannot read '{' '.join(words)}'")

        # library level
        if macro is None:
            if block == "UNITS":
                if words == ["END", "UNITS"]:
                    block = None
                elif head not in UNIT_WORDS:
                    raise LefError(f"{where}: cannot read '{' '.join(words)}' in UNITS")
            elif head == "UNITS" and len(words) == 1:
                block = "UNITS"
            elif head == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": []}
                macros.append(macro)
            elif head in HEADER or words == ["END", "LIBRARY"]:
                pass
            else:
                raise LefError(f"{where}: cannot read '{' '.join(words)}'")
            continue

        # obstructions
        if block == "OBS":
            if words == ["END"]:
                block = None
            elif head == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif head in ("RECT", "POLYGON") and len(words) > 1 and layer:
                macro["obstructions"].append((layer,) + shape(words, where))
            else:
                raise LefError(f"{where}: cannot read '{' '.join(words)}' in OBS")
            continue

        # pin shapes
        if port is not None:
            if words == ["END"]:
                pin["ports"].append(tuple(sorted(port, key=str)))
                port = None
            elif head == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif head in ("RECT", "POLYGON") and len(words) > 1 and layer:
                port.append((layer,) + shape(words, where))
            elif head == "CLASS":
                pass
            else:
                raise LefError(f"{where}: cannot read '{' '.join(words)}' in a PORT of {pin['name']}")
            continue

        # pin
        if pin is not None:
            if words == ["END", pin["name"]]:
                pin = None
            elif head == "PORT" and len(words) == 1:
                port = []
                layer = None
            elif head in ("DIRECTION", "USE") and len(words) >= 2:
                pin[head.lower()] = " ".join(words[1:])
            elif head == "SHAPE" or head.startswith("ANTENNA"):
                pass
            else:
                raise LefError(f"{where}: cannot read '{' '.join(words)}' in PIN {pin['name']}")
            continue

        # macro
        if words == ["END", macro["name"]]:
            macro = None
        elif head == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: PIN {words[1]} a second time")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif words == ["OBS"]:
            block = "OBS"
            layer = None
        elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = numbers(words[1:2] + words[3:4], where)
        elif head == "ORIGIN" and len(words) == 3:
            macro["origin"] = numbers(words[1:], where)
        elif head == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(words[1:]))
        elif head in ("CLASS", "FOREIGN", "SITE") and len(words) >= 2:
            macro[head.lower()] = " ".join(words[1:])
        else:
            raise LefError(f"{where}: cannot read '{' '.join(words)}' in MACRO {macro['name']}")

    if macro is not None or block is not None:
        raise LefError(f"{path}: ends inside a block")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    if "size" not in macros[0]:
        raise LefError(f"{path}: MACRO {macros[0]['name']} gives no SIZE")
    if not macros[0]["pins"]:
        raise LefError(f"{path}: MACRO {macros[0]['name']} has no PIN")
    return macros[0]


def text(item):
    if isinstance(item, tuple):
        return " ".join(str(value) for value in item)
    return "none" if item is None else str(item)


def size_text(macro):
    return "{} BY {}".format(*macro["size"])


def names(items):
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


def shapes_of(pin):
    return Counter(item for port in pin["ports"] for item in port)


def compare(lef, reference):
    differences = []

    # macro statements
    if lef["name"] != reference["name"]:
        differences.append(f"MACRO {lef['name']} where the reference has {reference['name']}")
    if lef["size"] != reference["size"]:
        differences.append(f"SIZE {size_text(lef)} where the reference has {size_text(reference)}")
    for key in ("class", "foreign", "origin", "symmetry", "site"):
        if lef.get(key) != reference.get(key):
            differences.append(f"{key.upper()} {text(lef.get(key))} where the reference has {text(reference.get(key))}")

    # pins both ways
    missing = sorted(set(reference["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(reference["pins"]))
    if missing:
        differences.append(f"not in the LEF: {names(missing)}")
    if extra:
        differences.append(f"not in the reference: {names(extra)}")

    for name in sorted(set(lef["pins"]) & set(reference["pins"])):
        own, other = lef["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if own[key] != other[key]:
                differences.append(f"{name} {key.upper()} {text(own[key])} where the reference has {text(other[key])}")
        own_shapes, other_shapes = shapes_of(own), shapes_of(other)
        if not own_shapes or not other_shapes:
            differences.append(f"{name} has no shape in {'the LEF' if not own_shapes else 'the reference'}")
            continue
        lost = sorted((other_shapes - own_shapes).elements(), key=str)
        added = sorted((own_shapes - other_shapes).elements(), key=str)
        if lost or added:
            found = "; ".join(text(item) for item in added[:SHOWN]) or "nothing"
            wanted = "; ".join(text(item) for item in lost[:SHOWN]) or "nothing"
            differences.append(f"{name} has {found} where the reference has {wanted}")
        elif sorted(own["ports"], key=str) != sorted(other["ports"], key=str):
            differences.append(f"{name} has its shapes in {len(own['ports'])} ports, the reference in {len(other['ports'])}")
    return differences


def supplies(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        reference = read_lef(arguments.reference)
    except (OSError, UnicodeDecodeError, LefError) as error:
        fail(str(error))

    for path, macro in ((arguments.lef, lef), (arguments.reference, reference)):
        signal = len(macro["pins"]) - len(supplies(macro))
        print(f"{path}: MACRO {macro['name']}, SIZE {size_text(macro)}, {signal} signal pins, "
              f"supplies {', '.join(sorted(supplies(macro))) or 'none'}, {len(macro['obstructions'])} obstruction shapes")

    # Obstructions follow each layout's own routing and straps, so they are
    # printed but not judged.
    own, other = Counter(lef["obstructions"]), Counter(reference["obstructions"])
    verdict = "equal" if own == other else f"{sum((own - other).values())} differ"
    print(f"obstructions: {sum(own.values())} shapes against {sum(other.values())}, {verdict}, not judged")

    differences = compare(lef, reference)
    if differences:
        for difference in differences[:LISTED]:
            print(f"  {difference}")
        count = f"{len(differences)} difference" + ("" if len(differences) == 1 else "s")
        fail(f"{count} from {arguments.reference}: {'; '.join(differences[:SHOWN])}"
             + ("; ..." if len(differences) > SHOWN else ""))
    shapes = sum(sum(shapes_of(pin).values()) for pin in lef["pins"].values())
    print(f"LEF DROP-IN PASS: MACRO {lef['name']}, SIZE {size_text(lef)}, {len(lef['pins'])} pins "
          f"with {shapes} shapes as in {arguments.reference}")


if __name__ == "__main__":
    main()
