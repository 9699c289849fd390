#!/usr/bin/env python3
# ==============================================================================
# spare_list.py: spare-cell list, its check, reach and used spares
# ==============================================================================
"""write: the spare cells of a DEF as a list. check: the DEF's spares against a
committed list, and their inputs on tie nets with outputs open. reach: the
largest Manhattan distance from a placed cell to the nearest free spare of each
kind, and the spares' share of the standard-cell area. used: the distance from
each spare that a change uses to the other pins of its nets.

With --plan, the spares that the metal change's plan names are used: their
inputs must be on the plan's nets instead of the tie nets.

Exit status 0 only when the step ran and, for check and used, every spare
passed."""

import argparse
import glob
import json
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
PLAN_HEADER = HEADER + ",status,use"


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
    """Rows by instance, with the status and use of a list written without a plan taken as free."""
    if not os.path.isfile(path):
        fail(f"no list {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not lines[0].startswith("# ") or "spare_list.py" not in lines[0]:
        fail(f"{path} does not begin with the line that names its generator")
    if len(lines) < 2 or lines[1] not in (HEADER, PLAN_HEADER):
        fail(f"{path} lacks the column line '{HEADER}' or '{PLAN_HEADER}'")
    columns = len(lines[1].split(","))
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split(",")
        if len(fields) != columns:
            fail(f"{path}, line {number}: {len(fields)} fields, not {columns}")
        if columns == len(HEADER.split(",")):
            fields += ["free", ""]
        elif fields[8] not in ("free", "used") or (fields[8] == "used") != bool(fields[9]):
            fail(f"{path}, line {number}: status '{fields[8]}' with use '{fields[9]}'")
        rows[fields[0]] = fields
    return rows


def read_plan(path):
    """Gates of a metal change's plan by the spare that each one uses."""
    if not os.path.isfile(path):
        fail(f"no plan {path}")
    try:
        with open(path) as handle:
            plan = json.load(handle)
        gates = plan["gates"]
        used = {}
        for gate in gates:
            spare = gate["spare"]
            if spare in used:
                fail(f"{path}: gates {used[spare]['name']} and {gate['name']} both use {spare}")
            used[spare] = {"name": gate["name"], "kind": gate["kind"], "group": gate["group"],
                           "pins": {pin: entry["net"] for pin, entry in gate["pins"].items()}}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is no plan with gates, spares and pin nets ({error!r})")
    if not used:
        fail(f"{path} uses no spare")
    return used


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
def on_tie_net(design, masters, name, pin):
    """The net of the pin has exactly one cell driver, and that is a tie cell."""
    components = design["components"]
    net = design["pins_of"].get((name, pin))
    drivers = [(c, p) for c, p in design["nets"].get(net, [])
               if c != "PIN" and p in masters.get(components.get(c, ("",))[0], {}).get("outputs", [])]
    return net is not None and len(drivers) == 1 and bool(TIE.match(components[drivers[0][0]][0]))


def origin(design, component, pin):
    """Placement origin of a member of a net in um, or None where it has none."""
    dbu = design["dbu"]
    if component == "PIN":
        place = design["pins"].get(pin)
    else:
        place = design["components"].get(component, (None, None))[1]
    return None if place is None else (place[0] / dbu, place[1] / dbu)


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
def status_of(name, used):
    if used is None:
        return []
    return ["used", used[name]["name"]] if name in used else ["free", ""]


def describe(row):
    return f"used by {row[9]}" if row[8] == "used" else "free"


def write(design, masters, source, path, used):
    rows = spare_rows(design, masters)
    if not rows:
        fail(f"{source} holds no spare cell")
    if used is not None:
        absent = sorted(set(used) - {row[0] for row in rows})
        if absent:
            fail(f"the plan uses {absent[0]}, which {source} does not hold")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# carillon spare cells, written by scripts/spare_list.py from {source}\n")
        handle.write((HEADER if used is None else PLAN_HEADER) + "\n")
        for row in rows:
            handle.write(",".join(row + status_of(row[0], used)) + "\n")
    count = f", {len(used)} of them used" if used is not None else ""
    print(f"wrote {path}: {len(rows)} spare cells in {len({row[1] for row in rows})} groups{count}")


def check(design, masters, list_path, source, fresh, placed, move_limit, used):
    expected = read_list(list_path)
    if fresh:
        write(design, masters, source, fresh, used)
    found = {row[0]: row + (status_of(row[0], used) or ["free", ""]) for row in spare_rows(design, masters)}
    planned = used or {}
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
        if now[8:10] != row[8:10]:
            problems.append(f"{name} is {describe(row)} in the list and {describe(now)} "
                            f"{'by the plan' if used is not None else 'with no plan given'}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} is not in the list")

    # Against the plan
    for name in sorted(set(planned) - set(found)):
        problems.append(f"{name} of gate {planned[name]['name']} is not in the layout")
    for name in sorted(set(planned) & set(found)):
        gate = planned[name]
        if (gate["group"], gate["kind"]) != (found[name][1], found[name][2]):
            problems.append(f"{name} is {found[name][1]} {found[name][2]}, the plan's {gate['name']} "
                            f"is {gate['group']} {gate['kind']}")
        pins = masters[design["components"][name][0]]
        for pin, net in sorted(gate["pins"].items()):
            if pin not in pins["inputs"] + pins["outputs"]:
                problems.append(f"{name} has no pin {pin} for {gate['name']}")
                continue
            now = design["pins_of"].get((name, pin))
            if now != net:
                problems.append(f"{name}/{pin} is on {now or 'no net'}, the plan gives {net} for {gate['name']}")

    # Free inputs on tie nets and outputs open, used inputs off them
    components = design["components"]
    for name in sorted(found):
        master = components[name][0]
        gate = planned.get(name)
        for pin in masters[master]["inputs"]:
            net = design["pins_of"].get((name, pin))
            tied = on_tie_net(design, masters, name, pin)
            if gate and pin in gate["pins"]:
                if tied:
                    problems.append(f"{name}/{pin} of {gate['name']} is still on the tie net {net}")
            elif not tied:
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie net")
        for pin in masters[master]["outputs"]:
            net = design["pins_of"].get((name, pin))
            others = [(c, p) for c, p in design["nets"].get(net, []) if (c, p) != (name, pin)]
            if TIE.match(master):
                strangers = [f"{c}/{p}" for c, p in others if not c.startswith(PREFIX)]
                if strangers:
                    problems.append(f"{name} ties {strangers[0]}, which is no spare")
            elif gate and pin in gate["pins"]:
                if not others:
                    problems.append(f"{name}/{pin} of {gate['name']} drives nothing")
            elif others:
                problems.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")

    for problem in problems[:40]:
        print("FAIL " + problem)
    if len(problems) > 40:
        print(f"FAIL ... and {len(problems) - 40} more")
    verdict = "FAIL" if problems else "PASS"
    count = f" ({len(set(planned) & set(found))} used)" if used is not None else ""
    print(f"SPARE CHECK {verdict}: {len(found)} spares in the layout{count}, {len(expected)} in {list_path}, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def reach(design, masters, used, limit=None):
    dbu = design["dbu"]
    planned = used or {}
    centres, spares, counts, spare_area, cell_area = [], {}, {}, 0.0, 0.0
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
        if not name.startswith(PREFIX):
            centres.append(centre)
            continue
        kind = NAME.match(name).group(2)
        tally = counts.setdefault(kind, {"free": 0, "used": 0})

        # A used spare is logic of the change, so it counts among the cells that need reach
        if name in planned:
            tally["used"] += 1
            centres.append(centre)
            continue
        tally["free"] += 1
        spare_area += width * height
        spares.setdefault(kind, []).append(centre)
    if not spares:
        fail("the layout holds no free spare cell")
    cells = np.array(centres)
    over = []
    print(f"{'kind':8s} {'free':>6s} {'used':>6s} {'reach um':>9s} {'mean um':>8s}")
    for kind in sorted(counts):
        if kind.startswith("tie"):
            continue
        if kind not in spares:
            print(f"{kind:8s} {0:6d} {counts[kind]['used']:6d} {'-':>9s} {'-':>8s}")
            continue
        points = np.array(spares[kind])
        nearest = np.full(len(cells), np.inf)
        for start in range(0, len(points), 64):
            block = points[start:start + 64]
            distance = (np.abs(cells[:, None, 0] - block[None, :, 0]) +
                        np.abs(cells[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = np.minimum(nearest, distance)
        print(f"{kind:8s} {len(points):6d} {counts[kind]['used']:6d} {nearest.max():9.1f} {nearest.mean():8.1f}")
        # The limit is judged at the table's precision of 0.1 um
        if limit is not None and round(nearest.max(), 1) > limit:
            over.append(f"{kind} reaches {nearest.max():.1f} um, more than {limit:g} um")
    free = sum(len(v) for v in spares.values())
    taken = sum(tally["used"] for tally in counts.values())
    print(f"spare cells {free + taken}, {free} free and {taken} used; free spares {spare_area:.1f} um2 of "
          f"{cell_area:.1f} um2 of standard cells ({100 * spare_area / cell_area:.2f}%), "
          f"over {len(cells)} placed cells that are no free spare")
    if limit is None:
        return 0
    for problem in over:
        print("FAIL " + problem)
    verdict = "FAIL" if over else "PASS"
    print(f"SPARE REACH {verdict}: {len(over)} kinds over {limit:g} um")
    return 1 if over else 0


def report_used(design, masters, used, limit):
    """Distance from each used spare to the driver of each input's net and to
    the farthest load of each output's net, from placement origins."""
    problems = []
    print(f"distances in um between placement origins; limit {limit:g} um on the driver of each input "
          "and the farthest load of each output")
    print(f"{'gate':16s} {'kind':6s} {'group':5s} {'spare':22s} {'x um':>8s} {'y um':>8s} {'orient':6s}")
    for name, gate in sorted(used.items(), key=lambda item: item[1]["name"]):
        entry = design["components"].get(name)
        if entry is None or entry[1] is None:
            problems.append(f"{gate['name']} uses {name}, which the layout does not place")
            continue
        master, place = entry
        here = origin(design, name, None)
        print(f"{gate['name']:16s} {gate['kind']:6s} {gate['group']:5s} {name:22s} "
              f"{here[0]:8.3f} {here[1]:8.3f} {place[2]:6s}")
        largest = (-1.0, None, None)
        for pin in masters[master]["inputs"] + masters[master]["outputs"]:
            net = design["pins_of"].get((name, pin))
            if pin not in gate["pins"]:
                continue
            if net is None:
                problems.append(f"{gate['name']} ({name}/{pin}) is on no net")
                continue
            far, member, driver = 0.0, "-", None
            others = [(c, p) for c, p in design["nets"][net] if (c, p) != (name, pin)]
            for component, other in others:
                point = origin(design, component, other)
                if point is None:
                    problems.append(f"{gate['name']} ({name}/{pin}) shares {net} with {component}/{other}, "
                                    "which has no place")
                    continue
                distance = abs(point[0] - here[0]) + abs(point[1] - here[1])
                if distance > far:
                    far, member = distance, f"{component}/{other}"
                cell = design["components"].get(component, ("",))[0]
                if pin in masters[master]["inputs"] and (component == "PIN" or
                                                         other in masters.get(cell, {}).get("outputs", [])):
                    driver = distance
            source = "-" if driver is None else f"{driver:.2f}"
            print(f"  {pin:4s} {net:28s} pins {len(others) + 1:4d}  driver {source:>6s}  "
                  f"farthest {far:6.2f}  {member}")
            judged = far if pin in masters[master]["outputs"] else (driver if driver is not None else far)
            if judged > largest[0]:
                largest = (judged, pin, net)
        if largest[0] > limit:
            problems.append(f"{gate['name']} ({name}) reaches {largest[0]:.2f} um on {largest[1]} ({largest[2]}), "
                            f"more than {limit:g} um")
    for problem in problems:
        print("FAIL " + problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"SPARE USE {verdict}: {len(used)} used spares, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["write", "check", "reach", "used"])
    parser.add_argument("def_file")
    parser.add_argument("--list", help="the spare list to write or to check against")
    parser.add_argument("--plan", help="the metal change's plan, whose gates name the used spares")
    parser.add_argument("--fresh", help="check: where the list of the DEF is written as well")
    parser.add_argument("--placed", help="check: the placed DEF, from which no spare may move far")
    parser.add_argument("--move-limit", type=float, default=5.0, help="check: um of Manhattan distance")
    parser.add_argument("--limit", type=float, default=15.0, help="used: um from a used spare to its nets' pins")
    parser.add_argument("--reach-limit", type=float, help="reach: fail when a kind reaches farther, in um")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef_dir)
    if not masters:
        fail(f"no LEF cells in {args.lef_dir}")
    if args.step in ("write", "check") and not args.list:
        fail(f"{args.step} needs --list")
    if args.step == "used" and not args.plan:
        fail("used needs --plan")
    used = read_plan(args.plan) if args.plan else None
    design = read_layout(args.def_file)
    if args.step == "write":
        write(design, masters, os.path.basename(args.def_file), args.list, used)
        return 0
    if args.step == "check":
        placed = read_layout(args.placed) if args.placed else None
        return check(design, masters, args.list, os.path.basename(args.def_file), args.fresh,
                     placed, args.move_limit, used)
    if args.step == "used":
        return report_used(design, masters, used, args.limit)
    return reach(design, masters, used, args.reach_limit)


if __name__ == "__main__":
    sys.exit(main())
