#!/usr/bin/env python3
"""Print the RTL files of a design description in its order, globs expanded."""
import glob
import json
import sys


def design_files(path):
    files = []
    for entry in json.load(open(path))['files']:
        matches = sorted(glob.glob(entry)) if any(c in entry for c in '*?[') else [entry]
        if not matches:
            sys.exit(f'{path}: {entry} matches no file')
        files.extend(matches)
    return files


if __name__ == '__main__':
    print(' '.join(design_files(sys.argv[1])))
