# ============================================================
# gate_enables.py
# Clock gates to register enables, run by yosys -y
# ============================================================

# Reads the design with the yosys script named by FORMAL_READ, flattens it, maps its memories to registers and
# writes it as RTLIL to FORMAL_OUTPUT with every register behind a clock gate turned into a register on clk with an
# enable. The gate cell is a latch, open while clk is low, and an AND with clk. Every enable is formed from registers
# on clk and from inputs that change only at the rising edge, so the latch holds the enable of the cycle before each
# edge, which is the enable that the register is given. Any other use of a gated clock, latch or clock stops the run.

import os
import sys

from pyosys import libyosys as ys


def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("const", bit.data)


def bits(signal):
    return signal.to_sigbit_vector()


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for one, other in zip(bits(left), bits(right)):
                self.join(key(one), key(other))

    def find(self, item):
        while self.parent.get(item, item) != item:
            item = self.parent[item]
        return item

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def stop(message):
    print(f"gate_enables: {message}", file=sys.stderr)
    sys.exit(1)


design = ys.Design()
ys.run_pass(f"script {os.environ['FORMAL_READ']}", design)
# unpacked arrays are read as memories, whose write ports would keep the gated clocks
ys.run_pass("proc; flatten; memory -nomap; memory_map; opt_clean", design)
module = design.top_module()
memories = [cell.name.str() for cell in module.cells_.values() if cell.type.str().startswith("$mem")]
if memories:
    stop(f"memory {memories[0]} left after memory_map")
aliases = Aliases(module)
canonical = lambda signal: aliases.find(key(bits(signal)[0]))

clock_wire = ys.SigSpec(module.wire(ys.IdString("\\clk")))
clock = canonical(clock_wire)

# gate latches, open while clk is low
latches = {}
for cell in module.cells_.values():
    if cell.type.str() != "$dlatch":
        continue
    if canonical(port(cell, "\\EN")) != clock or cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 0 \
            or port(cell, "\\Q").size() != 1:
        stop(f"latch {cell.name.str()} is not the latch of a clock gate on clk")
    latches[canonical(port(cell, "\\Q"))] = port(cell, "\\D")

# gated clocks, clk AND a gate latch
gated = {}
for cell in module.cells_.values():
    if cell.type.str() != "$and" or port(cell, "\\Y").size() != 1:
        continue
    inputs = {canonical(port(cell, "\\A")), canonical(port(cell, "\\B"))}
    for latch, enable in latches.items():
        if inputs == {clock, latch}:
            gated[canonical(port(cell, "\\Y"))] = enable

# registers behind the gates
moved = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if not cell.is_builtin_ff() or kind == "$dlatch":
        continue
    if kind != "$dff" or cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
        stop(f"register {cell.name.str()} of type {kind} is not a plain rising-edge register")
    source = canonical(port(cell, "\\CLK"))
    if source == clock:
        continue
    if source not in gated:
        stop(f"register {cell.name.str()} is clocked by neither clk nor a clock gate")
    cell.type = ys.IdString("$dffe")
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\EN"), gated[source])
    cell.setPort(ys.IdString("\\CLK"), clock_wire)
    moved += 1

ys.run_pass("opt_clean", design)
left = [cell.name.str() for cell in module.cells_.values() if cell.type.str() == "$dlatch"]
if left:
    stop(f"{len(left)} latches still in use after the move, first {left[0]}")
print(f"gate_enables: {moved} registers behind {len(gated)} clock gates moved to enables on clk")
ys.run_pass(f"write_rtlil {os.environ['FORMAL_OUTPUT']}", design)
