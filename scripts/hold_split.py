#!/usr/bin/env python3
# ==============================================================
# hold_split.py
# Hold-repair cells of a layout by endpoint class, stage and master
# ==============================================================

"""Sums the tables of scripts/hold_cells.tcl: the hold-repair cells of a routed layout by endpoint class,
with the stage that added each cell, its master and area, the delay that the class's endpoints take from
their cells at the fast corner, their setup slack at the slow corner, and the worst transition at a macro
input. It also gives what each class can reach when every endpoint whose setup slack pays for it takes one
hold cell sized by that delay (specification, section 15.3)."""

import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["cts", "route", "eco"]
CELL_COLUMNS = ["cell", "master", "chain", "endpoints"]
ENDPOINT_COLUMNS = ["endpoint", "kind", "group", "start", "capture", "through", "hold_ff", "setup_ss",
                    "delay_ff", "cells", "chain"]
SLEW_COLUMNS = ["pin", "macro", "slew_ss"]

# Hold cells of the kit (RVT) with their delay at the fast corner and worst-edge delay at the slow corner
# into about 1.5 fF (ps), as flow/hold_cells.tcl sizes them, and the fast-corner delay of one BUFx2.
HOLD_CELLS = [("HB1xp67_ASAP7_75t_R", 20, 40), ("HB2xp67_ASAP7_75t_R", 28, 60),
              ("HB3xp67_ASAP7_75t_R", 36, 80), ("HB4xp67_ASAP7_75t_R", 45, 105)]
BUFFER = ("BUFx2_ASAP7_75t_R", 16)
SETUP_KEEP = 50.0


class Failure(Exception):
    pass


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Failure(f"{path}: line 1: header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(columns):
                raise Failure(f"{path}: line {number}: {len(row)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, row)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def number(value, path, field):
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        raise Failure(f"{path}: {field} '{value}' is not a number")


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not areas:
        raise Failure("no cell sizes in the LEF files")
    return areas


def stage_names(flow):
    """Hold-repair cell names in each stage's DEF"""
    names = {}
    for stage in STAGES:
        path = Path(flow) / f"{stage}.def"
        if not path.exists():
            raise Failure(f"{path} is missing")
        found = set()
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*- (hold(?:\d|_cell)\S*) ", line)
                if match:
                    found.add(match.group(1))
        names[stage] = found
    return names


def slew_limit(lib_files):
    limits = []
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
        unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        if not match or not unit:
            raise Failure(f"{path}: no default_max_transition or time unit")
        limits.append(float(match.group(1)) * (1000.0 if unit.group(1) == "ns" else 1.0))
    return min(limits)


def endpoint_class(row):
    kind = row["kind"]
    if kind == "macro":
        macro, group = row["group"].rsplit("/", 1)
        macro = macro.replace("\\", "").replace("/u_macro", "")
        return f"macro {macro} {group}"
    if kind == "register":
        if row["group"] == "SI":
            return f"shift only (scan input), {row['capture']} capture"
        if row["start"] == "port":
            return "port registers"
        return f"flop to flop, {row['capture']} capture"
    if kind == "clock_gate":
        return "clock gate enables"
    if kind == "port":
        return "output ports"
    return f"other ({row['group']})"


def reach(delay, setup):
    """Cells and hold-cell masters if the endpoint takes one hold cell sized by its delay, with buffers for
    what the largest one leaves, or None where its setup slack does not pay for a hold cell"""
    for master, fast, slow in HOLD_CELLS:
        if fast >= delay:
            break
    if setup is None or setup - slow < SETUP_KEEP:
        return None
    extra = max(0, int((delay - fast + BUFFER[1] - 1) // BUFFER[1]))
    return [master] + [BUFFER[0]] * extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", help="folder with cells.tsv, endpoints.tsv and slews.tsv")
    parser.add_argument("--flow", required=True, help="flow folder with the stage DEF files")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the areas")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="macro Liberty files, for the slew limit")
    args = parser.parse_args()

    folder = Path(args.tables)
    cells = read_table(folder / "cells.tsv", CELL_COLUMNS)
    endpoints = read_table(folder / "endpoints.tsv", ENDPOINT_COLUMNS)
    slews = read_table(folder / "slews.tsv", SLEW_COLUMNS)
    areas = cell_areas(args.lef)
    stages = stage_names(args.flow)
    limit = slew_limit(args.macro_lib)

    def stage_of(name):
        for stage in STAGES:
            if name in stages[stage]:
                return stage
        raise Failure(f"{name} is in none of the stage DEF files")

    # Each chain belongs to the class of its first endpoint.
    chain_class = {}
    chain_rows = defaultdict(list)
    for row in endpoints:
        for field in ("hold_ff", "setup_ss", "delay_ff"):
            row[field] = number(row[field], "endpoints.tsv", field)
        row["class"] = endpoint_class(row)
        chain_class.setdefault(row["chain"], row["class"])
        chain_rows[row["chain"]].append(row)

    totals = defaultdict(lambda: {"cells": 0, "area": 0.0, "stages": Counter(), "masters": Counter(),
                                  "endpoints": 0, "delays": [], "setups": [], "holds": [],
                                  "reach_cells": 0, "reach_area": 0.0})
    for cell in cells:
        if cell["chain"] not in chain_class:
            raise Failure(f"cells.tsv: {cell['cell']} belongs to chain {cell['chain']}, which has no endpoint")
        if cell["master"] not in areas:
            raise Failure(f"cells.tsv: no area for the master {cell['master']}")
        entry = totals[chain_class[cell["chain"]]]
        entry["cells"] += 1
        entry["area"] += areas[cell["master"]]
        entry["stages"][stage_of(cell["cell"])] += 1
        entry["masters"][cell["master"]] += 1

    # What each class can reach: a chain keeps its own cells unless every endpoint behind it takes a hold
    # cell, one each.
    for chain, rows in chain_rows.items():
        entry = totals[chain_class[chain]]
        entry["endpoints"] += len(rows)
        for row in rows:
            if row["delay_ff"] is not None:
                entry["delays"].append(row["delay_ff"])
            if row["setup_ss"] is not None:
                entry["setups"].append(row["setup_ss"])
            if row["hold_ff"] is not None:
                entry["holds"].append(row["hold_ff"])
        chosen = [reach(row["delay_ff"] or 0.0, row["setup_ss"]) for row in rows]
        if all(choice is not None for choice in chosen):
            for choice in chosen:
                entry["reach_cells"] += len(choice)
                entry["reach_area"] += sum(areas[master] for master in choice)
        else:
            own = [cell for cell in cells if cell["chain"] == chain]
            entry["reach_cells"] += len(own)
            entry["reach_area"] += sum(areas[cell["master"]] for cell in own)

    def median(values):
        values = sorted(values)
        return values[len(values) // 2] if values else float("nan")

    print(f"{'endpoint class':40s} {'ends':>5s} {'cells':>6s} {'area':>7s} {'cts':>5s} {'route':>5s} {'eco':>5s}"
          f" {'delay':>6s} {'dmax':>6s} {'setup':>7s} {'smin':>7s} {'hold':>5s} {'reach':>6s} {'r_area':>7s}  masters")
    grand = {"ends": 0, "cells": 0, "area": 0.0, "reach_cells": 0, "reach_area": 0.0, "stages": Counter(),
             "masters": Counter()}
    for name in sorted(totals):
        entry = totals[name]
        masters = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}"
                            for master, count in sorted(entry["masters"].items()))
        print(f"{name:40s} {entry['endpoints']:5d} {entry['cells']:6d} {entry['area']:7.2f}"
              f" {entry['stages']['cts']:5d} {entry['stages']['route']:5d} {entry['stages']['eco']:5d}"
              f" {median(entry['delays']):6.1f} {max(entry['delays'] or [float('nan')]):6.1f}"
              f" {median(entry['setups']):7.1f} {min(entry['setups'] or [float('nan')]):7.1f}"
              f" {median(entry['holds']):5.1f} {entry['reach_cells']:6d} {entry['reach_area']:7.2f}  {masters}")
        grand["ends"] += entry["endpoints"]
        grand["cells"] += entry["cells"]
        grand["area"] += entry["area"]
        grand["reach_cells"] += entry["reach_cells"]
        grand["reach_area"] += entry["reach_area"]
        grand["stages"].update(entry["stages"])
        grand["masters"].update(entry["masters"])
    print(f"{'all':40s} {grand['ends']:5d} {grand['cells']:6d} {grand['area']:7.2f} {grand['stages']['cts']:5d}"
          f" {grand['stages']['route']:5d} {grand['stages']['eco']:5d} {'':6s} {'':6s} {'':7s} {'':7s} {'':5s}"
          f" {grand['reach_cells']:6d} {grand['reach_area']:7.2f}")
    print("masters: " + ", ".join(f"{master} {count} ({count * areas[master]:.2f} um2)"
                                  for master, count in sorted(grand["masters"].items())))

    worst = max(slews, key=lambda row: float(row["slew_ss"]))
    by_macro = defaultdict(float)
    for row in slews:
        key = row["pin"].rsplit("/", 1)[0].replace("\\", "").replace("/u_macro", "")
        by_macro[key] = max(by_macro[key], float(row["slew_ss"]))
    print(f"macro inputs: {len(slews)} pins, worst transition at SS {float(worst['slew_ss']):.1f} ps at"
          f" {worst['pin']}, limit {limit:.0f} ps")
    print("worst by macro: " + ", ".join(f"{name} {value:.1f}" for name, value in sorted(by_macro.items())))
    if float(worst["slew_ss"]) > limit:
        print(f"hold_split: FAIL, a macro input's transition ({float(worst['slew_ss']):.1f} ps) is over the"
              f" limit ({limit:.0f} ps)")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"hold_split: FAIL, {failure}")
        sys.exit(1)
