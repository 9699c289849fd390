#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py: ECO cells over the start layout
# ==============================================================================
"""Draws the start layout's cells in grey, the gates that the ECO removed in
black, and the cells that it added coloured by the unit they serve, from the
final DEF and the ECO's cell list."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture as picture  # noqa: E402

GROUPS = [
    ("clip counters and read data", r"^u_regs", "#d62728"),
    ("precoder clip flags", r"^u_precoder", "#ff7f0e"),
    ("interpolator clip flags", r"^g_chain", "#2ca02c"),
    ("isolation buffers", r"^isolation$", "#9467bd"),
    ("scan hop buffers", r"^scan$", "#8c564b"),
    ("timing repair", r"^repair$", "#17becf"),
]
START_COLOUR = "#d9d9d9"
REMOVED_COLOUR = "#000000"
MACRO_COLOUR = "#a0a0a0"


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("start_def")
    parser.add_argument("cells", help="eco_cells.txt of the ECO")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = picture.read_lef_sizes(args.lef_dir)
    final = picture.read_def(args.final_def)
    start = picture.read_def(args.start_def)
    if not final["components"] or not start["components"]:
        fail("a DEF without placed components")

    added = {}
    removed = set()
    for line in open(args.cells):
        fields = line.split()
        if fields and fields[0] == "added":
            added[fields[1].replace("\\", "")] = fields[3]
        elif fields and fields[0] == "removed":
            removed.add(fields[1].replace("\\", ""))
    if not added:
        fail(f"{args.cells} lists no added cell")

    dbu = final["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco")
    view = picture.new_view(layout)
    die = db.Box(*final["die"])
    core = picture.add_layer(view, layout, 1, "#ffffff", "#404040")
    top.shapes(core).insert(die)
    start_layer = picture.add_layer(view, layout, 2, START_COLOUR)
    macro_layer = picture.add_layer(view, layout, 3, MACRO_COLOUR, "#404040")
    removed_layer = picture.add_layer(view, layout, 4, REMOVED_COLOUR)
    group_layers = [picture.add_layer(view, layout, 10 + n, colour) for n, (_, _, colour) in enumerate(GROUPS)]

    def box(master, x, y, orient):
        width, height = sizes.get(master, (0.0, 0.0))
        w, h = round(width * dbu), round(height * dbu)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return db.Box(x, y, x + w, y + h)

    counts = collections.Counter()
    unmatched = []
    for name, master, x, y, orient in final["components"]:
        if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            continue
        shape = box(master, x, y, orient)
        if name in added:
            unit = added[name]
            for number, (_, pattern, _) in enumerate(GROUPS):
                if re.search(pattern, unit):
                    top.shapes(group_layers[number]).insert(shape.enlarged(round(0.3 * dbu)))
                    counts[number] += 1
                    break
            else:
                unmatched.append(unit)
        elif master.startswith("fakeram"):
            top.shapes(macro_layer).insert(shape)
        else:
            top.shapes(start_layer).insert(shape)
    if unmatched:
        fail(f"added cells of units with no colour: {sorted(set(unmatched))[:5]}")
    for name, master, x, y, orient in start["components"]:
        if name in removed:
            top.shapes(removed_layer).insert(box(master, x, y, orient).enlarged(round(0.3 * dbu)))

    view.max_hier()
    view.zoom_box(db.DBox(die.left / dbu - 2, die.bottom / dbu - 2, die.right / dbu + 2, die.top / dbu + 2))
    height = round(args.width * die.height() / die.width())
    view.save_image(args.png_file, args.width, height)
    for number, (label, _, colour) in enumerate(GROUPS):
        print(f"{label:30s} {colour}  {counts[number]} cells")
    print(f"{'removed start gates':30s} {REMOVED_COLOUR}  {len(removed)} cells")


if __name__ == "__main__":
    main()
