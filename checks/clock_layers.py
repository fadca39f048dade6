import argparse
import re
import sys
from collections import defaultdict

LEAF_MASTERS = re.compile(r"^(SDFH|DFF|DLL|ICG|fakeram|fakeregfile)")


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")] if body else []


def lengths(entry, units):
    found = defaultdict(float)
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", entry):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                found[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser(description="wire of the clock nets by layer, and buffers behind the clock gates")
    parser.add_argument("def_file")
    parser.add_argument("--trunk", default="M6,M7", help="layers of the nets above the leaves")
    parser.add_argument("--leaf", default="M1,M2,M3,M4,M5", help="layers of the leaf nets")
    parser.add_argument("--access", type=float, default=0.5, help="um of other wire allowed at each pin")
    parser.add_argument("--macro-gates", default="ICGx8DC_ASAP7_75t_L",
                        help="clock gate cells that may drive a macro's clock pins without a tree buffer")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        masters[words[1]] = words[2]
    trunk, leaf = set(args.trunk.split(",")), set(args.leaf.split(","))
    macro_gates = set(args.macro_gates.split(","))
    totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    faults = []
    nets = 0
    for entry in statements(text, "NETS"):
        if "+ USE CLOCK" not in entry:
            continue
        name = entry.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        loads = [masters.get(inst, "") for inst, pin in pins if inst != "PIN" and pin not in ("Y", "GCLK")]
        kind = "leaf" if any(LEAF_MASTERS.match(master) and not master.startswith("ICG") for master in loads) else "trunk"
        found = lengths(entry, units)
        nets += 1
        gates = [masters.get(inst, "") for inst, pin in pins if masters.get(inst, "").startswith("ICG") and pin == "GCLK"]
        others = [masters.get(inst, "") for inst, pin in pins if pin != "GCLK"]
        # A register clock gate drives tree buffers alone. A macro's own gate,
        # sized for it, may drive that macro's clock pins alone.
        macro_gate = (gates and all(gate in macro_gates for gate in gates) and others
                      and all(master.startswith(("fakeram", "fakeregfile")) for master in others))
        if gates and not macro_gate and any(not master.startswith("BUF") for master in others):
            faults.append(f"gate {name}: a clock gate drives more than tree buffers")
        for layer, length in found.items():
            totals[kind][layer] += length
        allowed = trunk if kind == "trunk" else leaf
        other = sum(length for layer, length in found.items() if layer not in allowed)
        if other > args.access * len(pins):
            faults.append(f"{kind} {name}: {other:.1f} um off {'/'.join(sorted(allowed))}, "
                          + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(found.items())))
    print(f"{nets} clock nets")
    for kind in ("trunk", "leaf"):
        print(f"{kind:6} " + "  ".join(f"{layer} {length:9.1f} um" for layer, length in sorted(totals[kind].items())))
    for fault in faults:
        print(fault)
    print(f"CLOCK_LAYERS {'FAIL' if faults else 'PASS'}: {len(faults)} nets off their layers or unbuffered")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
