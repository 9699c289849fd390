#!/usr/bin/env python3
# ==============================================================================
# pin_order.py: the ports of an abstract against a reference abstract
# ==============================================================================
"""Compares the signal pins of a LEF abstract with those of a reference LEF,
edge by edge: every port must lie on the same edge as in the reference, and
the ports of each edge must come in the same order along it (west to east on
the north and south edges, south to north on the east and west edges). It
also reports each port's place on the new edge against its reference place
scaled by the edge's length, and holds clk to the centre of the south edge.

Exit status 0 only when both abstracts were read and every check passed."""
import argparse
import re
import sys

EDGES = ("north", "south", "east", "west")
CENTRE_TOLERANCE = 0.5


class PinOrderError(Exception):
    pass


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise PinOrderError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(rects) != 1:
            raise PinOrderError(f"{path}: {name} has {len(rects)} shapes, not one")
        x0, y0, x1, y1 = (float(v) for v in rects[0])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if y > height - 0.5:
            edge, along = "north", x
        elif y < 0.5:
            edge, along = "south", x
        elif x > width - 0.5:
            edge, along = "east", y
        elif x < 0.5:
            edge, along = "west", y
        else:
            raise PinOrderError(f"{path}: {name} at ({x:.3f}, {y:.3f}) lies on no edge")
        pins[name] = (edge, along)
    if not pins:
        raise PinOrderError(f"{path} has no signal pin")
    return width, height, pins


def by_edge(pins):
    edges = {edge: [] for edge in EDGES}
    for name, (edge, along) in pins.items():
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the reference abstract")
    parser.add_argument("new", help="the abstract to check")
    parser.add_argument("--names", nargs=2, default=["reference", "new"])
    args = parser.parse_args()
    failures = []
    try:
        ref_w, ref_h, ref = read_lef(args.reference)
        new_w, new_h, new = read_lef(args.new)
    except (OSError, PinOrderError) as error:
        print(f"PIN ORDER ERROR: {error}")
        return 2

    print(f"{args.names[0]}: {ref_w:.2f} x {ref_h:.2f} um, {len(ref)} ports; "
          f"{args.names[1]}: {new_w:.2f} x {new_h:.2f} um, {len(new)} ports")
    for name in sorted(set(ref) - set(new)):
        failures.append(f"{name} is missing from {args.names[1]}")
    for name in sorted(set(new) - set(ref)):
        failures.append(f"{name} is not in {args.names[0]}")
    for name in sorted(set(ref) & set(new)):
        if ref[name][0] != new[name][0]:
            failures.append(f"{name} moved from the {ref[name][0]} edge to the {new[name][0]} edge")

    ref_order, new_order = by_edge(ref), by_edge(new)
    for edge in EDGES:
        common = set(ref_order[edge]) & set(new_order[edge])
        a = [n for n in ref_order[edge] if n in common]
        b = [n for n in new_order[edge] if n in common]
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), None)
        length_ref = ref_w if edge in ("north", "south") else ref_h
        length_new = new_w if edge in ("north", "south") else new_h
        shifts = [new[n][1] - ref[n][1] * length_new / length_ref for n in common]
        spread = f", place against the scaled reference {min(shifts):+.2f} to {max(shifts):+.2f} um" if shifts else ""
        if first is None:
            print(f"pass {edge}: {len(b)} ports in the order of {args.names[0]}{spread}")
        else:
            failures.append(f"{edge}: port {first + 1} along the edge is {b[first]}, "
                            f"{args.names[0]} has {a[first]} there")
            print(f"FAIL {edge}: order differs from port {first + 1} on{spread}")

    if "clk" in new:
        edge, along = new["clk"]
        off = along - new_w / 2
        if edge != "south" or abs(off) > CENTRE_TOLERANCE:
            failures.append(f"clk lies on the {edge} edge {off:+.3f} um from its centre")
        else:
            print(f"pass clk {off:+.3f} um from the centre of the south edge")

    for failure in failures:
        print("FAIL " + failure)
    print("PIN ORDER " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
