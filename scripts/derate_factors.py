#!/usr/bin/env python3
# ==============================================================
# derate_factors.py
# Corner factors of the kit's buffer for the macro derate
# ==============================================================
"""Prints the ratio of BUFx2's rise delay at SS and FF to TT over its whole load and slew table."""

import argparse
import gzip
import re
import sys
from pathlib import Path


def rise_table(path, cell):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"derate: FAIL {cell} not found in {path}")
    body = text[start:text.find("\n  cell (", start + 1)]
    match = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", body, re.S)
    if not match:
        sys.exit(f"derate: FAIL no cell_rise table for {cell} in {path}")
    rows = re.findall(r'"([^"]+)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--pattern", default="asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz")
    args = parser.parse_args()

    tables = {corner: rise_table(args.lib_dir / args.pattern.format(corner=corner), args.cell)
              for corner in ("TT", "SS", "FF")}
    shape = {corner: (len(table), len(table[0])) for corner, table in tables.items()}
    if len(set(shape.values())) != 1:
        sys.exit(f"derate: FAIL tables differ in shape {shape}")

    for corner in ("SS", "FF"):
        ratios = [value / typical
                  for row, typical_row in zip(tables[corner], tables["TT"])
                  for value, typical in zip(row, typical_row)]
        print(f"derate: {args.cell} {corner}/TT rise delay {min(ratios):.3f} to {max(ratios):.3f} "
              f"over {len(ratios)} points")


if __name__ == "__main__":
    main()
