#!/usr/bin/env python3
# ==============================================================================
# power_sources.py: supply feed points where chip M8 crosses M7
# ==============================================================================

import argparse
import re
import sys
import tomllib

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+(?:\s+\w+)?)*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")

HEADER = """\
# ==============================================================================
# {name}: supply feed points of the drop analysis
# ==============================================================================
# Written by make power-sources (scripts/power_sources.py) from {def_file}.
# Do not edit: make check-power-sources fails when these points no longer match
# the M7 straps of the final layout.

[power]
mode = "func"
"""


def read_points(def_file, layer, pitch, offset, nets):
    text = open(def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.find("\nSPECIALNETS ")
    if not units or not die or start < 0:
        raise ValueError(f"{def_file} has no units, die area or special nets")
    scale = float(units.group(1))
    die_y0, die_y1 = int(die.group(2)) / scale, int(die.group(4)) / scale
    special = text[start:text.find("\nEND SPECIALNETS", start)]

    points = {}
    for net in nets:
        block = re.search(r"^\s*-\s+%s\b(.*?);" % re.escape(net), special, re.S | re.M)
        if not block:
            raise ValueError(f"no special net {net}")
        straps = set()
        for strap_layer, _, x0, y0, x1, y1 in SEGMENT.findall(block.group(1)):
            if strap_layer == layer and x1 in ("*", x0):
                straps.add(round(int(x0) / scale, 3))
        if not straps:
            raise ValueError(f"{net} has no vertical straps on {layer}")
        rows = []
        y = die_y0 + offset
        while y < die_y1:
            rows.append([(layer, x, round(y, 3)) for x in sorted(straps)])
            y += pitch
        points[net] = rows
    return points


def format_points(points):
    lines = []
    for net, rows in points.items():
        text = ",\n  ".join(", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in row) for row in rows)
        lines.append(f"sources.{net} = [\n  {text},\n]")
    return "\n".join(lines) + "\n"


def compare(points, toml_file):
    with open(toml_file, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources")
    if not sources:
        print(f"ERROR: {toml_file} has no [power] sources", file=sys.stderr)
        return 2
    stale = False
    for net in sorted(set(points) | set(sources)):
        layout = {p for row in points.get(net, []) for p in row}
        listed = {(str(layer), round(float(x), 3), round(float(y), 3)) for layer, x, y in sources.get(net, [])}
        missing = sorted(layout - listed)
        extra = sorted(listed - layout)
        print(f"{net}: {len(layout)} points in the layout, {len(listed)} listed, "
              f"{len(missing)} missing, {len(extra)} not on a strap")
        for point in missing[:5]:
            print(f"  missing      {point}")
        for point in extra[:5]:
            print(f"  not on strap {point}")
        stale |= bool(missing or extra)
    if stale:
        print(f"FAIL: the feed points in {toml_file} are stale against the layout")
        return 1
    print(f"PASS: the feed points in {toml_file} match the layout")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Feed points for the sign-off drop analysis: each vertical supply strap on the pin layer, "
                    "at every crossing of the chip's horizontal straps above it.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=20.0, help="pitch of the chip's straps in um")
    parser.add_argument("--offset", type=float, default=10.0, help="first chip strap above the die's lower edge in um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", metavar="TOML", help="write the [power] table of the sign-off configuration")
    action.add_argument("--check", metavar="TOML", help="compare the points of a configuration with the layout")
    args = parser.parse_args()

    try:
        points = read_points(args.def_file, args.layer, args.pitch, args.offset, args.nets)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    if args.check:
        return compare(points, args.check)
    if args.write:
        name = args.write.rsplit("/", 1)[-1]
        with open(args.write, "w") as handle:
            handle.write(HEADER.format(name=name, def_file=args.def_file))
            handle.write(format_points(points))
        return 0
    sys.stdout.write(format_points(points))
    return 0


if __name__ == "__main__":
    sys.exit(main())
