#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL", "R")
SOURCES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def main():
    parser = argparse.ArgumentParser(description="cell models for every threshold flavour")
    parser.add_argument("models", help="folder of the kit's RVT behavioural models")
    parser.add_argument("output", help="file to write")
    parser.add_argument("--skip", action="append", default=[], help="module provided elsewhere")
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    files = sorted(path for path in folder.glob("asap7sc7p5t_*_RVT_*.v")
                   if path.name.split("_")[1] in SOURCES)
    if len(files) != len(SOURCES):
        print(f"CELL_MODELS FAIL: expected {len(SOURCES)} model files in {folder}, found {len(files)}")
        return 1
    physical = folder / "empty.v"

    text = "\n".join(path.read_text() for path in files)
    if physical.exists():
        text += "\n" + physical.read_text()
    primitives = re.findall(r"^\s*primitive\b.*?^\s*endprimitive\b", text, re.M | re.S)
    modules = re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not modules:
        print(f"CELL_MODELS FAIL: no module in {folder}")
        return 1

    # the kit's models are all RVT, so other flavours are renamed copies
    written = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        names = set()
        for primitive in primitives:
            name = re.match(r"\s*primitive\s+(\w+)", primitive).group(1)
            if name not in names:
                names.add(name)
                out.write(primitive + "\n")
        for module in modules:
            name = re.match(r"\s*module\s+(\w+)", module).group(1)
            for flavour in FLAVOURS:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", name)
                if renamed in args.skip or (renamed == name and flavour != "R"):
                    continue
                out.write(module.replace(name, renamed, 1) + "\n")
                written += 1
    print(f"{written} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
