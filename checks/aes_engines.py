import argparse
import json
import re
import sys


def configured(design):
    for path in json.load(open(design))['files']:
        if path.startswith('rtl/config/'):
            match = re.search(r'localparam int AES_ENGINES = (\d+);', open(path).read())
            if match:
                return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--design', required=True)
    arguments = parser.parse_args()

    wanted = configured(arguments.design)
    if wanted is None:
        print(f'AES_ENGINES FAIL: no engine count in the configuration package of {arguments.design}')
        return 1
    try:
        netlist = open(arguments.netlist).read()
    except OSError as error:
        print(f'AES_ENGINES FAIL: {error}')
        return 1

    # each engine's registers sit under its generate block
    engines = sorted({int(index) for index in re.findall(r'g_aes\\?\[(\d+)\\?\]\.u_aes_ctr\.', netlist)})
    registers = len(re.findall(r'g_aes\\?\[\d+\\?\]\.u_aes_ctr\.\S*\$_DFF', netlist))
    if engines != list(range(wanted)):
        print(f'AES_ENGINES FAIL: {arguments.netlist} holds engines {engines}, the design description asks for {wanted}')
        return 1
    print(f'AES_ENGINES PASS: {wanted} engine{"s" if wanted > 1 else ""} in {arguments.netlist} as {arguments.design} asks, {registers} engine registers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
