#!/usr/bin/env python3
# ==============================================================================
# metal_change.py: a change in spare cells and metal alone
# ==============================================================================

import argparse
import collections
import glob
import gzip
import json
import math
import os
import random
import subprocess
import tempfile
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDFH", "DFFHQN", "ICG", "DHL", "DLL", "fakeram")
PATTERNS = 8192
# Pieces on these layers may go when a cut leaves them without a pin
PRUNE_LAYERS = {"M1", "M2", "M3", "V1", "V2"}


def die(message):
    print(f"METAL CHANGE ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------
def read_change(path):
    change = {"define": {}, "bias": [], "signal": {}, "gate": [], "cut": []}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        if kind in ("define", "signal"):
            change[kind][words[1]] = " ".join(words[2:])
        elif kind == "bias":
            change["bias"].append((words[1], float(words[2])))
        elif kind == "gate":
            pins = dict(word.split("=", 1) for word in words[3:])
            change["gate"].append({"name": words[1], "kind": words[2], "pins": pins})
        elif kind == "cut":
            change["cut"].append({"pin": words[1], "net": words[2]})
        else:
            die(f"{path}:{number}: line not understood")
    return change


# ------------------------------------------------------------------------------
# Netlist and cell functions
# ------------------------------------------------------------------------------
def cell_functions(lib_dir):
    functions = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_TT_*.lib*") + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_TT_*.lib*")
    if not files:
        die(f"no Liberty files in {lib_dir}")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            pins = {}
            for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', cell, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', match.group(2))
                if function:
                    pins[match.group(1)] = function.group(1)
            if pins:
                functions[base_cell(name)] = pins
    return functions


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def python_function(text):
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def expand_bits(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def simulate(instances, functions, bias):
    """Values of every net on random patterns. Register outputs are free, the
    biased registers take 1 with their own probability."""
    generator = random.Random(1)
    mask = (1 << PATTERNS) - 1

    def pattern(probability):
        value = 0
        for bit in range(PATTERNS):
            if generator.random() < probability:
                value |= 1 << bit
        return value

    register_probability = {}
    for name, probability in bias:
        for bit in expand_bits(name):
            register_probability[bit] = probability
    values, registers, driver = {}, {}, {}
    gates = []
    for cell, name, pins in instances:
        kind = base_cell(cell)
        if kind.startswith("TIELO"):
            values[pins.get("L")] = 0
            continue
        if kind.startswith("TIEHI"):
            values[pins.get("H")] = mask
            continue
        if kind.startswith(SEQUENTIAL) or kind not in functions:
            register = name.split("$", 1)[0]
            probability = register_probability.get(register, 0.5)
            for pin, net in pins.items():
                if pin in ("QN", "Q", "GCLK") or pin.startswith("rd_out"):
                    value = pattern(probability)
                    values[net] = value if pin != "QN" else mask ^ value
                    if pin in ("Q", "QN"):
                        registers[register] = value
            continue
        gates.append((kind, pins))
        for pin in functions[kind]:
            if pin in pins:
                driver[pins[pin]] = len(gates) - 1

    sys.setrecursionlimit(200000)

    def value_of(net):
        if net in values:
            return values[net]
        if net not in driver:
            values[net] = pattern(0.5)
            return values[net]
        kind, pins = gates[driver[net]]
        inputs = {pin: value_of(other) for pin, other in pins.items() if pin not in functions[kind]}
        for pin, function in functions[kind].items():
            if pin in pins:
                values[pins[pin]] = eval(python_function(function), {}, inputs) & mask
        return values[net]

    for net in list(driver):
        value_of(net)
    return values, registers, mask


_cone_cache = {}


def exact_match(net, expression, definitions, instances, functions):
    """Proves the net equal to the function of the registers, or not, by the
    SAT solver on the net's cone back to registers and ports. A net that
    matched on every random pattern can still differ on a rare input: compute_run_n
    first took net3099, which also falls at some clip-counter writes."""
    if "drivers" not in _cone_cache:
        drivers, register_of = {}, {}
        for cell, name, pins in instances:
            kind = base_cell(cell)
            if kind.startswith(SEQUENTIAL) or kind not in functions:
                for pin, other in pins.items():
                    if pin in ("QN", "Q"):
                        register_of[other] = (name.split("$", 1)[0], pin)
                continue
            for pin in functions[kind]:
                if pin in pins:
                    drivers[pins[pin]] = (kind, pins)
        _cone_cache["drivers"], _cone_cache["registers"] = drivers, register_of
    drivers, register_of = _cone_cache["drivers"], _cone_cache["registers"]
    leaves, order, seen = [], [], set()
    stack = [(net, False)]
    while stack:
        item, done = stack.pop()
        if done:
            order.append(item)
            continue
        if item in seen:
            continue
        seen.add(item)
        if item not in drivers:
            leaves.append(item)
            continue
        kind, pins = drivers[item]
        stack.append((item, True))
        for pin, other in pins.items():
            if pin not in functions[kind]:
                stack.append((other, False))
    registers = {}
    for leaf in leaves:
        if leaf in register_of:
            registers.setdefault(register_of[leaf][0], []).append(leaf)
    others = [leaf for leaf in leaves if leaf not in register_of]
    used = set(re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?", expand(expression, definitions)))
    missing = sorted(used - set(registers))
    if missing:
        return f"differs: its cone lacks {missing[0]}"

    # The cone and the function as one module, and a proof by the SAT solver that they agree
    ident = {}

    def wire(name):
        if name not in ident:
            ident[name] = f"w{len(ident)}"
        return ident[name]

    lines = []
    inputs = []
    for register, nets in registers.items():
        port = wire("reg:" + register)
        inputs.append(port)
        for leaf in nets:
            lines.append(f"assign {wire(leaf)} = {'~' if register_of[leaf][1] == 'QN' else ''}{port};")
    for leaf in others:
        inputs.append(wire(leaf))
    for item in order:
        kind, pins = drivers[item]
        for pin, function in functions[kind].items():
            if pin in pins:
                text = re.sub(r"\b([A-Z]\w*)\b", lambda m: wire(pins[m.group(1)]), function)
                lines.append(f"assign {wire(pins[pin])} = {python_function(text)};")
    target = re.sub(r"[A-Za-z_][\w.]*(?:\[\d+\])?", lambda m: wire("reg:" + m.group(0)),
                    expand(expression, definitions))
    declared = sorted(set(ident.values()))
    body = [f"module cone({', '.join(inputs)}, ok);"]
    body += [f"  input {port};" for port in inputs]
    body += ["  output ok;"]
    body += [f"  wire {name};" for name in declared if name not in inputs]
    body += ["  " + line for line in lines]
    body += [f"  assign ok = ({wire(net)}) == ({target});", "endmodule"]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cone.v")
        open(path, "w").write("\n".join(body) + "\n")
        run = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; proc; sat -prove ok 1 -verify"],
                             capture_output=True, text=True)
    if run.returncode == 0:
        return "equal"
    if "proof did fail" in run.stdout + run.stderr:
        return "differs"
    return "not decided: " + (run.stderr.strip().splitlines() or ["the solver gave no answer"])[-1]


def expand(expression, definitions):
    """The expression with every defined term written out."""
    for _ in range(10):
        expression = re.sub(r"[A-Za-z_][\w.]*(?:\[\d+\])?",
                            lambda m: f"({definitions[m.group(0)]})" if m.group(0) in definitions else m.group(0),
                            expression)
    return expression


class Signal:
    def __init__(self, value, mask):
        self.value, self.mask = value, mask

    def __and__(self, other):
        return Signal(self.value & other.value, self.mask)

    def __or__(self, other):
        return Signal(self.value | other.value, self.mask)

    def __xor__(self, other):
        return Signal(self.value ^ other.value, self.mask)

    def __invert__(self):
        return Signal(self.mask ^ self.value, self.mask)


def evaluate(expression, definitions, registers, mask):
    names = {}

    def lookup(match):
        token = match.group(0)
        if token in definitions:
            key = f"d_{len(names)}"
            names[key] = evaluate(definitions[token], definitions, registers, mask)
            return key
        if token not in registers:
            die(f"no register {token} in the base netlist")
        key = f"r_{len(names)}"
        names[key] = Signal(registers[token], mask)
        return key

    text = re.sub(r"[A-Za-z_][\w.]*(\[\d+\])?", lookup, expression)
    return eval(text, {}, names)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_components(def_path):
    text = open(def_path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in pattern.finditer(text[start:end]):
        places[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def resolve(args):
    change = read_change(args.change)
    modules = netlist.read_modules(args.netlist)
    top = modules.get("carillon") or die("no module carillon in the base netlist")
    instances = top.instances
    functions = cell_functions(args.lib_dir)
    values, registers, mask = simulate(instances, functions, change["bias"])
    places = read_components(args.defile)

    loads = collections.defaultdict(list)
    driver_of = {}
    pins_of = {}
    for cell, name, pins in instances:
        pins_of[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        if net.startswith("spare_") or net in ("VDD", "VSS"):
            continue
        by_value[value].append(net)

    # Candidate nets of each signal
    candidates = {}
    for name, expression in change["signal"].items():
        target = evaluate(expression, change["define"], registers, mask).value
        ones = bin(target).count("1")
        if ones < 64 or PATTERNS - ones < 64:
            die(f"signal {name} is {ones} of {PATTERNS} patterns: the bias leaves it untested")
        nets = by_value.get(target, [])
        if not nets:
            die(f"no net of release 1.3 carries signal {name} ({expression})")
        candidates[name] = nets

    def place_of(instance):
        entry = places.get(plain(instance))
        if entry is None:
            key = next((name for name in places if name.split("$", 1)[0] == instance), None)
            entry = places.get(key)
        return (entry[1], entry[2]) if entry else None

    def net_points(net):
        points = [place_of(name) for name, _ in loads.get(net, [])]
        if net in driver_of:
            points.append(place_of(driver_of[net][0]))
        return [point for point in points if point]

    # Spares: those nearest the cut pins take the gates
    anchors = [place_of(cut["pin"].rsplit("/", 1)[0]) for cut in change["cut"]]
    anchors = [point for point in anchors if point]
    if not anchors:
        die("the change cuts no pin, so it has no place")
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    free = collections.defaultdict(list)
    # Spares of the base layout: cells named spare_<group>_<kind>_<n> whose
    # inputs all lie on their group's tie net
    for instance, (cell, x, y) in places.items():
        match = re.match(r"^spare_([cd]\d+)_([a-z0-9]+)_\d+$", instance)
        if not match or match.group(2) == "tielo":
            continue
        group, kind = match.groups()
        inputs = [net for pin, net in pins_of[instance][1].items() if pin not in OUTPUT_PINS]
        if any(net != f"spare_{group}_tie" for net in inputs):
            continue
        point = (x, y)
        free[kind].append((distance(point, centre), instance, group, point))
    for kind in free:
        free[kind].sort()
    chosen = {}
    for gate in change["gate"]:
        if not free[gate["kind"]]:
            die(f"no free spare of kind {gate['kind']}")
        _, instance, group, point = free[gate["kind"]].pop(0)
        chosen[gate["name"]] = (instance, group, point)

    # Clock leaves: nets of the clock's tree reached from its port through
    # buffers alone, so that no clock gate stands ahead of the leaf
    def ungated_leaf(net, clock):
        seen = 0
        while net != clock and seen < 64:
            if net not in driver_of:
                return False
            name, _ = driver_of[net]
            cell = base_cell(pins_of[name][0])
            if not cell.startswith(("BUF", "INV")):
                return False
            net = pins_of[name][1]["A"]
            seen += 1
        return net == clock

    gates = []
    for gate in change["gate"]:
        instance, group, point = chosen[gate["name"]]
        pins = {}
        for pin, value in gate["pins"].items():
            if value.startswith("="):
                name = value[1:]
                nets = sorted(candidates[name],
                              key=lambda net: min([distance(point, p) for p in net_points(net)] or [math.inf]))
                best = None
                for net in nets:
                    verdict = exact_match(net, change["signal"][name], change["define"], instances, functions)
                    print(f"signal {name}: {net} {verdict}")
                    if verdict == "equal":
                        best = net
                        break
                if best is None:
                    die(f"no net of release 1.3 carries signal {name} on every input")
                pins[pin] = {"net": best, "tap": True, "signal": name}
            elif value.startswith("^"):
                inst, cut_pin = value[1:].rsplit("/", 1)
                key = next((name for name in pins_of if name.split("$", 1)[0] == inst), None)
                if key is None:
                    die(f"no instance {inst} in the base netlist")
                pins[pin] = {"net": pins_of[key][1][cut_pin], "tap": True, "signal": f"the net of {value[1:]}"}
            elif value.startswith("@"):
                clock = value[1:]
                leaves = [net for net in loads if net.startswith(f"clknet_leaf_") and net.endswith(f"_{clock}")
                          and ungated_leaf(net, clock)]
                best = min(leaves, key=lambda net: distance(point, place_of(driver_of[net][0])))
                pins[pin] = {"net": best, "tap": True, "signal": f"leaf of {clock}",
                             "leaf_driver": driver_of[best][0]}
            else:
                pins[pin] = {"net": "eco_" + value, "tap": False}
        gates.append({"name": gate["name"], "kind": gate["kind"], "spare": instance, "group": group,
                      "place": point, "pins": pins})
    cuts = []
    for cut in change["cut"]:
        inst, pin = cut["pin"].rsplit("/", 1)
        key = next(name for name in pins_of if name.split("$", 1)[0] == inst)
        cuts.append({"inst": key, "pin": pin, "from": pins_of[key][1][pin], "to": "eco_" + cut["net"]})
    result = {"change": args.change, "gates": gates, "cuts": cuts,
              "signals": {name: candidates[name] for name in candidates}}
    json.dump(result, open(args.out, "w"), indent=1)
    for gate in gates:
        pins = " ".join(f"{pin}={value['net']}" for pin, value in gate["pins"].items())
        print(f"gate {gate['name']:16s} {gate['kind']:6s} {gate['spare']:22s} group {gate['group']}  {pins}")
    for cut in cuts:
        print(f"cut  {cut['inst']}/{cut['pin']}: {cut['from']} -> {cut['to']}")


# ------------------------------------------------------------------------------
# DEF wiring
# ------------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_pieces(route):
    pieces = []
    for part in re.split(r"\bNEW\b", route):
        part = re.sub(r"^\+\s*ROUTED\s+", "", part.strip())
        if not part:
            continue
        layer, rest = (part.split(None, 1) + [""])[:2]
        head = rest.split("RECT")[0]
        points, last = [], (None, None)
        for match in POINT.finditer(head):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y, int(match.group(3)) if match.group(3) else None))
            last = (x, y)
        words = [word for word in POINT.sub("", head).split() if not word.isdigit() and word not in ("TAPER", "MASK")]
        rect = [int(v) for v in re.findall(r"-?\d+", rest.split("RECT")[1])][:4] if "RECT" in rest else None
        pieces.append({"layer": layer, "pts": points, "via": words[0] if words else None, "rect": rect,
                       "text": part})
    return pieces


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = collections.OrderedDict()
    body = text[start:end]
    first = body.index("\n    - ")
    for block in body[first:].split("\n    - ")[1:]:
        nets[plain(block.split(None, 1)[0])] = block
    return text, start, end, body[:first], nets


def split_block(block):
    """Header (name and pins), trailing properties, and routing of one net."""
    routed = block.find("+ ROUTED")
    head = block[:routed] if routed >= 0 else block.rstrip().rstrip(";")
    route = block[routed:].rstrip().rstrip(";") if routed >= 0 else ""
    name = head.split(None, 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    properties = head[head.find("+"):].strip() if "+" in head else ""
    return name, pins, properties, route


def join_block(name, pins, properties, pieces, trail="\n"):
    lines, line = [], f"{name}"
    for inst, pin in pins:
        item = f" ( {inst} {pin} )"
        if len(line) + len(item) > 180:
            lines.append(line)
            line = "     "
        line += item
    text = "\n".join(lines + [line]) + (f" {properties}" if properties else "")
    if pieces:
        text += "\n      + ROUTED " + "\n      NEW ".join(piece["text"] for piece in pieces)
    return text + " ;" + trail


class Geometry:
    def __init__(self, pins_path):
        self.pins = collections.defaultdict(list)
        self.vias = {}
        self.widths = {}
        for line in open(pins_path):
            words = line.split()
            if words[0] == "pin":
                self.pins[(plain(words[1]), words[2])].append((words[3], tuple(int(v) for v in words[4:8])))
            elif words[0] == "via":
                self.vias.setdefault(words[1], []).append((words[2], tuple(int(v) for v in words[3:7])))
            elif words[0] == "width":
                self.widths[words[1]] = int(words[2])

    def pin(self, inst, pin):
        shapes = self.pins.get((plain(inst), pin))
        if not shapes:
            die(f"no geometry for pin {inst}/{pin}")
        return shapes

    def rects(self, piece):
        x, y, _ = piece["pts"][0]
        if piece["via"]:
            if piece["via"] not in self.vias:
                die(f"no geometry for via {piece['via']}")
            return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in self.vias[piece["via"]]]
        if piece["rect"]:
            r = piece["rect"]
            return [(piece["layer"], (x + r[0], y + r[1], x + r[2], y + r[3]))]
        (x1, y1, e1), (x2, y2, e2) = piece["pts"]
        half = self.widths[piece["layer"]] // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            return [(piece["layer"], (min(x1, x2) - e1, y1 - half, max(x1, x2) + e2, y1 + half))]
        return [(piece["layer"], (x1 - half, min(y1, y2) - e1, x1 + half, max(y1, y2) + e2))]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def meets(first, second):
    return any(la == lb and touch(ra, rb) for la, ra in first for lb, rb in second)


def cut_and_prune(geometry, pieces, leaving, kept):
    """Pieces that touch a pin leaving the net go, and so do the pieces on M1 to
    M3 that they leave as dead ends."""
    removed = [piece for piece in pieces if meets(geometry.rects(piece), leaving)]
    kept_pieces = [piece for piece in pieces if not meets(geometry.rects(piece), leaving)]
    if not removed:
        return kept_pieces, removed
    rects = [geometry.rects(piece) for piece in kept_pieces]
    gone = [geometry.rects(piece) for piece in removed]
    alive = set(range(len(kept_pieces)))
    frontier = [i for i in alive if any(meets(rects[i], g) for g in gone)]
    while frontier:
        i = frontier.pop()
        if i not in alive or not {layer for layer, _ in rects[i]} <= PRUNE_LAYERS:
            continue
        neighbours = [j for j in alive if j != i and meets(rects[i], rects[j])]
        if kept_pieces[i]["via"]:
            # A via needs wiring or a pin on both of its metals
            metals = [(layer, rect) for layer, rect in rects[i] if layer.startswith("M")]
            dead = any(not meets([shape], kept) and not any(meets([shape], rects[j]) for j in neighbours)
                       for shape in metals)
        else:
            dead = not meets(rects[i], kept) and len(neighbours) <= 1
        if dead:
            alive.discard(i)
            frontier.extend(neighbours)
    removed += [kept_pieces[i] for i in range(len(kept_pieces)) if i not in alive]
    return [kept_pieces[i] for i in sorted(alive)], removed


def split_at_nodes(geometry, pieces):
    """Splits each segment at the points where other pieces of the net end on
    it. The extractor joins wiring only at shared points, so a branch that ends
    inside a segment of the base wiring would stay apart from it."""
    nodes = collections.defaultdict(set)
    for piece in pieces:
        if piece["via"]:
            x, y, _ = piece["pts"][0]
            for layer, _ in geometry.vias[piece["via"]]:
                nodes[layer].add((x, y))
        elif not piece["rect"]:
            for x, y, _ in piece["pts"]:
                nodes[piece["layer"]].add((x, y))
    result = []
    for piece in pieces:
        if piece["via"] or piece["rect"]:
            result.append(piece)
            continue
        (x1, y1, e1), (x2, y2, e2) = piece["pts"]
        if y1 == y2:
            inner = sorted(x for x, y in nodes[piece["layer"]] if y == y1 and min(x1, x2) < x < max(x1, x2))
            points = [(x, y1) for x in inner]
        else:
            inner = sorted(y for x, y in nodes[piece["layer"]] if x == x1 and min(y1, y2) < y < max(y1, y2))
            points = [(x1, y) for y in inner]
        if not points:
            result.append(piece)
            continue
        if (x1, y1) > (x2, y2):
            (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
        chain = [(x1, y1, e1)] + [(x, y, None) for x, y in points] + [(x2, y2, e2)]
        for (ax, ay, ae), (bx, by, be) in zip(chain, chain[1:]):
            first = f"( {ax} {ay}{'' if ae is None else ' ' + str(ae)} )"
            second = f"( {bx if bx != ax else '*'} {by if by != ay else '*'}{'' if be is None else ' ' + str(be)} )"
            result.append({"layer": piece["layer"], "pts": [(ax, ay, ae), (bx, by, be)], "via": None, "rect": None,
                           "text": f"{piece['layer']} {first} {second}"})
    # A branch that starts on the base wiring's own via repeats some of its
    # pieces, and the extractor takes a repeated piece as a second path.
    unique, seen = [], set()
    for piece in result:
        points = tuple(sorted(piece["pts"], key=lambda p: (p[0], p[1])))
        key = (piece["layer"], piece["via"], tuple(piece["rect"] or ()), points)
        if key not in seen:
            seen.add(key)
            unique.append(piece)
    return unique


def open_pins(geometry, pieces, pins):
    """Pins that the wiring leaves apart from the rest of the net."""
    items = [geometry.rects(piece) for piece in pieces] + [shapes for _, shapes in pins]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if find(i) != find(j) and meets(items[i], items[j]):
                parent[find(i)] = find(j)
    roots = [find(len(pieces) + k) for k in range(len(pins))]
    if not roots:
        return []
    main = collections.Counter(roots).most_common(1)[0][0]
    return [pins[k][0] for k, root in enumerate(roots) if root != main]


# ------------------------------------------------------------------------------
# Connections of the change
# ------------------------------------------------------------------------------
def connections(plan):
    """(instance, pin, old net, new net) for every pin that the change moves."""
    moves = []
    for gate in plan["gates"]:
        for pin, value in gate["pins"].items():
            moves.append((gate["spare"], pin, value["net"]))
    for cut in plan["cuts"]:
        moves.append((cut["inst"], cut["pin"], cut["to"]))
    return moves


def iterm_list(args):
    plan = json.load(open(args.plan))
    _, _, _, _, nets = read_nets(args.defile)
    touched = set()
    for inst, pin, net in connections(plan):
        touched.add(net)
    for gate in plan["gates"]:
        touched.add(gate["spare"].rsplit("_", 2)[0] + "_tie")
    for cut in plan["cuts"]:
        touched.add(cut["from"])
    with open(args.out, "w") as out:
        for net in sorted(touched):
            if net in nets:
                for inst, pin in split_block(nets[net])[1]:
                    out.write(f"{inst} {pin}\n")
        for inst, pin, _ in connections(plan):
            out.write(f"{escaped(inst)} {pin}\n")


def edited_pins(plan, nets):
    """Pins of every net after the change, and the pins that leave each net."""
    pins = {}
    leaving = collections.defaultdict(list)
    joining = collections.defaultdict(list)
    moves = connections(plan)
    moved = {(plain(inst), pin): new for inst, pin, new in moves}
    for name, block in nets.items():
        for inst, pin in split_block(block)[1]:
            new = moved.get((plain(inst), pin))
            if new is not None and new != name:
                leaving[name].append((inst, pin))
    for inst, pin, new in moves:
        joining[new].append((escaped(inst), pin))
    for name in set(leaving) | set(joining):
        old = split_block(nets[name])[1] if name in nets else []
        gone = {(plain(i), p) for i, p in leaving.get(name, [])}
        pins[name] = [(i, p) for i, p in old if (plain(i), p) not in gone]
        pins[name] += [(i, p) for i, p in joining.get(name, []) if (plain(i), p) not in {(plain(a), b) for a, b in old}]
    return pins, leaving, joining


# ------------------------------------------------------------------------------
# Scratch design for the router
# ------------------------------------------------------------------------------
def prepare(args):
    plan = json.load(open(args.plan))
    geometry = Geometry(args.pins)
    _, _, _, _, nets = read_nets(args.defile)
    places = read_components(args.defile)
    pins, leaving, joining = edited_pins(plan, nets)
    clearance = args.clearance
    ranks = json.load(open(args.ranks)) if args.ranks else {}

    # Each tapped net gets a branch from its pin nearest the new loads
    branches = {}
    for name, new in joining.items():
        if name.startswith("eco_"):
            continue
        old = [(i, p) for i, p in pins[name] if (plain(i), p) not in {(plain(a), b) for a, b in new}]
        centre = [sum(c) / len(c) for c in zip(*[centre_of(geometry.pin(i, p)) for i, p in new])]
        ranked = sorted(old, key=lambda item: distance(centre_of(geometry.pin(*item)), centre))
        anchor = ranked[min(ranks.get(name, 0), len(ranked) - 1)]
        branches[name] = {"anchor": anchor, "loads": new, "net": "eco_tap_" + re.sub(r"\W", "_", name)}

    lines = ["# Written by scripts/metal_change.py prepare", "set block [ord::get_db_block]",
             "set tech [ord::get_db_tech]"]

    def move(inst, pin, net):
        lines.append(f"move_pin {{{escaped(inst)}}} {pin} {{{escaped(net)}}}")

    for inst, pin, new in connections(plan):
        if new in branches:
            continue
        move(inst, pin, new)
    for name, branch in branches.items():
        lines.append(f"make_net {{{branch['net']}}}")
        move(*branch["anchor"], branch["net"])
        for inst, pin in branch["loads"]:
            move(inst, pin, branch["net"])

    routed = sorted({new for _, _, new in connections(plan) if new.startswith("eco_")}
                    | {branch["net"] for branch in branches.values()})
    points = []
    for name in routed:
        members = pins.get(name, []) if not name.startswith("eco_tap_") else []
        for branch in branches.values():
            if branch["net"] == name:
                members = [branch["anchor"]] + branch["loads"]
        points += [centre_of(geometry.pin(i, p)) for i, p in members]
    margin = args.window
    window = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
              max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)
    lines.append(f"set routed {{{' '.join('{' + escaped(name) + '}' for name in routed)}}}")
    lines.append(f"set window {{{' '.join(str(int(v)) for v in window)}}}")

    # Wiring of every other net in the window is held as special wiring
    held, removed = 0, 0
    for name, block in nets.items():
        if name in routed:
            continue
        route = split_block(block)[3]
        if not route:
            continue
        pieces = parse_pieces(route)
        if name in leaving:
            kept = [shape for i, p in pins[name] for shape in geometry.pin(i, p)]
            if name in branches:
                kept += geometry.pin(*branches[name]["anchor"])
            gone_pins = [shape for i, p in leaving[name] for shape in geometry.pin(i, p)]
            pieces, gone = cut_and_prune(geometry, pieces, gone_pins, kept)
            removed += len(gone)
        if name in branches:
            near = [(layer, (r[0] - clearance, r[1] - clearance, r[2] + clearance, r[3] + clearance))
                    for _, r in geometry.pin(*branches[name]["anchor"]) for layer in ("M1", "V1", "M2")]
            cleared = [piece for piece in pieces if meets(geometry.rects(piece), near)]
            pieces = [piece for piece in pieces if not meets(geometry.rects(piece), near)]
            branches[name]["cleared"] = [piece["text"] for piece in cleared]
            removed += len(cleared)
        # A net in the window is held whole, so that no held shape is cut short
        inside = any(window[0] <= piece["pts"][0][0] <= window[2] and window[1] <= piece["pts"][0][1] <= window[3]
                     for piece in pieces)
        boxes = []
        for piece in pieces if inside else []:
            x, y, _ = piece["pts"][0]
            if piece["via"]:
                boxes.append(f"v {piece['via']} {x} {y}")
            else:
                layer, r = geometry.rects(piece)[0]
                boxes.append(f"r {layer} {r[0]} {r[1]} {r[2]} {r[3]}")
        if boxes:
            lines.append(f"hold_net {{{escaped(name)}}} {{{' ; '.join(boxes)}}}")
            held += 1
    keep = set()
    for name in routed:
        for branch in branches.values():
            if branch["net"] == name:
                keep |= {plain(i) for i, _ in [branch["anchor"]] + branch["loads"]}
        keep |= {plain(i) for i, _ in pins.get(name, [])}
    outside = [name for name, (_, x, y) in places.items()
               if name not in keep and not (window[0] - 20000 <= x <= window[2] and window[1] - 20000 <= y <= window[3])]
    lines.append(f"set outside {{{' '.join('{' + escaped(name) + '}' for name in outside)}}}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    json.dump({"branches": branches, "window": window}, open(args.branches, "w"), indent=1)
    print(f"scratch: {len(routed)} nets to route, {held} nets held in the window, "
          f"{removed} pieces left out, {len(outside)} cells outside the window")


def centre_of(shapes):
    rect = shapes[0][1]
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


# ------------------------------------------------------------------------------
# Routing rounds
# ------------------------------------------------------------------------------
def change_violations(report):
    """Violations of the router's report that involve a net of the change."""
    found = []
    text = open(report).read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.findall(r"net:(\S+)", block)
        if any(plain(source).startswith("eco_") for source in sources):
            found.append((kind, sources))
    return found, text.count("violation type:")


# Wires closer than this to a restored piece of a tapped net conflict with it
CONFLICT_MARGIN = 72


def cleared_conflicts(folder, geometry):
    """The router does not see the pieces of a tapped net that are cleared
    around its branch's pin, and the splice puts them back. A wire of another
    routed net near one of them is a violation of that branch."""
    branches = json.load(open(f"{folder}/branches.json"))["branches"]
    _, _, _, _, routed = read_nets(f"{folder}/routed.def")
    wiring = {name: [geometry.rects(piece) for piece in parse_pieces(split_block(block)[3])]
              for name, block in routed.items() if plain(name).startswith("eco_") and split_block(block)[3]}
    found = []
    for name, branch in branches.items():
        cleared = [geometry.rects(parse_pieces(text)[0]) for text in branch.get("cleared", [])]
        grown = [[(layer, (r[0] - CONFLICT_MARGIN, r[1] - CONFLICT_MARGIN, r[2] + CONFLICT_MARGIN,
                           r[3] + CONFLICT_MARGIN)) for layer, r in rects] for rects in cleared]
        for other, pieces in wiring.items():
            if plain(other) == branch["net"]:
                continue
            if any(meets(piece, near) for piece in pieces for near in grown):
                found.append(("restored wire", [branch["net"], other]))
    return found


def route(args):
    """Routes the scratch design. A branch that the router leaves in a
    violation starts from its net's next pin in the following round."""
    import subprocess
    ranks = {}
    for attempt in range(1, args.attempts + 1):
        ranks_path = f"{args.dir}/ranks.json"
        json.dump(ranks, open(ranks_path, "w"))
        prepare(argparse.Namespace(plan=args.plan, defile=args.defile, pins=args.pins,
                                   out=f"{args.dir}/scratch.tcl", branches=f"{args.dir}/branches.json",
                                   window=20000, clearance=300, ranks=ranks_path))
        log = f"{args.dir}/route_{attempt}.log"
        with open(log, "w") as out:
            status = subprocess.call(args.router, shell=True, stdout=out, stderr=subprocess.STDOUT)
        if status != 0:
            die(f"the router stopped with exit {status} (see {log})")
        found, total = change_violations(f"{args.dir}/route_drc.rpt")
        found += cleared_conflicts(args.dir, Geometry(args.pins))
        print(f"round {attempt}: {len(found)} violations on the change's nets, "
              f"{total - len(found)} among held shapes alone")
        if not found:
            return
        branches = json.load(open(f"{args.dir}/branches.json"))["branches"]
        for kind, sources in found:
            print(f"  {kind}: {' '.join(sources)}")
            for name, branch in branches.items():
                if branch["net"] in [plain(s) for s in sources]:
                    ranks[name] = ranks.get(name, 0) + 1
    die(f"the change's nets keep violations after {args.attempts} rounds")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
def write_apply(plan, wiring, path):
    """The change as commands on the base database: the pin moves, then the
    whole wiring of every net that the change touches."""
    lines = ["# Written by scripts/metal_change.py splice"]
    for inst, pin, net in connections(plan):
        lines.append(f"move_pin {{{escaped(inst)}}} {pin} {{{escaped(net)}}}")
    for name, pieces in sorted(wiring.items()):
        items = []
        for piece in pieces:
            x, y, ext = piece["pts"][0]
            if piece["via"]:
                items.append(f"v {piece['layer']} {x} {y} {piece['via']}")
            elif piece["rect"]:
                items.append(f"r {piece['layer']} {x} {y} " + " ".join(str(v) for v in piece["rect"]))
            else:
                (x1, y1, e1), (x2, y2, e2) = piece["pts"]
                items.append(f"s {piece['layer']} {x1} {y1} {x2} {y2} "
                             f"{'-' if e1 is None else e1} {'-' if e2 is None else e2}")
        lines.append(f"set_wiring {{{escaped(name)}}} {{{' ; '.join(items)}}}")
    open(path, "w").write("\n".join(lines) + "\n")


def splice(args):
    plan = json.load(open(args.plan))
    geometry = Geometry(args.pins)
    branches = json.load(open(args.branches))["branches"]
    text, start, end, header, nets = read_nets(args.defile)
    _, _, _, _, routed = read_nets(args.routed)
    pins, leaving, joining = edited_pins(plan, nets)
    report = []
    failures = 0
    nets_wiring = {}
    for name in sorted(pins):
        block = nets.get(name)
        if block is not None:
            net_name, _, properties, route = split_block(block)
            pieces = parse_pieces(route) if route else []
            trail = block[len(block.rstrip()):]
        else:
            net_name, properties, pieces, trail = escaped(name), "+ USE SIGNAL", [], "\n"
        removed, added = [], []
        if name in leaving:
            kept = [shape for i, p in pins[name] for shape in geometry.pin(i, p)]
            gone_pins = [shape for i, p in leaving[name] for shape in geometry.pin(i, p)]
            pieces, removed = cut_and_prune(geometry, pieces, gone_pins, kept)
        source = branches[name]["net"] if name in branches else name
        if source.startswith("eco_"):
            if source not in routed or not split_block(routed[source])[3]:
                die(f"the router left {source} unrouted")
            added = parse_pieces(split_block(routed[source])[3])
        pieces = split_at_nodes(geometry, pieces + added)
        opens = open_pins(geometry, pieces, [(f"{i}/{p}", geometry.pin(i, p)) for i, p in pins[name]])
        if opens:
            failures += 1
        report.append({"net": name, "pins": len(pins[name]), "removed": [p["text"] for p in removed],
                       "added": [p["text"] for p in added], "opens": opens})
        nets[name] = join_block(net_name, pins[name], properties, pieces, trail)
        nets_wiring[name] = pieces
    write_apply(plan, nets_wiring, args.apply)
    body = header + "".join("\n    - " + block for block in nets.values())
    count = len(nets)
    body = re.sub(r"^\nNETS \d+ ;", f"\nNETS {count} ;", body)
    open(args.out, "w").write(text[:start] + body + text[end:])
    json.dump(report, open(args.report, "w"), indent=1)
    for item in report:
        state = "OPEN " + " ".join(item["opens"]) if item["opens"] else "joined"
        print(f"net {item['net']:28s} pins {item['pins']:3d}  wiring -{len(item['removed'])} "
              f"+{len(item['added'])}  {state}")
    if failures:
        die(f"{failures} nets are not joined")


# ------------------------------------------------------------------------------
# The change on the base synthesis
# ------------------------------------------------------------------------------
SYNTH_MASTERS = {"sdfh": "DFFHQNx1_ASAP7_75t_L", "inv": "INVx2_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L",
                 "nand2": "NAND2x1_ASAP7_75t_L", "aoi21": "AOI21x1_ASAP7_75t_L", "oai21": "OAI21x1_ASAP7_75t_L",
                 "ao22": "AO22x1_ASAP7_75t_L", "aoi22": "AOI22x1_ASAP7_75t_L", "oai22": "OAI22x1_ASAP7_75t_L",
                 "buf": "BUFx2_ASAP7_75t_L", "xor2": "XOR2x2_ASAP7_75t_L", "xnor2": "XNOR2x2_ASAP7_75t_L"}


def synth_patch(args):
    """Release 1.3's synthesized netlist with the change's gates, each named after
    the spare that carries it, as the netlist that the layout implements."""
    change = read_change(args.change)
    plan = json.load(open(args.plan))
    text = open(args.netlist).read()
    top = netlist.read_modules(args.netlist).get("carillon") or die("no module carillon in the synthesis")
    instances = top.instances
    functions = cell_functions(args.lib_dir)
    pins_of = {name: (cell, pins) for cell, name, pins in instances}
    nets = set()
    for _, _, pins in instances:
        nets |= set(pins.values())
    values, registers, mask = simulate(instances, functions, change["bias"])
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    def instance(register):
        key = next((name for name in pins_of if name.split("$", 1)[0] == register), None)
        return key or die(f"no instance {register} in the synthesis")

    chosen = {}
    for name, expression in change["signal"].items():
        target = evaluate(expression, change["define"], registers, mask).value
        for net in sorted(by_value.get(target, [])):
            verdict = exact_match(net, expression, change["define"], instances, functions)
            if verdict == "equal":
                chosen[name] = net
                break
        if name not in chosen:
            die(f"no net of the synthesis carries signal {name}")
        print(f"signal {name}: {chosen[name]}")
    cut_instances = {cut["pin"].rsplit("/", 1)[0] for cut in change["cut"]}
    clock = pins_of[instance(sorted(cut_instances)[0])][1]["CLK"]

    lines, new_nets = [], set()
    for gate in plan["gates"]:
        connections = []
        for pin, value in gate["pins"].items():
            source = change_pin_value(change, gate["name"], pin)
            if source.startswith("="):
                net = chosen[source[1:]]
            elif source.startswith("^"):
                inst, cut_pin = source[1:].rsplit("/", 1)
                net = pins_of[instance(inst)][1][cut_pin]
            elif source.startswith("@"):
                net = clock
            else:
                net = "eco_" + source
                new_nets.add(net)
            connections.append(f".{pin}({escaped_verilog(net)})")
        master = SYNTH_MASTERS.get(gate["kind"]) or die(f"no master for kind {gate['kind']}")
        lines.append(f"  {master} {gate['spare']} ({', '.join(connections)});")
    for cut in change["cut"]:
        inst, pin = cut["pin"].rsplit("/", 1)
        key = instance(inst)
        old = pins_of[key][1][pin]
        pattern = re.compile(r"(\\?" + re.escape(key) + r"\s*\((?:[^;]*?))\." + pin + r"\(\s*" +
                             re.escape(escaped_verilog(old).strip()) + r"\s*\)", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + f".{pin}(eco_{cut['net']})", text, count=1)
        if count != 1:
            die(f"cannot cut {key}/{pin} in the synthesis")
        new_nets.add("eco_" + cut["net"])
    declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets - nets))
    at = text.index("\n  wire ") + 1
    text = text[:at] + declarations + text[at:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(args.out, "w").write(text)
    print(f"wrote {args.out}: {len(lines)} gates of the change on the synthesis")


def change_pin_value(change, gate_name, pin):
    for gate in change["gate"]:
        if gate["name"] == gate_name:
            return gate["pins"][pin]
    die(f"no gate {gate_name} in the change")


def escaped_verilog(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="a change in spare cells and metal alone")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("resolve")
    command.add_argument("--change", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="defile", required=True)
    command.add_argument("--lib-dir", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("pins")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="defile", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="defile", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--branches", required=True)
    command.add_argument("--window", type=int, default=20000)
    command.add_argument("--clearance", type=int, default=300)
    command.add_argument("--ranks")
    command = commands.add_parser("route")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="defile", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--dir", required=True)
    command.add_argument("--router", required=True)
    command.add_argument("--attempts", type=int, default=5)
    command = commands.add_parser("synth")
    command.add_argument("--change", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--lib-dir", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="defile", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--branches", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--apply", required=True)
    args = parser.parse_args()
    {"resolve": resolve, "pins": iterm_list, "prepare": prepare, "route": route,
     "splice": splice, "synth": synth_patch}[args.command](args)


if __name__ == "__main__":
    main()
