#!/usr/bin/env python3
# ==============================================================
# register_activity.py
# Registers ranked by idle clocked cycles of the workload
# ==============================================================

import argparse
import math
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import Failure, connectivity, read_netlist, read_report, read_table

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINVDC)")


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def read_activity(path):
    """Pin name (hierarchy joined by dots) -> (transitions per second, share of time high)."""
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                raise Failure("%s line %d: not an activity line" % (path, number))
            try:
                rate, high = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise Failure("%s line %d: activity is not a number" % (path, number))
            if rate < 0 or not 0 <= high <= 1:
                raise Failure("%s line %d: activity out of range" % (path, number))
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, high)
    if "clk" not in activity:
        raise Failure("%s has no activity for the clock port clk" % path)
    return activity


def pin_activity(activity, instance, pin):
    key = "%s.%s" % (instance.replace("/", "."), pin)
    if key not in activity:
        raise Failure("no activity for %s/%s" % (instance, pin))
    return activity[key][0]


def group_name(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$", 1)[0])


def size_of(master):
    return re.sub(r"_ASAP7_75t_[LRS]L?$", "", master)


# --------------------------------------------------------------
# Clock source of each flop
# --------------------------------------------------------------

def clock_source(flop, instances, drivers, cache):
    """Name of the clock gate behind a flop, '' for the free clock, None for a tied or open clock pin."""
    net = instances[flop][1].get("CLK", [None])[0]
    path = []
    while True:
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if net == "clk":
            source = ""
            break
        if driver is None:
            source = None
            break
        master, pins = instances[driver]
        if master.startswith("ICG"):
            source = driver
            break
        if not BUFFER_MASTER.match(master) or "A" not in pins:
            source = None
            break
        net = pins["A"][0]
    for step in path:
        cache[step] = source
    return source


# --------------------------------------------------------------
# Value changes in a VCD
# --------------------------------------------------------------

def read_vcd_changes(path, scope, groups, start_ps, end_ps):
    """Group -> number of time steps within (start, end] in which one of its signals changed."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    wanted, stack, timescale, defined = {}, [], None, False
    with handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                found = re.match(r"^(1|10|100)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:-1]).strip())
                if not found or words[-1] != "$end":
                    raise Failure("%s line %d: timescale not understood" % (path, number))
                timescale = int(found.group(1)) * scale[found.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if len(words) < 6 or words[-1] != "$end":
                    raise Failure("%s line %d: variable not understood" % (path, number))
                where = ".".join(stack)
                if where.startswith(scope + ".") and where.count(".") == scope.count(".") + 1:
                    name = "%s/%s" % (stack[-1], re.sub(r"\[\d+\]$", "", words[4]))
                    if name in groups:
                        wanted.setdefault(words[3], set()).add(name)
            elif words[0] == "$enddefinitions":
                defined = True
                break
        if not defined or timescale is None:
            raise Failure("%s ends before its definitions do" % path)
        missing = sorted(set(groups) - {name for names in wanted.values() for name in names})
        if missing:
            raise Failure("%s has no signal for %s" % (path, missing[0]))

        values, steps, time, last = {}, {name: set() for name in groups}, 0.0, -1.0
        for line in handle:
            number += 1
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                try:
                    time = int(line[1:]) * timescale
                except ValueError:
                    raise Failure("%s line %d: time not understood" % (path, number))
                last = max(last, time)
                continue
            if head in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    raise Failure("%s line %d: value change not understood" % (path, number))
                value, code = parts
            elif head in "01xXzZ":
                value, code = head, line[1:]
            else:
                raise Failure("%s line %d: value change not understood" % (path, number))
            if code not in wanted:
                continue
            if code in values and values[code] != value and start_ps < time <= end_ps:
                for name in wanted[code]:
                    steps[name].add(time)
            values[code] = value
    if last < end_ps:
        raise Failure("%s ends at %.1f ns, before the window does" % (path, last / 1e3))
    return {name: len(times) for name, times in steps.items()}


# --------------------------------------------------------------
# Ranking
# --------------------------------------------------------------

def rank(folder, activity_path, netlist_path, top):
    report, figures = read_report(folder)
    rows = read_table(folder)
    activity = read_activity(activity_path)
    instances = read_netlist(netlist_path)
    drivers = connectivity(instances)[0]

    clock_rate = activity["clk"][0]
    seconds = figures["workload_ns"] * 1e-9
    cycles = clock_rate * seconds / 2
    period_ps = 2e12 / clock_rate
    table = {row[0]: row for row in rows}

    flops = [name for name, (master, pins) in instances.items()
             if re.match(r"^(DFF|SDF)", master) and not name.startswith("spare_")]
    if not flops:
        raise Failure("%s holds no register" % netlist_path)
    cache, gates = {}, {}
    data = {}
    for flop in flops:
        if flop not in table:
            raise Failure("register %s is not in the instance table" % flop)
        source = clock_source(flop, instances, drivers, cache)
        if source is None:
            raise Failure("register %s has no clock from clk or a clock gate" % flop)
        clocked = pin_activity(activity, flop, "CLK") * seconds / 2
        changes = pin_activity(activity, flop, "QN") * seconds
        data_toggles = pin_activity(activity, flop, "D") * seconds
        data[flop] = (source, clocked, changes, data_toggles)
        if source:
            gated = pin_activity(activity, source, "GCLK") * seconds / 2
            enabled = activity.get("%s.ENA" % source.replace("/", "."), (0, math.nan))[1] * cycles
            gates[source] = (gated, enabled)

    # Clock pin power by master, from free-running flops whose data and output never move
    idle = defaultdict(list)
    for flop, (source, clocked, changes, data_toggles) in data.items():
        if not source and changes == 0 and data_toggles == 0:
            idle[size_of(table[flop][1])].append(table[flop][2])
    if "SDFHx1" not in idle:
        raise Failure("no free-running SDFHx1 with quiet data to take the clock pin power from")
    pin_power = {size: statistics.median(values) for size, values in idle.items()}

    # Internal power of free-running flops whose output changes
    toggling = defaultdict(list)
    for flop, (source, clocked, changes, data_toggles) in data.items():
        if not source and changes > 0:
            toggling[size_of(table[flop][1])].append((table[flop][2], changes / cycles))
    gate_power = statistics.median(row[2] for row in rows if row[1].startswith("ICG"))

    print("Written by scripts/register_activity.py from %s, %s" % (folder, activity_path))
    print()
    print("Workload %.1f ns, clock %.1f ps, %.0f cycles, %d registers, %d clock gates driving them"
          % (figures["workload_ns"], period_ps, cycles, len(flops), len(gates)))
    print("Clocked cycles come from each flop's clock pin, load cycles from its output, as the most changes of")
    print("any bit of the register. A load that writes the value already held is not seen, so the load cycles")
    print("are a lower bound and the savings below an upper bound.")
    print()
    print("Internal power of free-running flops, medians (the quiet ones give the clock pin power)")
    print("  %-8s %7s %10s %10s %10s %14s" % ("master", "quiet", "uW", "toggling", "uW", "changes/cycle"))
    for size in sorted(pin_power):
        moving = toggling.get(size, [])
        busy = statistics.median(value for value, rate in moving) * 1e6 if moving else float("nan")
        rate = statistics.median(rate for value, rate in moving) if moving else float("nan")
        print("  %-8s %7d %10.3f %10d %10.3f %14.3f" %
              (size, len(idle[size]), pin_power[size] * 1e6, len(moving), busy, rate))
    average = statistics.fmean(table[flop][2] + table[flop][3] + table[flop][4] for flop in flops)
    print("  mean power of all %d registers, gated ones included: %.3f uW" % (len(flops), average * 1e6))
    print("  clock gate, median internal power %.3f uW" % (gate_power * 1e6))

    # An enable tied at a constant has no activity line
    mismatched = [gate for gate, (gated, enabled) in gates.items()
                  if not math.isnan(enabled) and abs(gated - enabled) > max(2.0, 0.01 * cycles)]
    constant = sum(math.isnan(enabled) for gated, enabled in gates.values())
    print("  clock gates whose enabled cycles (enable high) and gated clock pulses differ by over 1%%: %d"
          % len(mismatched))
    if constant:
        print("  clock gates without enable activity: %d" % constant)

    # Groups
    groups = defaultdict(list)
    for flop in flops:
        groups[group_name(flop)].append(flop)
    ranking = []
    for name, members in groups.items():
        sources = {data[flop][0] for flop in members}
        clocked = statistics.fmean(data[flop][1] for flop in members)
        changes = max(data[flop][2] for flop in members)
        saving = sum(pin_power.get(size_of(table[flop][1]), pin_power["SDFHx1"]) *
                     max(0.0, data[flop][1] - changes) / cycles for flop in members)
        if sources == {""}:
            kind = "free"
            net = saving - gate_power
        else:
            kind = "gated" if "" not in sources else "mixed"
            net = saving
        idle_cycles = len(members) * max(0.0, clocked - changes)
        ranking.append((idle_cycles, name, len(members), clocked, changes, kind, saving, net, members))
    ranking.sort(key=lambda entry: (-entry[0], entry[1]))

    print()
    print("Register groups by idle clocked flop cycles (flops x (clocked - load))")
    print("  %4s  %-48s %5s %9s %9s %9s %-6s %9s %9s" %
          ("rank", "group", "flops", "clocked", "load", "ratio", "clock", "save uW", "net uW"))
    for place, (idle_cycles, name, count, clocked, changes, kind, saving, net, members) in enumerate(ranking, 1):
        if top and place > top:
            break
        ratio = "%9.1f" % (clocked / changes) if changes else "%9s" % "no load"
        print("  %4d  %-48s %5d %9.0f %9.0f %s %-6s %9.2f %9.2f" %
              (place, name, count, clocked, changes, ratio, kind, saving * 1e6, net * 1e6))
    print("  %d groups in all" % len(ranking))

    # Units
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for idle_cycles, name, count, clocked, changes, kind, saving, net, members in ranking:
        entry = units[name.split("/", 1)[0] if "/" in name else "(top)"]
        entry[0] += count
        entry[1] += count if kind == "free" else 0
        entry[2] += saving
        entry[3] += max(0.0, net)
    print()
    print("Units")
    print("  %-16s %7s %7s %10s %10s" % ("unit", "flops", "free", "save uW", "net uW"))
    for name, (count, free, saving, net) in sorted(units.items(), key=lambda item: -item[1][2]):
        print("  %-16s %7d %7d %10.1f %10.1f" % (name, count, free, saving * 1e6, net * 1e6))
    total = sum(entry[2] for entry in units.values())
    free_total = sum(entry[7] for entry in ranking if entry[5] == "free" and entry[7] > 0)
    print("  all registers: %.3f mW, free-running groups net of one clock gate each: %.3f mW"
          % (total * 1e3, free_total * 1e3))
    return ranking, pin_power, period_ps, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="folder of a sign-off power run")
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--activity", help="pin activity of the workload, default the run's activity/activity.tcl")
    parser.add_argument("--top", type=int, default=0, help="rows of the ranking to print, 0 for all")
    parser.add_argument("--select", action="append", default=[],
                        help="regular expression of groups to add up, may be repeated")
    parser.add_argument("--vcd", help="RTL simulation of the workload, for the selected groups in a window")
    parser.add_argument("--vcd-scope", default="trace_tb.bench.dut", help="scope of the design in the VCD")
    parser.add_argument("--window-ns", type=float, nargs=2, metavar=("FROM", "TO"),
                        help="window of the VCD to count loads in")
    args = parser.parse_args()
    folder = args.signoff.rstrip("/")
    if args.vcd and not (args.window_ns and args.select):
        print("register_activity: FAIL, --vcd needs --window-ns and at least one --select")
        return 1
    try:
        ranking, pin_power, period_ps, table = rank(folder, args.activity or "%s/activity/activity.tcl" % folder,
                                                 args.netlist, args.top)
        chosen = {entry[1]: entry for pattern in args.select for entry in ranking if re.search(pattern, entry[1])}
        if args.vcd:
            start_ps, end_ps = (value * 1e3 for value in args.window_ns)
            changes = read_vcd_changes(args.vcd, args.vcd_scope, chosen, start_ps, end_ps)
    except Failure as failure:
        print("register_activity: FAIL, %s" % failure)
        return 1

    for pattern in args.select:
        picked = [entry for entry in ranking if re.search(pattern, entry[1])]
        flops = sum(entry[2] for entry in picked)
        free = sum(entry[2] for entry in picked if entry[5] == "free")
        saving = sum(entry[6] for entry in picked)
        net = sum(entry[7] for entry in picked if entry[7] > 0)
        print()
        print("Selected %s: %d groups, %d flops (%d free-running), saving %.3f mW, net of clock gates %.3f mW"
              % (pattern, len(picked), flops, free, saving * 1e3, net * 1e3))
        for entry in picked:
            print("  %-48s %5d %9.0f %9.0f %-6s %9.2f" % (entry[1], entry[2], entry[3], entry[4], entry[5],
                                                          entry[6] * 1e6))

    if not args.vcd:
        return 0

    # Loads in the window. Savings only for free-running groups, since the gates are not in the RTL trace.
    window = (end_ps - start_ps) / period_ps
    print()
    print("Loads of the selected groups from %s, %.1f to %.1f ns (%.0f cycles), against the whole run"
          % (args.vcd, start_ps / 1e3, end_ps / 1e3, window))
    print("Loads are time steps with any bit changed, and run loads the most changes of one bit over the whole run.")
    print("  %-48s %5s %9s %9s %9s %9s" % ("group", "flops", "window", "load", "run load", "save uW"))
    totals = defaultdict(float)
    for pattern in args.select:
        totals[pattern] = 0.0
    for name, entry in sorted(chosen.items()):
        power = sum(pin_power.get(size_of(table[flop][1]), pin_power["SDFHx1"]) for flop in entry[8])
        if entry[5] != "free":
            print("  %-48s %5d %9.0f %9d %9.0f %9s" % (name, entry[2], window, changes[name], entry[4], entry[5]))
            continue
        saving = power * max(0.0, window - changes[name]) / window
        for pattern in args.select:
            if re.search(pattern, name):
                totals[pattern] += saving
        print("  %-48s %5d %9.0f %9d %9.0f %9.2f" % (name, entry[2], window, changes[name], entry[4], saving * 1e6))
    for pattern in args.select:
        print("  %s: saving %.3f mW over the window" % (pattern, totals[pattern] * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
