#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py
# Floorplan and scan targets of a placed DEF
# ==============================================================

import argparse
import glob
import os
import re
import sys

LEAST_ARM_UM = 88.0
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SHARE_TOLERANCE = 0.03
RATIO_RANGE = (1.4, 1.6)
MOST_UTILIZATION = 0.62
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTS = {"N", "FN"}
WEST_PORTS = re.compile(r"^s_axis_")
BUFFERS = re.compile(r"^(BUF|HB|INV)")


# --------------------------------------------------------------
# Reading
# --------------------------------------------------------------

def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / unit, int(y) / unit, int(x) / unit + int(count) * int(step) / unit))
    parts = sections(text)

    components = []
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / unit, int(y) / unit, orient))

    pins = []
    for entry in re.split(r"^\s*-\s+", parts["PINS"], flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [(x + int(layer.group(2))) / unit, (y + int(layer.group(3))) / unit,
                   (x + int(layer.group(4))) / unit, (y + int(layer.group(5))) / unit]
            pins.append((name, layer.group(1), box))

    nets = {}
    wires = []
    for entry in re.split(r";\s*$", parts["NETS"], flags=re.M):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\S+)?\s*\)\s*)+)", entry):
            wires.append((head.group(1), layer, points))
    return die, rows, components, pins, nets, wires, unit


# --------------------------------------------------------------
# Geometry
# --------------------------------------------------------------

def l_shape(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    arm_x, arm_y = xs[1], ys[1]
    if (arm_x, ys[2]) not in die or (xs[2], arm_y) not in die or (arm_x, arm_y) not in die:
        return None
    notch = (arm_x, arm_y, xs[2], ys[2])
    return width, height, notch


def inside(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def overlaps(box, left, bottom, right, top):
    return left < box[2] and right > box[0] and bottom < box[3] and top > box[1]


def chip_name(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

def trace_chains(nets, masters):
    loads = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((chip_name(inst), pin))
            if pin in ("QN", "Y"):
                drivers[(chip_name(inst), pin)] = net
    port_net = {chip_name(pin): net for net, pins in nets.items() for inst, pin in pins if inst == "PIN"}

    chains = {}
    for port in sorted(port_net):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = match.group(1)
        end = ("PIN", "scan_out[%s]" % index)
        flops = []
        frontier = [port_net[port]]
        seen = set()
        # Each hop searches through buffers and inverters for the next scan input or the chain's output.
        while frontier:
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in loads.get(net, []):
                    master = masters.get(inst, "")
                    if (inst, pin) == end:
                        chains[int(index)] = flops
                        following = []
                        break
                    if pin == "SI" and master.startswith("SDFH"):
                        flops.append(inst)
                        following = [drivers.get((inst, "QN"))]
                        break
                    if pin == "A" and BUFFERS.match(master):
                        following.append(drivers.get((inst, "Y")))
                else:
                    continue
                break
            if int(index) in chains:
                break
            frontier = [net for net in following if net]
    return chains


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

def check(args):
    faults = []
    sizes = read_lef_sizes(args.lef_dir)
    die, rows, components, pins, nets, wires, unit = read_def(args.def_file)

    shape = l_shape(die)
    if not shape:
        return ["outline is not an L with its notch at the upper right: %s" % die]
    width, height, notch = shape
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    arm = height - notch_height
    ratio = width / height
    l_area = width * height - notch_width * notch_height
    print("outline    %.2f x %.2f um, ratio %.3f, L area %.1f um2" % (width, height, ratio, l_area))
    print("notch      %.2f x %.2f um (%.1f%% x %.1f%%)" % (notch_width, notch_height, 100 * notch_width / width,
                                                       100 * notch_height / height))
    print("lower arm  %.2f um" % arm)
    if arm < LEAST_ARM_UM:
        faults.append("lower arm %.2f um is under %.0f um" % (arm, LEAST_ARM_UM))
    if not RATIO_RANGE[0] - 1e-3 <= ratio <= RATIO_RANGE[1]:
        faults.append("aspect ratio %.3f is outside %.1f to %.1f" % (ratio, *RATIO_RANGE))
    if abs(notch_width / width - NOTCH_WIDTH) > SHARE_TOLERANCE or abs(notch_height / height - NOTCH_HEIGHT) > SHARE_TOLERANCE:
        faults.append("notch %.1f%% x %.1f%% of the box is not 40%% x 45%%" % (100 * notch_width / width,
                                                                            100 * notch_height / height))

    for x, y, right in rows:
        if overlaps(notch, x, y, right, y + 0.27):
            faults.append("row at (%.3f, %.3f) reaches into the notch" % (x, y))

    masters = {chip_name(name): master for name, master, *_ in components}
    area = 0.0
    macros = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            faults.append("no LEF size for %s" % master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if not master.startswith("TAPCELL"):
            area += cell_width * cell_height
        if overlaps(notch, x, y, x + cell_width, y + cell_height):
            faults.append("%s lies in the notch" % chip_name(name))
        elif x < -1e-6 or y < -1e-6 or x + cell_width > width + 1e-6 or y + cell_height > height + 1e-6:
            faults.append("%s lies outside the die" % chip_name(name))
        if master.startswith(("fakeram", "fakeregfile")):
            macros += 1
            if orient not in MACRO_ORIENTS:
                faults.append("macro %s stands %s, not R0 or MY" % (chip_name(name), orient))
    utilization = area / l_area
    print("cells      %d components, %d macros, utilization %.1f%% over the L" % (len(components), macros,
                                                                                100 * utilization))
    if utilization > MOST_UTILIZATION:
        faults.append("utilization %.1f%% is over %.0f%%" % (100 * utilization, 100 * MOST_UTILIZATION))
    if macros != 9:
        faults.append("%d macros placed, not 9" % macros)

    west = min(x for x, _ in die)
    south = min(y for _, y in die)
    for name, layer, box in pins:
        if box[2] >= notch[0] - 1e-3 and box[3] >= notch[1] - 1e-3:
            faults.append("pin %s lies on the notch" % name)
        elif WEST_PORTS.match(name):
            if box[0] > west + 1e-3:
                faults.append("pin %s is not on the west edge" % name)
        elif box[1] > south + 1e-3:
            faults.append("pin %s is not on the south edge" % name)
        if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER:
            faults.append("pin %s is on %s" % (name, layer))

    for net, layer, points in wires:
        if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER:
            faults.append("net %s is routed on %s" % (chip_name(net), layer))
        coordinates = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", points)]
        if any(inside(notch, x, y) for x, y in coordinates):
            faults.append("net %s has a wire in the notch" % chip_name(net))

    for path in glob.glob(os.path.join(args.flow, "*.tcl")):
        for match in re.finditer(r"set_routing_layers.*?-signal\s+M\d+-M(\d+)", open(path).read()):
            if int(match.group(1)) > TOP_SIGNAL_LAYER:
                faults.append("%s routes signals up to M%s" % (path, match.group(1)))

    chains = trace_chains(nets, masters)
    flops = sum(1 for master in masters.values() if master.startswith("SDFH"))
    stitched = sum(len(chain) for chain in chains.values())
    lengths = [len(chains[index]) for index in sorted(chains)]
    print("scan       %d chains, %d of %d scan flops, lengths %s to %s" % (len(chains), stitched, flops,
                                                                         min(lengths, default=0), max(lengths, default=0)))
    if sorted(chains) != list(range(args.chains)):
        faults.append("chains found: %s, not %d from scan_in[i] to scan_out[i]" % (sorted(chains), args.chains))
    if stitched != flops:
        faults.append("%d scan flops are on no chain" % (flops - stitched))
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 20:
        faults.append("chains are unbalanced, %d to %d flops" % (min(lengths), max(lengths)))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "lef"))
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    faults = check(args)
    for fault in faults:
        print("FAULT", fault)
    if args.expect_fail:
        if not faults:
            print("check_floorplan: the bad case passed")
            return 1
        print("check_floorplan: the bad case failed as it should, with %d faults" % len(faults))
        return 0
    print("check_floorplan: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
