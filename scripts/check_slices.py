#!/usr/bin/env python3
# ==============================================================
# check_slices.py
# Scripted registers against their bit-slice sites
# ==============================================================

import argparse
import math
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_sites(path):
    sites = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            sites[plain(words[0])] = (float(words[1]), float(words[2]))
    return sites


def read_places(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        places[plain(match.group(1))] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=1.0)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    sites = read_sites(args.sites)
    places = read_places(args.def_file)
    faults = []
    worst = 0.0
    for name, (x, y) in sorted(sites.items()):
        if name not in places:
            faults.append("%s is not in the layout" % name)
            continue
        distance = math.hypot(places[name][0] - x, places[name][1] - y)
        worst = max(worst, distance)
        if distance > args.limit:
            faults.append("%s lies %.3f um from its site" % (name, distance))

    print("slices: %d registers, largest distance %.3f um, limit %.1f um" % (len(sites), worst, args.limit))
    for fault in faults[:20]:
        print("FAULT", fault)
    if len(faults) > 20:
        print("FAULT and %d more" % (len(faults) - 20))
    if not sites:
        faults.append("no scripted register listed")
    if args.expect_fail:
        print("check_slices: the bad case %s" % ("failed as it should" if faults else "passed"))
        return 0 if faults else 1
    print("check_slices: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
