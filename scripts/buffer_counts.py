#!/usr/bin/env python3
# ============================================================
# buffer_counts.py
# Repair and hold buffers after each layout stage
# ============================================================

import argparse
import re
import sys
from pathlib import Path

STAGES = ["place", "spares", "cts", "swap", "route", "rvt", "eco", "final"]

# Name prefixes that the repairs give their cells
CLASSES = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew)\d")),
    ("rebuilt logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    counts = {name: 0 for name, _ in CLASSES}
    flavors = {name: 0 for name in FLAVORS.values()}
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
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if match and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                flavors[FLAVORS[match.group(1)]] += 1
    if not seen:
        sys.exit(f"buffer_counts: FAIL, {path} has no COMPONENTS section")
    return counts, flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow folder with the stage DEF files")
    args = parser.parse_args()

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
    for stage, counts, flavors in rows:
        values = list(counts.values()) + list(flavors.values())
        print(f"{stage:8s}" + "".join(f"{value:16,d}" for value in values))


if __name__ == "__main__":
    main()
