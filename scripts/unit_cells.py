#!/usr/bin/env python3
# ==============================================================
# unit_cells.py
# Cells and area by unit of two syntheses
# ==============================================================

import argparse
import re
import sys


def read_units(path):
    units = {}
    name = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r'^=== (.+) ===$', line.strip())
            if heading:
                # Variants of one module by parameters or by place are summed under its own name. The
                # hierarchy's own section gives the whole block.
                name = re.sub(r'(__[0-9a-f]+|\$\d+)$', '', heading.group(1))
                if name == 'design hierarchy':
                    name = '(whole block)'
                continue
            total = re.match(r'^\s*(\d+)\s+([\d.]+)\s+cells$', line)
            if total and name is not None:
                cells, area = units.get(name, (0, 0.0))
                units[name] = (cells + int(total.group(1)), area + float(total.group(2)))
    if not units:
        sys.exit(f'unit_cells: no module totals in {path}')
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='cell report of the earlier release')
    parser.add_argument('--after', required=True, help='cell report of this release')
    args = parser.parse_args()

    before = read_units(args.before)
    after = read_units(args.after)
    print(f"{'unit':32s} {'cells':>8s} {'cells':>8s} {'delta':>7s} {'um2':>9s} {'um2':>9s} {'delta':>8s}")
    for name in sorted(set(before) | set(after)):
        old = before.get(name, (0, 0.0))
        new = after.get(name, (0, 0.0))
        print(f'{name:32s} {old[0]:8d} {new[0]:8d} {new[0] - old[0]:+7d} {old[1]:9.1f} {new[1]:9.1f} {new[1] - old[1]:+8.1f}')


if __name__ == '__main__':
    main()
