import argparse
import math
import re
import sys
from collections import Counter, defaultdict

STRIP = {
    'inv0': 'INVx2_ASAP7_75t_L', 'inv1': 'INVx2_ASAP7_75t_L', 'inv2': 'INVx2_ASAP7_75t_L', 'inv3': 'INVx2_ASAP7_75t_L',
    'nand0': 'NAND2x1_ASAP7_75t_L', 'nand1': 'NAND2x1_ASAP7_75t_L',
    'nor0': 'NOR2x1_ASAP7_75t_L', 'nor1': 'NOR2x1_ASAP7_75t_L',
    'aoi': 'AOI22x1_ASAP7_75t_L', 'oai': 'OAI22x1_ASAP7_75t_L', 'xor': 'XOR2x1_ASAP7_75t_L',
    'buf': 'BUFx4_ASAP7_75t_L', 'delay0': 'HB2xp67_ASAP7_75t_L', 'delay1': 'HB4xp67_ASAP7_75t_L',
    'flop': 'SDFHx1_ASAP7_75t_L', 'tielo': 'TIELOx1_ASAP7_75t_L', 'tiehi': 'TIEHIx1_ASAP7_75t_L',
}
COLUMN = {
    'inv0': 'INVx2_ASAP7_75t_L', 'inv1': 'INVx2_ASAP7_75t_L', 'nand0': 'NAND2x1_ASAP7_75t_L',
    'nor0': 'NOR2x1_ASAP7_75t_L', 'buf': 'BUFx4_ASAP7_75t_L', 'delay0': 'HB4xp67_ASAP7_75t_L',
    'tielo': 'TIELOx1_ASAP7_75t_L', 'tiehi': 'TIEHIx1_ASAP7_75t_L',
}
RECIPES = {'s': STRIP, 'c': COLUMN}
TIES = {'tielo': ('L', 'low'), 'tiehi': ('H', 'high')}
CLOCK_PORTS = ('core_clk', 'hclk')
FIELDS = {'design': 7, 'cell': 10, 'pin': 5, 'net': 4, 'port': 8, 'blockage': 5, 'end': 2}


def fail(message):
    print(f'SPARES FAIL: {message}')
    sys.exit(1)


def settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r'\s*set (\w+) (\S+)\s*$', line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def number(values, name):
    try:
        return float(values[name])
    except (KeyError, ValueError):
        fail(f'no number {name} in the settings')


class Dump:
    def __init__(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        if not lines:
            fail(f'{path} is empty')
        self.cells = {}
        self.pins = defaultdict(dict)
        self.nets = {}
        self.ports = {}
        self.on_net = defaultdict(list)
        self.ports_on_net = defaultdict(list)
        self.design = None
        ended = None
        for index, line in enumerate(lines, 1):
            words = line.split()
            if not words or FIELDS.get(words[0]) != len(words) or ended is not None:
                fail(f'{path} line {index} cannot be read: {line[:80]}')
            kind = words[0]
            try:
                if kind == 'design':
                    self.design = words[1]
                    self.dbu = int(words[2])
                elif kind == 'cell':
                    self.cells[words[1]] = (words[2], words[3], words[4], words[5] == '1',
                                            [int(value) / self.dbu for value in words[6:]])
                elif kind == 'pin':
                    self.pins[words[1]][words[2]] = (words[3], words[4])
                    if words[4] != '-':
                        self.on_net[words[4]].append((words[1], words[2], words[3]))
                elif kind == 'net':
                    self.nets[words[1]] = words[3] == '1'
                elif kind == 'port':
                    self.ports[words[1]] = (words[2], words[3], [int(value) / self.dbu for value in words[4:]])
                    if words[3] != '-':
                        self.ports_on_net[words[3]].append(words[1])
                elif kind == 'end':
                    ended = int(words[1])
            except (ValueError, AttributeError):
                fail(f'{path} line {index} cannot be read: {line[:80]}')
        if ended is None or ended != len(lines) - 1:
            fail(f'{path} is cut short ({len(lines)} lines, no end line or a wrong count)')
        if self.design is None or not self.cells or not self.nets:
            fail(f'{path} holds no design, cells or nets')

    def driver(self, net):
        """The cell pin or input port that drives a net."""
        for inst, pin, direction in self.on_net.get(net, []):
            if direction == 'OUTPUT':
                return inst, pin
        for port in self.ports_on_net.get(net, []):
            if self.ports[port][0] == 'INPUT':
                return None, port
        return None, None

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.on_net.get(net, []) if direction != 'OUTPUT']

    def net_of(self, inst, pin):
        return self.pins[inst].get(pin, (None, '-'))[1]


def gap(first, second):
    return math.hypot(max(first[0] - second[2], second[0] - first[2], 0),
                      max(first[1] - second[3], second[1] - first[3], 0))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def trace_back(dump, net, passes, stops):
    """Walk from a net to its source through cells whose master starts with
    one of passes; give the port reached, or the cell that stopped the walk."""
    for _ in range(64):
        inst, pin = dump.driver(net)
        if inst is None:
            return ('port', pin) if pin in stops else ('none', net)
        master = dump.cells[inst][0]
        if not master.startswith(passes):
            return 'cell', f'{inst} ({master})'
        net = dump.net_of(inst, 'A')
        if net == '-':
            return 'none', inst
    return 'loop', net


def scan_ends(dump, net):
    """The loads that a scan output reaches through repeaters, and any other."""
    reached, stray = [], []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in dump.ports_on_net.get(net, []):
            (reached if re.match(r'scan_out\[\d+\]$', port) else stray).append(port)
        for inst, pin in dump.loads(net):
            master = dump.cells[inst][0]
            if pin == 'A' and master.startswith(('BUF', 'HB', 'INV')):
                output = dump.net_of(inst, 'Y')
                if output != '-':
                    pending.append(output)
                else:
                    stray.append(f'{inst}/Y open')
            elif (pin == 'SI' and master.startswith('SDF')) or (pin == 'D' and master.startswith('DLL')):
                reached.append(f'{inst}/{pin}')
            else:
                stray.append(f'{inst}/{pin}')
    return reached, stray


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dump', required=True)
    parser.add_argument('--settings', action='append', required=True)
    parser.add_argument('--level', default='l2dl')
    arguments = parser.parse_args()

    values = settings(arguments.settings)
    halo = number(values, 'halo')
    band = number(values, 'port_buffer_reach')
    hclk_islands = int(number(values, 'spare_hclk_islands'))
    dump = Dump(arguments.dump)
    faults = []

    # names, islands and recipes
    islands = defaultdict(dict)
    for name, (master, *_rest) in dump.cells.items():
        if not name.startswith('spare_'):
            continue
        match = re.match(r'spare_([sc])(\d\d)_(\w+)$', name)
        if not match or match.group(3) not in RECIPES[match.group(1)]:
            faults.append(f'{name} belongs to no island')
            continue
        kind, index, role = match.groups()
        islands[f'spare_{kind}{index}'][role] = name
        if master != RECIPES[kind][role]:
            faults.append(f'{name} is {master}, not {RECIPES[kind][role]}')
    if not islands:
        fail(f'no spare cells in {arguments.dump}')
    for kind in RECIPES:
        numbers = sorted(int(island[7:]) for island in islands if island[6] == kind)
        if numbers != list(range(len(numbers))):
            faults.append(f'{kind} islands numbered {numbers}, not from 00 without a gap')
    for island, roles in islands.items():
        missing = sorted(set(RECIPES[island[6]]) - set(roles))
        if missing:
            faults.append(f'{island} lacks {" ".join(missing)}')

    # cells that stand idle without a spare name
    for name, (master, kind, *_rest) in dump.cells.items():
        outputs = [net for direction, net in dump.pins[name].values() if direction == 'OUTPUT']
        if not name.startswith('spare_') and kind.startswith('CORE') and outputs and all(net == '-' for net in outputs):
            faults.append(f'{name} ({master}) has no output net but no spare name')

    # ties, open outputs, dont_touch and placement
    flops = {}
    for island, roles in sorted(islands.items()):
        tie_nets = {level: f'{island}_{level}' for pin, level in TIES.values()}
        for role, (pin, level) in TIES.items():
            net = tie_nets[level]
            if net not in dump.nets:
                faults.append(f'{net} is missing')
                continue
            if not dump.nets[net]:
                faults.append(f'{net} is not dont_touch')
            drivers = [f'{inst}/{output}' for inst, output, direction in dump.on_net[net] if direction == 'OUTPUT']
            if drivers != [f'{island}_{role}/{pin}']:
                faults.append(f'{net} is driven by {" ".join(drivers) or "nothing"}, not {island}_{role}/{pin}')
            for port in dump.ports_on_net.get(net, []):
                faults.append(f'{net} reaches port {port}')
            for inst, load in dump.loads(net):
                if not inst.startswith(f'{island}_'):
                    faults.append(f'{net} loads {inst}/{load} outside its island')
        for role, name in roles.items():
            master, _, status, dont_touch, _ = dump.cells[name]
            if status not in ('FIRM', 'LOCKED'):
                faults.append(f'{name} is {status}, not fixed')
            if role == 'flop':
                flops[island] = name
                if dont_touch:
                    faults.append(f'{name} is dont_touch')
                continue
            if not dont_touch:
                faults.append(f'{name} is not dont_touch')
            if role in TIES:
                continue
            want = tie_nets['high' if master.startswith(('NAND2', 'OAI22')) else 'low']
            for pin, (direction, net) in sorted(dump.pins[name].items()):
                if direction == 'OUTPUT' and net != '-':
                    faults.append(f'{name}/{pin} drives {net}')
                elif direction == 'INPUT' and net != want:
                    faults.append(f'{name}/{pin} is on {net}, not {want}')

    # spare flops: tied data, scan enable and clock from their ports, stitched
    clocks = {}
    for island, name in sorted(flops.items()):
        if dump.net_of(name, 'D') != f'{island}_low':
            faults.append(f'{name}/D is on {dump.net_of(name, "D")}, not {island}_low')
        end = trace_back(dump, dump.net_of(name, 'SE'), ('BUF', 'HB'), ('scan_en',))
        if end != ('port', 'scan_en'):
            faults.append(f'{name}/SE does not reach scan_en through buffers: {end[0]} {end[1]}')
        end = trace_back(dump, dump.net_of(name, 'CLK'), ('BUF', 'INV'), CLOCK_PORTS)
        if end[0] != 'port':
            faults.append(f'{name}/CLK does not reach a clock port through clock buffers: {end[0]} {end[1]}')
        clocks[island] = end[1] if end[0] == 'port' else '?'
        if dump.net_of(name, 'SI') == '-' or dump.driver(dump.net_of(name, 'SI')) == (None, None):
            faults.append(f'{name}/SI is not driven')
        if dump.net_of(name, 'QN') == '-':
            faults.append(f'{name}/QN is open')
        else:
            reached, stray = scan_ends(dump, dump.net_of(name, 'QN'))
            if not reached or stray:
                faults.append(f'{name}/QN reaches {reached or "no scan input"} and {stray or "nothing else"}')
    fabric = sorted(island for island, clock in clocks.items() if clock == 'hclk')
    if len(fabric) != hclk_islands:
        faults.append(f'{len(fabric)} spare flops on hclk ({" ".join(fabric)}), not spare_hclk_islands {hclk_islands}')

    # keep-outs: macro halos, the port-buffer band and the clock roots
    boxes = {name: cell[4] for name, cell in dump.cells.items() if name.startswith('spare_')}
    for macro, (master, kind, _, _, box) in dump.cells.items():
        if kind != 'BLOCK':
            continue
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        for name, spare in boxes.items():
            if overlaps(spare, grown):
                faults.append(f'{name} stands in the halo of {macro}')
    for port, (_, _, shape) in dump.ports.items():
        for name, spare in boxes.items():
            if gap(spare, shape) < band:
                faults.append(f'{name} stands {gap(spare, shape):.2f} um from port {port}, within {band:g} um')
    # The clock-root area runs from each clock port to the root buffers that
    # its net drives, which exist once the tree is built.
    roots = []
    for port in CLOCK_PORTS:
        if port not in dump.ports:
            faults.append(f'no port {port}')
            continue
        net = dump.ports[port][1]
        area = list(dump.ports[port][2])
        for inst, _ in dump.loads(net):
            if not dump.cells[inst][0].startswith(('BUF', 'INV')):
                continue
            box = dump.cells[inst][4]
            area = [min(area[0], box[0]), min(area[1], box[1]), max(area[2], box[2]), max(area[3], box[3])]
        roots.append((port, area))
        for name, spare in boxes.items():
            if overlaps(spare, area):
                faults.append(f'{name} stands in the root area of {port}')

    # tables for the run records
    by_master = Counter(dump.cells[name][0] for name in boxes)
    print(f'spares of {arguments.level} by type')
    print(f'{"cell":<22} {"count":>6}')
    for master, count in sorted(by_master.items()):
        print(f'{master:<22} {count:>6}')
    strips = sum(1 for island in islands if island[6] == 's')
    print(f'{"total":<22} {sum(by_master.values()):>6}  in {strips} strip and {len(islands) - strips} column islands, '
          f'{len(flops)} flops, {len(fabric)} on hclk')
    print()
    print(f'spares of {arguments.level} by island')
    print(f'{"island":<10} {"cells":>5} {"x (um)":>8} {"y (um)":>7}  flop clock')
    for island, roles in sorted(islands.items()):
        centres = [boxes[name] for name in roles.values()]
        x = sum(box[0] + box[2] for box in centres) / 2 / len(centres)
        y = sum(box[1] + box[3] for box in centres) / 2 / len(centres)
        print(f'{island:<10} {len(roles):>5} {x:>8.2f} {y:>7.2f}  {clocks.get(island, "-")}')
    for port, area in roots:
        print(f'root area of {port}: {area[0]:.2f} {area[1]:.2f} {area[2]:.2f} {area[3]:.2f} um')
    print()

    for fault in faults[:40]:
        print(f'FAIL {fault}')
    if len(faults) > 40:
        print(f'FAIL and {len(faults) - 40} more')
    if faults:
        print(f'SPARES FAIL: {len(faults)} faults over {len(boxes)} spare cells')
        return 1
    print(f'SPARES PASS: {len(boxes)} spare cells in {len(islands)} islands')
    return 0


if __name__ == '__main__':
    sys.exit(main())
