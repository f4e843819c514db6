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

# --------------------------------------------------------------
# Targets of each outline
# --------------------------------------------------------------

L_OUTLINE = {
    "least_arm_um":      88.0,
    "notch_width":       0.40,
    "notch_height":      0.45,
    "share_tolerance":   0.03,
    "ratio_range":       (1.4, 1.6),
    "most_utilization":  0.62,
}

RECT_OUTLINE = {
    "width_um":              204.93,
    "height_um":             136.62,
    "size_tolerance_um":     0.01,
    "most_area_um2":         28000.0,
    "ratio_range":           (1.45, 1.55),
    "utilization":           0.602,
    "utilization_tolerance": 0.01,
    "most_placed_density":   0.63,
}

OUTLINES = {"l": L_OUTLINE, "rect": RECT_OUTLINE}

TOP_SIGNAL_LAYER = 7
MACRO_COUNT = 9
ROW_HEIGHT_UM = 0.27
MACRO_ORIENTS = {"N", "FN"}
WEST_PORTS = re.compile(r"^s_axis_")
BUFFERS = re.compile(r"^(BUF|HB|INV)")

# Cells that the layout stages add after the floorplan, by the names that the repairs, the port buffering,
# the clock tree and the spare islands give them. Without the floorplan DEF, the rectangle's utilization at
# the floorplan is estimated from the placed cells less these. The estimate reads low, because the repairs
# also resize and remove cells of the netlist (53.9% against 54.2% on the L).
LAYOUT_CELLS = re.compile(r"^((hold|rebuffer|split|load_slew|remap|input|output|clkbuf|clkload)\d+"
                          r"|spare_\d+_.*|scan_in_\d+_buffer|scan_en_port\d*|.*_macro_clock\d+)$")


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


def read_die(text):
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    return die, unit


def read_def(path):
    text = open(path).read()
    die, unit = read_die(text)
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


def read_floorplan_cells(path):
    text = open(path).read()
    die, _ = read_die(text)
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", sections(text)["COMPONENTS"], re.M)
    return die, cells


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


def rectangle(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(xs) != 2 or len(ys) != 2:
        return None
    corners = [(xs[0], ys[0]), (xs[1], ys[1])] if len(die) == 2 else [(x, y) for x in xs for y in ys]
    if sorted(die) != sorted(corners):
        return None
    return xs[0], ys[0], xs[1], ys[1]


def inside(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def within(box, left, bottom, right, top):
    return left >= box[0] - 1e-3 and bottom >= box[1] - 1e-3 and right <= box[2] + 1e-3 and top <= box[3] + 1e-3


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

def check_l(die, limits, faults):
    shape = l_shape(die)
    if not shape:
        return None
    width, height, notch = shape
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    arm = height - notch_height
    ratio = width / height
    l_area = width * height - notch_width * notch_height
    print("outline    %.2f x %.2f um, ratio %.3f, L area %.1f um2" % (width, height, ratio, l_area))
    print("notch      %.2f x %.2f um (%.1f%% x %.1f%%)" % (notch_width, notch_height, 100 * notch_width / width,
                                                       100 * notch_height / height))
    print("lower arm  %.2f um" % arm)
    if arm < limits["least_arm_um"]:
        faults.append("lower arm %.2f um is under %.0f um" % (arm, limits["least_arm_um"]))
    check_ratio(ratio, limits, faults)
    share_width, share_height = notch_width / width, notch_height / height
    if (abs(share_width - limits["notch_width"]) > limits["share_tolerance"]
            or abs(share_height - limits["notch_height"]) > limits["share_tolerance"]):
        faults.append("notch %.1f%% x %.1f%% of the box is not %.0f%% x %.0f%%" % (
            100 * share_width, 100 * share_height, 100 * limits["notch_width"], 100 * limits["notch_height"]))
    return notch, l_area


def check_rect(box, limits, faults):
    width, height = box[2] - box[0], box[3] - box[1]
    ratio = width / height
    area = width * height
    print("outline    %.2f x %.2f um, ratio %.3f, area %.1f um2" % (width, height, ratio, area))
    if (abs(width - limits["width_um"]) > limits["size_tolerance_um"]
            or abs(height - limits["height_um"]) > limits["size_tolerance_um"]):
        faults.append("outline %.2f x %.2f um is not %.2f x %.2f um" % (width, height, limits["width_um"],
                                                                         limits["height_um"]))
    if area > limits["most_area_um2"]:
        faults.append("die area %.1f um2 is over %.0f um2" % (area, limits["most_area_um2"]))
    check_ratio(ratio, limits, faults)
    return area


def check_ratio(ratio, limits, faults):
    low, high = limits["ratio_range"]
    if not low - 1e-3 <= ratio <= high:
        faults.append("aspect ratio %.3f is outside %g to %g" % (ratio, low, high))


def check(args):
    faults = []
    limits = OUTLINES[args.outline]
    sizes = read_lef_sizes(args.lef_dir)
    die, rows, components, pins, nets, wires, unit = read_def(args.def_file)

    # Outline
    if args.outline == "l":
        shape = check_l(die, limits, faults)
        if not shape:
            return ["outline is not an L with its notch at the upper right: %s" % die]
        notch, outline_area = shape
        box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    else:
        box = rectangle(die)
        if not box:
            return ["outline is not a rectangle: %s" % die]
        notch = None
        outline_area = check_rect(box, limits, faults)

    # The L keeps exactly its checks of the earlier releases. Rows, pins and wires outside the box are
    # looked for on the rectangle only.
    whole_box = args.outline == "rect"

    # Rows
    for x, y, right in rows:
        if notch and overlaps(notch, x, y, right, y + ROW_HEIGHT_UM):
            faults.append("row at (%.3f, %.3f) reaches into the notch" % (x, y))
        elif whole_box and not within(box, x, y, right, y + ROW_HEIGHT_UM):
            faults.append("row at (%.3f, %.3f) lies outside the die" % (x, y))

    # Cells and macros
    masters = {chip_name(name): master for name, master, *_ in components}
    area = 0.0
    floorplan_area = 0.0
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
            if not LAYOUT_CELLS.match(chip_name(name)):
                floorplan_area += cell_width * cell_height
        if notch and overlaps(notch, x, y, x + cell_width, y + cell_height):
            faults.append("%s lies in the notch" % chip_name(name))
        elif (x < box[0] - 1e-6 or y < box[1] - 1e-6
              or x + cell_width > box[2] + 1e-6 or y + cell_height > box[3] + 1e-6):
            faults.append("%s lies outside the die" % chip_name(name))
        if master.startswith(("fakeram", "fakeregfile")):
            macros += 1
            if orient not in MACRO_ORIENTS:
                faults.append("macro %s stands %s, not R0 or MY" % (chip_name(name), orient))

    # Utilization
    if args.outline == "l":
        utilization = area / outline_area
        print("cells      %d components, %d macros, utilization %.1f%% over the L" % (len(components), macros,
                                                                                    100 * utilization))
        if utilization > limits["most_utilization"]:
            faults.append("utilization %.1f%% is over %.0f%%" % (100 * utilization, 100 * limits["most_utilization"]))
    else:
        source = "estimated"
        if args.floorplan_def:
            source = "from %s" % os.path.basename(args.floorplan_def)
            floorplan_area = 0.0
            floorplan_die, cells = read_floorplan_cells(args.floorplan_def)
            if rectangle(floorplan_die) != box:
                faults.append("floorplan %s has another outline: %s" % (args.floorplan_def, floorplan_die))
            if not cells:
                faults.append("floorplan %s holds no components" % args.floorplan_def)
            for name, master in cells:
                if master not in sizes:
                    faults.append("no LEF size for %s" % master)
                elif not master.startswith("TAPCELL"):
                    floorplan_area += sizes[master][0] * sizes[master][1]
        utilization = floorplan_area / outline_area
        density = area / outline_area
        print("cells      %d components, %d macros, utilization %.1f%% at the floorplan (%s), placed density %.1f%%"
              % (len(components), macros, 100 * utilization, source, 100 * density))
        if abs(utilization - limits["utilization"]) > limits["utilization_tolerance"] + 1e-9:
            faults.append("utilization %.1f%% at the floorplan is outside %.1f%% +- %.1f%%" % (
                100 * utilization, 100 * limits["utilization"], 100 * limits["utilization_tolerance"]))
        if density > limits["most_placed_density"]:
            faults.append("placed density %.1f%% is over %.0f%%" % (100 * density, 100 * limits["most_placed_density"]))
    if macros != MACRO_COUNT:
        faults.append("%d macros placed, not %d" % (macros, MACRO_COUNT))

    # Pins
    west, south, east, north = box
    for name, layer, shape in pins:
        if notch and shape[2] >= notch[0] - 1e-3 and shape[3] >= notch[1] - 1e-3:
            faults.append("pin %s lies on the notch" % name)
        elif whole_box and not within(box, *shape):
            faults.append("pin %s lies outside the die" % name)
        elif whole_box and shape[3] >= north - 1e-3:
            faults.append("pin %s lies on the north edge" % name)
        elif whole_box and shape[2] >= east - 1e-3:
            faults.append("pin %s lies on the east edge" % name)
        elif WEST_PORTS.match(name):
            if shape[0] > west + 1e-3:
                faults.append("pin %s is not on the west edge" % name)
        elif shape[1] > south + 1e-3:
            faults.append("pin %s is not on the south edge" % name)
        if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER:
            faults.append("pin %s is on %s" % (name, layer))

    # Wires and routing layers
    for net, layer, points in wires:
        if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER:
            faults.append("net %s is routed on %s" % (chip_name(net), layer))
        coordinates = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", points)]
        if notch and any(inside(notch, x, y) for x, y in coordinates):
            faults.append("net %s has a wire in the notch" % chip_name(net))
        elif whole_box and not all(within(box, x, y, x, y) for x, y in coordinates):
            faults.append("net %s has a wire outside the die" % chip_name(net))

    for path in glob.glob(os.path.join(args.flow, "*.tcl")):
        for match in re.finditer(r"set_routing_layers.*?-signal\s+M\d+-M(\d+)", open(path).read()):
            if int(match.group(1)) > TOP_SIGNAL_LAYER:
                faults.append("%s routes signals up to M%s" % (path, match.group(1)))

    # Scan chains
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
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="l")
    parser.add_argument("--floorplan-def", help="floorplan DEF of the same run, for the rectangle's utilization")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "lef"))
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    if args.floorplan_def and args.outline != "rect":
        parser.error("--floorplan-def is read for the rectangle only")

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
