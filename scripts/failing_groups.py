#!/usr/bin/env python3
# ==============================================================
# failing_groups.py
# Failing setup endpoints grouped by register
# ==============================================================

import argparse
import collections
import re
import sys


def register_group(pin):
    name = re.sub(r'\$_[A-Z0-9_]+_', '', pin)
    name = re.sub(r'/[A-Z]+[0-9]*$', '', name)
    name = re.sub(r'\[\d+\]', '', name)
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', help='lines of slack, arrival, cells, start and end')
    parser.add_argument('--top', type=int, default=0, help='print only this many groups')
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f'failing_groups: line {number} not understood: {line.strip()}')
            slack, arrival, cells, start, end = fields
            groups[register_group(end)].append((float(slack), float(arrival), int(cells), register_group(start)))

    order = sorted(groups.items(), key=lambda item: min(item[1]))
    if args.top:
        order = order[:args.top]
    print(f"{'ends':>5} {'slack':>7} {'arrive':>7} {'cells':>5}  {'end group':45s}  start groups")
    for name, paths in order:
        slack, arrival, cells, _ = min(paths)
        starts = collections.Counter(path[3] for path in paths)
        listed = ', '.join(f'{start} ({count})' for start, count in starts.most_common(3))
        print(f'{len(paths):5d} {slack:7.1f} {arrival:7.1f} {cells:5d}  {name:45s}  {listed}')
    print(f'failing_groups: {sum(len(paths) for paths in groups.values())} endpoints in {len(groups)} groups')


if __name__ == '__main__':
    main()
