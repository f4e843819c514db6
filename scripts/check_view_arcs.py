#!/usr/bin/env python3
# ==============================================================
# check_view_arcs.py
# Timing model port arcs against the layout's own timing
# ==============================================================

import argparse
import sys

KINDS = ("setup", "hold", "clock_to_out_max", "clock_to_out_min")


def read_arcs(path):
    arcs = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in KINDS:
            raise ValueError("%s line %d not read: %s" % (path, number, line.strip()))
        arcs[(words[0], words[1])] = float(words[2])
    if not arcs:
        raise ValueError("%s holds no arc" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="arcs timed through the Liberty model")
    parser.add_argument("--layout", required=True, help="arcs timed on the layout with its parasitics")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--pessimism", type=float, default=0.0, help="further ps allowed on the safe side")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        model = read_arcs(args.model)
        layout = read_arcs(args.layout)
    except (OSError, ValueError) as error:
        print("arcs: FAIL, %s" % error)
        return 1

    faults = 0
    worst = {}
    for key in sorted(set(model) | set(layout)):
        port, kind = key
        if key not in model:
            print("FAULT %s %s timed on the layout (%.2f ps) but not in the model" % (port, kind, layout[key]))
            faults += 1
            continue
        if key not in layout:
            print("FAULT %s %s in the model (%.2f ps) but not timed on the layout" % (port, kind, model[key]))
            faults += 1
            continue
        difference = model[key] - layout[key]
        if kind not in worst or abs(difference) > abs(worst[kind][1]):
            worst[kind] = (port, difference)
        safe = difference if kind != "clock_to_out_min" else -difference
        if safe > args.tolerance and safe <= args.tolerance + args.pessimism:
            print("WIDE %s %s model %.2f ps, layout %.2f ps, pessimistic by %.2f ps" %
                  (port, kind, model[key], layout[key], safe))
        elif abs(difference) > args.tolerance:
            print("FAULT %s %s model %.2f ps, layout %.2f ps, off by %+.2f ps" %
                  (port, kind, model[key], layout[key], difference))
            faults += 1

    for kind in KINDS:
        count = sum(1 for key in layout if key[1] == kind)
        if kind in worst:
            port, difference = worst[kind]
            print("arcs: %s %-16s %3d ports, largest difference %+.2f ps at %s" %
                  (args.label, kind, count, difference, port))
        else:
            print("arcs: %s %-16s no port" % (args.label, kind))
    if faults:
        print("arcs: FAIL, %d arcs off by more than %.1f ps or missing" % (faults, args.tolerance))
        return 1
    wide = sum(1 for key in layout if key in model and abs(model[key] - layout[key]) > args.tolerance)
    print("arcs: PASS, %d arcs, %d within %.1f ps and %d more pessimistic in the model" %
          (len(layout), len(layout) - wide, args.tolerance, wide))
    return 0


if __name__ == "__main__":
    sys.exit(main())
