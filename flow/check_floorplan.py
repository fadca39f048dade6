import argparse
import math
import os
import re
import sys

# sequential masters of the kit, but for the clock gates
REGISTERS = ('SDF', 'DFF', 'DHL', 'DLL', 'ASYNC_DFF')


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s*set (\w+) (.+?)\s*$', line)
        if match:
            text = match.group(2).strip('{}')
            words = text.split()
            try:
                values[match.group(1)] = [float(word) for word in words] if len(words) > 1 else float(text)
            except ValueError:
                values[match.group(1)] = words
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(rf'^{section} \d+ ;(.*?)^END {section}', text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(';') if part.strip().startswith('-')]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = [int(value) for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
        self.die = [value / self.units for value in die]
        rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)
        self.core = [min(int(row[0]) for row in rows) / self.units, min(int(row[1]) for row in rows) / self.units,
                     max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / self.units,
                     max(int(row[1]) for row in rows) / self.units + 0.27]
        self.cells = {}
        for entry in statements(text, 'COMPONENTS'):
            words = entry.split()
            place = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', entry)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None
            self.cells[words[1].replace('\\', '')] = (words[2], location)
        self.pins = {}
        for entry in statements(text, 'PINS'):
            name = entry.split()[1].replace('\\', '')
            layer = re.search(r'LAYER (\w+)', entry)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
            if place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.blockages = []
        body = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.S | re.M)
        for box in re.findall(r'- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body.group(1) if body else ''):
            self.blockages.append([int(value) / self.units for value in box])
        self.nets = {}
        self.special_layers = set(re.findall(r'^\s+(?:\+ ROUTED|NEW) (\w+)', text[text.find('SPECIALNETS'):text.find('END SPECIALNETS')], re.M))
        self.signal_layers = set()
        for entry in statements(text, 'NETS'):
            name = entry.split()[1].replace('\\', '')
            self.nets[name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', entry)]
            self.signal_layers.update(re.findall(r'(?:ROUTED|NEW) (M\d+)', entry))


def box_of(layout, sizes, name):
    master, (x, y, orientation) = layout.cells[name]
    width, height = sizes[master]
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--placed', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--settings', action='append', required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lef')
    sizes = lef_sizes([os.path.join(kit, name) for name in os.listdir(kit) if name.endswith('.lef') and 'tech' not in name])
    wanted = {}
    for path in arguments.settings:
        wanted.update(settings(path))
    floorplan = Layout(arguments.floorplan)
    placed = Layout(arguments.placed)
    faults = []

    # outline and starting utilization
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    if abs(width / height - wanted['aspect']) > 0.02 * wanted['aspect']:
        faults.append(f'outline {width:.2f} x {height:.2f} um is not {wanted["aspect"]:.0f}:1')
    netlist = open(arguments.netlist).read()
    masters = re.findall(r'^\s+(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?\S+\s*\(', netlist, re.M)
    area = sum(sizes[master][0] * sizes[master][1] for master in masters)
    core = floorplan.core
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    if abs(utilization - wanted['utilization']) > 0.02:
        faults.append(f'floorplan utilization {utilization:.3f} against {wanted["utilization"]}')

    # macros: one row along the north edge in data-flow order, pairs facing their channel
    order = [f'g_pair[{pair}].u_half{half}' for pair in range(4) for half in range(2)] + \
        ['u_mac.', 'u_rlc.', 'u_pdcp.', 'u_stage_low.', 'u_stage_high.']
    # the descriptor macros all face east, see the floorplan script
    facing = ['FN', 'N'] * 4 + ['FN', 'FN', 'FN', 'FN', 'N']
    macros = sorted((location[0], name) for name, (master, location) in placed.cells.items() if master.startswith('fake'))
    if len(macros) != len(order):
        faults.append(f'{len(macros)} macros, not {len(order)}')
    for (x, name), key, orientation in zip(macros, order, facing):
        if key not in name:
            faults.append(f'macro at {x:.1f} um is {name}, where {key} belongs')
        if placed.cells[name][1][2] != orientation:
            faults.append(f'{name} is {placed.cells[name][1][2]}, not {orientation}')
        box = box_of(placed, sizes, name)
        if placed.core[3] - box[3] > 0.1:
            faults.append(f'{name} stands {placed.core[3] - box[3]:.2f} um below the north edge')

    # keep-outs: a blockage around each macro, and no cell inside it
    halo = wanted['halo']
    keep_outs = []
    for _, name in macros:
        box = box_of(placed, sizes, name)
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if not any(all(abs(a - b) < 0.01 for a, b in zip(grown, blockage)) for blockage in placed.blockages):
            faults.append(f'{name} has no keep-out of {halo} um')
        keep_outs.append((name, grown))
    for name, (master, location) in placed.cells.items():
        if master.startswith(('fake', 'TAPCELL')) or not location:
            continue
        x, y, _ = location
        for macro, grown in keep_outs:
            if grown[0] < x + 0.01 < grown[2] and grown[1] < y + 0.01 < grown[3]:
                faults.append(f'{name} stands in the keep-out of {macro}')

    # pins by side
    middle = width / 2
    for name, (layer, x, y) in placed.pins.items():
        if name in ('VDD', 'VSS'):
            if layer != 'M9':
                faults.append(f'supply pin {name} on {layer}')
            continue
        side = 'west' if x <= 0.5 else 'east' if x >= width - 0.5 else 'south' if y <= 0.5 else 'north'
        if name.startswith('s_axis_'):
            expected = side == 'west'
        elif name.startswith('m_axi_'):
            expected = side == 'east'
        elif name.startswith(('ahb_', 'irq', 'core_rst_n', 'hresetn', 'core_clk', 'hclk')):
            expected = side == 'south' and abs(x - middle) < 0.15 * width
        elif name.startswith('scan_'):
            expected = side == 'south'
        else:
            expected = False
        if not expected:
            faults.append(f'pin {name} on the {side} edge at {x:.1f} um')
        if name in ('core_clk', 'hclk') and layer != 'M7':
            faults.append(f'clock pin {name} on {layer}')
        if layer not in wanted['pin_layers']:
            faults.append(f'pin {name} on {layer}')

    # scan chains
    net_of = {}
    readers = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            net_of[inst, pin] = net
            readers.setdefault(net, []).append((inst, pin))
    lengths = []
    chained = set()
    for chain in range(int(wanted['chain_count'])):
        net = net_of.get(('PIN', f'scan_in[{chain}]'))
        count = 0
        kinds = []
        last = ''
        while net is not None:
            following = []
            reached = [net]
            while reached:
                here = reached.pop()
                for inst, pin in readers.get(here, []):
                    master = placed.cells.get(inst, ('',))[0]
                    if pin == 'A' and master.startswith(('BUF', 'HB', 'INV')):
                        reached.append(net_of.get((inst, 'Y')))
                    elif inst not in chained and ((pin == 'SI' and master.startswith('SDFH')) or
                                                  (pin == 'D' and master.startswith('DLLx1'))):
                        following.append(inst)
            if not following:
                break
            inst = following[0]
            chained.add(inst)
            if placed.cells[inst][0].startswith('SDFH'):
                count += 1
                kinds.append('fabric' if net_of.get((inst, 'CLK')) == 'hclk' else 'core')
                last = inst
                net = net_of.get((inst, 'QN'))
            else:
                kinds.append('lockup')
                net = net_of.get((inst, 'Q'))
        lengths.append(count)
        if '.stage1' in last:
            faults.append(f'chain {chain} ends on the synchronizer stage {last}')
        if chain == 0 and 'fabric' in kinds:
            head = kinds.index('lockup') if 'lockup' in kinds else -1
            if head < 0 or 'fabric' in kinds[head:] or 'core' in kinds[:head]:
                faults.append('chain 0 does not start with the hclk flops and a lockup latch')
    flops = sum(1 for master, _ in placed.cells.values() if master.startswith('SDFH'))
    if len(lengths) != wanted['chain_count'] or max(lengths) - min(lengths) > 1:
        faults.append(f'chain lengths {lengths}')
    if sum(lengths) != flops:
        faults.append(f'{flops - sum(lengths)} scan flops are in no chain')

    # reach of the spare islands from every register of the function
    islands = {}
    for name, (master, location) in placed.cells.items():
        match = re.match(r'(spare_[sc]\d+)_', name)
        if match and location:
            box = box_of(placed, sizes, name)
            islands.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    bounds = {island: (min(x for x, _ in centres), min(y for _, y in centres),
                       max(x for x, _ in centres), max(y for _, y in centres))
              for island, centres in islands.items()}
    # The scan lockup latch carries only shift data and no state of the
    # function, so it needs no spare within reach.
    registers = [name for name, (master, location) in placed.cells.items()
                 if master.startswith(REGISTERS) and not name.startswith('spare_') and name != 'scan_lockup']
    worst = (0.0, None, None)
    for name in registers:
        if not placed.cells[name][1]:
            faults.append(f'register {name} is not placed')
            continue
        box = box_of(placed, sizes, name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        best = (float('inf'), None)
        for gap, island in sorted((math.hypot(max(low_x - x, 0, x - high_x), max(low_y - y, 0, y - high_y)), island)
                                  for island, (low_x, low_y, high_x, high_y) in bounds.items()):
            if gap >= best[0]:
                break
            distance = min(math.hypot(x - cell_x, y - cell_y) for cell_x, cell_y in islands[island])
            best = min(best, (distance, island))
        if best[1] and best[0] > worst[0]:
            worst = (best[0], name, best[1])
    reach = wanted.get('spare_reach')
    if not isinstance(reach, float) or reach <= 0:
        faults.append(f'spare_reach is {reach}, not a distance in um')
    elif not islands or not registers:
        faults.append(f'{len(islands)} spare islands and {len(registers)} registers')
    elif worst[0] > reach:
        faults.append(f'{worst[1]} is {worst[0]:.2f} um from the nearest spare island, {worst[2]}, beyond {reach:g} um')

    # routing layers: signals up to M7, M8 and M9 for power alone
    low, high = wanted['signal_layers']
    if int(high[1:]) > 7 or int(low[1:]) < 1:
        faults.append(f'signal layers {low} to {high}')
    above = {layer for layer in placed.signal_layers if int(layer[1:]) > 7}
    if above:
        faults.append(f'signal wires on {sorted(above)}')
    if not {'M8', 'M9'} <= placed.special_layers:
        faults.append(f'supply wires on {sorted(placed.special_layers)}')

    print(f'outline {width:.2f} x {height:.2f} um, floorplan utilization {utilization:.3f}, '
          f'{len(macros)} macros, chains {min(lengths)} to {max(lengths)} flops')
    print(f'spare reach: {len(registers)} registers, {len(islands)} islands' +
          (f', worst {worst[0]:.2f} um from {worst[1]} to {worst[2]}' if worst[1] else ''))
    for fault in faults[:40]:
        print(f'FAIL {fault}')
    if len(faults) > 40:
        print(f'FAIL and {len(faults) - 40} more')
    print('floorplan check', 'failed' if faults else 'passed')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
