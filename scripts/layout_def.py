# ==============================================================
# layout_def.py
# Outline, pins and supply straps read from a DEF
# ==============================================================

import re

import klayout.db as db

# Point transforms of the DEF orientations, applied to a pin shape around its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name, net, direction, use):
        self.name = name
        self.net = net
        self.direction = direction
        self.use = use
        self.shapes = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Layout:
    """The parts of a DEF that an abstract needs, in database units."""

    def __init__(self, path):
        text = open(path).read()
        self.design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S).group(1)
        corners = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(corners) == 2:
            self.outline = db.Region(db.Box(corners[0], corners[1]))
        else:
            self.outline = db.Region(db.Polygon(corners))
        self.outline.merge()
        self.pins = self._pins(text)
        self.straps = self._straps(text)

    def _pins(self, text):
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
        pins = {}
        if not section:
            return pins
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            field = dict(re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", statement))
            pin = Pin(name, field.get("NET", name), field.get("DIRECTION", "INPUT"), field.get("USE", "SIGNAL"))
            # Each port holds its layers and then its placement.
            for port in re.split(r"\+\s+PORT\b", statement):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not place:
                    continue
                origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                turn = ORIENTATIONS[orient]
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        port):
                    ax, ay = turn(int(x1), int(y1))
                    bx, by = turn(int(x2), int(y2))
                    box = db.Box(origin_x + ax, origin_y + ay, origin_x + bx, origin_y + by)
                    pin.shapes.append((layer, box))
            pins[name] = pin
        return pins

    def _straps(self, text):
        """{(net, layer): [Box]} of the straight special wires with a width."""
        section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
        straps = {}
        if not section:
            return straps
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+\w+\s+\w+\s+)*"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for layer, width, x1, y1, x2, y2 in wire.findall(statement):
                width = int(width)
                if width == 0:
                    continue
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                # Special wires end flush with their points.
                if x1 == x2:
                    box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    continue
                straps.setdefault((net, layer), []).append(box)
        return straps

    # ----------------------------------------------------------
    # Geometry helpers
    # ----------------------------------------------------------

    def um(self, value):
        return value / self.dbu

    @property
    def bbox(self):
        return self.outline.bbox()

    @property
    def notch(self):
        return (db.Region(self.bbox) - self.outline).merged()

    def edges(self):
        """(side, fixed coordinate, low, high) of every straight edge of the outline."""
        found = []
        for polygon in self.outline.each():
            for edge in polygon.each_edge():
                a, b = edge.p1, edge.p2
                # The hull runs clockwise, so the inside lies to the right of each edge.
                if a.x == b.x:
                    found.append(("west" if b.y > a.y else "east", a.x, min(a.y, b.y), max(a.y, b.y)))
                elif a.y == b.y:
                    found.append(("north" if b.x > a.x else "south", a.y, min(a.x, b.x), max(a.x, b.x)))
        return found

    def edge_of(self, box):
        """Side of the outline on which a pin shape sits, or none."""
        for side, fixed, low, high in self.edges():
            if side in ("west", "east") and box.bottom >= low and box.top <= high:
                if (side == "west" and box.left == fixed) or (side == "east" and box.right == fixed):
                    return side
            if side in ("south", "north") and box.left >= low and box.right <= high:
                if (side == "south" and box.bottom == fixed) or (side == "north" and box.top == fixed):
                    return side
        return "none"


def rectangles(region):
    """Rectangles that tile a rectilinear region, in horizontal bands."""
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def layer_rules(tech_path):
    """{layer: (direction, pitch um, spacing um)} of the routing layers of a technology LEF."""
    rules = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", open(tech_path).read(), re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M).group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        rules[name] = (direction, pitch, float(spacing.group(1)) if spacing else pitch / 2)
    return rules
