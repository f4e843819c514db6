#!/usr/bin/env python3
# ==============================================================
# layout_faults.py
# Broken copies of a DEF for the layout checks
# ==============================================================

import argparse
import re
import sys


def narrow(text, args):
    """Every x of the outline at 90%, so the same cells fill a smaller L."""
    def scale(match):
        return "( %d %s )" % (round(int(match.group(1)) * 0.9), match.group(2))
    line = re.search(r"^DIEAREA .*;$", text, re.M)
    shrunk = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", scale, line.group(0))
    return text[:line.start()] + shrunk + text[line.end():], "outline x scaled to 90%"


def slvt(text, args):
    """Every LVT cell swapped for its SLVT twin."""
    body = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    swapped, count = re.subn(r"(_ASAP7_75t_)L(\s)", r"\1SL\2", body.group(0))
    return text[:body.start()] + swapped + text[body.end():], "%d LVT cells made SLVT" % count


def moved(text, args):
    """The first scripted register of the sites file moved 2 um east."""
    name = open(args.sites).readline().split()[0]
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    plain = name.replace("\\", "")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
        if match.group(1).replace("\\", "") == plain:
            x = int(match.group(3)) + 2 * unit
            placed = "%s ( %d %s )" % (match.group(2), x, match.group(4))
            return text[:match.start(2)] + placed + text[match.end():], "%s moved 2 um east" % plain
    raise SystemExit("layout_faults: %s not in the DEF" % plain)


def unclocked(text, args):
    """The first register on the clock net taken off it."""
    nets = text.index("\nNETS ")
    start = text.index("\n    - clk ", nets)
    end = text.index(";", start)
    for match in re.finditer(r"\(\s*(\S+)\s+CLK\s*\)", text[start:end]):
        if "icg" not in match.group(1):
            cut_start, cut_end = start + match.start(), start + match.end()
            return text[:cut_start] + text[cut_end:], "%s taken off the clock" % match.group(1).replace("\\", "")
    raise SystemExit("layout_faults: no register on the clock net")


def port_late(text, args):
    """The output valid register of the drain moved from its leaf clock net to the clock root, ahead of the tree."""
    nets = text.index("\nNETS ")
    pin = re.compile(r"\(\s*(u_drain\\/out_valid\S*)\s+CLK\s*\)")
    match = pin.search(text, nets)
    if match is None:
        raise SystemExit("layout_faults: no clock pin of the drain's output valid register")
    root = re.search(r"\n    - clk \( PIN clk \)", text[nets:])
    if root is None:
        raise SystemExit("layout_faults: no clock root net")
    cut = text[:match.start()] + text[match.end():]
    at = nets + root.end()
    cut = cut[:at] + " " + match.group(0) + cut[at:]
    return cut, "%s moved to the clock root" % match.group(1).replace("\\", "")


FAULTS = {"narrow": narrow, "slvt": slvt, "moved": moved, "unclocked": unclocked, "port_late": port_late}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--sites", help="bit-slice sites, for the moved register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, what = FAULTS[args.fault](open(args.def_file).read(), args)
    with open(args.out, "w") as out:
        out.write(text)
    print("layout_faults: %s, %s" % (args.out, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
