#!/usr/bin/env python3
# ============================================================
# buffer_counts.py
# Repair and hold buffers after each layout stage
# ============================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGES = ["place", "spares", "cts", "swap", "route", "rvt", "eco", "final"]

# Name prefixes that the repairs give their cells: hold followed by a number from the router's hold repair,
# hold_cell from the flow's own hold cells, macro_input_buffer from the tree stage's memory input buffers
CLASSES = [
    ("hold buffers", re.compile(r"^hold(\d|_cell_)")),
    ("repair buffers", re.compile(r"^((rebuffer|split|load_slew)\d|macro_input_buffer_)")),
    ("rebuilt logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    counts = {name: 0 for name, _ in CLASSES}
    flavors = {name: 0 for name in FLAVORS.values()}
    hold_masters = Counter()
    inside = False
    seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"buffer_counts: FAIL, {path}: unreadable component line: {line.strip()}")
            name, master = fields[1], fields[2]
            for label, pattern in CLASSES:
                if pattern.match(name):
                    counts[label] += 1
            if CLASSES[0][1].match(name):
                hold_masters[master] += 1
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if match and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                flavors[FLAVORS[match.group(1)]] += 1
    if not seen:
        sys.exit(f"buffer_counts: FAIL, {path} has no COMPONENTS section")
    return counts, flavors, hold_masters


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not areas:
        sys.exit("buffer_counts: FAIL, no cell sizes in the LEF files")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow folder with the stage DEF files")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the areas of the hold-repair cells")
    args = parser.parse_args()
    areas = cell_areas(args.lef)

    folder = Path(args.flow)
    rows = []
    for stage in STAGES:
        path = folder / f"{stage}.def"
        if not path.exists():
            if stage == "rvt":
                continue
            sys.exit(f"buffer_counts: FAIL, {path} is missing")
        rows.append((stage, *count(path)))

    labels = [name for name, _ in CLASSES] + list(FLAVORS.values())
    print(f"{'stage':8s}" + "".join(f"{label:>16s}" for label in labels))
    for stage, counts, flavors, hold_masters in rows:
        values = list(counts.values()) + list(flavors.values())
        print(f"{stage:8s}" + "".join(f"{value:16,d}" for value in values))

    # Hold-repair cells by master after each stage, so that a resize or removal shows
    masters = sorted({master for row in rows for master in row[3]})
    for master in masters:
        if master not in areas:
            sys.exit(f"buffer_counts: FAIL, no area for the master {master}")
    print()
    print(f"{'stage':8s}" + "".join(f"{master.replace('_ASAP7_75t', ''):>12s}" for master in masters)
          + f"{'cells':>8s}{'area um2':>10s}")
    for stage, counts, flavors, hold_masters in rows:
        area = sum(areas[master] * number for master, number in hold_masters.items())
        print(f"{stage:8s}" + "".join(f"{hold_masters[master]:12,d}" for master in masters)
              + f"{sum(hold_masters.values()):8,d}{area:10.2f}")


if __name__ == "__main__":
    main()
