#!/usr/bin/env python3
# ==============================================================
# view_wrapper.py
# Top module that holds the block as one cell
# ==============================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(args.top), text, re.M | re.S)
    if not module:
        print("wrapper: FAIL, module %s not in %s" % (args.top, args.netlist))
        return 1
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        print("wrapper: FAIL, no port declarations in %s" % args.top)
        return 1

    names = [name for _, _, name in ports]
    lines = ["module %s_view (%s);" % (args.top, ", ".join(names))]
    lines += ["  %s %s%s;" % (kind, (width or "").replace(" ", ""), name) for kind, width, name in ports]
    lines.append("  %s u_block (%s);" % (args.top, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrapper: %s, %d ports" % (args.out, len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
