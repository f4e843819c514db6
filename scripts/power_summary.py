#!/usr/bin/env python3
# ==============================================================
# power_summary.py
# Power, macro share and rail drop budget from sign-off
# ==============================================================

import argparse
import csv
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="static drop allowed per rail")
    args = parser.parse_args()

    try:
        figures = json.load(open("%s/report.json" % args.signoff))["figures"]
        rows = list(csv.DictReader(open("%s/power/instances.tsv" % args.signoff), delimiter="\t"))
        logs = {rail: open("%s/ir/%s.log" % (args.signoff, rail)).read() for rail in ("VDD", "VSS")}
    except (OSError, KeyError, ValueError) as error:
        print("power: FAIL, %s" % error)
        return 1

    # Macros in the instance table
    macros = {}
    for row in rows:
        if row["cell"].startswith("fake"):
            macros.setdefault(row["cell"], []).append(float(row["total_w"]) * 1e3)
    table_mw = sum(float(row["total_w"]) for row in rows) * 1e3
    print("power: total %.2f mW, macros %.2f mW, instance table %.2f mW" %
          (figures["power_mw"], figures["macro_power_mw"], table_mw))
    for cell, values in sorted(macros.items()):
        print("power: %d x %s, %.2f mW each in the instance table" % (len(values), cell, sum(values) / len(values)))

    # Rails, both against the supply voltage of VDD
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", logs["VDD"]).group(1))
    for rail, text in logs.items():
        drop = float(re.search(r"Worstcase IR drop\s*:\s*(\S+)", text).group(1))
        limit = supply * args.limit_pct / 100
        current = figures["power_mw"] / supply
        print("power: %s %.1f mA, own drop %.2f mV (%.2f%%), chip grid may drop %.2f mV (%.2f%%) to the straps" %
              (rail, current, drop * 1e3, 100 * drop / supply, (limit - drop) * 1e3, 100 * (limit - drop) / supply))
    return 0


if __name__ == "__main__":
    sys.exit(main())
