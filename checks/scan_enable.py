#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    return 1


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def pin(name):
    # an escaped name ends at white space
    return f"scan_shift_tb.dut.{name} .SE" if name.startswith("\\") else f"scan_shift_tb.dut.{name}.SE"


def literal(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_names(out, kind, names):
    out.write(f"  string {kind}_names [{max(len(names), 1)}] = '{{\n")
    out.write(",\n".join(f"    {literal(name)}" for name in names or [""]))
    out.write("\n  };\n")


def write_taps(out, kind, names):
    if not names:
        out.write(f"  assign {kind}_se = 1'b1;\n")
    for index, name in enumerate(names):
        out.write(f"  assign {kind}_se[{index}] = {pin(name)};\n")


def main():
    parser = argparse.ArgumentParser(description="taps on the SE pin of every scan flop and clock gate of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = strip_comments(open(args.netlist).read())
    except OSError as error:
        return fail(f"cannot read {error.filename}")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        return fail(f"{args.netlist} holds {len(modules)} modules, and the SE taps need one flat module")

    flops = []
    gates = []
    for master, name, _ in STATEMENT.findall(text):
        if master.startswith("SDFH"):
            flops.append(name)
        elif master.startswith("ICG"):
            gates.append(name)
    if not flops:
        return fail(f"no SDFH instance in {args.netlist}")

    with open(args.output, "w") as out:
        out.write("package scan_enable_pins;\n")
        out.write(f"  localparam int FLOPS = {len(flops)};\n")
        out.write(f"  localparam int GATES = {len(gates)};\n")
        out.write(f"  localparam int SPARES = {sum(1 for name in flops if name.startswith('spare_'))};\n")
        write_names(out, "flop", flops)
        write_names(out, "gate", gates)
        out.write("endpackage\n\n")
        out.write("module scan_enable_taps (\n")
        out.write(f"  output wire [{len(flops) - 1}:0] flop_se,\n")
        out.write(f"  output wire [{max(len(gates), 1) - 1}:0] gate_se\n);\n")
        write_taps(out, "flop", flops)
        write_taps(out, "gate", gates)
        out.write("endmodule\n")
    print(f"SE taps written for {len(flops)} SDFH and {len(gates)} ICG instances of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
