#!/usr/bin/env python3
# ==============================================================================
# power_sources.py: supply feed points where chip M8 crosses M7
# ==============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+(?:\s+\w+)?)*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(
        description="Feed points for the sign-off drop analysis: each vertical supply strap on the pin layer, "
                    "at every crossing of the chip's horizontal straps above it.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=20.0, help="pitch of the chip's straps in um")
    parser.add_argument("--offset", type=float, default=10.0, help="first chip strap above the die's lower edge in um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.find("\nSPECIALNETS ")
    if not units or not die or start < 0:
        print(f"ERROR: {args.def_file} has no units, die area or special nets", file=sys.stderr)
        return 2
    scale = float(units.group(1))
    die_y0, die_y1 = int(die.group(2)) / scale, int(die.group(4)) / scale
    special = text[start:text.find("\nEND SPECIALNETS", start)]

    lines = []
    for net in args.nets:
        block = re.search(r"^\s*-\s+%s\b(.*?);" % re.escape(net), special, re.S | re.M)
        if not block:
            print(f"ERROR: no special net {net}", file=sys.stderr)
            return 2
        straps = set()
        for layer, _, x0, y0, x1, y1 in SEGMENT.findall(block.group(1)):
            if layer == args.layer and x1 in ("*", x0):
                straps.add(int(x0) / scale)
        if not straps:
            print(f"ERROR: {net} has no vertical straps on {args.layer}", file=sys.stderr)
            return 2
        rows = []
        y = die_y0 + args.offset
        while y < die_y1:
            rows.append(", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x in sorted(straps)))
            y += args.pitch
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
