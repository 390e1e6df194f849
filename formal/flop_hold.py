# -----------------------------------------------------------------------------
# flop_hold.py : Yosys pass asserting that no flop changes
# -----------------------------------------------------------------------------
import re

from pyosys import libyosys as ys


class FlopHold(ys.Pass):
    def __init__(self):
        super().__init__("flop_hold", "assert that every flop keeps its value")

    def help(self):
        ys.log("\n    flop_hold <enable>\n\n")
        ys.log("Adds to each selected module one assertion for each $dff cell, that its\n")
        ys.log("D input equals its Q output whenever the wire <enable> is high, so that a\n")
        ys.log("clock edge in such a cycle would change no flop. The flops must share one\n")
        ys.log("clock, and the only other storage cells allowed are clock gate latches,\n")
        ys.log("open while that clock is low, so run formalff -declockgate, memory_map and\n")
        ys.log("dffunmap first.\n")

    def execute(self, args, design):
        if len(args) < 2:
            ys.log_error("flop_hold: name the enable wire\n")
        self.extra_args(list(args), 2, design, True)
        ys.log_header(design, "Executing FLOP_HOLD pass (assert every flop holds).\n")

        for module in design.selected_whole_modules_warn():
            enable = module.wire(ys.IdString("\\" + args[1]))
            if enable is None:
                ys.log_error(f"flop_hold: no wire {args[1]} in {module.name.str()}\n")

            # Every storage cell must be a plain flop on one clock, or an enable
            # latch of a clock gate, open while that clock is low
            flops = [cell for cell in module.cells_.values() if cell.type.str() == "$dff"]
            clocks = {ys.log_signal(cell.getPort(ys.IdString("\\CLK"))) for cell in flops}
            if len(clocks) != 1:
                ys.log_error(f"flop_hold: flops on {len(clocks)} clocks: {' '.join(sorted(clocks))}\n")
            latches = 0
            for cell in module.cells_.values():
                kind = cell.type.str()
                if kind == "$dlatch" and not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool() \
                        and ys.log_signal(cell.getPort(ys.IdString("\\EN"))) in clocks:
                    latches += 1
                elif kind != "$dff" and (cell.is_builtin_ff() or cell.is_mem_cell()):
                    ys.log_error(f"flop_hold: {cell.name.str()} is a {kind} cell\n")

            bits = 0
            for cell in flops:
                q = cell.getPort(ys.IdString("\\Q"))
                d = cell.getPort(ys.IdString("\\D"))
                label = ys.log_signal(q).replace("\\", "").strip()
                name = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", label)
                held = module.Eq(ys.IdString("$flop_hold$" + name), d, q)
                module.addAssert(ys.IdString("\\hold." + name), held, ys.SigSpec(enable), "flop " + label)
                bits += q.size()
            ys.log(f"{module.name.str()}: {len(flops)} flops of {bits} bits asserted to hold, "
                   f"{latches} gate latches\n")


flop_hold = FlopHold()
