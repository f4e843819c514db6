#!/usr/bin/env python3
# ==============================================================
# abstract_lef.py
# LEF abstract of the L-shaped block from its DEF
# ==============================================================

import argparse
import sys

import klayout.db as db

from layout_def import Layout, layer_rules, rectangles


def rect_line(layout, box):
    return "        RECT %.3f %.3f %.3f %.3f ;" % tuple(layout.um(v) for v in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for layer directions and spacing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--obs-layers", default="M1,M2,M3,M4,M5,M6,M7")
    parser.add_argument("--supply-layers", default="M9,M8", help="strap layers of the supply pins, pin layer first")
    parser.add_argument("--overlap", action="store_true", help="also give the outline on an OVERLAP layer")
    parser.add_argument("--source", default="", help="run or layout named in the file's header")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    rules = layer_rules(args.tech)
    obs_layers = args.obs_layers.split(",")
    supply_layers = args.supply_layers.split(",")
    missing = [layer for layer in obs_layers + supply_layers if layer not in rules]
    if missing:
        print("abstract: FAIL, layers %s not in %s" % (", ".join(missing), args.tech))
        return 1
    bbox = layout.bbox
    if bbox.left != 0 or bbox.bottom != 0:
        print("abstract: FAIL, the die does not start at the origin")
        return 1

    lines = ["# %s.lef" % layout.design,
             "# Abstract written by scripts/abstract_lef.py from %s" % (args.source or args.def_file),
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO %s" % layout.design,
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             "  FOREIGN %s 0 0 ;" % layout.design,
             "  SIZE %.3f BY %.3f ;" % (layout.um(bbox.width()), layout.um(bbox.height()))]

    # Signal pins
    signal_count = 0
    keep_out = {}
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if pin.is_supply:
            continue
        if not pin.shapes:
            print("abstract: FAIL, pin %s has no shape" % name)
            return 1
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % pin.direction, "    USE %s ;" % pin.use, "    PORT"]
        for layer, box in pin.shapes:
            lines += ["      LAYER %s ;" % layer, rect_line(layout, box)]
            # The obstruction stands back one pitch from each pin, so that a wire reaches it along the edge.
            room = int(round(rules[layer][1] * layout.dbu))
            keep_out.setdefault(layer, db.Region()).insert(box.enlarged(room, room))
        lines += ["    END", "  END %s" % name]
        signal_count += 1

    # Supply pins are the straps of the top layers, cut to the outline.
    supply_count = {}
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if not pin.is_supply:
            continue
        lines += ["  PIN %s" % name, "    DIRECTION INOUT ;", "    USE %s ;" % pin.use, "    PORT"]
        for layer in supply_layers:
            straps = (db.Region(layout.straps.get((pin.net, layer), [])) & layout.outline).merged()
            supply_count[(name, layer)] = straps.count()
            if straps.is_empty():
                continue
            lines.append("      LAYER %s ;" % layer)
            lines += [rect_line(layout, box) for box in rectangles(straps)]
        lines += ["    END", "  END %s" % name]
        if not supply_count.get((name, supply_layers[0])):
            print("abstract: FAIL, supply %s has no strap on %s" % (name, supply_layers[0]))
            return 1

    # Obstructions over the arms
    lines.append("  OBS")
    if args.overlap:
        lines.append("    LAYER OVERLAP ;")
        lines += [rect_line(layout, box).replace("        ", "      ") for box in rectangles(layout.outline)]
    for layer in obs_layers:
        lines.append("    LAYER %s ;" % layer)
        blocked = layout.outline - keep_out.get(layer, db.Region())
        lines += [rect_line(layout, box).replace("        ", "      ") for box in rectangles(blocked)]
    lines += ["  END", "END %s" % layout.design, "", "END LIBRARY", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    straps = ", ".join("%s %d on %s" % (name, count, layer) for (name, layer), count in sorted(supply_count.items()))
    print("abstract: %s, %d signal pins, straps %s, obstructions on %s" %
          (args.out, signal_count, straps, "-".join([obs_layers[0], obs_layers[-1]])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
