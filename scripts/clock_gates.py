#!/usr/bin/env python3
# Run by Yosys (yosys -y) between the scripts named by PROOF_READ and PROOF_WRITE. The clock gate model
# latches its input while the clock is low and ANDs it with the clock, so a register behind it loads at a
# rising edge exactly when that input was high. Each such register moves onto the clock with the input as
# its load enable.
import os
import sys

from pyosys import libyosys as ys


def name(text):
    return ys.IdString(text)


def bit_key(bit):
    if bit.is_wire():
        return (bit.wire.name.str(), bit.offset)
    return ("const", str(bit.data))


class BitMap:
    """wire bits joined by the module's connections, each standing for its whole group"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b

    def one(self, signal):
        bits = signal.to_sigbit_vector()
        if len(bits) != 1:
            return None
        return self.find(bit_key(bits[0]))


def move_registers(design):
    ys.run_pass("opt_expr -mux_undef", design)
    ys.run_pass("dffunmap", design)
    ys.run_pass("opt_clean", design)
    top = design.top_module()
    bits = BitMap(top)

    # gate latches: output to input and enable, each open while its enable is low
    latch_input = {}
    for cell in top.selected_cells():
        kind = cell.type.str()
        if kind == "$dlatch":
            if cell.getParam(name("\\EN_POLARITY")).as_int() != 0:
                raise SystemExit(f"latch {cell.name.str()} opens while its enable is high: not a clock gate model")
            latch_input[bits.one(cell.getPort(name("\\Q")))] = (cell.getPort(name("\\D")),
                                                                  bits.one(cell.getPort(name("\\EN"))))
        elif kind != "$dff" and ("ff" in kind or "latch" in kind):
            raise SystemExit(f"cell {cell.name.str()} of type {kind} is not handled")

    # gated clocks: the AND of a clock and a latch that is open while that clock is low
    gated = {}
    for cell in top.selected_cells():
        if cell.type.str() != "$and":
            continue
        a = cell.getPort(name("\\A"))
        b = cell.getPort(name("\\B"))
        for clock, latched in ((a, b), (b, a)):
            entry = latch_input.get(bits.one(latched))
            if entry is not None and entry[1] == bits.one(clock):
                gated[bits.one(cell.getPort(name("\\Y")))] = (clock, entry[0])

    moved = 0
    for cell in list(top.selected_cells()):
        if cell.type.str() != "$dff":
            continue
        entry = gated.get(bits.one(cell.getPort(name("\\CLK"))))
        if entry is None:
            continue
        clock, enable = entry
        if cell.getParam(name("\\CLK_POLARITY")).as_int() != 1:
            raise SystemExit(f"register {cell.name.str()} takes the falling edge of a gated clock")
        cell.type = name("$dffe")
        cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(name("\\EN"), enable)
        cell.setPort(name("\\CLK"), clock)
        moved += 1

    # a register behind a gate of another form would keep a clock of its own
    clocks = set()
    for cell in top.selected_cells():
        if cell.type.str() in ("$dff", "$dffe"):
            clock = bits.one(cell.getPort(name("\\CLK")))
            if clock in gated:
                raise SystemExit(f"register {cell.name.str()} is still behind a clock gate")
            clocks.add(clock)
    if len(clocks) > 1:
        raise SystemExit(f"registers on {len(clocks)} clocks: {', '.join(sorted(str(c) for c in clocks))}")
    return moved, len(gated)


def main():
    design = ys.yosys_get_design()
    ys.run_pass("script " + os.environ["PROOF_READ"], design)
    moved, gates = move_registers(design)
    ys.run_pass("check -assert", design)
    print(f"clock gates to enables: {moved} registers moved from {gates} gated clocks")
    ys.run_pass("script " + os.environ["PROOF_WRITE"], design)
    # leave at once: the interpreter's teardown of the design's wrappers can crash after the work is done
    sys.stdout.flush()
    os._exit(0)


main()
