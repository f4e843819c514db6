#!/usr/bin/env python3
# ==============================================================
# eq_job.py
# eqcheck job and netlist copy for the placed design
# ==============================================================

import argparse
import pathlib
import re

OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\s*$", re.M | re.S)


def strip_netlist(text, top):
    """Drops tap and fill cells and turns the scan outputs into plain wires."""
    text = PHYSICAL_CELLS.sub("", text)
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    ports = [port for port in ports if port != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    return re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;", r" wire \1scan_out;", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--findings")
    parser.add_argument("--no-hints", action="store_true")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    netlist = pathlib.Path(args.netlist).read_text()
    (out / "in" / "net.v").write_text(strip_netlist(netlist, args.top))

    # Where the reference leaves a value open (an x, or a read past an array end), any value of the netlist
    # is taken there.
    golden_x = "free"
    if args.findings:
        kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
        if kinds & set(OPEN_VALUES):
            golden_x = "dont_care"

    libs = ", ".join("'%s'" % lib for lib in args.libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: ['clk']",
    ]
    if not args.no_hints:
        job.append("hints: ['in/stages']")
    job += [
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0}",
        "reset_cycles: 6",
        "unset_registers: chosen_after_reset",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
