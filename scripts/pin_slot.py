#!/usr/bin/env python3
# ==============================================================================
# pin_slot.py: reference ports and macro boxes as Tcl data
# ==============================================================================
"""Writes flow/pin_slot.tcl: the die size and every signal pin of a reference
LEF abstract (name, layer, centre, size), and the box of every SRAM macro of
the reference layout's DEF. flow/pins.tcl maps each pin onto the edges of the
current outline, piecewise along the edge between the macros that lie flush
with it, so that every port keeps its edge and its order along the edge."""
import argparse
import glob
import os
import re
import sys


def signal_pins(text):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(layers) != 1 or len(rects) != 1:
            sys.exit(f"PIN SLOT ERROR: {name} has {len(layers)} layers and {len(rects)} shapes, not one each")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins.append((name, layers[0], (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
    return pins


def die_size(text):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit("PIN SLOT ERROR: the LEF has no SIZE")
    return float(size.group(1)), float(size.group(2))


def macro_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "fakeram*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_boxes(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        sys.exit(f"PIN SLOT ERROR: {path} has no UNITS")
    dbu = float(units.group(1))
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                             text, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"PIN SLOT ERROR: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if not boxes:
        sys.exit(f"PIN SLOT ERROR: no SRAM macro placed in {path}")
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the reference abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the reference layout, for its macro boxes")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM macros' LEF files")
    parser.add_argument("--source", required=True, help="what the LEF and DEF are, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    pins = signal_pins(text)
    if not pins:
        sys.exit(f"PIN SLOT ERROR: no signal pin in {args.lef}")
    width, height = die_size(text)
    boxes = macro_boxes(args.def_path, macro_sizes(args.lef_dir))

    with open(args.out, "w") as out:
        out.write("# ==============================================================================\n")
        out.write("# pin_slot.tcl: reference ports and macros for the port map\n")
        out.write("# ==============================================================================\n")
        out.write(f"# Written by scripts/pin_slot.py (make pin-slot) from {args.source}.\n\n")
        out.write(f"set slot_die {{{width:.4f} {height:.4f}}}\n\n")
        out.write("# Macro boxes of the reference layout: instance x0 y0 x1 y1 (um)\n")
        out.write("set slot_macros {\n")
        for name, x0, y0, x1, y1 in boxes:
            out.write(f"  {{{{{name}}} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}}}\n")
        out.write("}\n\n")
        out.write("# Ports: name layer x y width height (um, shape centre)\n")
        out.write("set slot_pins {\n")
        for name, layer, x, y, w, h in sorted(pins):
            out.write(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f} {w:.4f} {h:.4f}}}\n")
        out.write("}\n")
    print(f"{len(pins)} ports and {len(boxes)} macros written to {args.out}")


if __name__ == "__main__":
    main()
