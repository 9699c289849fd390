#!/usr/bin/env python3
# ==============================================================================
# spare_record.py: picture and table of the spare-cell field
# ==============================================================================
"""picture: the field over the layout, spares coloured by kind, with a legend.
table: count, area and leakage at TT of the spares by master and by the unit
whose cells surround each group, as reStructuredText.

A group's unit is the one that most of the other cells within REGION_RADIUS
of its centre belong to, or else that of the nearest cell with a unit, with
units given as in the placement picture.
Leakage is read from the kit's LVT Liberty at TT, in the state of tied-low
inputs.

Exit status 1 when an input is missing or a spare cannot be read."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

import numpy as np
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture as picture  # noqa: E402

NAME = re.compile(r"^spare_(([dc])\d+)_([a-z0-9]+)(?:_\d+)?$")
GROUP_TYPES = {"d": "datapath", "c": "control"}
REGION_RADIUS = 6.0

# legend text, colour, kinds
CLASSES = [
    ("Inverters and buffers",          "#1f77b4", {"inv", "buf"}),
    ("NAND2 and NOR2",                 "#2ca02c", {"nand2", "nor2"}),
    ("AOI21, OAI21, AOI22, OAI22",     "#ff7f0e", {"aoi21", "oai21", "aoi22", "oai22"}),
    ("XOR2 and XNOR2",                 "#9467bd", {"xor2", "xnor2"}),
    ("AO22 (mux with an inverter)",    "#8c564b", {"ao22"}),
    ("Scan flip-flops SDFHx1",         "#d62728", {"sdfh"}),
    ("Tie-low cells",                  "#17becf", {"tielo"}),
]
CELL_COLOUR = "#dcdcdc"
CONTROL_FRAME = "#000000"
WIDTH = 1400


def fail(message):
    print("SPARE RECORD ERROR: " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_layout(path, lef_dir):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    sizes = picture.read_lef_sizes(lef_dir)
    design = picture.read_def(path)
    if not design["components"] or design["dbu"] is None:
        fail(f"{path} lacks placed components")
    dbu = design["dbu"]
    cells, spares, macros = [], [], []
    for name, master, x, y, orientation in design["components"]:
        if picture.PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.startswith("fakeram"):
            macros.append((name, box))
        elif name.startswith("spare_"):
            match = NAME.match(name)
            if not match:
                fail(f"spare {name} does not follow spare_<group>_<kind>_<n>")
            spares.append({"name": name, "master": master, "box": box, "group": match.group(1),
                           "type": GROUP_TYPES[match.group(2)], "kind": match.group(3)})
        else:
            cells.append((name, box))
    if not spares:
        fail(f"{path} holds no spare cell")
    return design, cells, spares, macros


def groups_of(spares):
    groups = collections.OrderedDict()
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    return groups


def group_box(members):
    return (min(m["box"][0] for m in members), min(m["box"][1] for m in members),
            max(m["box"][2] for m in members), max(m["box"][3] for m in members))


def read_leakage(lib_dir, masters):
    """Leakage in pW of each master at TT with every input low."""
    found = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_LVT_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0 or master in found:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            inputs = set(re.findall(r"pin \((\w+)\)\s*\{\s*direction : input", body))
            by_state, default = collections.defaultdict(float), None
            for group in re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                value = float(re.search(r"value : ([-\d.e+]+)", group).group(1))
                when = re.search(r'when : "([^"]*)"', group)
                if when:
                    by_state[when.group(1)] += value
                else:
                    default = (default or 0.0) + value
            tied = [value for state, value in by_state.items()
                    if not any(literal in inputs for literal in re.findall(r"(?<![!\w])(\w+)", state))]
            if tied:
                found[master] = sum(tied) / len(tied)
            elif default is not None:
                found[master] = default
    missing = sorted(set(masters) - set(found))
    if missing:
        fail(f"no TT leakage for {', '.join(missing)} in {lib_dir}")
    return found


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def draw(design, cells, spares, macros, png_file, width):
    dbu = design["dbu"]
    die = db.Box(*design["die"])
    size = round(picture.TEXT_SIZE * dbu)
    margin = round(picture.MARGIN * dbu)
    groups = groups_of(spares)
    counts = collections.Counter()
    for spare in spares:
        counts[next(n for n, entry in enumerate(CLASSES) if spare["kind"] in entry[2])] += 1
    types = collections.Counter(members[0]["type"] for members in groups.values())
    entries = [(n, f"{label} ({counts[n]:,})") for n, (label, _, _) in enumerate(CLASSES)]
    entries.append(("cells", f"Other standard cells ({len(cells):,})"))
    entries.append(("macro", f"SRAM macro ({len(macros)})"))
    entries.append(("control", f"Control groups, framed ({types['control']} of {len(groups)})"))
    widths = picture.text_widths([label for _, label in entries])

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("spares")
    view = picture.new_view(layout)

    def box(values, grow=0.0):
        return db.Box(round((values[0] - grow) * dbu), round((values[1] - grow) * dbu),
                      round((values[2] + grow) * dbu), round((values[3] + grow) * dbu))

    core_layer = picture.add_layer(view, layout, 1, "#ffffff", picture.LINE_COLOUR)
    top.shapes(core_layer).insert(die)
    cell_layer = picture.add_layer(view, layout, 2, CELL_COLOUR)
    for _, values in cells:
        top.shapes(cell_layer).insert(box(values))
    macro_layer = picture.add_layer(view, layout, 3, "#f4f4f4", picture.LINE_COLOUR, width=2)
    for _, values in macros:
        top.shapes(macro_layer).insert(box(values))
    class_layers = [picture.add_layer(view, layout, 10 + n, colour) for n, (_, colour, _) in enumerate(CLASSES)]
    for spare in spares:
        number = next(n for n, entry in enumerate(CLASSES) if spare["kind"] in entry[2])
        top.shapes(class_layers[number]).insert(box(spare["box"], 0.15))
    frame_layer = picture.add_layer(view, layout, 5, "#ffffff", CONTROL_FRAME, pattern=1, width=2)
    for members in groups.values():
        if members[0]["type"] == "control":
            top.shapes(frame_layer).insert(box(group_box(members), 0.8))
    text_layer = picture.add_layer(view, layout, 4, "#ffffff")

    # Legend, in columns below the die
    row_height = round(1.9 * size)
    swatch = round(1.6 * size)
    columns = 3
    rows = -(-len(entries) // columns)
    layers = {"cells": cell_layer, "macro": macro_layer, "control": frame_layer}
    x = die.left
    top_row = die.bottom - margin - row_height // 2
    for first in range(0, len(entries), rows):
        column = entries[first:first + rows]
        for row, (key, label) in enumerate(column):
            y = top_row - row * row_height
            layer = class_layers[key] if isinstance(key, int) else layers[key]
            top.shapes(layer).insert(db.Box(x, y - size // 2, x + swatch, y + size // 2))
            text = db.Text(label, db.Trans(db.Trans.R0, x + swatch + size // 2, y - size // 2))
            text.size = size
            top.shapes(text_layer).insert(text)
        x += swatch + size // 2 + round(max(widths[label] for _, label in column) * size) + 2 * size
    if x - 2 * size > die.right + margin:
        fail("legend is wider than the picture")

    bottom = top_row - rows * row_height
    frame = db.DBox((die.left - margin) / dbu, bottom / dbu, (die.right + margin) / dbu, (die.top + margin) / dbu)
    view.max_hier()
    height = round(width * frame.height() / frame.width())
    if os.path.exists(png_file):
        os.remove(png_file)
    view.save_image_with_options(png_file, width, height, 0, 3, 0, frame, False)
    if not os.path.isfile(png_file):
        fail(f"{png_file} not written")
    print(f"wrote {png_file} ({width} x {height}): {len(spares)} spares in {len(groups)} groups")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def unit_of_cells(design, cells):
    """Unit label of every other cell, by name and by its net neighbours."""
    names = [name for name, _ in cells]
    classes = np.array([picture.name_class(name) for name in names], dtype=np.int64)
    seeds = np.where(classes < len(picture.UNITS), classes, -1)
    labels, _, _, _ = picture.infer_units(names, seeds, design["nets"])
    return labels


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                               for i, (v, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def table(design, cells, spares, lef_dir, lib_dir, rst_file, source):
    masters = sorted({spare["master"] for spare in spares})
    leakage = read_leakage(lib_dir, masters)
    sizes = picture.read_lef_sizes(lef_dir)
    area = {master: sizes[master][0] * sizes[master][1] for master in masters}

    # By master
    by_master = collections.Counter(spare["master"] for spare in spares)
    master_rows = []
    for master in masters:
        count = by_master[master]
        master_rows.append([master, count, f"{area[master] * count:.2f}", f"{leakage[master] / 1000:.3f}",
                            f"{leakage[master] * count / 1000:.1f}"])
    total_area = sum(area[s["master"]] for s in spares)
    total_leakage = sum(leakage[s["master"]] for s in spares) / 1000
    master_rows.append(["Total", len(spares), f"{total_area:.2f}", "", f"{total_leakage:.1f}"])

    # By unit region
    labels = unit_of_cells(design, cells)
    centres = np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, b in cells])
    unit_names = [entry[0] for entry in picture.UNITS]
    regions = collections.OrderedDict()
    for group, members in groups_of(spares).items():
        x0, y0, x1, y1 = group_box(members)
        distance = np.abs(centres[:, 0] - (x0 + x1) / 2) + np.abs(centres[:, 1] - (y0 + y1) / 2)
        near = labels[(distance <= REGION_RADIUS) & (labels >= 0)]
        if len(near) == 0:
            near = labels[[np.argmin(np.where(labels >= 0, distance, np.inf))]]
        unit = unit_names[np.bincount(near, minlength=len(unit_names)).argmax()]
        entry = regions.setdefault(unit, {"datapath": 0, "control": 0, "cells": 0, "flops": 0,
                                          "area": 0.0, "leakage": 0.0})
        entry[members[0]["type"]] += 1
        entry["cells"] += len(members)
        entry["flops"] += sum(1 for m in members if m["kind"] == "sdfh")
        entry["area"] += sum(area[m["master"]] for m in members)
        entry["leakage"] += sum(leakage[m["master"]] for m in members) / 1000
    order = [name for name in unit_names if name in regions] + [name for name in regions if name not in unit_names]
    region_rows = [[unit, regions[unit]["datapath"], regions[unit]["control"], regions[unit]["cells"],
                    regions[unit]["flops"], f"{regions[unit]['area']:.2f}", f"{regions[unit]['leakage']:.1f}"]
                   for unit in order]
    region_rows.append(["Total", sum(r["datapath"] for r in regions.values()),
                        sum(r["control"] for r in regions.values()), len(spares),
                        sum(r["flops"] for r in regions.values()), f"{total_area:.2f}", f"{total_leakage:.1f}"])

    lines = [
        "..",
        "   " + "=" * 74,
        f"   {'spare_table.rst':32s} Spare cells by master and unit region",
        "   " + "=" * 74,
        "",
        f"The tables are written by ``scripts/spare_record.py table`` from {source}. Leakage is the kit's LVT",
        "value at TT with every input low, as the tie cells hold them.",
        "",
        "The first table gives the spares by master.",
        "",
    ]
    lines += rst_table(["Master", "Cells", "Area (um2)", "Leakage per cell (nW)", "Leakage (nW)"], master_rows)
    lines += [
        "",
        f"The second table gives the groups by the unit that most of the other cells within {REGION_RADIUS:g} um",
        "of each group's centre belong to, or else by that of the nearest cell with a unit.",
        "",
    ]
    lines += rst_table(["Unit region", "Datapath groups", "Control groups", "Cells", "Flip-flops",
                        "Area (um2)", "Leakage (nW)"], region_rows)
    with open(rst_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[9:]))
    print(f"wrote {rst_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["picture", "table"])
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--png")
    parser.add_argument("--rst")
    parser.add_argument("--width", type=int, default=WIDTH)
    args = parser.parse_args()

    design, cells, spares, macros = read_layout(args.def_file, args.lef_dir)
    if args.step == "picture":
        if not args.png:
            fail("picture needs --png")
        draw(design, cells, spares, macros, args.png, args.width)
    else:
        if not args.rst:
            fail("table needs --rst")
        table(design, cells, spares, args.lef_dir, args.lib_dir, args.rst, os.path.basename(args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
