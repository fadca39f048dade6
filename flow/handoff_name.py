import argparse
import os
import re
import shutil
import sys

# the statement that names the design, and how far into the file it may stand
HEADS = {
    "netlist": (re.compile(r"^module\s+(\S+)(\s*\()"), "module {}{}", 1),
    "spef": (re.compile(r'^\*DESIGN\s+"([^"]*)"()'), '*DESIGN "{}"{}', 20),
}


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist or SPEF under the hand-off cell's name")
    parser.add_argument("kind", choices=sorted(HEADS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cell")
    arguments = parser.parse_args()
    pattern, statement, reach = HEADS[arguments.kind]

    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for _ in range(reach):
            line = source.readline()
            match = pattern.match(line)
            if match:
                target.write(statement.format(arguments.cell, match.group(2)) + line[match.end():])
                shutil.copyfileobj(source, target, 1 << 22)
                print(f"{arguments.target}: the {arguments.kind} of {match.group(1)}, named {arguments.cell}")
                return 0
            target.write(line)
    os.remove(arguments.target)
    print(f"handoff_name: {arguments.source} names no design in its first {reach} lines")
    return 1


if __name__ == "__main__":
    sys.exit(main())
