#!/usr/bin/env python3
# ==============================================================
# def_splice.py
# Routed nets of one DEF put into another
# ==============================================================

import argparse
import sys


def net_entries(lines):
    """Yields the first line, the line after the end and the name of each entry of the NETS section."""
    inside = False
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if start is None and words and words[0] == "-":
            start = number
            name = words[1].replace("\\", "")
        if start is not None and words and words[-1] == ";":
            yield start, number + 1, name
            start = None


def connections(entry):
    text = " ".join(entry)
    return sorted(text.split("+ ROUTED")[0].split(";")[0].split())


def routed(entry):
    return any("+ ROUTED" in line for line in entry)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF that takes the nets' wiring")
parser.add_argument("--routed", required=True, help="DEF in which the nets are routed")
parser.add_argument("--nets", required=True, help="file of net names, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    wanted = {line.strip() for line in handle if line.strip()}
with open(args.base) as handle:
    base = handle.readlines()
with open(args.routed) as handle:
    source = handle.readlines()

base_entries = {name: base[start:end] for start, end, name in net_entries(base)}
source_entries = {name: source[start:end] for start, end, name in net_entries(source)}

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

missing = sorted(wanted - set(source_entries))
if missing:
    sys.exit("def_splice: not in the routed DEF: %s" % " ".join(missing))

# Only wiring changes hands, so the connections must agree.
for name in sorted(wanted):
    if name not in base_entries:
        sys.exit("def_splice: %s is not in the base DEF" % name)
    if connections(base_entries[name]) != connections(source_entries[name]):
        sys.exit("def_splice: %s has other connections in the routed DEF" % name)

# Nets that stayed regular in the routed DEF must keep their wires.
kept = 0
for name, entry in source_entries.items():
    if name in wanted or not routed(entry):
        continue
    if entry != base_entries.get(name):
        sys.exit("def_splice: %s was routed anew" % name)
    kept += 1

# --------------------------------------------------------------
# Splice
# --------------------------------------------------------------

out = []
last = 0
for start, end, name in net_entries(base):
    if name in wanted:
        out.extend(base[last:start])
        out.extend(source_entries[name])
        last = end
out.extend(base[last:])

with open(args.out, "w") as handle:
    handle.writelines(out)
print("def_splice: %d nets routed into %s, %d other routed nets unchanged" % (len(wanted), args.out, kept))
