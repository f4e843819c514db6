#!/usr/bin/env python3
# ==============================================================
# scan_faults.py
# Broken copies of a netlist for the scan check
# ==============================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, chains, port_directions  # noqa: E402


def reconnect(text, instance, pin, net):
    for head in ("\\%s " % instance, " %s " % instance):
        start = text.find(head)
        if start >= 0:
            break
    else:
        raise SystemExit("scan_faults: %s not found" % instance)
    start = text.index("." + pin + "(", start)
    end = text.index(")", start)
    if re.match(r"^([A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh]\w+)$", net):
        written = net
    else:
        written = "\\" + net + " "
    return text[:start] + ".%s(%s" % (pin, written) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    args = parser.parse_args()

    text = open(args.netlist).read()
    netlist = Netlist(args.netlist, port_directions(args.models))
    found = chains(netlist, 16)
    os.makedirs(args.out, exist_ok=True)

    # Cut: the middle flop of chain 5 takes a constant on its scan input
    victim = found[5]["flops"][len(found[5]["flops"]) // 2]
    with open(os.path.join(args.out, "cut.v"), "w") as out:
        out.write(reconnect(text, victim, "SI", "1'b0"))
    print("scan_faults: cut.v ties SI of %s (chain 5, position %d) low" % (victim, len(found[5]["flops"]) // 2))

    # Swap: two flops of chains 3 and 7 exchange their scan inputs, so each port pair is crossed
    first = found[3]["flops"][100]
    second = found[7]["flops"][300]
    first_net = netlist.pins[first]["SI"]
    second_net = netlist.pins[second]["SI"]
    swapped = reconnect(text, first, "SI", second_net)
    swapped = reconnect(swapped, second, "SI", first_net)
    with open(os.path.join(args.out, "swap.v"), "w") as out:
        out.write(swapped)
    print("scan_faults: swap.v exchanges SI of %s (chain 3, position 100) and %s (chain 7, position 300)"
          % (first, second))
    return 0


if __name__ == "__main__":
    sys.exit(main())
