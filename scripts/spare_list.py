#!/usr/bin/env python3
# ==============================================================================
# spare_list.py: spare-cell list, its check and the field's reach
# ==============================================================================
"""write: the spare cells of a DEF as a list. check: the DEF's spares against a
committed list, and their inputs on tie nets with outputs open. reach: the
largest Manhattan distance from a placed cell to the nearest spare of each
kind, and the spares' share of the standard-cell area.

Exit status 0 only when the step ran and, for check, every spare passed."""

import argparse
import glob
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

PREFIX = "spare_"
NAME = re.compile(r"^spare_([dc]\d+)_([a-z0-9]+)(?:_(\d+))?$")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HEADER = "instance,group,kind,master,x_um,y_um,orientation,inputs"


def fail(message):
    print("SPARE LIST ERROR: " + message)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(folder):
    """Size and pin directions of every cell in the folder's LEF files."""
    masters = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "inputs": [], "outputs": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        key = "inputs" if pin["direction"] == "INPUT" else "outputs"
                        masters[name][key].append(pin["name"])
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = read_def(path)
    if not design["components"]:
        fail(f"{path} has no components")
    pins_of = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            pins_of[(component, pin)] = net
    design["pins_of"] = pins_of
    return design


def spare_rows(design, masters):
    """One row for every spare of the DEF, sorted by name."""
    dbu = design["dbu"]
    rows = []
    for name, (master, place) in sorted(design["components"].items()):
        if not name.startswith(PREFIX):
            continue
        match = NAME.match(name)
        if not match:
            fail(f"spare {name} does not follow spare_<group>_<kind>_<n>")
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        if place is None:
            x = y = orientation = "-"
        else:
            x, y, orientation = f"{place[0] / dbu:.3f}", f"{place[1] / dbu:.3f}", place[2]
        inputs = " ".join(f"{pin}:{design['pins_of'].get((name, pin), '-')}" for pin in masters[master]["inputs"])
        rows.append([name, match.group(1), match.group(2), master, x, y, orientation, inputs])
    return rows


def read_list(path):
    if not os.path.isfile(path):
        fail(f"no list {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not lines[0].startswith("# ") or "spare_list.py" not in lines[0]:
        fail(f"{path} does not begin with the line that names its generator")
    if len(lines) < 2 or lines[1] != HEADER:
        fail(f"{path} lacks the column line '{HEADER}'")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split(",")
        if len(fields) != len(HEADER.split(",")):
            fail(f"{path}, line {number}: {len(fields)} fields, not {len(HEADER.split(','))}")
        rows[fields[0]] = fields
    return rows


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
def write(design, masters, source, path):
    rows = spare_rows(design, masters)
    if not rows:
        fail(f"{source} holds no spare cell")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# carillon spare cells, written by scripts/spare_list.py from {source}\n")
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print(f"wrote {path}: {len(rows)} spare cells in {len({row[1] for row in rows})} groups")


def check(design, masters, list_path, source, fresh, placed, move_limit):
    expected = read_list(list_path)
    if fresh:
        write(design, masters, source, fresh)
    found = {row[0]: row for row in spare_rows(design, masters)}
    problems = []

    # Since detailed placement, which legalized the field
    if placed:
        moves = []
        for row in spare_rows(placed, masters):
            name, now = row[0], found.get(row[0])
            if now is None or "-" in (row[4], now[4]):
                continue
            moves.append(abs(float(now[4]) - float(row[4])) + abs(float(now[5]) - float(row[5])))
            if moves[-1] > move_limit:
                problems.append(f"{name} moved {moves[-1]:.2f} um since placement, more than {move_limit:g} um")
        if not moves:
            problems.append("no spare of the layout is in the placed layout")
        else:
            print(f"since placement: {sum(m > 0 for m in moves)} of {len(moves)} spares moved, "
                  f"at most {max(moves):.2f} um")

    # Against the list
    for name, row in expected.items():
        if name not in found:
            problems.append(f"{name} is missing")
            continue
        now = found[name]
        if now[3] != row[3]:
            problems.append(f"{name} is resized from {row[3]} to {now[3]}")
        if now[4:6] != row[4:6]:
            problems.append(f"{name} moved from ({row[4]}, {row[5]}) to ({now[4]}, {now[5]})")
        elif now[6] != row[6]:
            problems.append(f"{name} is flipped from {row[6]} to {now[6]}")
        if now[7] != row[7]:
            problems.append(f"{name} has inputs {now[7]}, the list {row[7]}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} is not in the list")

    # Inputs on tie nets, outputs open
    components = design["components"]
    for name in sorted(found):
        master = components[name][0]
        for pin in masters[master]["inputs"]:
            net = design["pins_of"].get((name, pin))
            drivers = [(c, p) for c, p in design["nets"].get(net, [])
                       if c != "PIN" and p in masters.get(components.get(c, ("",))[0], {}).get("outputs", [])]
            if net is None or len(drivers) != 1 or not TIE.match(components[drivers[0][0]][0]):
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie net")
        for pin in masters[master]["outputs"]:
            net = design["pins_of"].get((name, pin))
            others = [(c, p) for c, p in design["nets"].get(net, []) if (c, p) != (name, pin)]
            if TIE.match(master):
                strangers = [f"{c}/{p}" for c, p in others if not c.startswith(PREFIX)]
                if strangers:
                    problems.append(f"{name} ties {strangers[0]}, which is no spare")
            elif others:
                problems.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")

    for problem in problems[:40]:
        print("FAIL " + problem)
    if len(problems) > 40:
        print(f"FAIL ... and {len(problems) - 40} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"SPARE CHECK {verdict}: {len(found)} spares in the layout, {len(expected)} in {list_path}, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def reach(design, masters):
    dbu = design["dbu"]
    centres, spares, spare_area, cell_area = [], {}, 0.0, 0.0
    for name, (master, place) in design["components"].items():
        if place is None or PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        width, height = masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (place[0] / dbu + width / 2, place[1] / dbu + height / 2)
        cell_area += width * height
        if name.startswith(PREFIX):
            spare_area += width * height
            spares.setdefault(NAME.match(name).group(2), []).append(centre)
        else:
            centres.append(centre)
    if not spares:
        fail("the layout holds no spare cell")
    cells = np.array(centres)
    print(f"{'kind':8s} {'spares':>6s} {'reach um':>9s} {'mean um':>8s}")
    for kind in sorted(spares):
        if kind.startswith("tie"):
            continue
        points = np.array(spares[kind])
        nearest = np.full(len(cells), np.inf)
        for start in range(0, len(points), 64):
            block = points[start:start + 64]
            distance = (np.abs(cells[:, None, 0] - block[None, :, 0]) +
                        np.abs(cells[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = np.minimum(nearest, distance)
        print(f"{kind:8s} {len(points):6d} {nearest.max():9.1f} {nearest.mean():8.1f}")
    count = sum(len(v) for v in spares.values())
    print(f"spare cells {count}, {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells "
          f"({100 * spare_area / cell_area:.2f}%), over {len(cells)} other placed cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["write", "check", "reach"])
    parser.add_argument("def_file")
    parser.add_argument("--list", help="the spare list to write or to check against")
    parser.add_argument("--fresh", help="check: where the list of the DEF is written as well")
    parser.add_argument("--placed", help="check: the placed DEF, from which no spare may move far")
    parser.add_argument("--move-limit", type=float, default=5.0, help="check: um of Manhattan distance")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef_dir)
    if not masters:
        fail(f"no LEF cells in {args.lef_dir}")
    design = read_layout(args.def_file)
    if args.step in ("write", "check") and not args.list:
        fail(f"{args.step} needs --list")
    if args.step == "write":
        write(design, masters, os.path.basename(args.def_file), args.list)
        return 0
    if args.step == "check":
        placed = read_layout(args.placed) if args.placed else None
        return check(design, masters, args.list, os.path.basename(args.def_file), args.fresh,
                     placed, args.move_limit)
    return reach(design, masters)


if __name__ == "__main__":
    sys.exit(main())
