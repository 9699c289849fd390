#!/usr/bin/env python3
# ==============================================================================
# change_picture.py: spares and wiring of the metal change
# ==============================================================================
"""The overview is a window centred on the used spares, and the detail beside
it magnifies the spares' own rows, where the gates are named. Wiring comes
from the splice report, as DEF pieces of the changed nets, and the pieces
that the splice took out of the base layout are drawn dashed.

Exit status 1 when an input is missing, when a used spare or a wiring piece
cannot be read, or when the change's wiring leaves the window."""

import argparse
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture as picture  # noqa: E402

# ------------------------------------------------------------------------------
# Picture, lengths in um of the layout
# ------------------------------------------------------------------------------
WINDOW_WIDTH  = 30.0
WINDOW_HEIGHT = 24.0
DETAIL_GROW   = 1.2
PANEL_GAP     = 2.0
MARGIN        = 0.8
TEXT_SIZE     = 0.55
WIDTH         = 1600

# Vias are drawn as squares larger than their 18 nm cut (0.09 um in the
# overview, 0.03 um in the detail), so that they can be seen at each scale.
OVERVIEW_VIA = 0.09
DETAIL_VIA   = 0.03

# layer: colour, default width in um (the kit's minimum)
WIRE_LAYERS = {
    "M1": ("#1f5fbf", 0.018),
    "M2": ("#d62728", 0.018),
    "M3": ("#2ca02c", 0.018),
}
# via: colour, legend text
VIAS = {
    "VIA12": ("#111111", "Via M1 to M2"),
    "VIA23": ("#ff7f0e", "Via M2 to M3"),
}
CELL_COLOUR    = "#d4d4d4"
MACRO_COLOUR   = "#ececec"
USED_COLOUR    = "#ffd24a"
FREE_COLOUR    = "#5a5a5a"
CUT_COLOUR     = "#7b3fa0"
REMOVED_COLOUR = "#767676"
LEADER_COLOUR  = "#505050"
DASHED         = 2

SPARE = re.compile(r"^spare_([dc]\d+)_([a-z0-9]+)(?:_\d+)?$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print("CHANGE PICTURE ERROR: " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_components(path):
    """Placed components of a DEF, read up to the end of its COMPONENTS."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    dbu, components, statement, inside = None, [], "", False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            found = place.search(statement)
            if words[0] == "-" and found:
                components.append((words[1].replace("\\", ""), words[2], int(found.group(1)),
                                   int(found.group(2)), found.group(3)))
            statement = ""
    if dbu is None or not components:
        fail(f"{path} lacks UNITS or placed COMPONENTS")
    return dbu, components


def parse_piece(text):
    """One DEF wiring piece as ('wire', layer, points), ('rect', layer, box)
    or ('via', name, point), in DEF units."""
    words = text.split()
    if not words or words[0] not in WIRE_LAYERS:
        fail(f"piece on an unknown layer: {text}")
    layer = words[0]
    points, last = [], None
    for x_text, y_text in POINT.findall(text.split("RECT")[0]):
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        last = (x, y)
        points.append(last)
    if not points:
        fail(f"piece without a point: {text}")
    if "RECT" in words:
        offsets = [int(n) for n in re.findall(r"-?\d+", text.split("RECT")[1])]
        if len(offsets) != 4:
            fail(f"unreadable RECT: {text}")
        x, y = points[0]
        return ("rect", layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
    if words[-1].startswith("VIA"):
        if words[-1] not in VIAS:
            fail(f"via {words[-1]} has no colour: {text}")
        return ("via", words[-1], points[0])
    if len(points) < 2:
        fail(f"wire with one point: {text}")
    return ("wire", layer, points)


def read_change(plan_file, splice_file):
    for path in (plan_file, splice_file):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(plan_file) as handle:
        plan = json.load(handle)
    with open(splice_file) as handle:
        splice = json.load(handle)
    added, removed = [], []
    for net in splice:
        added += [parse_piece(piece) for piece in net["added"]]
        removed += [parse_piece(piece) for piece in net["removed"]]
    if not plan.get("gates"):
        fail(f"{plan_file} holds no gate")
    if not added:
        fail(f"{splice_file} adds no wiring")
    return plan, added, removed, len(splice)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def draw(dbu, cells, macros, used, free, cuts, added, removed, caption, png_file, width):
    size = round(TEXT_SIZE * dbu)

    def box(values, grow=0.0):
        return db.Box(round((values[0] - grow) * dbu), round((values[1] - grow) * dbu),
                      round((values[2] + grow) * dbu), round((values[3] + grow) * dbu))

    # Overview window and detail box
    used_box = db.Box()
    for spare in used:
        used_box += box(spare["box"])
    centre = used_box.center()
    window = db.Box(centre.x - round(WINDOW_WIDTH * dbu / 2), centre.y - round(WINDOW_HEIGHT * dbu / 2),
                    centre.x + round(WINDOW_WIDTH * dbu / 2), centre.y + round(WINDOW_HEIGHT * dbu / 2))
    detail = used_box.enlarged(round(DETAIL_GROW * dbu), round(DETAIL_GROW * dbu))
    if detail.width() * window.height() > detail.height() * window.width():
        grow = detail.width() * window.height() // window.width() - detail.height()
        detail = detail.enlarged(0, grow // 2)
    else:
        grow = detail.height() * window.width() // window.height() - detail.width()
        detail = detail.enlarged(grow // 2, 0)
    scale = window.height() / detail.height()
    panel = db.Box(window.right + round(PANEL_GAP * dbu), window.bottom,
                   window.right + round(PANEL_GAP * dbu) + round(detail.width() * scale), window.top)
    to_panel = db.ICplxTrans(scale, 0, False, panel.left - round(detail.left * scale),
                             panel.bottom - round(detail.bottom * scale))

    reach = db.Box()
    for kind, _, shape in added:
        for point in (shape if kind == "wire" else [shape[:2]]):
            reach += db.Point(*point)
    if not window.contains(reach.p1) or not window.contains(reach.p2):
        fail("the change's wiring leaves the window")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("change")
    view = picture.new_view(layout)

    # Layers added later are painted over the earlier ones.
    macro_layer = picture.add_layer(view, layout, 1, MACRO_COLOUR, CELL_COLOUR)
    cell_layer = picture.add_layer(view, layout, 2, "#f7f7f7", CELL_COLOUR)
    free_layer = picture.add_layer(view, layout, 3, "#ffffff", FREE_COLOUR, pattern=1, width=2)
    cut_layer = picture.add_layer(view, layout, 4, "#ffffff", CUT_COLOUR, pattern=1, width=3)
    used_layer = picture.add_layer(view, layout, 5, USED_COLOUR, "#000000", width=2)
    removed_layer = picture.add_layer(view, layout, 6, REMOVED_COLOUR, pattern=1, width=2, style=DASHED)
    removed_via_layer = picture.add_layer(view, layout, 7, "#ffffff", REMOVED_COLOUR, pattern=1, width=2)
    wire_layers = {name: picture.add_layer(view, layout, 10 + n, colour, width=2)
                   for n, (name, (colour, _)) in enumerate(WIRE_LAYERS.items())}
    via_layers = {name: picture.add_layer(view, layout, 20 + n, colour, "#000000")
                  for n, (name, (colour, _)) in enumerate(VIAS.items())}
    frame_layer = picture.add_layer(view, layout, 30, "#ffffff", "#000000", pattern=1)
    marker_layer = picture.add_layer(view, layout, 31, "#ffffff", "#000000", pattern=1, width=2, style=DASHED)
    leader_layer = picture.add_layer(view, layout, 32, LEADER_COLOUR)
    back_layer = picture.add_layer(view, layout, 33, "#ffffff")

    # The view marks each text's origin with a dot in the layer's frame colour,
    # so the text layer takes the background colour.
    text_layer = picture.add_layer(view, layout, 34, "#ffffff")

    def text(string, x, y, length=None):
        label = db.Text(string, db.Trans(db.Trans.R0, round(x), round(y)))
        label.size = size
        top.shapes(text_layer).insert(label)
        if length is not None:
            top.shapes(back_layer).insert(db.Box(round(x - 0.15 * size), round(y - 0.3 * size),
                                                 round(x + length + 0.15 * size), round(y + 1.05 * size)))

    def line(start, end):
        top.shapes(leader_layer).insert(db.Path([start, end], round(0.03 * dbu)))

    # Cells, spares, cut registers and wiring, once for each panel's via size
    def fill(cell, via_side):
        for values in macros:
            cell.shapes(macro_layer).insert(box(values))
        for values in cells:
            cell.shapes(cell_layer).insert(box(values))
        for spare in free:
            cell.shapes(free_layer).insert(box(spare["box"]))
        for spare in used:
            cell.shapes(used_layer).insert(box(spare["box"]))
        for register in cuts:
            cell.shapes(cut_layer).insert(box(register["box"]))
        half_via = round(via_side * dbu / 2)
        for pieces, new in ((removed, False), (added, True)):
            for kind, name, shape in pieces:
                if kind == "via":
                    x, y = shape
                    layer = via_layers[name] if new else removed_via_layer
                    cell.shapes(layer).insert(db.Box(x - half_via, y - half_via, x + half_via, y + half_via))
                elif kind == "rect":
                    cell.shapes(wire_layers[name] if new else removed_layer).insert(db.Box(*shape))
                else:
                    half = round(WIRE_LAYERS[name][1] * dbu / 2)
                    path = db.Path([db.Point(x, y) for x, y in shape], 2 * half, half, half)
                    cell.shapes(wire_layers[name] if new else removed_layer).insert(path)
        return cell

    overview_content = fill(layout.create_cell("overview_content"), OVERVIEW_VIA)
    detail_content = fill(layout.create_cell("detail_content"), DETAIL_VIA)

    # Panels: the overview at scale, the detail magnified
    overview_cell = layout.clip(overview_content.cell_index(), window)
    detail_cell = layout.clip(detail_content.cell_index(), detail)
    top.insert(db.CellInstArray(overview_cell, db.Trans()))
    top.insert(db.CellInstArray(detail_cell, to_panel))
    layout.delete_cell(overview_content.cell_index())
    layout.delete_cell(detail_content.cell_index())
    for frame in (window, panel):
        top.shapes(frame_layer).insert(frame)
    top.shapes(marker_layer).insert(detail)
    line(detail.p2, panel.p2 - db.Vector(panel.width(), 0))
    line(db.Point(detail.right, detail.bottom), panel.p1)
    heading_y = window.top + round(0.4 * dbu)
    text(f"Overview, {window.width() / dbu:.0f} x {window.height() / dbu:.0f} um around the used spares",
         window.left, heading_y)
    text(f"Detail of the dashed box, {detail.width() / dbu:.1f} x {detail.height() / dbu:.1f} um",
         panel.left, heading_y)

    # Gate names: above the detail for the upper rows, below it for the others
    widths = picture.text_widths([spare["label"] for spare in used] + [register["label"] for register in cuts])
    rows = {"above": [], "below": []}
    for spare in used:
        target = to_panel * box(spare["box"]).center()
        rows["above" if target.y > panel.center().y else "below"].append((target, spare["label"]))
    for side, items in rows.items():
        items.sort(key=lambda item: item[0].x)
        lengths = [widths[label] * size for _, label in items]
        placed = picture.spread([[target.x, length + size] for (target, _), length in zip(items, lengths)],
                                panel.left + size, panel.right - size)
        for number, ((target, label), (middle, _)) in enumerate(zip(items, placed)):
            length = widths[label] * size
            tier = number % 2
            if side == "above":
                y = panel.top - round((1.6 + 1.6 * tier) * size)
                anchor = db.Point(round(middle), y - round(0.2 * size))
            else:
                y = panel.bottom + round((0.8 + 1.6 * tier) * size)
                anchor = db.Point(round(middle), y + round(1.2 * size))
            text(label, middle - length / 2, y, length)
            line(anchor, target)

    # Moved register inputs, named in the overview beside the wiring
    for register in cuts:
        target = box(register["box"]).center()
        length = widths[register["label"]] * size
        if target.x < used_box.right:
            x = reach.left - round(1.5 * dbu) - length
            anchor = db.Point(round(x + length + 0.2 * dbu), target.y)
        else:
            x = reach.right + round(1.5 * dbu)
            anchor = db.Point(round(x - 0.2 * dbu), target.y)
        text(register["label"], x, target.y - size / 2, length)
        line(anchor, target)

    # Legend below the panels
    drawn = {name for kind, name, _ in added}
    columns = [
        [(wire_layers[name], f"{name} wire, new") for name in WIRE_LAYERS if name in drawn]
        + [(via_layers[name], f"{label}, new") for name, (_, label) in VIAS.items() if name in drawn],
        [(used_layer, f"Used spare of {used[0]['group']} ({len(used)}), named by gate"),
         (free_layer, f"Free spare of {used[0]['group']} ({len(free)})"),
         (cut_layer, f"Register whose input moves ({len(cuts)})"),
         (cell_layer, "Other placed cells")]
        + ([(macro_layer, "SRAM macro")] if macros else []),
        [(removed_layer, f"Wiring taken out of the base ({len(removed)} pieces)"),
         (removed_via_layer, "Via taken out of the base")],
    ]
    widths.update(picture.text_widths([label for column in columns for _, label in column] + [caption]))
    row_height = round(1.7 * size)
    swatch = round(1.6 * size)
    caption_y = window.bottom - round(MARGIN * dbu) - size
    text(caption, window.left, caption_y)
    top_row = caption_y - row_height
    x = window.left
    for column in columns:
        for row, (layer, label) in enumerate(column):
            y = top_row - row * row_height
            if layer in wire_layers.values() or layer == removed_layer:
                top.shapes(layer).insert(db.Box(x, y - round(0.04 * dbu), x + swatch, y + round(0.04 * dbu)))
            elif layer in via_layers.values() or layer == removed_via_layer:
                half = round(0.12 * dbu)
                top.shapes(layer).insert(db.Box(x + swatch // 2 - half, y - half, x + swatch // 2 + half, y + half))
            else:
                top.shapes(layer).insert(db.Box(x, y - size // 2, x + swatch, y + size // 2))
            text(label, x + swatch + size // 2, y - size // 2)
        x += swatch + size // 2 + round(max(widths[label] for _, label in column) * size) + 2 * size
    if x - 2 * size > panel.right:
        fail("legend is wider than the picture")

    # Rendering
    bottom = top_row - max(len(column) for column in columns) * row_height
    margin = round(MARGIN * dbu)
    frame = db.DBox((window.left - margin) / dbu, bottom / dbu, (panel.right + margin) / dbu,
                    (window.top + margin + 2 * size) / dbu)
    view.max_hier()
    height = round(width * frame.height() / frame.width())
    if os.path.exists(png_file):
        os.remove(png_file)
    view.save_image_with_options(png_file, width, height, 0, 3, 0, frame, False)
    if not os.path.isfile(png_file):
        fail(f"{png_file} not written")
    print(f"wrote {png_file} ({width} x {height}): window {window.left / dbu:.1f} {window.bottom / dbu:.1f} "
          f"{window.right / dbu:.1f} {window.top / dbu:.1f} um, detail {detail.left / dbu:.2f} "
          f"{detail.bottom / dbu:.2f} {detail.right / dbu:.2f} {detail.top / dbu:.2f} um")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Picture of the spares and wiring of the metal change")
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--splice", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--source", default="the final DEF")
    parser.add_argument("--width", type=int, default=WIDTH)
    args = parser.parse_args()

    # Inputs
    plan, added, removed, nets = read_change(args.plan, args.splice)
    sizes = picture.read_lef_sizes(args.lef_dir)
    if not sizes:
        fail(f"no LEF macros in {args.lef_dir}")
    dbu, components = read_components(args.def_file)

    # Classes
    gates = {gate["spare"]: gate for gate in plan["gates"]}
    groups = sorted({gate["group"] for gate in plan["gates"]})
    cut_names = {cut["inst"]: cut for cut in plan.get("cuts", [])}
    cells, macros, used, free, cuts = [], [], [], [], []
    for name, master, x, y, orientation in components:
        if picture.PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        values = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        match = SPARE.match(name)
        if name in gates:
            gate = gates[name]
            used.append({"box": values, "group": gate["group"], "label": f"{gate['name']} ({gate['kind']})"})
        elif match and match.group(1) in groups:
            free.append({"box": values})
        elif name in cut_names:
            short = name.split(".")[-1].split("$")[0]
            cuts.append({"box": values, "label": f"{short} {cut_names[name]['pin']}"})
        elif master.startswith("fakeram"):
            macros.append(values)
        else:
            cells.append(values)
    missing = sorted(set(gates) - {name for name, *_ in components})
    if missing:
        fail(f"used spares not in {args.def_file}: {' '.join(missing)}")
    if len(cuts) != len(cut_names):
        fail(f"{len(cut_names) - len(cuts)} registers of the plan's cuts not in {args.def_file}")

    # Only what can show in the window is kept.
    centre_x = (min(s["box"][0] for s in used) + max(s["box"][2] for s in used)) / 2
    centre_y = (min(s["box"][1] for s in used) + max(s["box"][3] for s in used)) / 2
    reach_x, reach_y = WINDOW_WIDTH / 2 + 1, WINDOW_HEIGHT / 2 + 1

    def near(values):
        return (values[2] > centre_x - reach_x and values[0] < centre_x + reach_x
                and values[3] > centre_y - reach_y and values[1] < centre_y + reach_y)

    cells = [values for values in cells if near(values)]
    macros = [values for values in macros if near(values)]
    print(f"{len(used)} used and {len(free)} free spares of group {' '.join(groups)}, {nets} nets, "
          f"{len(added)} wiring pieces added and {len(removed)} removed, {len(cells)} other cells near the change")

    caption = (f"Revision 3 in metal on release 1.3: spare group {' '.join(groups)} and the wiring of its "
               f"{nets} nets, from {args.source}")
    draw(dbu, cells, macros, used, free, cuts, added, removed, caption, args.png, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
