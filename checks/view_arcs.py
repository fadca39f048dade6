import argparse
import re
import sys

# A model arc is optimistic when it asks less of the top than the block does:
# a smaller setup or hold, a smaller latest output or a larger earliest one.
KINDS = {
    "setup": 1,
    "hold": 1,
    "clock_to_output_max": 1,
    "clock_to_output_min": -1,
}
LINE = re.compile(r"(\S+) (\S+) (\S+) (-?[0-9]+(?:\.[0-9]+)?|none)")


def fail(message):
    print(f"VIEW_ARCS FAIL: {message}")
    sys.exit(1)


def read_arcs(path):
    """{(kind, port, clock): ps or None} of one session."""
    arcs = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        match = LINE.fullmatch(line.strip())
        if not match or match.group(1) not in KINDS:
            fail(f"{path}:{number}: cannot read '{line}'")
        kind, port, clock, value = match.groups()
        key = (kind, port, clock)
        if key in arcs:
            fail(f"{path}:{number}: {kind} {port} listed twice")
        arcs[key] = None if value == "none" else float(value)
    if not arcs:
        fail(f"{path} lists no arc")
    return arcs


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of arcs_block_CORNER.txt and arcs_model_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    arguments = parser.parse_args()

    rows = []
    failures = []
    untimed = {}
    compared = 0
    for corner in arguments.corners:
        block = read_arcs(f"{arguments.folder}/arcs_block_{corner}.txt")
        model = read_arcs(f"{arguments.folder}/arcs_model_{corner}.txt")
        for key in sorted(set(block) ^ set(model)):
            fail(f"{corner}: {key[0]} {key[1]} only in the {'block' if key in block else 'model'} list")

        groups = {}
        for key in block:
            kind, port, clock = key
            own, given = block[key], model[key]
            if own is None and given is None:
                untimed.setdefault(group_of(port), set()).add(port)
                continue
            if own is None or given is None:
                failures.append(f"{corner} {kind} {port}: no arc in the {'block' if own is None else 'model'}")
                continue
            direction = KINDS[kind]
            optimism = round(direction * (own - given), 2) + 0.0
            entry = groups.setdefault((kind, group_of(port), clock), {"bits": 0, "own": [], "given": [], "worst": None})
            entry["bits"] += 1
            entry["own"].append(own)
            entry["given"].append(given)
            if entry["worst"] is None or optimism > entry["worst"]:
                entry["worst"] = optimism
            compared += 1
            if optimism > arguments.tolerance:
                failures.append(f"{corner} {kind} {port}: model {given:.2f} against the block's {own:.2f} ps")

        for kind in KINDS:
            if not any(key[0] == kind for key in groups):
                failures.append(f"{corner}: no {kind} arc timed on both sides")
        for (kind, group, clock), entry in sorted(groups.items(), key=lambda item: (list(KINDS).index(item[0][0]), item[0][1])):
            pick = max if KINDS[kind] > 0 else min
            optimism = entry["worst"]
            verdict = "ok" if optimism <= arguments.tolerance else "FAIL"
            rows.append((corner, kind, group, clock, entry["bits"], pick(entry["own"]), pick(entry["given"]),
                         optimism, verdict))

    print(f"{'corner':6} {'arc':20} {'ports':15} {'clock':8} {'bits':>4} {'block':>8} {'model':>8} {'optimism':>9}")
    for corner, kind, group, clock, bits, own, given, optimism, verdict in rows:
        print(f"{corner:6} {kind:20} {group:15} {clock:8} {bits:4d} {own:8.1f} {given:8.1f} {optimism:9.2f}  {verdict}")
    if untimed:
        print("untimed in the block and the model: " + ", ".join(f"{group} ({len(ports)})" for group, ports in sorted(untimed.items())))
    most = max(row[7] for row in rows) if rows else float("nan")
    print(f"tolerance {arguments.tolerance} ps of optimism; the block and model columns are each the worst bit, "
          f"the optimism that of the bit furthest from the block")

    if failures:
        count = f"{len(failures)} fault" + ("s" if len(failures) > 1 else "")
        fail(f"{count} over {compared} arcs, the first: " + "; ".join(failures[:3]))
    print(f"VIEW_ARCS PASS: {compared} arcs of the {' and '.join(arguments.corners)} models, none more than "
          f"{arguments.tolerance} ps optimistic against the block's own (at most {most:.2f} ps)")


if __name__ == "__main__":
    main()
