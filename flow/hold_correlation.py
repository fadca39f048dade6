"""Hold slack at FF by end class, the layout's extraction against the hand-off parasitics."""
import re
import statistics
import sys
from pathlib import Path

ROW = re.compile(r'^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$')


def read_ends(path):
    if not path.exists():
        sys.exit(f'hold-correlation: {path} is missing')
    ends = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line.strip())
        if match:
            ends[match.group(1)] = float(match.group(4))
    if not ends:
        sys.exit(f'hold-correlation: no end in {path}')
    return ends


def end_class(end):
    if '/' not in end:
        return 'port'
    pin = end.rsplit('/', 1)[1]
    if '.u_macro/' in end:
        return 'macro input'
    return {'D': 'D', 'SI': 'SI', 'SE': 'SE'}.get(pin, 'other')


folder = Path(sys.argv[1])
lines = ['hold slack at FF, hand-off parasitics less the layout extraction, ends under 60 ps in both, ps']
lines.append(f'{"scene":9s} {"class":12s} {"ends":>6s} {"worst":>7s} {"5%":>7s} {"median":>7s} {"best":>7s}')
for scene in ('func_FF', 'shift_FF'):
    layout = read_ends(folder / f'layout_{scene}.txt')
    handoff = read_ends(folder / f'handoff_{scene}.txt')
    by_class = {}
    for end in sorted(set(layout) & set(handoff)):
        by_class.setdefault(end_class(end), []).append(handoff[end] - layout[end])
    for name, values in sorted(by_class.items()):
        values.sort()
        lines.append(f'{scene:9s} {name:12s} {len(values):6d} {values[0]:7.2f} {values[len(values) // 20]:7.2f} '
                     f'{statistics.median(values):7.2f} {values[-1]:7.2f}')
(folder / 'correlation.txt').write_text('\n'.join(lines) + '\n')
print('\n'.join(lines))
