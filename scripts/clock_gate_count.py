# ==============================================================================
# clock_gate_count.py: registers behind each clock gate, by unit
# ==============================================================================

import argparse
import collections
import re
import sys

from netlist import clean, fail, read_modules

GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV)")
GATE_PARENT = re.compile(r"\.u_cg_[^.]*\.u_icg$")


def unit_of(gate):
    """The unit of a gate: its path up to the first u_ instance, with generate indices folded."""
    parts = GATE_PARENT.sub("", gate).split(".")
    unit = []
    for part in parts:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(unit) if unit else "top"


def count(path, limit):
    modules = read_modules(path)
    if "carillon" not in modules:
        fail(f"{path} holds no module carillon")
    top = modules["carillon"]

    loads = collections.defaultdict(list)
    drives = {}
    gates = []
    for cell, name, pins in top.instances:
        for pin in ("CLK", "A"):
            if pin in pins:
                loads[pins[pin]].append((cell, name, pin))
        if GATE.match(cell):
            gates.append(name)
        for pin in ("GCLK", "Y"):
            if pin in pins:
                drives[name] = pins[pin]

    rows = []
    for gate in gates:
        registers = 0
        pending = [drives[gate]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in loads.get(net, []):
                if pin == "A" and REPEATER.match(cell):
                    pending.append(drives[name])
                elif pin == "CLK" and not GATE.match(cell):
                    registers += 1
        rows.append((gate, unit_of(gate), registers))
    if not rows:
        fail(f"{path} holds no clock gate")

    by_unit = collections.defaultdict(list)
    for name, unit, registers in rows:
        by_unit[unit].append(registers)
    print(f"netlist: {path}")
    print(f"{'unit':<28} {'gates':>6} {'min':>5} {'mean':>6} {'max':>5} {'over ' + str(limit):>8} {'registers':>10}")
    for unit in sorted(by_unit) + ["all"]:
        counts = [r for _, _, r in rows] if unit == "all" else by_unit[unit]
        over = sum(1 for c in counts if c > limit)
        print(f"{unit:<28} {len(counts):>6} {min(counts):>5} {sum(counts) / len(counts):>6.1f} "
              f"{max(counts):>5} {over:>8} {sum(counts):>10}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--rows", help="file for one line a gate")
    args = parser.parse_args()
    rows = count(args.netlist, args.limit)
    if args.rows:
        with open(args.rows, "w") as out:
            for name, unit, registers in rows:
                out.write(f"{name}\t{unit}\t{registers}\n")


if __name__ == "__main__":
    sys.exit(main())
