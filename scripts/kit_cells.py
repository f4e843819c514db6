#!/usr/bin/env python3
# ==============================================================
# kit_cells.py
# Run-time copy of the kit's cell models per threshold
# ==============================================================

import argparse
import glob
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
SUFFIX = "_ASAP7_75t_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only, so each threshold in use gets a renamed copy, as the LVT and SLVT cells
    # share the RVT function. The platform's dff.v redefines three flops of the SEQ file and is left out.
    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(MODEL_DIR, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        print("kit_cells: cell models missing in %s" % MODEL_DIR)
        return 1
    kit = "".join(open(path).read() + "\n" for path in sources)

    masters = set(re.findall(r"^\s*(\w+%s(?:L|R|SL))\s" % SUFFIX, open(args.netlist).read(), re.M))
    if not masters:
        print("kit_cells: no cells of the kit in %s" % args.netlist)
        return 1
    thresholds = sorted({name.rsplit("_", 1)[1] for name in masters})

    defined = set()
    with open(args.out, "w") as out:
        for threshold in thresholds:
            copy = re.sub(r"%sR\b" % SUFFIX, SUFFIX + threshold, kit)
            defined.update(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
            out.write(copy)

    missing = sorted(masters - defined)
    print("kit_cells: %d masters, thresholds %s, models from %s" % (len(masters), " ".join(thresholds), MODEL_DIR))
    for name in missing:
        print("kit_cells: no model of %s" % name)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
