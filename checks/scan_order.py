import argparse
import re
import sys
from collections import defaultdict

from netlist import NetlistError, statements

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
# single-input cells that repair may put on a chain
REPEATER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"SCAN_ORDER FAIL: {message}")
    sys.exit(1)


def net_name(items):
    text = "".join(value for _, value, _ in items)
    return text[1:].strip() if text.startswith("\\") else text.strip()


def read_netlist(path):
    """Module name, instances as {name: (cell, {pin: net})}, and aliases from assign statements."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    module = None
    instances = {}
    aliases = []
    for statement in statements(text):
        kind, head, line = statement[0]
        if head == "module" and module is None and len(statement) > 1:
            module = statement[1][1]
        if head == "assign":
            at = [value for _, value, _ in statement].index("=")
            aliases.append((net_name(statement[1:at]), net_name(statement[at + 1:-1])))
            continue
        if kind not in ("word", "escaped") or head in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if len(statement) < 3 or statement[2][1] != "(":
            raise NetlistError(f"line {line}: cannot read statement starting '{head}'")
        name = statement[1][1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement):
            value = statement[position][1]
            if value == "." and position + 2 < len(statement) and statement[position + 2][1] == "(":
                pin = statement[position + 1][1]
                depth = 1
                end = position + 3
                while depth:
                    depth += statement[end][1] == "("
                    depth -= statement[end][1] == ")"
                    end += 1
                connection = net_name(statement[position + 3:end - 1])
                if connection:
                    pins[pin] = connection
                position = end
            else:
                position += 1
        instances[name] = (head, pins)
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module, instances, aliases


class Chains:
    def __init__(self, instances, aliases):
        self.instances = instances
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        self.root = root
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("A", "SI", "D"):
                    self.loads[root(net)].append((name, pin))
        self.ports = defaultdict(list)
        for left, right in aliases:
            self.ports[root(right)].append(left)

    def output(self, name):
        cell, pins = self.instances[name]
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                return self.root(pins[pin]), pin == "QN" or cell.startswith("INV")
        raise NetlistError(f"{name} ({cell}) has no output")

    def next_items(self, net, inverted):
        """The scan inputs, lockup latches and scan outputs that a net reaches through repeaters."""
        found = []
        seen = set()
        queue = [(net, inverted)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for port in self.ports.get(net, []):
                if re.fullmatch(r"scan_out\[\d+\]", port):
                    found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inverted))
                elif pin == "D" and LOCKUP.match(cell):
                    found.append(("lockup", name, inverted))
                elif pin == "A" and REPEATER.match(cell):
                    out, flips = self.output(name)
                    queue.append((out, inverted ^ flips))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        items = []
        net, inverted = self.root(start), False
        while True:
            found = self.next_items(net, inverted)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                where = items[-1][1] if items else start
                raise NetlistError(f"chain {index}: after {where} the chain reaches {names}")
            kind, name, inverted = found[0]
            if kind == "port":
                return items, name
            items.append((kind, name, inverted))
            if len(items) > len(self.instances):
                raise NetlistError(f"chain {index} loops")
            net, flips = self.output(name)
            inverted ^= flips


def write_order(path, chains, netlist, module):
    lines = [f"# scan chains of {module}, traced from {netlist}",
             "# chain, scan input, scan output, flops; then each element from scan input to scan output,",
             "# with 'inverted' where it takes the complement of the scan input's value"]
    for index, (items, port) in enumerate(chains):
        flops = sum(kind == "flop" for kind, _, _ in items)
        lines.append(f"chain {index} scan_in[{index}] {port} {flops}")
        for kind, name, inverted in items:
            lines.append(f"  {kind} {name}{' inverted' if inverted else ''}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                current = int(words[1])
                if current in chains:
                    raise NetlistError(f"{path}:{number}: chain {current} twice")
                chains[current] = ([], words[3], int(words[4]))
            elif words[0] in ("flop", "lockup") and current is not None and len(words) in (2, 3):
                chains[current][0].append((words[0], words[1], len(words) == 3 and words[2] == "inverted"))
            else:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--write")
    parser.add_argument("--order")
    arguments = parser.parse_args()

    try:
        module, instances, aliases = read_netlist(arguments.netlist)
        graph = Chains(instances, aliases)
        traced = [graph.trace(index) for index in range(arguments.chains)]
    except (OSError, NetlistError, ValueError, IndexError) as error:
        fail(str(error))

    extra = f"scan_in[{arguments.chains}]"
    if graph.root(extra) in graph.loads:
        fail(f"the netlist has a chain past {arguments.chains}")

    failures = []
    flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    members = defaultdict(list)
    lengths = []
    for index, (items, port) in enumerate(traced):
        if port != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {port}")
        for kind, name, _ in items:
            members[name].append(index)
        lengths.append(sum(kind == "flop" for kind, _, _ in items))
        lockups = [name for kind, name, _ in items if kind == "lockup"]
        if lockups and index != 0:
            failures.append(f"chain {index} has a lockup latch")
    unchained = [name for name in flops if name not in members]
    twice = [name for name, chains in members.items() if len(chains) > 1]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, e.g. {unchained[0]}")
    if twice:
        failures.append(f"{len(twice)} elements on two chains, e.g. {twice[0]}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)}")

    if arguments.write:
        write_order(arguments.write, traced, arguments.netlist, module)
    if arguments.order:
        try:
            listed = read_order(arguments.order)
        except (OSError, NetlistError, ValueError) as error:
            fail(str(error))
        if sorted(listed) != list(range(arguments.chains)):
            failures.append(f"{arguments.order} lists chains {sorted(listed)}")
        for index, (items, port) in enumerate(traced):
            if index not in listed:
                continue
            order, listed_port, count = listed[index]
            if listed_port != port or count != lengths[index]:
                failures.append(f"chain {index}: listed to {listed_port} with {count} flops, traced to {port} with {lengths[index]}")
            for position, (want, have) in enumerate(zip(items, order)):
                if want != have:
                    failures.append(f"chain {index}, element {position + 1}: listed {have[1]}, traced {want[1]}")
                    break
            if len(order) != len(items):
                failures.append(f"chain {index}: {len(order)} elements listed, {len(items)} traced")

    print(f"chains {arguments.chains}, scan flops {len(flops)}, lengths {min(lengths)} to {max(lengths)}")
    print("lengths " + " ".join(str(length) for length in lengths))
    if failures:
        fail("; ".join(failures))
    print(f"SCAN_ORDER PASS: {arguments.chains} chains from scan_in to scan_out hold every scan flop once"
          + (f", as {arguments.order} lists them" if arguments.order else ""))


if __name__ == "__main__":
    main()
