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
    parser.add_argument("--tables", help="arcs of the same model written with shared gate inputs timed one at a time")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        model = read_arcs(args.model)
        layout = read_arcs(args.layout)
        tables = read_arcs(args.tables) if args.tables else None
    except (OSError, ValueError) as error:
        print("arcs: FAIL, %s" % error)
        return 1

    # A gate whose inputs share a net is timed by the model writer as switching together, which slows a
    # series stack and speeds a parallel one. The tables and the layout's timing take one input at a time. The
    # difference between the two models of a corner is that share, which is allowed on the safe side only.
    share = {}
    faults = 0
    if tables is not None:
        for key in sorted(set(model) | set(tables)):
            port, kind = key
            if key not in model or key not in tables:
                print("FAULT %s %s missing from one of the two models" % (port, kind))
                faults += 1
                continue
            gain = model[key] - tables[key]
            gain = -gain if kind == "clock_to_out_min" else gain
            if gain < -args.tolerance:
                print("FAULT %s %s shared inputs make the model optimistic by %.2f ps" % (port, kind, -gain))
                faults += 1
            share[key] = max(gain, 0.0)
            if key in layout and abs(tables[key] - layout[key]) > args.tolerance:
                print("FAULT %s %s model by the tables %.2f ps, layout %.2f ps, off by %+.2f ps" %
                      (port, kind, tables[key], layout[key], tables[key] - layout[key]))
                faults += 1

    worst = {}
    joined = 0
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
        bound = args.tolerance + share.get(key, 0.0)
        if abs(difference) <= args.tolerance:
            pass
        elif safe > args.tolerance and safe <= bound:
            print("SHARED %s %s model %.2f ps, layout %.2f ps, pessimistic by %.2f ps, %.2f ps of it from "
                  "shared inputs" % (port, kind, model[key], layout[key], safe, share[key]))
            joined += 1
        elif safe > bound and safe <= bound + args.pessimism:
            print("WIDE %s %s model %.2f ps, layout %.2f ps, pessimistic by %.2f ps" %
                  (port, kind, model[key], layout[key], safe))
        else:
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
        shares = [(value, key[0]) for key, value in share.items() if key[1] == kind and value > 0.005]
        if shares:
            value, port = max(shares)
            print("arcs: %s %-16s %3d ports with shared inputs, largest share %.2f ps at %s" %
                  (args.label, kind, len(shares), value, port))
        if tables is not None:
            offsets = [(abs(tables[key] - layout[key]), tables[key] - layout[key], key[0])
                       for key in layout if key[1] == kind and key in tables]
            if offsets:
                _, difference, port = max(offsets)
                print("arcs: %s %-16s %3d ports by the tables, largest difference %+.2f ps at %s" %
                      (args.label, kind, len(offsets), difference, port))
    if faults:
        print("arcs: FAIL, %d arcs off by more than %.1f ps or missing" % (faults, args.tolerance))
        return 1
    wide = sum(1 for key in layout if key in model and abs(model[key] - layout[key]) > args.tolerance) - joined
    print("arcs: PASS, %d arcs, %d within %.1f ps, %d pessimistic by their shared inputs and %d more pessimistic "
          "in the model" % (len(layout), len(layout) - wide - joined, args.tolerance, joined, wide))
    return 0


if __name__ == "__main__":
    sys.exit(main())
