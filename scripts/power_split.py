#!/usr/bin/env python3
# ==============================================================
# power_split.py
# Sign-off power by part, cell class and unit
# ==============================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PARTS = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
]

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LOGIC_MASTER = re.compile(r"^(A2O1A1O1I|A2O1A1I?|O2A1O1I?|AOI?\d+|OAI?\d+|N?AND\d|X?N?OR\d|INV|BUF|CKINVDC|MAJI?|FA|HA)x")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}


class Failure(Exception):
    pass


# --------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------

# Rules in order, the first match wins. Instance prefixes follow the repair steps of the flow: hold from the
# hold repair and hold_cell from the flow's own hold cells (and any cell of the kit's hold masters HB1xp67 to
# HB4xp67), rebuffer, split and load_slew from the design and setup repairs, macro_input_buffer from the tree
# stage's memory input buffers, remap from the setup repair where it rebuilds logic (its cells are gates, not
# buffers), input and output from buffer_ports, and the scan enable and scan input buffers by their own names.
CLASS_RULES = [
    ("macros", lambda name, master: master.startswith("fake")),
    ("fill and taps", lambda name, master: re.match(r"^(FILLER|TAPCELL|DECAP)", master)),
    ("clock tree buffers", lambda name, master: name.startswith("clkbuf") or re.search(r"_macro_clock\d+$", name)),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("spare registers", lambda name, master: name.startswith("spare_") and REGISTER_MASTER.match(master)),
    ("registers", lambda name, master: REGISTER_MASTER.match(master)),
    ("spare logic", lambda name, master: name.startswith("spare_")),
    ("hold buffers", lambda name, master: re.match(r"^hold(\d+|_cell_\d+)$", name) or master.startswith("HB")),
    ("repair buffers", lambda name, master: re.match(r"^((rebuffer|split|load_slew)\d+|macro_input_buffer_\d+)$", name)),
    ("rebuilt logic", lambda name, master: re.match(r"^remap\d+$", name)),
    ("port buffers", lambda name, master: re.match(r"^(input\d+|output\d+|scan_in_\d+_buffer|scan_en_port\d*)$", name)),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("other logic", lambda name, master: LOGIC_MASTER.match(master)),
]
CLASSES = [name for name, rule in CLASS_RULES]


def cell_class(name, master):
    for label, rule in CLASS_RULES:
        if rule(name, master):
            return label
    raise Failure("unknown cell class for %s (master %s)" % (name, master))


def master_size(master):
    return re.sub(r"_ASAP7_75t_[LRS]L?$", "", master)


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def read_report(folder):
    path = "%s/report.json" % folder
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise Failure("%s is not JSON (%s)" % (path, error))
    figures = report.get("checks", {}).get("power", {}).get("figures")
    if not isinstance(figures, dict):
        raise Failure("%s has no power section (checks.power.figures)" % path)
    values = {}
    for label, key in PARTS + [("workload", "workload_ns")]:
        entry = figures.get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure("%s lacks checks.power.figures.%s" % (path, key))
        values[key] = float(value)
    return report, values


def read_table(folder):
    path = "%s/power/instances.tsv" % folder
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure("%s line 1: header %s differs from %s" % (path, "\t".join(header), "\t".join(HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure("%s line %d: %d fields, %d expected" % (path, number, len(fields), len(HEADER)))
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure("%s line %d: a power field is not a number" % (path, number))
            if not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise Failure("%s line %d: a power field is not finite" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Failure("%s line %d: total differs from the sum of its parts" % (path, number))
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure("%s holds no instance" % path)
    return rows


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: [nets]}) from a flat structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise Failure("%s is not a structural netlist" % path)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for body in text[start + 2:].split(";"):
        found = statement.match(body)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, nets in connection.findall(found.group(3)):
            nets = nets.strip("{} \n")
            pins[pin] = [unescape(net.strip()) for net in nets.split(",") if net.strip()] if nets else []
        instances[unescape(found.group(2))] = (found.group(1), pins)
    if not instances:
        raise Failure("%s holds no instance" % path)
    return instances


def connectivity(instances):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return drivers, loads


# --------------------------------------------------------------
# Units
# --------------------------------------------------------------

def named_unit(name, label):
    if label == "fill and taps":
        return None
    if label.startswith("spare"):
        return "(spare)"
    if "/" in name:
        return name.split("/", 1)[0]
    feed = re.match(r"^(u_[a-z0-9]+(?:_[a-z0-9]+)*?)_u_\w+_macro_clock\d+$", name)
    if feed:
        return feed.group(1)
    if label in ("registers", "clock gates"):
        return "(top)"
    return None


def assign_units(rows, labels, instances):
    drivers, loads = connectivity(instances)
    unit, rule = {}, {}
    for name, master, *power in rows:
        found = named_unit(name, labels[name])
        if found:
            unit[name], rule[name] = found, "name"

    # Output nets with a hierarchical name
    for name, master, *power in rows:
        if name in unit or labels[name] == "fill and taps" or name not in instances:
            continue
        for pin, nets in instances[name][1].items():
            hierarchical = [net for net in nets if pin in OUTPUT_PINS and "/" in net]
            if hierarchical:
                unit[name], rule[name] = hierarchical[0].split("/", 1)[0], "output net name"
                break

    # Fanout, passed back through logic until nothing changes. A clock tree buffer that feeds several units
    # is kept apart, since its power serves them all.
    open_cells = [name for name, master, *power in rows
                  if name not in unit and labels[name] != "fill and taps" and name in instances]
    mixed = 0
    step = 1
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter()
            for pin, nets in instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load in loads.get(net, ()):
                        if load in unit:
                            votes[unit[load]] += 1
            if votes:
                ranked = votes.most_common()
                if len(ranked) > 1:
                    mixed += 1
                    if labels[name] == "clock tree buffers":
                        found[name] = "(clock tree, shared)"
                        continue
                found[name] = ranked[0][0]
        if not found:
            break
        for name, value in found.items():
            unit[name], rule[name] = value, "fanout, named loads" if step == 1 else "fanout, through logic"
        open_cells = [name for name in open_cells if name not in found]
        step += 1

    # Fanin for what drives only ports or nothing
    while open_cells:
        found = {}
        for name in open_cells:
            for pin, nets in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                sources = [drivers[net] for net in nets if drivers.get(net) in unit]
                if sources:
                    found[name] = unit[sources[0]]
                    break
        if not found:
            break
        for name, value in found.items():
            unit[name], rule[name] = value, "fanin"
        open_cells = [name for name in open_cells if name not in found]

    return unit, rule, mixed


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def split(folder, netlist_path):
    report, figures = read_report(folder)
    rows = read_table(folder)
    labels = {name: cell_class(name, master) for name, master, *power in rows}
    instances = read_netlist(netlist_path) if netlist_path else None

    print("Written by scripts/power_split.py from %s (%s), workload %.1f ns"
          % (folder, report.get("name", "?"), figures["workload_ns"]))
    print()
    print("Sign-off parts (report.json)")
    for label, key in PARTS:
        print("  %-16s %9.3f mW" % (label, figures[key]))
    parts = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                           "macro_power_mw"))
    print("  %-16s %9.3f mW (clock + sequential + combinational + macro)" % ("sum of parts", parts))

    # Classes
    count, total, leakage = Counter(), defaultdict(float), defaultdict(float)
    by_master = defaultdict(lambda: [0, 0.0])
    for name, master, internal, switching, leak, power in rows:
        label = labels[name]
        count[label] += 1
        total[label] += power * 1e3
        leakage[label] += leak * 1e3
        if label == "clock tree buffers":
            entry = by_master[(("feed " if "_macro_clock" in name else "tree ") + master_size(master))]
            entry[0] += 1
            entry[1] += power * 1e3
    table_mw = sum(row[5] for row in rows) * 1e3
    table_leakage = sum(row[4] for row in rows) * 1e3
    print()
    print("Cell classes (power/instances.tsv)")
    print("  %-22s %8s %10s %12s" % ("class", "cells", "mW", "leakage mW"))
    for label in CLASSES:
        print("  %-22s %8d %10.3f %12.4f" % (label, count[label], total[label], leakage[label]))
    class_sum = sum(total.values())
    print("  %-22s %8d %10.3f %12.4f" % ("sum of classes", sum(count.values()), class_sum, sum(leakage.values())))
    print("  %-22s %8d %10.3f %12.4f" % ("instance table", len(rows), table_mw, table_leakage))
    if abs(class_sum - table_mw) > 1e-6 * max(1.0, table_mw):
        raise Failure("classes add up to %.6f mW, the table to %.6f mW" % (class_sum, table_mw))
    print("  check: classes add up to the table within 1 ppm")
    print("  report power_mw less the table: %.3f mW (macro figures added by sign-off beyond Liberty)"
          % (figures["power_mw"] - table_mw))

    print()
    print("Clock tree buffers by master (clkbuf* tree, *_macro_clock* feed)")
    print("  %-22s %8s %10s" % ("master", "cells", "mW"))
    for key, (cells, power) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        print("  %-22s %8d %10.3f" % (key, cells, power))

    registers = [row for row in rows if labels[row[0]] in ("registers", "spare registers")]
    sizes = Counter((labels[row[0]], master_size(row[1])) for row in registers)
    print()
    print("Registers by master")
    for (label, size), cells in sorted(sizes.items()):
        print("  %-22s %-8s %6d" % (label, size, cells))

    if instances is None:
        return 0

    # Units
    missing = [name for name, master, *power in rows if name not in instances and labels[name] != "fill and taps"]
    if missing:
        raise Failure("%d instances of the table are not in %s, %s first" % (len(missing), netlist_path, missing[0]))
    unit, rule, mixed = assign_units(rows, labels, instances)
    per_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master, internal, switching, leak, power in rows:
        if labels[name] == "fill and taps":
            continue
        entry = per_unit[unit.get(name, "(unassigned)")]
        entry[0] += 1
        entry[1] += power * 1e3
        entry[2] += leak * 1e3
        if labels[name] == "macros":
            entry[3] += power * 1e3
    print()
    print("Units (fill and taps left out, macros at their Liberty power)")
    print("  %-24s %8s %10s %12s %12s" % ("unit", "cells", "mW", "leakage mW", "of it macros"))
    for name, (cells, power, leak, macro) in sorted(per_unit.items(), key=lambda item: -item[1][1]):
        print("  %-24s %8d %10.3f %12.4f %12.3f" % (name, cells, power, leak, macro))
    unit_sum = sum(entry[1] for entry in per_unit.values())
    print("  %-24s %8d %10.3f" % ("sum of units", sum(entry[0] for entry in per_unit.values()), unit_sum))
    if abs(unit_sum - table_mw) > 1e-6 * max(1.0, table_mw):
        raise Failure("units add up to %.6f mW, the table to %.6f mW" % (unit_sum, table_mw))
    rules = Counter(rule.values())
    assigned = Counter((rule[name], labels[name]) for name in rule if rule[name] != "name")
    print("  unit by rule: %s" % ", ".join("%s %d" % item for item in sorted(rules.items())))
    print("  cells with loads in more than one unit, given to the unit with the most load pins: %d" % mixed)
    print("  unassigned: %d" % per_unit["(unassigned)"][0] if "(unassigned)" in per_unit else "  unassigned: 0")
    print("  assigned by connection, by class:")
    for (how, label), cells in sorted(assigned.items()):
        print("    %-22s %-22s %7d" % (how, label, cells))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="folder of a sign-off run with report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="routed netlist (final.v) for the split by unit")
    args = parser.parse_args()
    try:
        return split(args.signoff.rstrip("/"), args.netlist)
    except Failure as failure:
        print("power_split: FAIL, %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
