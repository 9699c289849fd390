#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: floorplan, scan and layer targets of carillon
# ==============================================================================
"""Holds the floorplan DEF, the placed DEF and the flow's settings to the
targets of the specification: utilization at the floorplan, outline, pin
edges, macro keep-outs and orientation, scan chains and their order along
the clock tree, and routing layers.

Exit status 0 only when every check ran and passed."""

import argparse
import glob
import os
import re
import sys

# The starting utilization is the chosen one that flow/config.mk gives as
# CORE_UTILIZATION, held within a point.
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CLEARANCE = 14.0
FLUSH = 0.27
HALO_DENSITY = 30.0
CHAINS = 16
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
SYNCHRONIZER = re.compile(r"(^|\.)(meta_q|sync_q)(\$|\[|$)|^(u_clk_rst|u_hclk_rst)\.")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------
EDGES = [
    (r"^(layer_data|layer_valid|layer_ready)\b", "west"),
    (r"^(dac_data|dac_valid|fb_data|fb_valid)\b", "east"),
    (r"^(tx_hold|ahb_\w+|hclk|hresetn)\b", "north"),
    (r"^(clk|rst_n|scan_en|scan_in|scan_out)\b", "south"),
]

failures = []
# Items held open by the pending list: key -> reason. A row
# NAME:check-floorplan:KEY of that list holds the item of that key open: it is
# still judged and printed as OPEN, and it fails nothing. An item so listed
# that passes fails, since its row must then be removed.
held = {}
opened = []


def fail(message, key=None):
    if key in held:
        opened.append(key)
        print(f"OPEN {message} (pending: {held[key][:80]})")
        return
    failures.append(message)
    print("FAIL " + message)


def passed(message, key=None):
    if key in held:
        fail(f"{message}: passes, so its pending row {key} must be removed")
        return
    print("pass " + message)


def read_pending(path):
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) == 3 and parts[1] == "check-floorplan":
            held[parts[2]] = words[1].strip() if len(words) > 1 else ""


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(folder):
    """Size of every macro and the edge of its signal pins in R0."""
    sizes, pin_edges = {}, {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name, width, pin_x = None, None, []
        in_signal = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin_x = words[1], []
                elif words[0] == "SIZE" and name:
                    width = float(words[1])
                    sizes[name] = (width, float(words[3]))
                elif words[0] == "USE":
                    in_signal = words[1] == "SIGNAL"
                elif words[0] == "RECT" and in_signal and name:
                    pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if pin_x and width:
                        left = all(x < width / 2 for x in pin_x)
                        right = all(x > width / 2 for x in pin_x)
                        pin_edges[name] = "west" if left else "east" if right else "both"
                    name = None
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "pin_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]),
                                           int(words[9]), float(words[11])))
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
        design["components"][unescape(words[1])] = (words[2], place)
    elif section == "PINS" and words[0] == "-":
        for layer in re.findall(r"\+ LAYER (\w+)", text):
            design["pin_layers"].add(layer)
        if "USE POWER" in text or "USE GROUND" in text:
            return
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][unescape(words[1])] = (float(match.group(2)), float(match.group(3))) if match else None
    elif section == "NETS" and words[0] == "-":
        # Connections come ahead of the first option, and routed wires after it.
        connections = text.split(" + ")[0]
        design["nets"][unescape(words[1])] = [
            (unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+) ", text):
            design["special_layers"].add(layer)
    elif section == "BLOCKAGES" and "PLACEMENT" in text:
        density = re.search(r"PARTIAL ([\d.]+)", text)
        box = [float(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
               re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
        design["blockages"].append((box, float(density.group(1)) if density else 100.0))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
def core_box(design):
    dbu = design["dbu"]
    x0 = min(r[0] for r in design["rows"])
    y0 = min(r[1] for r in design["rows"])
    x1 = max(r[0] + r[2] * r[4] for r in design["rows"])
    y1 = max(r[1] for r in design["rows"])
    height = min(b - a for a, b in zip(sorted({r[1] for r in design["rows"]}),
                                        sorted({r[1] for r in design["rows"]})[1:]))
    return [x0 / dbu, y0 / dbu, x1 / dbu, (y1 + height) / dbu]


def check_outline(floorplan, sizes, target):
    core = core_box(floorplan)
    die = [v / floorplan["dbu"] for v in floorplan["die"]]
    cells = macros = 0.0
    for master, _ in floorplan["components"].values():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macros += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cells + macros) / core_area
    message = (f"utilization at the floorplan {utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
               f"core {core_area:.0f} um2), chosen {target:g}% +/- {UTILIZATION_TOLERANCE:g}")
    (passed if abs(utilization - target) <= UTILIZATION_TOLERANCE else fail)(message, "utilization")
    for name, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        message = f"{name} {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, aspect {ratio:.4f}"
        (passed if abs(ratio - ASPECT) <= ASPECT_TOLERANCE else fail)(message, f"aspect_{name}")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def check_pins(design):
    die = [v / design["dbu"] for v in design["die"]]
    wrong = []
    for name, place in design["pins"].items():
        expected = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} (unknown port)")
            continue
        if place is None:
            wrong.append(f"{name} (not placed)")
            continue
        x, y = (v / design["dbu"] for v in place)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distances, key=distances.get) != expected:
            wrong.append(f"{name} not on the {expected} edge")
    width = die[2] - die[0]
    if "tx_hold" in design["pins"] and design["pins"]["tx_hold"]:
        share = (design["pins"]["tx_hold"][0] / design["dbu"] - die[0]) / width
        if abs(share - 1 / 3) > 0.05:
            wrong.append(f"tx_hold at {share:.2f} of the north edge, not about a third")
    if "clk" in design["pins"] and design["pins"]["clk"]:
        share = (design["pins"]["clk"][0] / design["dbu"] - die[0]) / width
        if abs(share - 0.5) > 0.02:
            wrong.append(f"clk at {share:.2f} of the south edge, not at the centre")
    (fail if wrong else passed)(f"pin edges of {len(design['pins'])} ports" +
                                 ("".join("\n    " + w for w in wrong[:20])))


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
def macro_boxes(design, sizes, pin_edges):
    dbu = design["dbu"]
    macros = {}
    for name, (master, place) in design["components"].items():
        if not master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        x, y, orient = place[0] / dbu, place[1] / dbu, place[2]
        edge = pin_edges.get(master, "both")
        if orient in ("FN", "S") and edge in ("west", "east"):
            edge = "east" if edge == "west" else "west"
        macros[name] = {"box": [x, y, x + width, y + height], "orient": orient, "pin_edge": edge}
    return macros


def check_macros(design, floorplan, sizes, pin_edges):
    core = core_box(design)
    macros = macro_boxes(design, sizes, pin_edges)
    problems = []
    if len(macros) != 11:
        problems.append(f"{len(macros)} SRAM macros, not 11")
    for name, macro in macros.items():
        box = macro["box"]
        if macro["orient"] not in ("N", "FN"):
            problems.append(f"{name} is {macro['orient']}, neither R0 nor MY")
        if macro["pin_edge"] not in ("west", "east"):
            problems.append(f"{name} has its pins on no single edge")
        margins = {"west": box[0] - core[0], "east": core[2] - box[2],
                   "south": box[1] - core[1], "north": core[3] - box[3]}
        for side, margin in margins.items():
            if margin < -1e-6:
                problems.append(f"{name} lies outside the core on the {side}")
            elif FLUSH < margin < CLEARANCE - 1e-6:
                problems.append(f"{name} is {margin:.2f} um from the {side} core edge")
            elif margin <= FLUSH and side == macro["pin_edge"]:
                problems.append(f"{name} has its pin edge flush with the core edge")
        if not has_halo(box, macro["pin_edge"], blockage_list(floorplan)):
            problems.append(f"{name} has no hold-buffer halo at its pin edge")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first]["box"], macros[second]["box"]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 1e-6 and overlap_y > 1e-6:
                problems.append(f"{first} overlaps {second}")
            elif overlap_y > 1e-6:
                gap = -overlap_x
                if gap < 1e-6:
                    left, right = (first, second) if a[0] < b[0] else (second, first)
                    if macros[left]["pin_edge"] != "west" or macros[right]["pin_edge"] != "east":
                        problems.append(f"{left} and {right} abut with a pin edge between them")
                elif gap < CLEARANCE - 1e-6:
                    problems.append(f"{first} and {second} are {gap:.2f} um apart")
            elif overlap_x > 1e-6 and -overlap_y < CLEARANCE - 1e-6:
                problems.append(f"{first} and {second} are {-overlap_y:.2f} um apart")
    (fail if problems else passed)(f"keep-outs, halos and orientation of {len(macros)} macros" +
                                   "".join("\n    " + p for p in problems))


def has_halo(box, edge, blockages):
    for strip, density in blockages:
        if density > HALO_DENSITY or strip[2] - strip[0] < 1.0:
            continue
        if strip[1] > box[1] + FLUSH or strip[3] < box[3] - FLUSH:
            continue
        if edge == "west" and abs(strip[2] - box[0]) < 1e-3:
            return True
        if edge == "east" and abs(strip[0] - box[2]) < 1e-3:
            return True
    return False


def blockage_list(design):
    dbu = design["dbu"]
    return [([v / dbu for v in box], density) for box, density in design["blockages"]]


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_scan(design, chains, label="placed", ordered=False):
    components = design["components"]
    pins_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pins_of[(component, pin)] = net
    loads = {net: [(c, p) for c, p in pins if c == "PIN" or p not in OUTPUT_PINS]
             for net, pins in design["nets"].items()}
    driver = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN" or pin in OUTPUT_PINS:
                driver[net] = (component, pin)

    def clock_root(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        component, pin = source
        if component == "PIN":
            return pin
        master = components[component][0]
        upstream = "CLK" if master.startswith("ICG") else "A"
        return clock_root(pins_of.get((component, upstream)), depth + 1)

    def clock_group(flop):
        """Leaf net of a flip-flop and the first clock gate above it, or the
        leaf itself where no gate stands above."""
        leaf = pins_of.get((flop, "CLK"))
        net = leaf
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return leaf, "leaf " + str(leaf)
            if components[source[0]][0].startswith("ICG"):
                return leaf, "gate " + source[0]
            net = pins_of.get((source[0], "A"))
        return leaf, "leaf " + str(leaf)

    def returns(keys):
        """First key that comes back after the chain has left it."""
        seen, current = set(), None
        for key in keys:
            if key != current:
                if key in seen:
                    return key
                seen.add(key)
                current = key
        return None

    def scan_targets(net, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append((component, pin))
                continue
            master = components[component][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((component, pin))
            elif re.match(r"^(BUF|INV)", master) and pin == "A" and depth < 16:
                found.extend(scan_targets(pins_of.get((component, "Y")), depth + 1))
        return found

    problems = []
    # Spare flip-flops have tied inputs and belong to no chain.
    flops = {name for name, (master, _) in components.items()
             if master.startswith("SDFH") and not SPARE.match(name)}
    plain = [name for name, (master, _) in components.items()
             if master.startswith("DFF") and not SYNCHRONIZER.search(name)]
    if plain:
        problems.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    stitched = set()
    lengths = {"clk": [], "hclk": []}
    crossings = {"gate": 0, "leaf": 0}
    for k in range(chains):
        net = pins_of.get(("PIN", f"scan_in[{k}]"))
        chain, domains = [], set()
        for _ in range(len(flops) + 1):
            targets = scan_targets(net)
            if len(targets) != 1:
                problems.append(f"chain {k} forks or ends at net {net}")
                break
            component, pin = targets[0]
            if component == "PIN":
                if pin != f"scan_out[{k}]":
                    problems.append(f"chain {k} ends at {pin}")
                break
            if SYNCHRONIZER.search(component):
                problems.append(f"chain {k} holds synchronizer stage {component}")
            chain.append(component)
            domains.add(clock_root(pins_of.get((component, "CLK"))))
            net = pins_of.get((component, "QN"))
        stitched.update(chain)
        if ordered and chain:
            places = [clock_group(flop) for flop in chain]
            gate = returns(group for _, group in places)
            if gate:
                problems.append(f"chain {k} comes back to the flip-flops of {gate} after leaving them")
            leaf = returns(leaf for leaf, _ in places)
            if leaf:
                problems.append(f"chain {k} comes back to leaf net {leaf} after leaving it")
            for before, after in zip(places, places[1:]):
                if before[1] != after[1]:
                    crossings["gate"] += 1
                elif before[0] != after[0]:
                    crossings["leaf"] += 1
        if len(domains) != 1 or not domains <= {"clk", "hclk"}:
            problems.append(f"chain {k} is clocked by {sorted(map(str, domains))}")
        else:
            lengths[domains.pop()].append(len(chain))
    if stitched != flops:
        problems.append(f"{len(flops - stitched)} scan flip-flops on no chain")
    for domain, values in lengths.items():
        if values and max(values) - min(values) > 1:
            problems.append(f"{domain} chains range from {min(values)} to {max(values)} flip-flops")
    summary = ", ".join(f"{len(v)} on {d} ({min(v)} to {max(v)})" for d, v in lengths.items() if v)
    if ordered:
        summary += f", {crossings['gate']} hops between clock groups and {crossings['leaf']} between leaves of a group"
    (fail if problems else passed)(f"{chains} scan chains on the {label} layout: {summary}" +
                                   "".join("\n    " + p for p in problems[:20]))


# ------------------------------------------------------------------------------
# Routing layers and settings
# ------------------------------------------------------------------------------
def check_layers(design, settings):
    problems = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        if value not in LAYERS:
            problems.append(f"{key} is {value}, outside M1 to M7")
    used = {layer for layer in design["special_layers"] | design["pin_layers"]
            if re.match(r"^M\d+$", layer)} - set(LAYERS)
    if used:
        problems.append("supply or pin shapes on " + " ".join(sorted(used)))
    if settings.get("CORE_ASPECT_RATIO") is None or abs(float(settings["CORE_ASPECT_RATIO"]) - 1 / ASPECT) > 0.001:
        problems.append(f"CORE_ASPECT_RATIO is {settings.get('CORE_ASPECT_RATIO')}")
    if settings.get("CORE_UTILIZATION") is None:
        problems.append("CORE_UTILIZATION is not set")
    if not settings.get("CARILLON_OUTLINE_UNITS"):
        problems.append("CARILLON_OUTLINE_UNITS is not set, so the outline is not fixed")
    (fail if problems else passed)("routing layers M1 to M7 and outline settings" +
                                   "".join("\n    " + p for p in problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--ordered", action="append", default=[],
                        help="DEF after the clock tree, whose chains must keep the flip-flops of each clock gate "
                             "and of each leaf together")
    parser.add_argument("--config", required=True, help="the flow's design settings")
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--pending", help="list of open items; NAME:check-floorplan:KEY holds an item open")
    arguments = parser.parse_args()
    try:
        if arguments.pending:
            read_pending(arguments.pending)
        sizes, pin_edges = read_lef_sizes(arguments.lef)
        settings = read_settings(arguments.config)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        if settings.get("CORE_UTILIZATION") is None:
            raise ValueError(f"{arguments.config} sets no CORE_UTILIZATION")
        check_outline(floorplan, sizes, float(settings["CORE_UTILIZATION"]))
        check_pins(placed)
        check_macros(placed, floorplan, sizes, pin_edges)
        check_scan(placed, arguments.chains)
        for path in arguments.ordered:
            check_scan(read_def(path), arguments.chains, os.path.basename(path), ordered=True)
        check_layers(placed, settings)
    except (OSError, KeyError, ValueError, IndexError, AttributeError, TypeError) as error:
        fail(f"check could not run: {error!r}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "OPEN" if opened else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
