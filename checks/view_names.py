import argparse
import os
import re
import sys


def fail(message):
    print(f"VIEW_NAMES FAIL: {message}")
    sys.exit(1)


def lines(path):
    with open(path, errors="replace") as handle:
        yield from handle


def lef_names(path, cell):
    macros = []
    foreign = []
    ends = []
    for line in lines(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macros.append(words[1])
        elif len(words) >= 2 and words[0] == "FOREIGN":
            foreign.append(words[1])
        elif len(words) == 2 and words[0] == "END" and words[1] in macros:
            ends.append(words[1])
    found = f"MACRO {' '.join(macros) or 'none'}, FOREIGN {' '.join(foreign) or 'none'}, END {' '.join(ends) or 'none'}"
    return found, macros == [cell] and foreign == [cell] and ends == [cell]


def liberty_names(path, cell):
    # the library is named for the cell and the corner that ends the file name
    corner = os.path.basename(path).rsplit(".", 1)[0].rsplit("_", 1)[-1].lower()
    libraries = []
    cells = []
    for line in lines(path):
        match = re.match(r'\s*(library|cell)\s*\(\s*"?([^"\s)]+)"?\s*\)', line)
        if match:
            (libraries if match.group(1) == "library" else cells).append(match.group(2))
    found = f"library {' '.join(libraries) or 'none'}, cell {' '.join(cells) or 'none'}"
    return found, libraries == [f"{cell}_{corner}"] and cells == [cell]


def netlist_names(path, cell):
    modules = [match.group(1) for line in lines(path) for match in [re.match(r"\s*module\s+([^\s(]+)", line)] if match]
    return f"module {' '.join(modules) or 'none'}", modules == [cell]


def spef_names(path, cell):
    designs = []
    for number, line in enumerate(lines(path), 1):
        match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
        if match:
            designs.append(match.group(1))
        if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or number > 100:
            break
    return f"*DESIGN {' '.join(designs) or 'none'}", designs == [cell]


def sdc_names(path, cell):
    designs = []
    for line in lines(path):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["current_design"]:
            designs.append(" ".join(words[1:]) or "(no name)")
    return f"current_design {' '.join(designs) or 'none'}", designs == [cell]


def gds_names(path, cell):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    return f"top cell {' '.join(tops) or 'none'}", tops == [cell]


# what may follow the cell's name in a file name: a corner or a mode
SUFFIXES = {"liberty": r"_[A-Z]+", "sdc": r"_[a-z]+"}

READERS = {
    "lef": lef_names,
    "liberty": liberty_names,
    "netlist": netlist_names,
    "spef": spef_names,
    "sdc": sdc_names,
    "gds": gds_names,
}


def main():
    parser = argparse.ArgumentParser(description="the hand-off views carry the cell's name")
    parser.add_argument("--cell", required=True)
    for kind in READERS:
        parser.add_argument(f"--{kind}", action="append", default=[])
    arguments = parser.parse_args()

    failures = []
    checked = 0
    for kind, reader in READERS.items():
        paths = getattr(arguments, kind)
        if not paths:
            failures.append(f"no {kind} view given")
        for path in paths:
            stem = os.path.basename(path).rsplit(".", 1)[0]
            if not re.fullmatch(re.escape(arguments.cell) + SUFFIXES.get(kind, ""), stem):
                failures.append(f"{path}: the file is not named for {arguments.cell}")
            try:
                found, good = reader(path, arguments.cell)
            except (OSError, RuntimeError, ValueError) as error:
                failures.append(f"{path}: {error}")
                continue
            checked += 1
            print(f"{'ok  ' if good else 'BAD '} {kind:8} {path}: {found}")
            if not good:
                failures.append(f"{path}: {found}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} faults, the first: {failures[0]}")
    print(f"VIEW_NAMES PASS: {checked} hand-off files carry the cell name {arguments.cell}")


if __name__ == "__main__":
    main()
