#!/usr/bin/env python3
# ==============================================================
# check_spares.py
# Spare cell islands in a DEF
# ==============================================================

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
TIE_OUTPUT = {"L", "H"}
OUTPUTS = {"Y", "QN", "Q", "L", "H"}
POWER = {"VDD", "VSS"}


class Layout:
    def __init__(self, path):
        self.units = None
        self.rows = []
        self.cells = {}
        self.nets = {}
        self.clock_nets = set()
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.rows.append(self.row(line))
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self.take(section, statement)
                    statement = []
        if self.units is None or not self.rows or not self.cells:
            raise ValueError("%s: units, rows or components missing" % path)

    @staticmethod
    def row(line):
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if not match:
            raise ValueError("unparsed row: %s" % line.strip())
        x, y, count, _, step, _ = map(int, match.groups())
        return x, y, count, step

    def take(self, section, words):
        if words[0] != "-":
            raise ValueError("unparsed %s statement: %s" % (section, " ".join(words[:8])))
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            location = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                index = max(words.index(key) for key in ("PLACED", "FIXED", "FIRM") if key in words)
                location = (int(words[index + 2]), int(words[index + 3]))
            self.cells[name] = (master, location)
        else:
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.nets[name] = pins
            if "USE" in words[index:] and words[words.index("USE", index) + 1] == "CLOCK":
                self.clock_nets.add(name)


def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                used.add(words[0].replace("\\", ""))
    return used


def check(layout, limit, width_um, used=frozenset()):
    faults = []
    units = layout.units
    islands = defaultdict(list)
    for name, (master, location) in layout.cells.items():
        match = SPARE.match(name)
        if match:
            if location is None:
                faults.append("%s is not placed" % name)
                continue
            islands[int(match.group(1))].append((name, master, location))
    if not islands:
        raise ValueError("no spare cells in the layout")

    # Pins of spare cells on each net
    spare_pins = defaultdict(set)
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if SPARE.match(instance):
                spare_pins[instance].add(pin)
                net_of[(instance, pin)] = net

    for island, members in sorted(islands.items()):
        masters = [master for _, master, _ in members]
        if not any(master.startswith("SDFH") for master in masters):
            faults.append("island %d has no scan flop" % island)
        if not any(master.startswith("TIELO") or master.startswith("TIEHI") for master in masters):
            faults.append("island %d has no tie cell" % island)

    inputs = {
        "NAND2": ("A", "B"), "NOR2": ("A", "B"), "INV": ("A",), "BUF": ("A",), "AOI21": ("A1", "A2", "B"),
        "OAI21": ("A1", "A2", "B"), "XOR2": ("A", "B"), "XNOR2": ("A", "B"), "SDFH": ("D", "SE", "SI", "CLK"),
    }
    # Cells that a metal-only change has taken are held to its list instead of the tie rules
    for name in sorted(used):
        match = SPARE.match(name)
        if not match or name not in layout.cells:
            faults.append("%s is listed as used but is no spare cell of the layout" % name)
            continue
        master = layout.cells[name][0]
        family = re.match(r"([A-Z]+[0-9]*)", master).group(1)
        if family.startswith(("TIE", "SDFH")):
            faults.append("%s is listed as used but is a %s" % (name, master))
        output = "Y"
        loaded = [entry for entry in layout.nets.get(net_of.get((name, output)), []) if entry[0] != name]
        if not loaded:
            faults.append("%s is listed as used but its output is not loaded" % name)

    tied = untied = 0
    for island, members in sorted(islands.items()):
        for name, master, _ in members:
            if name in used:
                continue
            family = re.match(r"([A-Z]+[0-9]*)", master).group(1)
            if family.startswith("TIE"):
                net = net_of.get((name, "L" if family == "TIELO" else "H"))
                if net is None:
                    continue
                for instance, pin in layout.nets[net]:
                    if instance == name:
                        continue
                    if not SPARE.match(instance) or pin in OUTPUTS:
                        faults.append("tie %s drives %s/%s, which is not a spare input" % (name, instance, pin))
                continue
            if family not in inputs:
                faults.append("%s: no pin list for %s" % (name, master))
                continue
            for pin in inputs[family]:
                net = net_of.get((name, pin))
                drivers = [] if net is None else [
                    instance for instance, other in layout.nets[net]
                    if other in TIE_OUTPUT and layout.cells.get(instance, ("",))[0].startswith("TIE")]
                if drivers:
                    tied += 1
                else:
                    untied += 1
                    faults.append("%s/%s is not tied through a tie cell" % (name, pin))
            for pin in spare_pins[name]:
                if pin in OUTPUTS:
                    loads = [entry for entry in layout.nets[net_of[(name, pin)]] if entry[0] != name]
                    if loads:
                        faults.append("%s/%s is loaded by %s/%s" % (name, pin, loads[0][0], loads[0][1]))

    # Largest distance from a row position to the nearest island's centre
    centres = []
    for island, members in sorted(islands.items()):
        xs = [location[0] for _, _, location in members]
        ys = [location[1] for _, _, location in members]
        centres.append(((min(xs) + max(xs)) / 2.0 / units, (min(ys) + max(ys)) / 2.0 / units))
    step = width_um
    worst = (0.0, None)
    for x0, y0, count, pitch in layout.rows:
        span = count * pitch / units
        samples = max(1, int(span / step))
        for index in range(samples + 1):
            x = x0 / units + min(span, index * step)
            y = y0 / units
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, (x, y))
    if worst[0] > limit:
        faults.append("row position (%.1f, %.1f) is %.1f um from the nearest island, more than %.1f"
                      % (worst[1][0], worst[1][1], worst[0], limit))

    # Reach of a later change from each spare flop to the nearest register on the clock tree
    clocked = {instance for net in layout.clock_nets for instance, pin in layout.nets[net]
               if pin == "CLK" and not SPARE.match(instance) and layout.cells.get(instance, ("", None))[1]}
    hook = None
    if clocked:
        sinks = [layout.cells[instance][1] for instance in clocked]
        hook = 0.0
        for members in islands.values():
            for name, master, (x, y) in members:
                if master.startswith("SDFH"):
                    nearest = min(math.hypot(x - sx, y - sy) for sx, sy in sinks) / units
                    hook = max(hook, nearest)

    cells = sum(len(members) for members in islands.values())
    return islands, centres, cells, tied, worst, hook, faults


def main():
    parser = argparse.ArgumentParser(description="Spare islands, their ties and their reach")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance to an island (um)")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along the rows (um)")
    parser.add_argument("--list", help="file for the list of islands")
    parser.add_argument("--used", help="spare cells that a metal-only change uses, one instance a line")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        used = read_used(args.used) if args.used else frozenset()
        islands, centres, cells, tied, worst, hook, faults = check(layout, args.limit, args.step, used)
    except (OSError, ValueError) as error:
        print("spares: FAIL %s" % error)
        return 1

    if args.list:
        with open(args.list, "w") as out:
            out.write("# island  x_um  y_um  cells\n")
            for (island, members), (x, y) in zip(sorted(islands.items()), centres):
                out.write("%3d %8.2f %8.2f %3d\n" % (island, x, y, len(members)))
    print("spares: %d islands, %d cells, %d inputs tied" % (len(islands), cells, tied))
    if used:
        print("spares: %d cells used by the change and held to its list" % len(used))
    print("spares: farthest row position (%.1f, %.1f) is %.1f um from an island"
          % (worst[1][0], worst[1][1], worst[0]))
    if hook is not None:
        print("spares: farthest spare flop %.1f um from a register on the clock tree" % hook)
    for fault in faults[:20]:
        print("FAULT %s" % fault)
    if faults:
        print("spares: FAIL, %d faults" % len(faults))
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
