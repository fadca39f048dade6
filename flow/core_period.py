#!/usr/bin/env python3
"""Print a level's core period in ps: the func mode's CORE_PERIOD_PS in its
sign-off configuration, the one place where the level states it."""
import sys
import tomllib


def core_period(path):
    config = tomllib.load(open(path, 'rb'))
    modes = [mode for mode in config.get('mode', []) if mode.get('name') == 'func']
    if len(modes) != 1:
        sys.exit(f'{path}: {len(modes)} func modes, not one')
    value = modes[0].get('vars', {}).get('CORE_PERIOD_PS')
    if value is None or not str(value).isdigit():
        sys.exit(f'{path}: the func mode has no CORE_PERIOD_PS in whole ps')
    return int(value)


if __name__ == '__main__':
    print(core_period(sys.argv[1]))
