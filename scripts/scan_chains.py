#!/usr/bin/env python3
# ==============================================================
# scan_chains.py
# Scan chains traced through a flat netlist
# ==============================================================

import argparse
import re
import sys

PASSING = ("BUF", "HB")
INVERTING = ("INV", "CKINV")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def port_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in paths:
        for body in re.findall(r"^\s*module\s+(\w+.*?)^\s*endmodule", open(path).read(), re.M | re.S):
            name = body.split()[0].split("(")[0]
            directions[name] = {pin: kind for kind, pin in declaration.findall(body)}
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.inputs = set()
        self.drivers = {}
        pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire", "output", "inout"):
                continue
            if words[0] == "input":
                self.inputs.add(words[-1])
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                self.aliases[plain(left)] = plain(right)
                continue
            master = words[0]
            head = statement.split("(", 1)[0].split(None, 1)
            if len(head) < 2:
                continue
            instance = plain(head[1])
            self.masters[instance] = master
            connections = {name: plain(net) for name, net in pin.findall(statement)}
            self.pins[instance] = connections
            kinds = directions.get(master, {})
            for name, net in connections.items():
                if kinds.get(name) == "output":
                    self.drivers[net] = (instance, name)

    def is_input(self, net):
        return net.split("[")[0] in self.inputs

    def trace(self, port):
        net = port
        flops = []
        parity = 0
        seen = set()
        while True:
            if net in seen:
                return flops[::-1], parity, None, "loop at net %s" % net
            seen.add(net)
            if re.match(r"\d*'[bh]", net):
                return flops[::-1], parity, None, "tied to %s" % net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if self.is_input(net):
                return flops[::-1], parity, net, None
            if net not in self.drivers:
                return flops[::-1], parity, None, "net %s has no driver" % net
            instance, pin = self.drivers[net]
            master = self.masters[instance]
            connections = self.pins[instance]
            if master.startswith("SDF") and "SI" in connections:
                flops.append(instance)
                parity ^= pin == "QN"
                net = connections["SI"]
            elif master.startswith(PASSING + INVERTING) and "A" in connections:
                parity ^= master.startswith(INVERTING)
                net = connections["A"]
            else:
                return flops[::-1], parity, None, "driven by %s (%s)" % (instance, master)


def chains(netlist, count):
    found = []
    for index in range(count):
        flops, parity, source, fault = netlist.trace("scan_out[%d]" % index)
        expected = "scan_in[%d]" % index
        if fault is None and source != expected:
            fault = "fed from %s" % source
        found.append({"index": index, "flops": flops, "parity": parity, "fault": fault})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", required=True, help="parameters for the shift testbench")
    parser.add_argument("--list", help="flops of every chain in scan order")
    parser.add_argument("--margin", type=int, default=128, help="cycles checked after the longest chain")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, port_directions(args.models))
    found = chains(netlist, args.chains)

    # Every scan flop on exactly one chain
    faults = []
    owner = {}
    for chain in found:
        if chain["fault"]:
            faults.append("chain %d: %s" % (chain["index"], chain["fault"]))
        for flop in chain["flops"]:
            if flop in owner:
                faults.append("%s is on chains %d and %d" % (flop, owner[flop], chain["index"]))
            owner[flop] = chain["index"]
    # Spare flops hold no function and stay off the chains; their ties are checked with the spare islands.
    scan_flops = [name for name, master in netlist.masters.items()
                  if master.startswith("SDF") and not name.startswith("spare_")]
    spares = sorted(set(owner) & {name for name in netlist.masters if name.startswith("spare_")})
    if spares:
        faults.append("spare flop %s is on a chain" % spares[0])
    stray = sorted(set(scan_flops) - set(owner))
    if stray:
        faults.append("%d scan flops on no chain, first %s" % (len(stray), stray[0]))

    lengths = [len(chain["flops"]) for chain in found]
    cycles = max(lengths) + args.margin
    with open(args.header, "w") as out:
        out.write("// Generated by scripts/scan_chains.py from %s; do not edit\n" % args.netlist)
        out.write("localparam int CHAINS = %d;\n" % args.chains)
        out.write("localparam int CYCLES = %d;\n" % cycles)
        out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (args.chains, ", ".join(map(str, lengths))))
        out.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n"
                  % (args.chains, ", ".join(str(int(chain["parity"])) for chain in found)))
    if args.list:
        with open(args.list, "w") as out:
            for chain in found:
                for position, flop in enumerate(chain["flops"]):
                    out.write("%d %d %s\n" % (chain["index"], position, flop))

    print("scan: %d scan flops, %d chains, lengths %d to %d" % (len(scan_flops), args.chains, min(lengths), max(lengths)))
    print("%-6s %7s %7s  %s" % ("chain", "length", "parity", "trace"))
    for chain in found:
        print("%-6d %7d %7s  %s" % (chain["index"], len(chain["flops"]), "odd" if chain["parity"] else "even",
                                     chain["fault"] or "ok"))
    for fault in faults:
        print("FAULT", fault)
    print("scan_chains: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
