import argparse
import json
import re
import sys

CORNER_NAMES = {"ss": "SS", "slow": "SS", "tt": "TT", "typ": "TT", "typical": "TT", "ff": "FF", "fast": "FF"}


def fail(message):
    print(f"SDC_READBACK FAIL: {message}")
    sys.exit(1)


def signoff_figures(path):
    """{(side, mode, corner): ps} from the figures of a sign-off report."""
    found = {}

    def visit(node):
        if isinstance(node, dict):
            for key, value in node.items():
                match = re.fullmatch(r"(setup|hold)_slack_([A-Za-z0-9]+)_([A-Za-z]+)_ns", str(key))
                if match and isinstance(value, (int, float)):
                    corner = CORNER_NAMES.get(match.group(3).lower())
                    if corner:
                        found[(match.group(1), match.group(2), corner)] = value * 1000.0
                else:
                    visit(value)
        elif isinstance(node, list):
            for item in node:
                visit(item)

    with open(path) as handle:
        visit(json.load(handle))
    return found


def read_report(path):
    """Slacks {(side, mode, corner): ps} and reference arrivals {clock: (early, late)} of one session."""
    slacks = {}
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup", "hold", "setup_inputs", "hold_inputs", "setup_outputs", "hold_outputs") \
                    and len(words) == 4:
                slacks[(words[0], words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[0] == "reference" and len(words) == 5:
                arrivals[words[1]] = (float(words[3]), float(words[4]))
    return slacks, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run on the same layout")
    parser.add_argument("--readback", required=True, help="folder of MODE_CORNER.txt from the exported SDC")
    parser.add_argument("--arrivals", required=True, help="folder of MODE_CORNER.txt from the committed SDC")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--table")
    arguments = parser.parse_args()

    try:
        figures = signoff_figures(arguments.signoff)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.signoff}: {error}")
    if not figures:
        fail(f"{arguments.signoff} has no setup or hold slack by mode and corner")

    rows = []
    failures = []
    for mode in arguments.modes:
        try:
            _, source = read_report(f"{arguments.arrivals}/{mode}_{arguments.setup_corner}.txt")
            _, hold_source = read_report(f"{arguments.arrivals}/{mode}_{arguments.hold_corner}.txt")
        except OSError as error:
            fail(str(error))
        for corner in arguments.corners:
            try:
                slacks, _ = read_report(f"{arguments.readback}/{mode}_{corner}.txt")
                own_slacks, own = read_report(f"{arguments.arrivals}/{mode}_{corner}.txt")
            except OSError as error:
                fail(str(error))
            for side in ("setup", "hold"):
                key = (side, mode, corner)
                if key not in slacks:
                    fail(f"no {side} slack for {mode} {corner} in the readback")
                if key not in figures:
                    fail(f"no {side} slack for {mode} {corner} in {arguments.signoff}")
                # The file holds the setup corner's arrivals on the setup side and the
                # hold corner's on the hold side. Elsewhere a port path may move by
                # the difference, and no more.
                numbers_from = arguments.setup_corner if side == "setup" else arguments.hold_corner
                if corner == numbers_from:
                    allowed = arguments.tolerance
                    rule = "exact"
                else:
                    taken = source if side == "setup" else hold_source
                    if set(taken) != set(own):
                        fail(f"{mode}: reference clocks differ between corners")
                    shift = max(max(abs(taken[clock][0] - own[clock][0]), abs(taken[clock][1] - own[clock][1]))
                                for clock in own)
                    allowed = arguments.tolerance + shift
                    rule = f"shift {shift:.1f}"
                difference = slacks[key] - figures[key]
                verdict = "ok" if abs(difference) <= allowed else "FAIL"

                # A number can't carry the credit that the timer gives an output
                # path for the clock path that its launching register shares with
                # the reference register, so at the file's own corner an output
                # path may read worse than sign-off, by at most the reference
                # register's early-to-late spread. Inputs stay exact, and nothing
                # may read better.
                if verdict == "FAIL" and corner == numbers_from and difference < 0:
                    ports = {}
                    for group in ("inputs", "outputs"):
                        for table, name in ((slacks, "readback"), (own_slacks, "committed")):
                            value = table.get((f"{side}_{group}", mode, corner), "missing")
                            if value == "missing":
                                fail(f"no {side}_{group} slack for {mode} {corner} in the {name} report")
                            ports[(group, name)] = value
                    if (side, mode, corner) not in own_slacks:
                        fail(f"no {side} slack for {mode} {corner} in the committed report")
                    spread = max(late - early for early, late in own.values())
                    inputs_read, inputs_own = ports[("inputs", "readback")], ports[("inputs", "committed")]
                    outputs_read, outputs_own = ports[("outputs", "readback")], ports[("outputs", "committed")]
                    if (outputs_read is not None and outputs_own is not None
                            and abs(slacks[key] - outputs_read) <= 0.05
                            and abs(own_slacks[key] - figures[key]) <= arguments.tolerance
                            and (inputs_read is None) == (inputs_own is None)
                            and (inputs_read is None or abs(inputs_read - inputs_own) <= arguments.tolerance)
                            and outputs_own - spread - arguments.tolerance <= outputs_read
                            <= outputs_own + arguments.tolerance):
                        verdict = "ok"
                        rule = f"outputs {outputs_read - outputs_own:.1f} of spread {spread:.1f}"
                rows.append((mode, corner, side, figures[key], slacks[key], difference, rule, verdict))
                if verdict == "FAIL":
                    failures.append(f"{side} {mode} {corner}: {slacks[key]:.1f} against {figures[key]:.1f} ps")

    lines = [f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>9} {'readback':>9} {'diff':>7}  rule"]
    for mode, corner, side, reference, value, difference, rule, verdict in rows:
        lines.append(f"{mode:6} {corner:6} {side:5} {reference:9.1f} {value:9.1f} {difference:7.1f}  {rule} {verdict}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"tolerance {arguments.tolerance} ps where the file's arrivals are the corner's own "
          f"(setup at {arguments.setup_corner}, hold at {arguments.hold_corner}), plus the arrival shift elsewhere; "
          f"there a worst path at an output may read worse by up to the reference register's clock spread")
    if failures:
        fail("; ".join(failures))
    print(f"SDC_READBACK PASS: {len(rows)} slacks of the exported constraints agree with sign-off")


if __name__ == "__main__":
    main()
