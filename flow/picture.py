#!/usr/bin/env python3
# ==============================================================
# picture.py
# Floorplan picture of one or more final layouts
# ==============================================================

import argparse
import fnmatch
import glob
import os
import re
import struct
import sys
import zlib
from types import SimpleNamespace

import klayout.db as kdb
import klayout.lay as lay


here = os.path.dirname(os.path.abspath(__file__))
default_placements = [os.path.join(here, outline, "placement.tcl") for outline in ("l", "rect")]

parser = argparse.ArgumentParser()
parser.add_argument("flows", nargs="+", metavar="flow",
                    help="flow folder with final.def and slices.txt, drawn from left to right")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, help="pixels, 1200 for each layout by default")
parser.add_argument("--run", help="run name for the title")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
parser.add_argument("--placement", "--slices", dest="placements", action="append",
                    help="placement settings with slice_groups, once for each layout in the same order "
                         "(flow/l/placement.tcl, then flow/rect/placement.tcl by default)")
parser.add_argument("--name", dest="names", action="append",
                    help="name of each layout in its title, by default L or rectangle from its outline")
parser.add_argument("--change", help="folder of a metal-only change, with spares_used.txt and nets_touched.txt")
parser.add_argument("--previous-slices", help="slices.txt of an earlier release, whose registers are not marked new")
parser.add_argument("--previous-name", default="the earlier release", help="name of that release in the legend")
args = parser.parse_args()


def fail(message):
    sys.exit(f"picture: {message}")


# --------------------------------------------------------------
# Glyph outlines
# --------------------------------------------------------------

class Font:
    def __init__(self, path):
        data = open(path, "rb").read()
        count = struct.unpack_from(">H", data, 4)[0]
        tables = {}
        for index in range(count):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            tables[tag.decode()] = offset
        self.data = data
        self.glyf = tables["glyf"]
        self.em = struct.unpack_from(">H", data, tables["head"] + 18)[0]
        long_offsets = struct.unpack_from(">h", data, tables["head"] + 50)[0]
        glyphs = struct.unpack_from(">H", data, tables["maxp"] + 4)[0]
        if long_offsets:
            self.loca = struct.unpack_from(f">{glyphs + 1}I", data, tables["loca"])
        else:
            self.loca = [2 * value for value in struct.unpack_from(f">{glyphs + 1}H", data, tables["loca"])]
        metrics = struct.unpack_from(">H", data, tables["hhea"] + 34)[0]
        advances = [struct.unpack_from(">H", data, tables["hmtx"] + 4 * index)[0] for index in range(metrics)]
        self.advances = advances + [advances[-1]] * (glyphs - metrics)
        self.map = self.read_cmap(tables["cmap"])
        self.cache = {}

    def read_cmap(self, start):
        data = self.data
        count = struct.unpack_from(">H", data, start + 2)[0]
        for index in range(count):
            platform, encoding, offset = struct.unpack_from(">HHI", data, start + 4 + 8 * index)
            table = start + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", data, table)[0] == 4:
                break
        else:
            raise ValueError("font has no Unicode character map")
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", data, table + 14)
        starts = struct.unpack_from(f">{segments}H", data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", data, table + 16 + 4 * segments)
        range_base = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", data, range_base)
        mapping = {}
        for segment in range(segments):
            for code in range(starts[segment], min(ends[segment], 0x7f) + 1):
                if ranges[segment] == 0:
                    glyph = (code + deltas[segment]) & 0xffff
                else:
                    where = range_base + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                    glyph = struct.unpack_from(">H", data, where)[0]
                    glyph = (glyph + deltas[segment]) & 0xffff if glyph else 0
                mapping[chr(code)] = glyph
        return mapping

    def contours(self, glyph):
        data = self.data
        start, end = self.glyf + self.loca[glyph], self.glyf + self.loca[glyph + 1]
        if start == end:
            return []
        count = struct.unpack_from(">h", data, start)[0]
        if count < 0:
            return self.composite(start + 10)
        ends = struct.unpack_from(f">{count}H", data, start + 10)
        points = ends[-1] + 1
        where = start + 10 + 2 * count
        where += 2 + struct.unpack_from(">H", data, where)[0]
        flags = []
        while len(flags) < points:
            flag = data[where]
            where += 1
            repeat = 0
            if flag & 8:
                repeat = data[where]
                where += 1
            flags += [flag] * (repeat + 1)
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value, values = 0, []
            for flag in flags:
                if flag & short:
                    step = data[where]
                    where += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += struct.unpack_from(">h", data, where)[0]
                    where += 2
                values.append(value)
            coordinates.append(values)
        result, first = [], 0
        for last in ends:
            result.append([(coordinates[0][index], coordinates[1][index], flags[index] & 1)
                           for index in range(first, last + 1)])
            first = last + 1
        return result

    def composite(self, where):
        data = self.data
        result = []
        while True:
            flags, glyph = struct.unpack_from(">HH", data, where)
            where += 4
            if flags & 1:
                dx, dy = struct.unpack_from(">hh", data, where)
                where += 4
            else:
                dx, dy = struct.unpack_from(">bb", data, where)
                where += 2
            if not flags & 2:
                raise ValueError("composite glyph placed by points")
            scale = (1.0, 0.0, 0.0, 1.0)
            if flags & 8:
                value = struct.unpack_from(">h", data, where)[0] / 16384
                scale = (value, 0.0, 0.0, value)
                where += 2
            elif flags & 0x40:
                sx, sy = struct.unpack_from(">hh", data, where)
                scale = (sx / 16384, 0.0, 0.0, sy / 16384)
                where += 4
            elif flags & 0x80:
                scale = tuple(value / 16384 for value in struct.unpack_from(">hhhh", data, where))
                where += 8
            for contour in self.contours(glyph):
                result.append([(scale[0] * x + scale[2] * y + dx, scale[1] * x + scale[3] * y + dy, on)
                               for x, y, on in contour])
            if not flags & 0x20:
                return result

    def outline(self, character):
        if character in self.cache:
            return self.cache[character]
        region = kdb.Region()
        for contour in self.contours(self.map.get(character, 0)):
            points = []
            size = len(contour)
            for index, (x, y, on) in enumerate(contour):
                if on:
                    points.append((x, y))
                    continue
                before, after = contour[index - 1], contour[(index + 1) % size]
                begin = (x + before[0]) / 2, (y + before[1]) / 2
                if before[2]:
                    begin = before[:2]
                finish = (x + after[0]) / 2, (y + after[1]) / 2
                if after[2]:
                    finish = after[:2]
                for step in range(1, 5):
                    t = step / 4
                    points.append(((1 - t) ** 2 * begin[0] + 2 * t * (1 - t) * x + t * t * finish[0],
                                   (1 - t) ** 2 * begin[1] + 2 * t * (1 - t) * y + t * t * finish[1]))
            if len(points) >= 3:
                region ^= kdb.Region(kdb.Polygon([kdb.Point(round(x), round(y)) for x, y in points]))
        self.cache[character] = region
        return region

    def length(self, string):
        return sum(self.advances[self.map.get(character, 0)] for character in string) / self.em

    def text(self, string, size):
        result, x = kdb.Region(), 0
        for character in string:
            glyph = self.outline(character).moved(x, 0)
            result += glyph
            x += self.advances[self.map.get(character, 0)]
        return result.transformed(kdb.ICplxTrans(size / self.em))


# --------------------------------------------------------------
# Layouts and their settings
# --------------------------------------------------------------

placements = args.placements or default_placements[:len(args.flows)]
if len(placements) != len(args.flows):
    fail(f"{len(args.flows)} layouts but {len(placements)} placement files, give --placement once for each layout")
if args.names and len(args.names) != len(args.flows):
    fail(f"{len(args.flows)} layouts but {len(args.names)} names")
if args.change and len(args.flows) > 1:
    fail("--change takes one layout")

# --------------------------------------------------------------
# Cell sizes
# --------------------------------------------------------------

sizes = {}
blocks = set()
lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
if not lef_files:
    fail(f"no LEF files in {args.lef_dir}")
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)

# --------------------------------------------------------------
# Outlines and components
# --------------------------------------------------------------

plans = []
for number, folder in enumerate(args.flows):
    plan = SimpleNamespace(def_path=os.path.join(folder, "final.def"), placement=placements[number], design=None,
                           unit=None, outline=None, components=[])
    if not os.path.isfile(plan.def_path):
        fail(f"no {plan.def_path}")
    with open(plan.def_path) as layout_file:
        for line in layout_file:
            if line.startswith("DESIGN "):
                plan.design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                plan.unit = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                plan.outline = kdb.Polygon([kdb.Point(x, y) for x, y in points])
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in layout_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              " ".join(words))
            if not place:
                fail(f"{words[1]} is not placed in {plan.def_path}")
            plan.components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if plan.unit is None or plan.outline is None or not plan.components:
        fail(f"{plan.def_path} has no units, outline or components")
    plan.die = plan.outline.bbox()
    corners = plan.outline.num_points_hull()
    plan.name = args.names[number] if args.names else {4: "rectangle", 6: "L"}.get(corners, f"outline {number + 1}")
    plans.append(plan)

unit = plans[0].unit
if any(plan.unit != unit for plan in plans):
    fail("the layouts have different DEF units")

# --------------------------------------------------------------
# Spares and nets of a change
# --------------------------------------------------------------

# The wiring of each touched net is read as the centre lines of its segments; vias and patches are left out.
used_spares = set()
touched_wires = {}
if args.change:
    def_path = plans[0].def_path
    for line in open(os.path.join(args.change, "spares_used.txt")):
        if line.split() and not line.startswith("#"):
            used_spares.add(line.split()[0])
    touched = {line.split()[0] for line in open(os.path.join(args.change, "nets_touched.txt"))
               if line.split() and not line.startswith("#")}
    if not used_spares or not touched:
        fail(f"{args.change} lists no used spare or no touched net")
    with open(def_path) as layout_file:
        in_nets = False
        statement = ""
        for line in layout_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = statement.split()[1].replace("\\", "")
            if name in touched:
                segments = []
                # Patches (RECT, with offsets) are skipped, and a virtual point starts a new path.
                for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                    words = piece.replace("(", " ( ").replace(")", " ) ").split()
                    last = None
                    index = 0
                    while index < len(words):
                        if words[index] == "RECT":
                            index = words.index(")", index) + 1
                            continue
                        if words[index] == "VIRTUAL":
                            last = None
                        if words[index] == "(" and index + 2 < len(words):
                            x, y = words[index + 1], words[index + 2]
                            if last is not None or "*" not in (x, y):
                                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                                if last is not None and point != last:
                                    segments.append((last, point))
                                last = point
                            index = words.index(")", index) + 1
                            continue
                        index += 1
                touched_wires[name] = segments
            statement = ""
    missing_nets = sorted(touched - set(touched_wires))
    if missing_nets:
        fail(f"touched nets not in {def_path}: {', '.join(missing_nets)}")

# --------------------------------------------------------------
# Bit-slice groups
# --------------------------------------------------------------

# Each outline's placement settings list its own groups. The legend shows their patterns in the order first
# met, so a pattern that two layouts share has one colour.
patterns = []
for plan in plans:
    groups_text = re.search(r"set slice_groups \{(.*?)\}", open(plan.placement).read(), re.S)
    if not groups_text:
        fail(f"no slice_groups in {plan.placement}")
    own = [line.split()[1] for line in groups_text.group(1).splitlines()
           if line.split() and not line.lstrip().startswith("#")]
    patterns += [pattern for pattern in own if pattern not in patterns]

    plan.slice_group = {}
    for line in open(os.path.join(os.path.dirname(plan.def_path), "slices.txt")):
        name = line.split()[0]
        matches = [pattern for pattern in own if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            fail(f"{name} matches no slice pattern of {plan.placement}")
        plan.slice_group[name] = patterns.index(matches[0])
    if not plan.slice_group:
        fail(f"slices.txt of {plan.def_path} lists no registers")

# Stage registers that the earlier release did not have are framed, so that the added stages show among the
# bit slices.
previous = None
if args.previous_slices:
    previous = {line.split()[0] for line in open(args.previous_slices) if line.split() and not line.startswith("#")}
    if not previous:
        fail(f"{args.previous_slices} lists no registers")
for plan in plans:
    plan.new_registers = set(plan.slice_group) - previous if previous else set()

# --------------------------------------------------------------
# Shapes
# --------------------------------------------------------------

layout = kdb.Layout()
layout.dbu = 1.0 / unit
top = layout.create_cell("picture")

# Layer number, fill and frame, drawn in this order
slice_colours = [0xd62728, 0xff7f0e, 0x2ca02c, 0x9467bd, 0xe377c2, 0x8c564b, 0x17becf]
if len(patterns) > len(slice_colours):
    fail("more slice groups than colours")
styles = {"cells": (1, 0xc4c4c4, 0xc4c4c4), "rvt": (30, 0x8fb3d9, 0x8fb3d9)}
for index in range(len(patterns)):
    styles[f"slice{index}"] = (10 + index, slice_colours[index], slice_colours[index])
styles.update({
    "slvt":     (9, 0xff00ff, 0xff00ff),
    "holdcell":   (31, 0x00b8b8, 0x00b8b8),
    "holdbuffer": (32, 0x8b5a00, 0x8b5a00),
    "new":      (20, None,    0x000000),
    "spare":    (6, 0x111111, 0x111111),
    "macro":    (2, 0x5b7fa6, 0x23384f),
    "used":     (7, 0xffd400, 0x000000),
    "rerouted": (8, 0x00b4ff, 0x00b4ff),
    "label":    (3, 0xffffff, 0xffffff),
    "outline":  (4, None,     0x000000),
    "legend":   (5, 0x000000, 0x000000),
})
layers = {name: layout.layer(number, 0) for name, (number, _, _) in styles.items()}

# KLayout's own text generator has capitals only, which would misspell the instance names, so the text is
# drawn from the outlines of a TrueType font.
font = Font(args.font)


# Size is the em height (um). Vertical text reads upwards, with its ascent towards -x.
def write(cell, string, x, y, size, layer, vertical=False):
    region = font.text(string, size * unit)
    if vertical:
        region.transform(kdb.Trans(kdb.Trans.R90))
    region.move(int(round(x * unit)), int(round(y * unit)))
    cell.shapes(layer).insert(region)
    return region.bbox()


# Each layout is drawn in its own cell at its DEF coordinates. The cells stand side by side at one scale,
# bottoms aligned, from left to right in the order given.
gap = int(round(0.06 * plans[0].die.width()))
left = plans[0].die.left
for number, plan in enumerate(plans):
    plan.cell = layout.create_cell(f"layout{number}")
    plan.shift = kdb.Trans(left - plan.die.left, plans[0].die.bottom - plan.die.bottom)
    top.insert(kdb.CellInstArray(plan.cell.cell_index(), plan.shift))
    left += plan.die.width() + gap

# Fill and tap cells are left out, as is the supply grid, so the cells show where the logic lies.
for plan in plans:
    cell = plan.cell
    counts = {}
    macros = []
    islands = {}
    for name, master, x, y, orient in plan.components:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (int(round(value * unit)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if master in blocks:
            kind = "macro"
            macros.append((name.replace("\\", ""), box))
        elif name in plan.slice_group:
            kind = f"slice{plan.slice_group[name]}"
            if name in plan.new_registers:
                cell.shapes(layers["new"]).insert(box)
                counts["new"] = counts.get("new", 0) + 1
        elif name in used_spares:
            cell.shapes(layers["used"]).insert(box.enlarged(int(1.5 * unit), int(1.5 * unit)))
            counts["used"] = counts.get("used", 0) + 1
            island = name.split("_")[1]
            islands[island] = islands.get(island, kdb.Box()) + box
            counts["spare"] = counts.get("spare", 0) + 1
            continue
        elif name.startswith("spare_"):
            island = name.split("_")[1]
            islands[island] = islands.get(island, kdb.Box()) + box
            counts["spare"] = counts.get("spare", 0) + 1
            continue
        elif re.match(r"^hold(\d|_cell_)", name):
            kind = "holdcell" if master.startswith("HB") else "holdbuffer"
        elif master.endswith("_ASAP7_75t_SL"):
            kind = "slvt"
        elif master.endswith("_ASAP7_75t_R"):
            kind = "rvt"
        else:
            kind = "cells"
        cell.shapes(layers[kind]).insert(box)
        counts[kind] = counts.get(kind, 0) + 1

    # An island is one row a few microns long, so it is drawn with a frame of 0.6 um to be seen.
    for box in islands.values():
        cell.shapes(layers["spare"]).insert(box.enlarged(int(0.6 * unit), int(0.6 * unit)))
    counts["islands"] = len(islands)

    # Rerouted nets are drawn 0.8 um wide over everything else, so that a few short wires can be seen.
    for segments in touched_wires.values():
        for start, end in segments:
            path = kdb.Path([kdb.Point(*start), kdb.Point(*end)], int(0.8 * unit), int(0.4 * unit), int(0.4 * unit))
            cell.shapes(layers["rerouted"]).insert(path)
    counts["rerouted"] = len(touched_wires)
    if used_spares and counts.get("used", 0) != len(used_spares):
        fail(f"{len(used_spares) - counts.get('used', 0)} used spares are not in {plan.def_path}")

    missing = len(plan.slice_group) - sum(counts.get(f"slice{index}", 0) for index in range(len(patterns)))
    if missing:
        fail(f"{missing} registers of slices.txt are not in {plan.def_path}")
    if not macros:
        fail(f"no macros in {plan.def_path}")
    counts["macro"] = len(macros)

    cell.shapes(layers["outline"]).insert(plan.outline)
    plan.counts = counts
    plan.macros = macros

# --------------------------------------------------------------
# Macro labels
# --------------------------------------------------------------

# Each name runs along the long side of its macro, broken at the hierarchy separators where that gives
# larger text.
ascent, pitch = 0.76, 1.25
for plan in plans:
    for name, box in plan.macros:
        vertical = box.height() > box.width()
        along = (box.height() if vertical else box.width()) / unit - 2.0
        across = (box.width() if vertical else box.height()) / unit - 0.8
        parts = name.split("/")
        best = None
        for count in range(1, len(parts) + 1):
            per_line = -(-len(parts) // count)
            lines = ["/".join(parts[start:start + per_line]) + ("/" if start + per_line < len(parts) else "")
                     for start in range(0, len(parts), per_line)]
            longest = max(font.length(line) for line in lines)
            fit = min(across / ((len(lines) - 1) * pitch + 1), along / longest, 5.0)
            if not best or fit > best[0]:
                best = (fit, lines)
        size, lines = best
        extent = (len(lines) - 1) * pitch * size + size
        centre = box.center()
        for number, line in enumerate(lines):
            length = font.length(line) * size
            if vertical:
                x = centre.x / unit - extent / 2 + number * pitch * size + ascent * size
                write(plan.cell, line, x, centre.y / unit - length / 2, size, layers["label"], True)
            else:
                y = centre.y / unit + extent / 2 - number * pitch * size - ascent * size
                write(plan.cell, line, centre.x / unit - length / 2, y, size, layers["label"])

# --------------------------------------------------------------
# Layout titles
# --------------------------------------------------------------

# One line under each die, all on one baseline and in one size. Each layout after the first is
# compared with the first for area.
for plan in plans:
    plan.box = plan.die.transformed(plan.shift)
    plan.area = round(plan.outline.area() / unit ** 2)
    plan.title = (f"{plan.name}: box {plan.die.width() / unit:.3f} x {plan.die.height() / unit:.3f} um, "
                  f"{plan.area:,} um2")
    if plan is not plans[0]:
        saving = plans[0].area - plan.area
        plan.title += (f" ({abs(saving):,} um2 or {abs(saving) / plans[0].area:.1%} "
                       f"{'less' if saving >= 0 else 'more'} than the {plans[0].name})")
title_size = min(min(0.95 * plan.box.width() / unit / font.length(plan.title) for plan in plans), 4.5)
baseline = min(plan.box.bottom for plan in plans) / unit - 1.3 * title_size
frame = kdb.Box()
for plan in plans:
    frame += plan.box
    frame += write(top, plan.title, plan.box.left / unit, baseline, title_size, layers["legend"])

# --------------------------------------------------------------
# Legend
# --------------------------------------------------------------

# The legend goes into the largest corner that an outline leaves free, widened by the gap to the next layout,
# or right of the last layout if every die is a rectangle.
space = None
for number, plan in enumerate(plans):
    outline = plan.outline.transformed(plan.shift)
    for polygon in (kdb.Region(plan.box) - kdb.Region(outline)).each():
        if polygon.area() <= 0.15 * plan.box.area():
            continue
        corner = polygon.bbox()
        if corner.right == plan.box.right and number + 1 < len(plans):
            corner.right += gap
        if not space or corner.area() > space.area():
            space = corner
if not space:
    right = plans[-1].box.right
    space = kdb.Box(right, frame.bottom, right + max(plan.box.width() for plan in plans) // 2,
                    max(plan.box.top for plan in plans))
frame += space

designs = sorted({plan.design or "layout" for plan in plans})
title = " and ".join(designs)
if args.run:
    title += f", run {args.run}"
rows = [("title", title, None), ("gap", "", None)]
if len(plans) > 1:
    rows += [("header", "", None)]
rows += [("macro", "macros, named by instance", "macro"), ("cells", "LVT cells", "cells"),
         ("rvt", "RVT cells", "rvt"), ("text", "bit-slice registers", None)]
rows += [(f"slice{index}", pattern, f"slice{index}") for index, pattern in enumerate(patterns)]
if args.previous_slices:
    rows += [("new", f"framed: not in {args.previous_name}", "new")]
rows += [("holdcell", "hold cells (HB1xp67 to HB4xp67)", "holdcell"), ("holdbuffer", "hold buffers", "holdbuffer"),
         ("slvt", "SLVT cells", "slvt"), ("spare", "spare cells", "spare"), ("count", "spare islands", "islands")]
if used_spares:
    rows += [("used", "spare cells used by the change", "used"),
             ("rerouted", "nets rerouted by the change", "rerouted")]
rows += [("gap", "", None), ("text", "no fill, taps or supply grid", None)]


def count_text(plan, key):
    return f"{plan.counts.get(key, 0):,}"


# Counts stand in one right-aligned column for each layout, headed by its name where there are several.
# Widths are in em.
label_width = 3.0 + max(font.length(label) for _, label, key in rows if key)
columns = []
for plan in plans:
    texts = [count_text(plan, key) for _, _, key in rows if key] + ([plan.name] if len(plans) > 1 else [])
    columns.append(1.0 + max(font.length(text) for text in texts))

# Sized so that the widest line and all the lines fit the space
line_pitch = 1.35
scales = {"title": 1.15, "text": 1.0}
widest = max([label_width + sum(columns)]
             + [font.length(label) * scales[kind] for kind, label, _ in rows if kind in scales])
lines = sum(0.5 if kind == "gap" else 1.0 for kind, _, _ in rows)
size = min(0.88 * space.width() / unit / widest, 0.88 * space.height() / unit / (lines * line_pitch), 4.5)
left = space.left / unit + 0.06 * space.width() / unit
cursor = space.top / unit - 0.06 * space.height() / unit - ascent * size

for kind, label, key in rows:
    if kind == "gap":
        cursor += 0.5 * line_pitch * size
    elif kind in scales:
        write(top, label, left, cursor, scales[kind] * size, layers["legend"])
    else:
        if kind in layers:
            swatch = kdb.DBox(left, cursor - 0.05 * size, left + 1.4 * size, cursor + 0.75 * size)
            top.shapes(layers[kind]).insert(swatch.to_itype(layout.dbu))
        if label:
            write(top, label, left + 2.0 * size, cursor, size, layers["legend"])
        right = left + label_width * size
        for plan, column in zip(plans, columns):
            right += column * size
            value = plan.name if kind == "header" else count_text(plan, key)
            write(top, value, right - font.length(value) * size, cursor, size, layers["legend"])
    cursor -= line_pitch * size

# --------------------------------------------------------------
# Image
# --------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

for name, (number, fill, frame_colour) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.frame_color = frame_colour
    node.width = 2 if name == "outline" else 1
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

frame = frame.enlarged(int(0.02 * frame.width()), int(0.02 * frame.width()))
width = args.width or 1200 * len(plans)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(args.out, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

# Generator note
note = ("Generated by flow/picture.py from final.def and slices.txt of each layout"
        + (f", run {args.run}" if args.run else ""))
chunk = b"tEXt" + b"Comment\0" + note.encode()
image = open(args.out, "rb").read()
header_end = 8 + 8 + struct.unpack_from(">I", image, 8)[0] + 4
image = (image[:header_end] + struct.pack(">I", len(chunk) - 4) + chunk
         + struct.pack(">I", zlib.crc32(chunk) & 0xffffffff) + image[header_end:])
open(args.out, "wb").write(image)
print(f"picture: {args.out}, {width} x {height} pixels")
for plan in plans:
    counts = plan.counts
    print(f"picture: {plan.name}, {plan.area:,} um2, {counts['macro']} macros, "
          f"{counts.get('cells', 0)} standard cells, {len(plan.slice_group)} slice registers, "
          f"{counts['islands']} spare islands, {counts.get('new', 0)} new stage registers, "
          f"{counts.get('rvt', 0)} RVT and {counts.get('slvt', 0)} SLVT cells")
