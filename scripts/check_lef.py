#!/usr/bin/env python3
# ==============================================================
# check_lef.py
# Abstract LEF against the layout's outline, pins and straps
# ==============================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db

from layout_def import Layout, layer_rules

MACRO_WORDS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "PIN", "OBS", "END", "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
             "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"}


class Abstract:
    def __init__(self, path, dbu):
        self.dbu = dbu
        self.name = None
        self.size = None
        self.origin = None
        self.pins = {}
        self.obs = {}
        self.unread = []
        self._read(path)

    def _box(self, words):
        values = [int(round(float(word) * self.dbu)) for word in words[1:5]]
        return db.Box(*values)

    def _read(self, path):
        section = None
        pin = None
        layer = None
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            word = words[0]
            if section is None:
                if word == "MACRO":
                    if self.name is not None:
                        self.unread.append((number, "second MACRO %s" % words[1]))
                    self.name = words[1]
                    section = "macro"
                continue
            if section == "macro":
                if word not in MACRO_WORDS:
                    self.unread.append((number, line))
                elif word == "SIZE":
                    self.size = (float(words[1]), float(words[3]))
                elif word == "ORIGIN":
                    self.origin = (float(words[1]), float(words[2]))
                elif word == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    self.pins[words[1]] = pin
                    section = "pin"
                elif word == "OBS":
                    section = "obs"
                    layer = None
                elif word == "END":
                    section = None
            elif section == "pin":
                if word not in PIN_WORDS:
                    self.unread.append((number, line))
                elif word == "DIRECTION":
                    pin["direction"] = words[1]
                elif word == "USE":
                    pin["use"] = words[1]
                elif word == "LAYER":
                    layer = words[1]
                elif word == "RECT":
                    if layer is None or len(words) < 5:
                        self.unread.append((number, line))
                    else:
                        pin["shapes"].append((layer, self._box(words)))
                elif word == "END" and len(words) > 1 and words[1] != ";":
                    section = "macro"
            elif section == "obs":
                if word == "LAYER":
                    layer = words[1]
                    self.obs.setdefault(layer, db.Region())
                elif word == "RECT" and layer is not None and len(words) >= 5:
                    self.obs[layer].insert(self._box(words))
                elif word == "END":
                    section = "macro"
                else:
                    self.unread.append((number, line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--obs-layers", default="M1,M2,M3,M4,M5,M6,M7")
    parser.add_argument("--supply-layers", default="M9,M8", help="strap layers of the supply pins, pin layer first")
    parser.add_argument("--west", default="", help="patterns of the pins on the west edge; all others on the south")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    rules = layer_rules(args.tech)
    lef = Abstract(args.lef, layout.dbu)
    obs_layers = args.obs_layers.split(",")
    supply_layers = args.supply_layers.split(",")
    west = [pattern for pattern in args.west.split(",") if pattern]
    faults = []

    def fault(text):
        faults.append(text)
        print("FAULT %s" % text)

    def um_box(box):
        return "(%.3f %.3f) (%.3f %.3f)" % tuple(layout.um(v) for v in (box.left, box.bottom, box.right, box.top))

    # Macro
    for number, line in lef.unread:
        fault("line %d not read: %s" % (number, line))
    if lef.name != layout.design:
        fault("macro %s, layout %s" % (lef.name, layout.design))
    bbox = layout.bbox
    width, height = layout.um(bbox.width()), layout.um(bbox.height())
    if lef.size is None or abs(lef.size[0] - width) > 0.0005 or abs(lef.size[1] - height) > 0.0005:
        fault("SIZE %s, die %.3f by %.3f" % (lef.size, width, height))
    if lef.origin not in (None, (0.0, 0.0)):
        fault("ORIGIN %s, expected 0 0" % (lef.origin,))

    # Obstructions
    notch = layout.notch
    for layer in sorted(lef.obs):
        if layer not in obs_layers and layer != "OVERLAP":
            fault("obstruction on %s, allowed only on %s to %s" % (layer, obs_layers[0], obs_layers[-1]))
    if "OVERLAP" in lef.obs and not (lef.obs["OVERLAP"].merged() ^ layout.outline).is_empty():
        fault("OVERLAP outline differs from the die area")
    for layer in obs_layers:
        blocked = lef.obs.get(layer)
        if blocked is None:
            fault("no obstruction on %s" % layer)
            continue
        blocked = blocked.merged()
        pitch = int(round(rules[layer][1] * layout.dbu))
        spacing = int(round(rules[layer][2] * layout.dbu))
        pins = db.Region([box for pin in layout.pins.values() if not pin.is_supply
                          for shape_layer, box in pin.shapes if shape_layer == layer])
        in_notch = blocked & notch
        if not in_notch.is_empty():
            fault("%s obstruction in the notch, %.3f um2 at %s" % (layer, in_notch.area() / layout.dbu ** 2,
                                                                  um_box(in_notch.bbox())))
        outside = blocked - db.Region(bbox)
        if not outside.is_empty():
            fault("%s obstruction outside the die at %s" % (layer, um_box(outside.bbox())))
        # Open area in the arms is allowed only round the pins, two pitches at most.
        open_area = layout.outline - blocked - pins.sized(2 * pitch)
        if not open_area.is_empty():
            fault("%s arms open to the router, %.3f um2 at %s" % (layer, open_area.area() / layout.dbu ** 2,
                                                                 um_box(open_area.bbox())))
        covered = blocked & pins.sized(spacing)
        if not covered.is_empty():
            fault("%s obstruction closer than %.3f um to a pin at %s" % (layer, rules[layer][2],
                                                                         um_box(covered.bbox())))

    # Signal pins
    edges = {}
    for name, pin in sorted(layout.pins.items()):
        if pin.is_supply:
            continue
        abstract = lef.pins.get(name)
        if abstract is None:
            fault("pin %s missing" % name)
            continue
        if abstract["direction"] != pin.direction:
            fault("pin %s is %s, layout %s" % (name, abstract["direction"], pin.direction))
        wanted = sorted((layer, tuple(box.to_s().split())) for layer, box in pin.shapes)
        found = sorted((layer, tuple(box.to_s().split())) for layer, box in abstract["shapes"])
        if wanted != found:
            fault("pin %s shapes %s, layout %s" % (name, found, wanted))
        expected = "west" if any(fnmatch.fnmatchcase(name, pattern) for pattern in west) else "south"
        for layer, box in abstract["shapes"]:
            side = layout.edge_of(box)
            edges.setdefault((side, layer), 0)
            edges[(side, layer)] += 1
            if side != expected:
                fault("pin %s on the %s edge, expected %s" % (name, side, expected))
            elif layer not in rules:
                fault("pin %s on %s, not a routing layer" % (name, layer))
            elif rules[layer][0] != ("HORIZONTAL" if side == "west" else "VERTICAL"):
                fault("pin %s on the %s edge on %s, which runs %s" % (name, side, layer, rules[layer][0].lower()))
    for name in sorted(set(lef.pins) - set(layout.pins)):
        fault("pin %s not in the layout" % name)

    # Supply pins
    for name, pin in sorted(layout.pins.items()):
        if not pin.is_supply:
            continue
        abstract = lef.pins.get(name)
        if abstract is None:
            fault("supply pin %s missing" % name)
            continue
        if abstract["use"] != pin.use:
            fault("supply pin %s has USE %s, layout %s" % (name, abstract["use"], pin.use))
        for layer in sorted({layer for layer, box in abstract["shapes"]} - set(supply_layers)):
            fault("supply pin %s has shapes on %s" % (name, layer))
        for layer in supply_layers:
            shapes = db.Region([box for shape_layer, box in abstract["shapes"] if shape_layer == layer]).merged()
            straps = (db.Region(layout.straps.get((pin.net, layer), [])) & layout.outline).merged()
            if layer == supply_layers[0] and straps.is_empty():
                fault("supply %s has no strap on %s in the layout" % (name, layer))
            if not (shapes ^ straps).is_empty():
                fault("supply pin %s on %s differs from the straps by %.3f um2" %
                      (name, layer, (shapes ^ straps).area() / layout.dbu ** 2))
        print("lef: %s on %s, %d straps" % (name, supply_layers[0], (db.Region(
            [box for layer, box in abstract["shapes"] if layer == supply_layers[0]]).merged()).count()))

    for (side, layer), count in sorted(edges.items()):
        print("lef: %d pin shapes on the %s edge on %s" % (count, side, layer))
    print("lef: obstructions on %s, notch %s" % (", ".join(sorted(lef.obs)), um_box(notch.bbox()) if not notch.is_empty() else "none"))
    if faults:
        print("lef: FAIL, %d faults in %s" % (len(faults), args.lef))
        return 1
    print("lef: PASS, %s" % args.lef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
