#!/usr/bin/env python3
# ==============================================================================
# pin_slot.py: port shapes of a LEF abstract as place_pin commands
# ==============================================================================
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--source", required=True, help="what the LEF is, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        pins = signal_pins(handle.read())
    if not pins:
        sys.exit(f"PIN SLOT ERROR: no signal pin in {args.lef}")

    with open(args.out, "w") as out:
        out.write("# ==============================================================================\n")
        out.write("# pin_slot.tcl: port shapes of the chip's slot\n")
        out.write("# ==============================================================================\n")
        out.write(f"# Written by scripts/pin_slot.py (make pin-slot) from {args.source}.\n\n")
        for name, layer, x, y, width, height in sorted(pins):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.4f} {y:.4f}}} -pin_size {{{width:.4f} {height:.4f}}}\n")
    print(f"{len(pins)} ports written to {args.out}")


if __name__ == "__main__":
    main()
