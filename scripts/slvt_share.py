#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py: SLVT share of the standard cells
# ==============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells, which carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError(f"{path} has no COMPONENTS section")
        return [master for _, master in DEF_COMPONENT.findall(text[start:end])]
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return [master for master, _ in VERILOG_INSTANCE.findall(text)]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        found = masters(args.design)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    counts = {}
    for master in found:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"ERROR: no standard cells in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {counts.get(name, 0)}" for name in ("L", "SL", "R", "SRAM"))
    print(f"standard cells {total} ({flavours})")
    print(f"SLVT share {share:.2f}% (limit {args.limit:.2f}%)")
    if share > args.limit:
        print(f"SLVT FAIL {share:.2f}% is over the limit of {args.limit:.2f}%")
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
