#!/usr/bin/env python3
# ==============================================================================
# placement_picture.py: placed cells by unit, SRAMs and pin groups
# ==============================================================================
"""Registers and macros carry their unit in their names. Synthesized logic has
anonymous names (_123_), so each such cell takes the unit that most of its
net neighbours belong to, weighted by one over the net's fanout, in rounds
outward from the named cells. Scan, enable and clock pins take no part.

Exit status 1 when the DEF lacks components, pins or nets, when a master has
no LEF size, or when a cell ends in no class (drawn as 'other')."""

import argparse
import glob
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# legend text, colour, instance name pattern (backslashes removed)
UNITS = [
    ("Layer buffers",                    "#1f5fbf", r"^g_layer\[\d+\]\.u_layer_buf\."),
    ("Layer reader",                     "#5fc8e8", r"^u_layer_reader\."),
    ("Precoder and matrix table",        "#f08c1e", r"^u_precoder\."),
    ("Probe",                            "#e85fb4", r"^u_probe\."),
    ("Delay lines",                      "#8c5a32", r"^g_chain\[\d+\]\.u_delay\."),
    ("Farrow interpolators",             "#2ca02c", r"^g_chain\[\d+\]\.u_farrow\."),
    ("Capture",                          "#c8c81e", r"^u_capture\."),
    ("Correlator",                       "#9467bd", r"^u_correlator\."),
    ("Calibration sequencer",            "#d62728", r"^u_cal_seq\."),
    ("Register block",                   "#ffd24a", r"^u_regs\."),
    ("AHB slave and bridge",             "#00897b", r"^u_(ahb_slave|reg_bridge)\."),
    ("Hold control, resets, top level",  "#111111", r"^u_(hold|clk_rst|hclk_rst)\.|^[A-Za-z]\w*(\[\d+\])?\$_"),
]
FLOW_CLASSES = [
    ("Clock tree",                       "#6e6e6e", r"^(clkbuf_|clkload|sram_clock_buffer_)"),
    ("Hold, repair and port buffers",    "#bdbdbd", r"^((hold|rebuffer|input|output)\d+|scan_(in|out)_buffer_\d+)$"),
    ("Spare cells",                      "#7fff00", r"^spare_"),
]
OTHER = ("Other (no class)", "#ff00ff", None)
# Timing repair names the logic that it rebuilds remap<N>, and such cells take
# their unit from their neighbours like the synthesized ones.
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NO_VOTE_PINS = {"SI", "SE", "CLK", "GCLK", "clk"}

# label, port name pattern
PORT_GROUPS = [
    ("layer_data, layer_valid, layer_ready", r"^layer_"),
    ("dac_data, dac_valid",                  r"^dac_"),
    ("fb_data, fb_valid",                    r"^fb_"),
    ("ahb_*, hclk, hresetn",                 r"^(ahb_|hclk$|hresetn$)"),
    ("tx_hold",                              r"^tx_hold$"),
    ("scan_*, clk, rst_n",                   r"^(scan_|clk$|rst_n$)"),
]

# macro label, instance name pattern
MACRO_LABELS = [
    ("layer buffer {}",   r"^g_layer\[(\d+)\]\."),
    ("delay line {}",     r"^g_chain\[(\d+)\]\."),
    ("matrix table",      r"^u_precoder\."),
    ("calibration table", r"^u_cal_seq\."),
    ("capture memory",    r"^u_capture\."),
]

# ------------------------------------------------------------------------------
# Picture, lengths in um
# ------------------------------------------------------------------------------
WIDTH          = 960
TEXT_SIZE      = 2.3
PIN_LENGTH     = 3.2
PIN_WIDTH      = 0.5
MARGIN         = 6.5
LEGEND_COLUMNS = 3
CORE_COLOUR    = "#f2f2f2"
MACRO_COLOUR   = "#ffffff"
LINE_COLOUR    = "#000000"


def fail(message):
    print("ERROR " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "nets": [], "dbu": None, "die": None}
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    member = re.compile(r"\( (\S+) (\S+) \)")
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", text)[:4]]
                elif re.match(r"^(COMPONENTS|PINS|NETS) ", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                found = place.search(statement)
                if words[0] == "-" and found:
                    design["components"].append((words[1].replace("\\", ""), words[2], int(found.group(2)),
                                                 int(found.group(3)), found.group(4)))
                statement = ""

            elif section == "PINS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                if "USE POWER" not in statement and "USE GROUND" not in statement:
                    found = place.search(statement)
                    if found:
                        design["pins"].append((statement.split()[1], int(found.group(2)), int(found.group(3))))
                statement = ""

            # Routing lines follow the member list and are skipped.
            elif section == "NETS":
                if text.startswith("- "):
                    members = []
                    design["nets"].append(members)
                    members.extend(member.findall(text))
                elif text.startswith("("):
                    design["nets"][-1].extend(member.findall(text))
    return design


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------
def name_class(name):
    for number, (_, _, pattern) in enumerate(UNITS + FLOW_CLASSES):
        if re.search(pattern, name):
            return number
    return -1


def infer_units(names, seeds, nets, count=len(UNITS)):
    """Unit of every cell from its named neighbours, in rounds. Seeds are
    unit numbers below count, or -1 for a cell without one."""
    index = {name: i for i, name in enumerate(names)}
    pin_cell, pin_net = [], []
    for number, members in enumerate(nets):
        for instance, pin in members:
            cell = index.get(instance.replace("\\", ""))
            if cell is not None and pin not in NO_VOTE_PINS:
                pin_cell.append(cell)
                pin_net.append(number)
    pin_cell = np.array(pin_cell, dtype=np.int64)
    pin_net = np.array(pin_net, dtype=np.int64)
    degree = np.bincount(pin_net, minlength=len(nets)).astype(float)
    weight = np.where(degree > 1, 1.0 / np.maximum(degree - 1, 1), 0.0)

    def votes(labels):
        labelled = labels[pin_cell] >= 0
        histogram = np.zeros((len(nets), count))
        np.add.at(histogram, (pin_net[labelled], labels[pin_cell][labelled]), 1.0)
        tally = np.zeros((len(names), count))
        np.add.at(tally, pin_cell, histogram[pin_net] * weight[pin_net, None])
        return tally, labelled

    labels = seeds.copy()
    rounds = 0
    while True:
        tally, _ = votes(labels)
        open_cells = (labels < 0) & (tally.sum(axis=1) > 0)
        if not open_cells.any():
            break
        labels[open_cells] = tally[open_cells].argmax(axis=1)
        rounds += 1

    # With its own vote taken out, a named cell's neighbours should name its unit.
    tally, labelled = votes(labels)
    np.subtract.at(tally, (pin_cell[labelled], labels[pin_cell][labelled]), weight[pin_net][labelled])
    named = np.flatnonzero(seeds >= 0)
    voted = named[tally[named].sum(axis=1) > 1e-9]
    agree = int((tally[voted].argmax(axis=1) == seeds[voted]).sum())
    return labels, rounds, agree, len(voted)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def new_view(layout):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", LINE_COLOUR)
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    return view


def add_layer(view, layout, number, fill, frame=None, pattern=0, width=1, style=None):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = pattern
    properties.width = width
    if style is not None:
        properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
    return layout.layer(number, 0)


def text_widths(strings):
    """Advance of each string in units of the text size, read from a rendering.

    The view's font is proportional and its centring is not exact, so every
    label is placed from its left end with a measured width."""
    scale, size, pitch = 4.0, 5.0, 10.0
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("widths")
    view = new_view(layout)
    layer = add_layer(view, layout, 1, "#ffffff")
    for row, string in enumerate(strings):
        label = db.Text(string, db.Trans(0, round((row * pitch + 3.0) * 1000)))
        label.size = round(size * 1000)
        cell.shapes(layer).insert(label)
    view.max_hier()
    columns = round(scale * size * max(len(s) for s in strings))
    rows = round(scale * pitch * len(strings))
    pixels = view.get_pixels_with_options(columns, rows, 0, 1, 0, db.DBox(0, 0, columns / scale, rows / scale))
    widths = {}
    for row, string in enumerate(strings):
        band = range(rows - round(scale * pitch * (row + 1)), rows - round(scale * pitch * row))
        right = 0
        for x in range(columns - 1, -1, -1):
            if any(pixels.pixel(x, y) & 0xFFFFFF != 0xFFFFFF for y in band):
                right = x + 1
                break
        if right == 0 or right >= columns:
            fail(f"text '{string}' not measured")
        widths[string] = right / scale / size
    return widths


def spread(items, low, high):
    """Labels along one edge, [centre, length], moved apart until none overlap."""
    items.sort(key=lambda item: item[0])
    for _ in range(200):
        moved = False
        for first, second in zip(items, items[1:]):
            overlap = first[0] + first[1] / 2 - (second[0] - second[1] / 2)
            if overlap > 0:
                first[0] -= overlap / 2 + 1
                second[0] += overlap / 2 + 1
                moved = True
        for item in items:
            item[0] = min(max(item[0], low + item[1] / 2), high - item[1] / 2)
        if not moved:
            break
    return items


def draw(design, cells, cell_classes, macros, counts, png_file, width):
    dbu = design["dbu"]
    die = db.Box(*design["die"])
    size = round(TEXT_SIZE * dbu)
    margin = round(MARGIN * dbu)
    legend = UNITS + FLOW_CLASSES + [OTHER]
    entries = [(n, f"{entry[0]} ({counts[n]:,})") for n, entry in enumerate(legend)
               if entry is not OTHER or counts[n]]
    entries.append((None, f"SRAM macro ({len(macros)})"))

    macro_labels = []
    for name, box in macros:
        label = name
        for form, pattern in MACRO_LABELS:
            found = re.match(pattern, name)
            if found:
                label = form.format(*found.groups())
                break
        macro_labels.append(label)
    widths = text_widths([label for _, label in entries] + macro_labels + [g[0] for g in PORT_GROUPS])

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("carillon")
    view = new_view(layout)

    def text(string, x, y, vertical=False, scale=1.0):
        label = db.Text(string, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, round(x), round(y)))
        label.size = round(size * scale)
        top.shapes(text_layer).insert(label)

    # Core and cells
    core_layer = add_layer(view, layout, 1, CORE_COLOUR, LINE_COLOUR)
    top.shapes(core_layer).insert(die)
    class_layers = [add_layer(view, layout, 10 + n, entry[1]) for n, entry in enumerate(legend)]
    for (_, box), number in zip(cells, cell_classes):
        top.shapes(class_layers[number]).insert(box)
    macro_layer = add_layer(view, layout, 2, MACRO_COLOUR, LINE_COLOUR, width=2)
    pin_layer = add_layer(view, layout, 3, LINE_COLOUR)

    # The view marks each text's origin with a dot in the layer's frame colour,
    # so the text layer takes the background colour and the text its own.
    text_layer = add_layer(view, layout, 4, "#ffffff")

    # Macros, named along their long side
    for (_, box), label in zip(macros, macro_labels):
        top.shapes(macro_layer).insert(box)
        scale = 0.9
        length = widths[label] * size * scale
        if box.height() > box.width():
            text(label, box.center().x + size * scale / 2, box.center().y - length / 2, True, scale)
        else:
            text(label, box.center().x - length / 2, box.center().y - size * scale / 2, False, scale)

    # Ports, as ticks across the die edge
    half_length = round(PIN_LENGTH * dbu / 2)
    half_width = round(PIN_WIDTH * dbu / 2)
    edges = {"west": [], "east": [], "south": [], "north": []}
    grouped = set()
    for label, pattern in PORT_GROUPS:
        ports = [(name, x, y) for name, x, y in design["pins"] if re.search(pattern, name)]
        if not ports:
            fail(f"no port matches {pattern}")
        grouped.update(name for name, _, _ in ports)
        x = float(np.median([p[1] for p in ports]))
        y = float(np.median([p[2] for p in ports]))
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distance, key=distance.get)
        vertical = edge in ("west", "east")
        edges[edge].append([y if vertical else x, widths[label] * size + 2 * size, label])
        for _, px, py in ports:
            if vertical:
                edge_x = die.left if edge == "west" else die.right
                box = db.Box(edge_x - half_length, py - half_width, edge_x + half_length, py + half_width)
            else:
                edge_y = die.bottom if edge == "south" else die.top
                box = db.Box(px - half_width, edge_y - half_length, px + half_width, edge_y + half_length)
            top.shapes(pin_layer).insert(box)
    ungrouped = [name for name, _, _ in design["pins"] if name not in grouped]
    if ungrouped:
        fail(f"ports in no group: {' '.join(ungrouped[:8])}")

    gap = half_length + round(0.5 * dbu)
    descent = round(0.35 * size)
    for edge, items in edges.items():
        vertical = edge in ("west", "east")
        low, high = (die.bottom, die.top) if vertical else (die.left, die.right)
        for centre, length, label in spread(items, low, high):
            start = centre - length / 2 + size
            if edge == "west":
                text(label, die.left - gap - descent, start, True)
            elif edge == "east":
                text(label, die.right + gap + size, start, True)
            elif edge == "south":
                text(label, start, die.bottom - gap - size)
            else:
                text(label, start, die.top + gap + descent)

    # Legend, in columns below the die
    row_height = round(1.9 * size)
    swatch = round(1.6 * size)
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)
    x = die.left
    top_row = die.bottom - margin - row_height // 2
    for first in range(0, len(entries), legend_rows):
        column = entries[first:first + legend_rows]
        for row, (number, label) in enumerate(column):
            y = top_row - row * row_height
            layer = macro_layer if number is None else class_layers[number]
            top.shapes(layer).insert(db.Box(x, y - size // 2, x + swatch, y + size // 2))
            text(label, x + swatch + size // 2, y - size // 2)
        x += swatch + size // 2 + round(max(widths[label] for _, label in column) * size) + 2 * size
    if x - 2 * size > die.right + margin:
        fail("legend is wider than the picture")

    # Rendering
    bottom = top_row - legend_rows * row_height
    frame = db.DBox((die.left - margin) / dbu, bottom / dbu, (die.right + margin) / dbu, (die.top + margin) / dbu)
    view.max_hier()
    height = round(width * frame.height() / frame.width())
    if os.path.exists(png_file):
        os.remove(png_file)
    view.save_image_with_options(png_file, width, height, 0, 3, 0, frame, False)
    if not os.path.isfile(png_file):
        fail(f"{png_file} not written")
    print(f"wrote {png_file} ({width} x {height})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placement picture of carillon by unit")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--width", type=int, default=WIDTH)
    args = parser.parse_args()

    # Inputs
    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    sizes = read_lef_sizes(args.lef_dir)
    if not sizes:
        fail(f"no LEF macros in {args.lef_dir}")
    design = read_def(args.def_file)
    if design["dbu"] is None or design["die"] is None:
        fail("DEF lacks UNITS or DIEAREA")
    if not design["components"]:
        fail("DEF lacks placed COMPONENTS")
    if not design["pins"]:
        fail("DEF lacks PINS")

    cells, macros = [], []
    for name, master, x, y, orientation in design["components"]:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = (round(v * design["dbu"]) for v in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        (macros if master.startswith("fakeram") else cells).append((name, box))
    if not macros:
        fail("DEF holds no SRAM macro")

    # Classes by name, then units by connectivity
    names = [name for name, _ in cells + macros]
    classes = np.array([name_class(name) for name in names], dtype=np.int64)
    seeds = np.where(classes < len(UNITS), classes, -1)
    anonymous = np.array([bool(ANONYMOUS.match(name)) for name in names])
    if anonymous.any() and not design["nets"]:
        fail("DEF lacks NETS, so synthesized cells cannot be given a unit")
    labels, rounds, agree, voted = infer_units(names, seeds, design["nets"])
    inferred = anonymous & (labels >= 0)
    classes[inferred] = labels[inferred]
    other = len(UNITS) + len(FLOW_CLASSES)
    classes[classes < 0] = other

    cell_classes = classes[:len(cells)]
    counts = np.bincount(cell_classes, minlength=other + 1)
    named_counts = np.bincount(cell_classes[~anonymous[:len(cells)]], minlength=other + 1)
    print(f"{'class':32s} {'cells':>7s} {'named':>7s} {'inferred':>8s}")
    for number, entry in enumerate(UNITS + FLOW_CLASSES + [OTHER]):
        print(f"{entry[0]:32s} {counts[number]:7d} {named_counts[number]:7d} "
              f"{counts[number] - named_counts[number]:8d}")
    print(f"{'standard cells':32s} {len(cells):7d}")
    print(f"SRAM macros {len(macros)}, inference rounds {rounds}")
    share = 100.0 * agree / max(voted, 1)
    print(f"named cells whose neighbours name their own unit: {agree} of {voted} ({share:.1f}%)")

    draw(design, cells, cell_classes, macros, counts, args.png_file, args.width)

    if counts[other]:
        examples = [name for name, number in zip(names, classes) if number == other][:5]
        fail(f"{counts[other]} cells are in no class, such as {' '.join(examples)}")


if __name__ == "__main__":
    main()
