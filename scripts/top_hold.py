#!/usr/bin/env python3
# ==============================================================
# top_hold.py
# SoC test tops and parasitics for hold at the top
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

BLOCK = "u_block"
CLOCK_DRIVER = "u_soc_clk"
CLOCK_NET = "clk_block"
REGISTER = "DFFHQNx1_ASAP7_75t_L"


class Fault(Exception):
    pass


# --------------------------------------------------------------
# Block ports
# --------------------------------------------------------------

def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        raise Fault("module %s not in %s" % (top, netlist))
    ports = []
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;",
                                           module.group(1), re.M):
        if kind == "inout":
            raise Fault("inout port %s is not handled" % name)
        ports.append((kind, (int(msb), int(lsb)) if msb else None, name))
    if not ports:
        raise Fault("no port declarations in %s" % top)
    return ports


def bits(width, name):
    if width is None:
        return [name]
    step = -1 if width[0] >= width[1] else 1
    return ["%s[%d]" % (name, index) for index in range(width[0], width[1] + step, step)]


def declaration(kind, width, name):
    return "  %s %s%s;" % (kind, "[%d:%d] " % width if width else "", name)


def block_instance(top, ports, clock):
    connections = [".%s(%s)" % (name, CLOCK_NET if name == clock else name) for _, _, name in ports]
    return "  %s %s (%s);" % (top, BLOCK, ", ".join(connections))


# --------------------------------------------------------------
# Flat top: SoC leaf buffer on the clock pin
# --------------------------------------------------------------

def write_flat(path, top, ports, clock, buffer):
    lines = ["module %s_soc (%s);" % (top, ", ".join(name for _, _, name in ports))]
    lines += [declaration(*port) for port in ports]
    lines.append("  wire %s;" % CLOCK_NET)
    lines.append("  %s %s (.A(%s), .Y(%s));" % (buffer, CLOCK_DRIVER, clock, CLOCK_NET))
    lines.append(block_instance(top, ports, clock))
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------
# Interface top: the flat top with SoC registers on the ports
# --------------------------------------------------------------

# The SoC registers have a clock port of their own, so that their clock edge stays the same while the drive of
# the block pin is varied. Returns the SoC register pin that takes the place of each port bit in the parasitics.
def write_interface(path, top, ports, clock, static, buffer):
    outside = [clock, "clk_soc", "soc_d"] + [name for _, _, name in ports if name in static]
    lines = ["module %s_ports (%s);" % (top, ", ".join(outside))] + ["  input %s;" % name for name in outside[:3]]
    registers = []
    replaced = {}
    for kind, width, name in ports:
        if name == clock:
            continue
        if name in static:
            lines.append(declaration(kind, width, name))
            continue
        lines.append(declaration("wire", width, name))
        for bit in bits(width, name):
            label = re.sub(r"\W+", "_", bit).strip("_")
            if kind == "input":
                cell = "u_soc_in_" + label
                registers.append("  %s %s (.CLK(clk_soc), .D(soc_d), .QN(%s));" % (REGISTER, cell, bit))
                replaced[bit] = ("%s:QN" % cell, "O")
            else:
                cell = "u_soc_out_" + label
                registers.append("  %s %s (.CLK(clk_soc), .D(%s), .QN());" % (REGISTER, cell, bit))
                replaced[bit] = ("%s:D" % cell, "I")
    missing = set(static) - {name for _, _, name in ports}
    if missing:
        raise Fault("static ports %s not in %s" % (" ".join(sorted(missing)), top))
    lines.append("  wire %s;" % CLOCK_NET)
    lines.append("  %s %s (.A(%s), .Y(%s));" % (buffer, CLOCK_DRIVER, clock, CLOCK_NET))
    lines += registers
    lines.append(block_instance(top, ports, clock))
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return replaced


# --------------------------------------------------------------
# Block parasitics
# --------------------------------------------------------------

def read_spef(path):
    head, name_map, ports, nets = [], {}, [], []
    section = "head"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            words = text.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
                continue
            if words[:1] == ["*PORTS"]:
                section = "ports"
                continue
            if words[:1] == ["*D_NET"]:
                if len(words) != 3 or not words[1].startswith("*"):
                    raise Fault("%s line %d not read: %s" % (path, number, text))
                section = "net"
                net = {"index": words[1], "cap": float(words[2]), "lines": [], "ports": []}
                continue
            if section == "head":
                head.append(text)
            elif section == "map":
                if not words:
                    continue
                if len(words) != 2 or not words[0].startswith("*"):
                    raise Fault("%s line %d not read: %s" % (path, number, text))
                name_map[words[0]] = words[1]
            elif section == "ports":
                if not words:
                    continue
                if words[0].startswith("*"):
                    raise Fault("%s line %d: section %s is not handled" % (path, number, words[0]))
                ports.append(words)
            elif section == "net":
                if words[:1] == ["*END"]:
                    nets.append(net)
                    section = "between"
                    continue
                if not words:
                    continue
                if words[0] not in ("*CONN", "*CAP", "*RES", "*I", "*P") and not words[0].isdigit():
                    raise Fault("%s line %d not read: %s" % (path, number, text))
                if words[0] == "*P":
                    net["ports"].append(words[1])
                elif words[0] == "*I" and not words[1].startswith("*"):
                    raise Fault("%s line %d: instance names outside the name map are not handled" % (path, number))
                net["lines"].append(text)
            elif words:
                raise Fault("%s line %d not read: %s" % (path, number, text))
    if section != "between" or not nets:
        raise Fault("%s ends inside a section or holds no net" % path)
    return head, name_map, ports, nets


def units(head, path):
    found = {}
    for line in head:
        words = line.split()
        if words and words[0] in ("*C_UNIT", "*R_UNIT"):
            found[words[0]] = words[1:]
    scale = {"*C_UNIT": {"FF": 1.0, "PF": 1e3}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
    result = []
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found or len(found[key]) != 2 or found[key][1].upper() not in scale[key]:
            raise Fault("%s: %s not in %s" % (path, key, " or ".join(scale[key])))
        result.append(float(found[key][0]) * scale[key][found[key][1].upper()])
    return result


def renamed_lines(net, replaced):
    if not replaced:
        return net["lines"]
    lines = []
    section = None
    for text in net["lines"]:
        words = text.split()
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            lines.append(text)
        elif section == "*CONN" and words[0] == "*P" and words[1] in replaced:
            lines.append("*I %s %s" % replaced[words[1]])
        elif section in ("*CAP", "*RES") and (words[1] in replaced or words[2] in replaced):
            lines.append(" ".join(replaced[word][0] if word in replaced else word for word in words))
        else:
            lines.append(text)
    return lines


def add_ground_cap(caps, node, value):
    for entry in caps:
        if len(entry) == 2 and entry[0] == node:
            entry[1] = "%g" % (float(entry[1]) + value)
            return
    caps.append([node, "%g" % value])


# The port node of the clock net becomes the block pin, behind a pi wire from the SoC leaf buffer. Without a
# wire the buffer output takes the port node's place.
def clock_lines(lines, index, clock, resistance, capacitance):
    numbers = [int(node.split(":")[1]) for node in re.findall(r"%s:(?:\d+)" % re.escape(index), " ".join(lines))]
    pin_node = "%s:%d" % (index, max(numbers, default=0) + 1)
    driver = "%s:Y" % CLOCK_DRIVER
    target = pin_node if resistance > 0 else driver
    conn, caps, resistors = [], [], []
    section = None
    for text in lines:
        words = text.split()
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*CONN":
            conn.append("*I %s O" % driver if words[0] == "*P" else text)
            continue
        words = [target if word == clock else word for word in words[1:]]
        if section == "*CAP":
            caps.append(words)
        elif section == "*RES":
            resistors.append(words)
        else:
            raise Fault("clock net: line outside a section: %s" % text)
    if resistance > 0:
        resistors.append([driver, pin_node, "%g" % resistance])
        add_ground_cap(caps, driver, capacitance / 2)
        add_ground_cap(caps, pin_node, capacitance / 2)
    elif capacitance > 0:
        add_ground_cap(caps, driver, capacitance)
    lines = ["*CONN"] + conn + ["*CAP"]
    lines += ["%d %s" % (number, " ".join(entry)) for number, entry in enumerate(caps, 1)]
    lines += ["*RES"] + ["%d %s" % (number, " ".join(entry)) for number, entry in enumerate(resistors, 1)]
    return lines


def write_spef(prefix, design, head, names, ports, nets, clock_net, clock, wires, replaced):
    header = [re.sub(r'^\*DESIGN\s+"[^"]*"', '*DESIGN "%s"' % design, line) for line in head]
    with open(prefix + ".spef", "w") as out:
        out.write("\n".join(header) + "\n*NAME_MAP\n")
        out.write("".join("%s %s\n" % item for item in names.items()))
        out.write("\n*PORTS\n" + "".join("%s\n" % " ".join(port) for port in ports) + "\n")
        for net in nets:
            if net is clock_net:
                continue
            out.write("*D_NET %s %g\n" % (net["index"], net["cap"]))
            out.write("\n".join(renamed_lines(net, replaced)) + "\n*END\n\n")

    # One short file for each wire on the clock pin, read after the main one.
    capacitance_unit, resistance_unit = units(head, prefix)
    for number, (resistance, capacitance) in enumerate(wires):
        lines = clock_lines(renamed_lines(clock_net, replaced), clock_net["index"], clock,
                            resistance / resistance_unit, capacitance / capacitance_unit)
        used = sorted(set(re.findall(r"\*\d+", " ".join(lines + [clock_net["index"]]))), key=lambda word: int(word[1:]))
        with open("%s_clock%d.spef" % (prefix, number), "w") as out:
            out.write("\n".join(header) + "\n*NAME_MAP\n")
            out.write("".join("%s %s\n" % (index, names[index]) for index in used))
            out.write("\n*D_NET %s %g\n" % (clock_net["index"], clock_net["cap"] + capacitance / capacitance_unit))
            out.write("\n".join(lines) + "\n*END\n")


# The interface top with the block's timing model in place of its netlist has only the clock wire to annotate.
def write_model_spef(prefix, design, head, clock, wires):
    header = [re.sub(r'^\*DESIGN\s+"[^"]*"', '*DESIGN "%s"' % design, line) for line in head]
    capacitance_unit, resistance_unit = units(head, prefix)
    driver = "%s:Y" % CLOCK_DRIVER
    pin = "%s:%s" % (BLOCK, clock)
    for number, (resistance, capacitance) in enumerate(wires):
        half = capacitance / capacitance_unit / 2
        lines = ["*D_NET %s %g" % (CLOCK_NET, 2 * half), "*CONN", "*I %s O" % driver, "*I %s I" % pin,
                 "*CAP", "1 %s %g" % (driver, half), "2 %s %g" % (pin, half),
                 "*RES", "1 %s %s %g" % (driver, pin, resistance / resistance_unit), "*END"]
        with open("%s_clock%d.spef" % (prefix, number), "w") as out:
            out.write("\n".join(header + lines) + "\n")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--static", nargs="*", default=["scan_en"], help="ports held by the mode, left as top ports")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--wires", nargs="+", default=["0:0"], help="clock wire as ohm:fF, one file each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        wires = []
        for wire in args.wires:
            if not re.fullmatch(r"[0-9.]+:[0-9.]+", wire):
                raise Fault("wire %s is not ohm:fF" % wire)
            wires.append(tuple(float(value) for value in wire.split(":")))
        ports = read_ports(args.netlist, args.top)
        if args.clock not in [name for _, _, name in ports]:
            raise Fault("clock port %s not in %s" % (args.clock, args.top))
        head, name_map, spef_ports, nets = read_spef(args.spef)

        # Nets on a port take the name of the top net outside it, all others go under the instance.
        names = {index: "%s/%s" % (BLOCK, name) for index, name in name_map.items()}
        clock_net = None
        port_nets = 0
        for net in nets:
            if len(net["ports"]) > 1:
                raise Fault("net %s reaches %d ports" % (name_map.get(net["index"], net["index"]), len(net["ports"])))
            if not net["ports"]:
                continue
            if net["index"] not in name_map:
                raise Fault("net %s not in the name map" % net["index"])
            port_nets += 1
            names[net["index"]] = net["ports"][0]
            if net["ports"][0] == args.clock:
                clock_net = net
                names[net["index"]] = CLOCK_NET
        if clock_net is None:
            raise Fault("no net of %s reaches port %s" % (args.spef, args.clock))
        foreign = [net for net in nets if net is not clock_net and re.search(r"\s%s(\s|$)" % re.escape(args.clock),
                                                                            "\n".join(net["lines"]))]
        # In the top the port node of the clock becomes a pin or a buffer output, so a coupling capacitance of
        # another net to it is kept as a capacitance to ground of that net, which is how the timer reads every
        # coupling capacitance without crosstalk analysis.
        grounded = 0
        for net in foreign:
            lines = []
            section = None
            for text in net["lines"]:
                words = text.split()
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif section == "*CAP" and len(words) == 4 and args.clock in words[1:3]:
                    node = words[2] if words[1] == args.clock else words[1]
                    if node == args.clock:
                        raise Fault("net %s: capacitance between two clock port nodes" % names[net["index"]])
                    text = "%s %s %s" % (words[0], node, words[3])
                    grounded += 1
                elif args.clock in words[1:]:
                    raise Fault("net %s reaches the clock port node outside a coupling capacitance"
                                % names[net["index"]])
                lines.append(text)
            net["lines"] = lines
        if foreign:
            print("top_hold: %d coupling capacitances of %d nets to the clock port node kept as capacitances to ground"
                  % (grounded, len(foreign)))

        out = Path(args.out)
        write_flat(out / "flat_top.v", args.top, ports, args.clock, args.buffer)
        write_spef(str(out / "flat_top"), args.top + "_soc", head, names, spef_ports, nets, clock_net, args.clock,
                   wires, {})
        replaced = write_interface(out / "interface_top.v", args.top, ports, args.clock, args.static, args.buffer)
        write_spef(str(out / "interface_top"), args.top + "_ports", head, names,
                   [port for port in spef_ports if port[0] == args.clock or port[0] in args.static], nets, clock_net,
                   args.clock, wires, replaced)
        write_model_spef(str(out / "model_top"), args.top + "_ports", head, args.clock, wires)
        print("top_hold: tops written, %d ports, %d nets, %d on ports, %d SoC registers, %d clock wires"
              % (len(ports), len(nets), port_nets, len(replaced), len(wires)))
    except (Fault, OSError, ValueError) as error:
        print("top_hold: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
