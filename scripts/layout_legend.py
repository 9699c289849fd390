#!/usr/bin/env python3
# ==============================================================================
# layout_legend.py: legend and change mark for the layout picture
# ==============================================================================
"""area: the frame of the layout picture, the die grown by 5% of its shorter
side, as x0 y0 x1 y1 in um for the viewer's -area.
draw: the viewer's picture of that frame with a box round the metal change
and a legend strip below it.

Exit status 1 when an input is missing or the picture is not of the frame."""

import argparse
import json
import os
import re
import struct
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture as picture  # noqa: E402

FRAME_GROW = 0.05

# The viewer draws wires thinner than a pixel in their layer's full colour,
# and these are read off its pictures of the layout and of one wire a layer.
LAYER_COLOURS = [
    ("M1", "#0000ff"),
    ("M2", "#ff0000"),
    ("M3", "#09df00"),
    ("M4", "#bef351"),
    ("M5", "#de2160"),
    ("M6", "#21d7fd"),
    ("M7", "#fd6ca0"),
]
MACRO_COLOUR  = "#c7f396"
CELL_COLOUR   = "#5a5a5c"
MARK_COLOUR   = "#ffffff"
MARK_GROW     = 2.0

# Legend strip, lengths in pixels
TEXT_SIZE   = 10
ROW_HEIGHT  = 16
SWATCH      = 13
PAD         = 8


def fail(message):
    print("LAYOUT LEGEND ERROR: " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Frame and change
# ------------------------------------------------------------------------------
def frame_of(def_file):
    """Frame in um of the picture of a DEF, from its DIEAREA, the die and the
    number of SRAM macros."""
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    dbu = die = None
    macros = 0
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)]
            elif " fakeram" in line and line.lstrip().startswith("- "):
                macros += 1
            elif line.startswith("END COMPONENTS"):
                break
    if dbu is None or die is None or len(die) != 4:
        fail(f"{def_file} lacks UNITS or a rectangular DIEAREA")
    x0, y0, x1, y1 = (n / dbu for n in die)
    grow = FRAME_GROW * min(x1 - x0, y1 - y0)
    return (x0 - grow, y0 - grow, x1 + grow, y1 + grow), (x0, y0, x1, y1), macros


def change_box(plan_file, splice_file):
    """Box in um round the used spares and the new wiring, with the spare
    group's name and counts."""
    for path in (plan_file, splice_file):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(plan_file) as handle:
        plan = json.load(handle)
    with open(splice_file) as handle:
        splice = json.load(handle)
    xs = [gate["place"][0] for gate in plan["gates"]]
    ys = [gate["place"][1] for gate in plan["gates"]]
    for net in splice:
        for piece in net["added"]:
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", piece.split("RECT")[0]):
                if x != "*":
                    xs.append(int(x))
                if y != "*":
                    ys.append(int(y))
    if not plan["gates"]:
        fail(f"{plan_file} holds no gate")
    groups = sorted({gate["group"] for gate in plan["gates"]})
    box = (min(xs) / 1000 - MARK_GROW, min(ys) / 1000 - MARK_GROW, max(xs) / 1000 + MARK_GROW,
           max(ys) / 1000 + MARK_GROW)
    return box, groups, len(plan["gates"]), len(splice)


# ------------------------------------------------------------------------------
# Pixels
# ------------------------------------------------------------------------------
def read_pixels(png_file):
    if not os.path.isfile(png_file):
        fail(f"no picture {png_file}")
    buffer = lay.PixelBuffer.read_png(png_file)
    data = buffer.to_bytes()
    return np.frombuffer(data[8:], dtype=np.uint32).reshape(buffer.height(), buffer.width()).copy()


def write_pixels(pixels, png_file):
    header = struct.pack("<II", pixels.shape[1], pixels.shape[0])
    buffer = lay.PixelBuffer.from_bytes(header + np.ascontiguousarray(pixels).tobytes())
    if os.path.exists(png_file):
        os.remove(png_file)
    buffer.write_png(png_file)
    if not os.path.isfile(png_file):
        fail(f"{png_file} not written")


def colour(text):
    return 0xFF000000 | int(text.lstrip("#"), 16)


def mark(pixels, frame, box):
    """A white box with a black edge on each side, round box (um)."""
    height, width = pixels.shape
    scale = width / (frame[2] - frame[0])
    left = round((box[0] - frame[0]) * scale)
    right = round((box[2] - frame[0]) * scale)
    top = round((frame[3] - box[3]) * scale)
    bottom = round((frame[3] - box[1]) * scale)
    if left < 3 or top < 3 or right > width - 4 or bottom > height - 4:
        fail("the change's box leaves the picture")
    for grow, value in ((3, 0xFF000000), (2, colour(MARK_COLOUR)), (1, colour(MARK_COLOUR)), (0, 0xFF000000)):
        pixels[top - grow, left - grow:right + grow + 1] = value
        pixels[bottom + grow, left - grow:right + grow + 1] = value
        pixels[top - grow:bottom + grow + 1, left - grow] = value
        pixels[top - grow:bottom + grow + 1, right + grow] = value
    return left, top, right, bottom


# ------------------------------------------------------------------------------
# Legend strip
# ------------------------------------------------------------------------------
def legend_strip(width, title, entries, layers_label):
    """The strip as pixels: a title line, the routing layers in one row, then
    the other entries in two columns. Entries are (kind, colour, frame, text)."""
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("legend")
    view = picture.new_view(layout)
    layers = {}

    def layer(fill, frame):
        key = (fill, frame)
        if key not in layers:
            layers[key] = picture.add_layer(view, layout, len(layers) + 1, fill, frame, width=1)
        return layers[key]

    text_layer = picture.add_layer(view, layout, 100, "#ffffff")
    widths = picture.text_widths([title, layers_label] + [name for name, _ in LAYER_COLOURS]
                                 + [entry[3] for entry in entries])

    def text(string, x, y):
        label = db.Text(string, db.Trans(db.Trans.R0, round(x * 100), round(y * 100)))
        label.size = TEXT_SIZE * 100
        top.shapes(text_layer).insert(label)
        return x + widths[string] * TEXT_SIZE

    def swatch(fill, frame, x, y, side=SWATCH):
        top.shapes(layer(fill, frame)).insert(db.Box(round(x * 100), round(y * 100), round((x + side) * 100),
                                                     round((y + side * 0.75) * 100)))

    rows = 2 + -(-len(entries) // 2)
    height = PAD * 2 + rows * ROW_HEIGHT
    y = height - PAD - ROW_HEIGHT + 3
    if text(title, PAD, y) > width - PAD:
        fail(f"title '{title}' is wider than the picture")

    # Routing layers in one row
    y -= ROW_HEIGHT
    x = text(layers_label, PAD, y) + 8
    for name, fill in LAYER_COLOURS:
        swatch(fill, fill, x, y)
        x = text(name, x + SWATCH + 3, y) + 10

    # Other entries in two columns
    column_width = (width - 2 * PAD) / 2
    for number, (kind, fill, frame, label) in enumerate(entries):
        x = PAD + (number % 2) * column_width
        row_y = y - ROW_HEIGHT * (1 + number // 2)
        if kind == "box":
            swatch(fill, frame, x, row_y)
        elif kind == "mark":
            swatch("#000000", "#000000", x - 1, row_y - 1, SWATCH + 2)
            swatch("#ffffff", MARK_COLOUR, x + 1, row_y + 1, SWATCH - 2)
            swatch("#000000", "#000000", x + 3, row_y + 3, SWATCH - 6)
        end = text(label, x + SWATCH + 5, row_y)
        if end > x + column_width and number % 2 == 0 or end > width:
            fail(f"legend entry '{label}' is wider than its column")

    view.max_hier()
    buffer = view.get_pixels_with_options(width, height, 0, 3, 0, db.DBox(0, 0, width, height))
    data = buffer.to_bytes()
    return np.frombuffer(data[8:], dtype=np.uint32).reshape(height, width).copy()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Legend and change mark for the layout picture")
    parser.add_argument("step", choices=["area", "draw"])
    parser.add_argument("def_file")
    parser.add_argument("--image")
    parser.add_argument("--plan")
    parser.add_argument("--splice")
    parser.add_argument("--png")
    parser.add_argument("--title", default="Routed layout")
    parser.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an earlier die to compare the size with, in um")
    args = parser.parse_args()

    frame, die, macros = frame_of(args.def_file)
    if args.step == "area":
        print(" ".join(f"{value:.3f}" for value in frame))
        return 0
    if not (args.image and args.png):
        fail("draw needs --image and --png")
    if bool(args.plan) != bool(args.splice):
        fail("a change box needs both --plan and --splice")

    # The picture must be of the frame, or the mark lands elsewhere.
    pixels = read_pixels(args.image)
    height, width = pixels.shape
    expected = width * (frame[3] - frame[1]) / (frame[2] - frame[0])
    if abs(height - expected) > 1.5:
        fail(f"{args.image} is {width} x {height}, not of the frame {frame} (height {expected:.1f})")

    entries = [
        ("box", MACRO_COLOUR, MACRO_COLOUR, f"SRAM macro ({macros})"),
        ("box", "#000000", CELL_COLOUR, "Standard cells, grey outlines"),
    ]
    placed = None
    if args.plan:
        box, groups, gates, nets = change_box(args.plan, args.splice)
        placed = mark(pixels, frame, box)
        entries.append(("mark", None, None, f"Metal change, spares of {' '.join(groups)}"))
    entries += [
        ("none", None, None, "Fill cells, power and ground hidden"),
        ("none", None, None, "Ports: triangles at the die edge"),
        ("none", None, None, f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"),
    ]
    if args.slot:
        share = 100 * (die[2] - die[0]) * (die[3] - die[1]) / (args.slot[0] * args.slot[1])
        entries.append(("none", None, None, f"Old slot {args.slot[0]:.2f} x {args.slot[1]:.2f} um: {share:.1f}%"))
    strip = legend_strip(width, args.title, entries, "Signal routing:")
    write_pixels(np.vstack([pixels, strip]), args.png)
    if placed is None:
        print(f"wrote {args.png} ({width} x {height + strip.shape[0]}), no change box")
    else:
        print(f"wrote {args.png} ({width} x {height + strip.shape[0]}): change box at pixels {placed}, "
              f"{nets} nets of group {' '.join(groups)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
