#!/usr/bin/env python3
# ==============================================================
# worst_paths.py
# Worst sign-off paths per group as tables
# ==============================================================

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")

# Reports carry four decimals in ns, so the summary figure may differ by half a step.
ROUNDING_NS = 0.00006


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Report reading
# --------------------------------------------------------------

class Lines:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.text = stream.read().splitlines()
        except OSError as error:
            raise Unreadable("%s: %s" % (path, error.strerror))
        self.index = 0

    def fail(self, message, index=None):
        number = (self.index if index is None else index) + 1
        raise Unreadable("%s:%d: %s" % (self.path, number, message))

    def peek(self):
        return self.text[self.index] if self.index < len(self.text) else None

    def take(self, what):
        line = self.peek()
        if line is None:
            self.fail("report ends where %s was expected" % what)
        self.index += 1
        return line

    def skip_blank(self):
        while self.peek() is not None and not self.peek().strip():
            self.index += 1


def named_line(lines, label):
    line = lines.take("'%s:'" % label)
    match = re.match(r"%s: (\S+)(.*)$" % label, line)
    if not match:
        lines.fail("expected '%s:', read %r" % (label, line), lines.index - 1)
    while lines.peek() is not None and re.match(r"^\s+\(.*\)\s*$", lines.peek()):
        lines.index += 1
    return match.group(1)


def column_layout(lines, header):
    if header.split() != list(COLUMNS) + ["Description"]:
        lines.fail("unexpected column header %r" % header, lines.index - 1)
    spans = []
    start = 0
    for name in COLUMNS:
        end = header.index(name) + len(name)
        spans.append((start, end))
        start = end
    return spans


def row(lines, spans, what):
    line = lines.take(what)
    values = {}
    for name, (start, end) in zip(COLUMNS, spans):
        field = line[start:end].strip()
        if not field:
            values[name] = None
            continue
        try:
            values[name] = float(field)
        except ValueError:
            lines.fail("no number in column %s of %r" % (name, line), lines.index - 1)
    values["text"] = line[spans[-1][1]:].strip()
    if values["Time"] is None or not values["text"]:
        lines.fail("cannot parse path line %r" % line, lines.index - 1)
    values["line"] = line.rstrip()
    values["pin"], values["cell"] = None, None
    edge = re.match(r"[\^v] (.*)$", values["text"])
    if edge:
        values["text"] = edge.group(1)
        match = re.match(r"(\S+) \((\S+)\)$", values["text"])
        if match:
            values["pin"], values["cell"] = match.groups()
    return values


def rows_until(lines, spans, last):
    found = []
    while True:
        found.append(row(lines, spans, "'%s'" % last))
        if found[-1]["text"] == last:
            return found


def dashes(lines):
    line = lines.take("a ruled line")
    if not re.match(r"^-{20,}$", line.strip()):
        lines.fail("expected a ruled line, read %r" % line, lines.index - 1)


def read_path(lines, path_type):
    first = lines.index
    path = {"start": named_line(lines, "Startpoint"), "end": named_line(lines, "Endpoint")}
    path["group"] = named_line(lines, "Path Group")
    kind = named_line(lines, "Path Type")
    if kind != path_type:
        lines.fail("path type %s, expected %s" % (kind, path_type), lines.index - 1)
    lines.skip_blank()
    spans = column_layout(lines, lines.take("the column header"))
    dashes(lines)

    # Launch side, then capture side
    path["launch"] = rows_until(lines, spans, "data arrival time")
    lines.skip_blank()
    path["capture"] = rows_until(lines, spans, "data required time")
    dashes(lines)
    required = row(lines, spans, "'data required time'")
    arrival = row(lines, spans, "'data arrival time'")
    dashes(lines)
    verdict = row(lines, spans, "the slack line")
    if not re.match(r"slack \((MET|VIOLATED)\)$", verdict["text"]):
        lines.fail("expected the slack line, read %r" % verdict["line"], lines.index - 1)

    # Totals must agree with the rows above them
    path["arrival"] = path["launch"][-1]["Time"]
    path["required"] = path["capture"][-1]["Time"]
    path["slack"] = verdict["Time"]
    difference = path["required"] - path["arrival"] if path_type == "max" else path["arrival"] - path["required"]
    if (required["text"], arrival["text"]) != ("data required time", "data arrival time") or \
            abs(required["Time"] - path["required"]) > 1e-9 or abs(abs(arrival["Time"]) - path["arrival"]) > 1e-9 or \
            abs(difference - path["slack"]) > 0.00015:
        lines.fail("slack summary does not match the path above it", first)

    locate_ends(lines, path, first)
    return path


def locate_ends(lines, path, first):
    launch = path["launch"]
    names = [entry["pin"] or "" for entry in launch]
    texts = [entry["text"] for entry in launch]
    if "input external delay" in texts:
        begin = texts.index("input external delay") + 1
        path["launch_clock"] = launch[max(begin - 2, 0)]
    else:
        clocked = [i for i, name in enumerate(names) if name.startswith(path["start"] + "/")]
        if not clocked:
            lines.fail("no clock pin of startpoint %s in the path" % path["start"], first)
        begin = clocked[0] + 1
        path["launch_clock"] = launch[clocked[0]]
    data = [entry for entry in launch[begin:-1] if entry["pin"]]
    if len(data) < 2:
        lines.fail("no data path after startpoint %s" % path["start"], first)
    path["data"] = data
    path["start_pin"] = data[0]["pin"]
    path["end_pin"] = data[-1]["pin"]
    for pin, name in ((path["start_pin"], path["start"]), (path["end_pin"], path["end"])):
        if pin != name and not pin.startswith(name + "/"):
            lines.fail("path pin %s does not belong to %s" % (pin, name), first)

    capture = [entry for entry in path["capture"] if entry["pin"] and entry["pin"].startswith(path["end"] + "/")]
    path["capture_clock"] = capture[0] if capture else None
    edges = [entry for entry in path["capture"] if entry["text"].startswith("clock ") and entry["text"].endswith(" edge)")]
    if not edges:
        lines.fail("no capture clock edge in the path", first)
    path["capture_edge"] = edges[0]["Time"]


def read_report(path, path_type):
    lines = Lines(path)
    paths = []
    while True:
        lines.skip_blank()
        if lines.peek() is None:
            break
        if not lines.peek().startswith("Startpoint:"):
            lines.fail("expected 'Startpoint:', read %r" % lines.peek())
        paths.append(read_path(lines, path_type))
    if not paths:
        raise Unreadable("%s: no paths in the report" % path)

    groups = {}
    for entry in paths:
        groups.setdefault(entry["group"], []).append(entry)
    for name, members in groups.items():
        slacks = [entry["slack"] for entry in members]
        if slacks != sorted(slacks):
            raise Unreadable("%s: paths of group %s are not in slack order" % (path, name))
    return groups


# --------------------------------------------------------------
# Output
# --------------------------------------------------------------

def ps(value):
    return "%.1f" % (value * 1000)


def table(headers, rows):
    widths = [max(len(text) for text in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("  ".join(text.rjust(width) if text[0].isdigit() or text[0] in "+-" else text.ljust(width)
                               for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def excerpt(path, check):
    data = path["data"]
    cells = [entry for entry in data[1:] if entry["cell"] not in (None, "in", "out") and entry["Fanout"] is not None]
    stages = sorted(data[1:-1], key=lambda entry: entry["Delay"] or 0.0, reverse=True)[:3]
    chosen = [path["launch_clock"], data[0]] + stages + [data[-1], path["launch"][-1]]
    chosen += [entry for entry in path["launch"] if entry["text"] == "input external delay"]
    if path["capture_clock"]:
        chosen.append(path["capture_clock"])
    chosen += [entry for entry in path["capture"] if entry["text"] in
               ("clock uncertainty", "clock reconvergence pessimism", "library %s time" % check,
                "output external delay")]

    order = [id(entry) for entry in path["launch"] + path["capture"]]
    chosen = sorted({id(entry): entry for entry in chosen}.values(), key=lambda entry: order.index(id(entry)))
    body = []
    for previous, entry in zip([None] + chosen, chosen):
        if previous is not None and order.index(id(entry)) != order.index(id(previous)) + 1:
            body.append("   ...")
        body.append("   " + entry["line"])

    launch = path["launch_clock"]["Time"]
    summary = "Worst path: %d cells after the startpoint, data path %s ps, launch clock %s ps" % (
        len(cells), ps(path["arrival"] - launch), ps(launch))
    if path["capture_clock"]:
        summary += ", capture clock %s ps" % ps(path["capture_clock"]["Time"] - path["capture_edge"])
    return ["", summary + ".", "", "::", ""] + body


def main():
    parser = argparse.ArgumentParser(description="Worst paths of each group, setup at SS and hold at FF.")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5, help="paths shown per group")
    parser.add_argument("--excerpt", action="store_true", help="add the main lines of the worst path of each group")
    args = parser.parse_args()

    try:
        try:
            with open(os.path.join(args.signoff, "report.json")) as stream:
                figures = json.load(stream)["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Unreadable("%s: no figures (%s)" % (os.path.join(args.signoff, "report.json"), error))

        reports = []
        for check, corner, path_type in CHECKS:
            for mode in MODES:
                path = os.path.join(args.signoff, "timing", mode, corner, check + ".rpt")
                reports.append((check, corner, mode, path, read_report(path, path_type)))

        # The worst path read must be the worst of the run
        for check, corner, mode, path, groups in reports:
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in figures:
                raise Unreadable("%s: no figure %s" % (os.path.join(args.signoff, "report.json"), key))
            worst = min(members[0]["slack"] for members in groups.values())
            if abs(worst - figures[key]) > ROUNDING_NS:
                raise Unreadable("%s: worst slack %.4f ns, but %s is %.6f ns" % (path, worst, key, figures[key]))
    except Unreadable as error:
        print("worst_paths: FAIL, %s" % error, file=sys.stderr)
        return 1

    output = []
    for check, corner, mode, path, groups in reports:
        for group, members in groups.items():
            title = "%s at %s, %s mode, path group %s" % (check.capitalize(), corner, mode, group)
            output += [title, "=" * len(title), ""]
            rows = [[str(rank), "``%s``" % entry["start_pin"], "``%s``" % entry["end_pin"], ps(entry["slack"])]
                    for rank, entry in enumerate(members[:args.count], 1)]
            output += table(["Rank", "Start point", "End point", "Slack (ps)"], rows)
            if args.excerpt:
                output += excerpt(members[0], check)
            output.append("")
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
