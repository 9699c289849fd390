#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py: functional patch from a new netlist onto a layout
# ==============================================================================
"""Compares the netlist of a routed layout with a netlist synthesized from new
RTL and writes the cells and connections that turn the first into the second.

Registers, macro outputs and ports are the common cut points, matched by name.
Every net of both netlists goes into one AIG, which ABC fraigs, so that nets of
equal function share a node. A register, macro input, clock-gate enable or
output whose function changed is then rebuilt from the new netlist, gate by
gate, back to the first nets that the layout already carries."""

import argparse
import collections
import concurrent.futures
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time

sys.setrecursionlimit(100000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIB_GLOBS = ["asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"}
FLOP_RE = re.compile(r"^(DFFHQNx|SDFHx)(\d+)_ASAP7_75t_([A-Z]+)$")
CONST_NETS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cell = Cell(name)
            if re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif "clock_gating_integrated_cell" in body:
                cell.kind = "icg"
            elif re.search(r"\blatch\s*\(", body):
                cell.kind = "latch"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():body.find("}", pin.end()) + 1]
                pin_end = pin.end()
                depth = 1
                position = pin_end
                while depth:
                    next_open = body.find("{", position)
                    next_close = body.find("}", position)
                    if next_open != -1 and next_open < next_close:
                        depth += 1
                        position = next_open + 1
                    else:
                        depth -= 1
                        position = next_close + 1
                pin_body = body[pin_end:position]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            if cell.kind == "comb" and any(f is None for f in cell.outputs.values()):
                cell.kind = "other"
            if cell.kind == "comb" and not cell.outputs:
                cell.kind = "physical"
            cells[name] = cell
    return cells


def truth_table(function, inputs):
    """ON-set minterms of a Liberty function over the listed inputs."""
    if "^" in function:
        fail(f"XOR in a Liberty function is not read: {function}")
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    code = compile(expression.strip(), function, "eval")
    rows = []
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        if eval(code, {}, values):
            rows.append(row)
    return rows


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
class Design:
    """One flat netlist: instances, drivers and loads by net."""

    def __init__(self, path, cells, tag):
        modules = netlist.read_modules(path)
        if len(modules) != 1:
            fail(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.tag = tag
        self.ports = module.ports
        self.instances = {}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right
        self.alias = alias
        missing = set()
        for master, name, connections in module.instances:
            if master not in cells:
                missing.add(master)
                continue
            self.instances[name] = (master, {pin: self.resolve(net) for pin, net in connections.items() if net})
        if missing:
            fail(f"{path}: no Liberty cell for {', '.join(sorted(missing))}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[self.resolve(port)].append(("<port>", port))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def register_name(instance):
    return instance.split("$")[0]


# ------------------------------------------------------------------------------
# Combined AIG through ABC
# ------------------------------------------------------------------------------
def blif_name(text):
    return re.sub(r"[^A-Za-z0-9]", lambda m: f"_{ord(m.group(0)):02x}", text)


def source_of(design, cells, net):
    """Free variable, constant or gate output for a net."""
    if net in CONST_NETS:
        return ("const", CONST_NETS[net])
    if net not in design.driver:
        return ("undriven", net)
    instance, pin = design.driver[net]
    if instance == "<port>":
        if pin == "scan_en":
            return ("const", 0)
        return ("var", f"P:{pin}")
    master, _ = design.instances[instance]
    cell = cells[master]
    if cell.kind == "flop":
        return ("var_not", f"R:{register_name(instance)}")
    if cell.kind == "comb":
        return ("gate", instance, pin)
    if cell.kind == "icg":
        return ("var", f"C:{instance}")
    return ("var", f"M:{instance}/{pin}")


def write_blif(path, designs, cells):
    variables = set()
    lines = []
    outputs = []
    for design in designs:
        prefix = design.tag + "_"
        nets = set(design.driver) | set(design.loads)
        for net in sorted(nets):
            source = source_of(design, cells, net)
            out = prefix + blif_name(net)
            outputs.append(out)
            if source[0] == "const":
                lines.append(f".names {out}" + ("\n1" if source[1] else ""))
            elif source[0] == "undriven":
                lines.append(f".names {out}")
            elif source[0] in ("var", "var_not"):
                variable = "v_" + blif_name(source[1])
                variables.add(variable)
                lines.append(f".names {variable} {out}\n{'0' if source[0] == 'var_not' else '1'} 1")
            else:
                _, instance, pin = source
                master, connections = design.instances[instance]
                cell = cells[master]
                inputs = cell.inputs
                function = cell.outputs[pin]
                rows = cell.tables.setdefault(pin, None) if hasattr(cell, "tables") else None
                if rows is None:
                    if not hasattr(cell, "tables"):
                        cell.tables = {}
                    rows = truth_table(function, inputs)
                    cell.tables[pin] = rows
                names = []
                for input_pin in inputs:
                    net_in = connections.get(input_pin)
                    if net_in is None:
                        fail(f"{design.tag}: {instance} pin {input_pin} is open")
                    names.append(prefix + blif_name(net_in))
                body = [f".names {' '.join(names)} {out}"]
                for row in rows:
                    body.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1")
                lines.append("\n".join(body))
    with open(path, "w") as handle:
        handle.write(".model eco\n")
        handle.write(".inputs " + " ".join(sorted(variables)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return outputs


def write_miter(path, old, new, cells, pairs):
    """BLIF of the fan-in cones of each (old net, new net) pair, with one
    output a pair that is their XOR."""
    variables = set()
    lines = []
    done = set()

    def emit(design, net):
        stack = [net]
        while stack:
            item = stack.pop()
            key = (design.tag, item)
            if key in done:
                continue
            done.add(key)
            out = design.tag + "_" + blif_name(item)
            source = source_of(design, cells, item)
            if source[0] == "const":
                lines.append(f".names {out}" + ("\n1" if source[1] else ""))
            elif source[0] == "undriven":
                lines.append(f".names {out}")
            elif source[0] in ("var", "var_not"):
                variable = "v_" + blif_name(source[1])
                variables.add(variable)
                lines.append(f".names {variable} {out}\n{'0' if source[0] == 'var_not' else '1'} 1")
            else:
                _, instance, pin = source
                master, connections = design.instances[instance]
                cell = cells[master]
                if not hasattr(cell, "tables"):
                    cell.tables = {}
                if pin not in cell.tables:
                    cell.tables[pin] = truth_table(cell.outputs[pin], cell.inputs)
                names = [design.tag + "_" + blif_name(connections[p]) for p in cell.inputs]
                body = [f".names {' '.join(names)} {out}"]
                for row in cell.tables[pin]:
                    body.append("".join(str((row >> index) & 1) for index in range(len(cell.inputs))) + " 1")
                lines.append("\n".join(body))
                stack.extend(connections[p] for p in cell.inputs)

    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        emit(old, old_net)
        emit(new, new_net)
        out = f"miter{index}"
        outputs.append(out)
        lines.append(f".names o_{blif_name(old_net)} n_{blif_name(new_net)} {out}\n10 1\n01 1")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(variables)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")


def read_aiger_outputs(path):
    """Output literals and names of a binary AIGER file."""
    data = open(path, "rb").read()
    position = data.index(b"\n")
    header = data[:position].split()
    if header[0] != b"aig":
        fail(f"{path}: not a binary AIGER file")
    _, inputs, latches, outputs, ands = (int(x) for x in header[1:6])
    position += 1
    literals = []
    for _ in range(latches):
        position = data.index(b"\n", position) + 1
    for _ in range(outputs):
        end = data.index(b"\n", position)
        literals.append(int(data[position:end]))
        position = end + 1
    for _ in range(2 * ands):
        while data[position] & 0x80:
            position += 1
        position += 1
    names = {}
    for line in data[position:].split(b"\n"):
        if line.startswith(b"o"):
            index, name = line[1:].split(b" ", 1)
            names[int(index)] = name.decode()
        elif line.startswith(b"c"):
            break
    if len(names) != outputs:
        fail(f"{path}: {outputs} outputs but {len(names)} names")
    return {names[index]: literals[index] for index in range(outputs)}


# ------------------------------------------------------------------------------
# DEF locations
# ------------------------------------------------------------------------------
def read_locations(path):
    locations = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        fail(f"{path}: no placed components")
    return locations


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed layout (for a patch)")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", help="patch script to write")
    parser.add_argument("--check", action="store_true",
                        help="write no patch: prove every point of --old equal to --new, and exit 1 where one is not")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports (regular expression) that the patch leaves alone, such as scan outputs")
    parser.add_argument("--prove-seconds", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not args.check and (args.def_file is None or args.tcl is None):
        parser.error("a patch needs --def and --tcl")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    libs = [os.path.join(args.lib_dir, pattern.format(vt=vt)) for vt in ("LVT", "SLVT", "RVT")
            for pattern in LIB_GLOBS]
    libs += [os.path.join(args.lib_dir, f"{macro}.lib") for macro in sorted(MACROS)]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"missing Liberty file {lib}")
    cells = read_liberty(libs)

    old = Design(args.old, cells, "o")
    new = Design(args.new, cells, "n")
    print(f"old netlist: {len(old.instances)} instances; new netlist: {len(new.instances)} instances")

    # One AIG, fraiged
    blif = os.path.join(args.work, "both.blif")
    aig = os.path.join(args.work, "both.aig")
    write_blif(blif + ".new", [old, new], cells)
    if os.path.isfile(aig) and os.path.isfile(blif) and open(blif).read() == open(blif + ".new").read():
        os.remove(blif + ".new")
        print("same AIG as before: the fraiged file is reused")
    else:
        os.replace(blif + ".new", blif)
        if os.path.isfile(aig):
            os.remove(aig)
        command = f"read_blif {blif}; strash; &get -n; &fraig -C 2000; &put; write_aiger -s {aig}"
        result = subprocess.run([args.abc, "-c", command], capture_output=True, text=True)
        with open(os.path.join(args.work, "abc.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.isfile(aig):
            fail(f"ABC failed (exit {result.returncode}), see {args.work}/abc.log")
    literal = read_aiger_outputs(aig)
    print(f"fraiged AIG of {len(literal)} nets in {time.time() - started:.0f} s")

    def lit(design, net):
        return literal[design.tag + "_" + blif_name(net)]

    # Old nets by literal, clock and supply-free
    clock_nets = set()
    for name, (master, connections) in old.instances.items():
        cell = cells[master]
        for pin, net in connections.items():
            if pin == "CLK" or (cell.kind == "icg" and pin == "GCLK"):
                clock_nets.add(net)
    by_literal = collections.defaultdict(list)
    for net in set(old.driver):
        if net in clock_nets or net in CONST_NETS:
            continue
        by_literal[lit(old, net)].append(net)

    locations = read_locations(args.def_file) if args.def_file else {}

    # Observation points
    def points(design):
        result = {}
        for name, (master, connections) in design.instances.items():
            cell = cells[master]
            if cell.kind == "flop":
                result[f"D:{register_name(name)}"] = (name, "D", connections.get("D"))
            elif cell.kind == "icg":
                result[f"E:{name}"] = (name, "ENA", connections.get("ENA"))
            elif cell.kind == "other":
                for pin in cell.inputs:
                    if pin in connections:
                        result[f"I:{name}/{pin}"] = (name, pin, connections[pin])
        for port, direction in design.ports.items():
            if direction == "output":
                result[f"O:{port}"] = ("<port>", port, design.resolve(port))
        return result

    old_points = points(old)
    new_points = points(new)
    proved = []
    unsettled = []
    old_registers = {register_name(n): n for n, (m, _) in old.instances.items() if cells[m].kind == "flop"}
    new_registers = {register_name(n): n for n, (m, _) in new.instances.items() if cells[m].kind == "flop"}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))

    changed = []
    doubtful = []
    for key, (instance, pin, net) in sorted(new_points.items()):
        if any(re.fullmatch(pattern, key[2:]) for pattern in args.ignore_port) and key.startswith("O:"):
            continue
        if key not in old_points:
            changed.append(key)
            continue
        old_net = old_points[key][2]
        if old_net is None or net is None:
            changed.append(key)
        elif lit(old, old_net) != lit(new, net):
            doubtful.append(key)

    # A point that the sweep left apart is proved on its own, with more effort
    proving = time.time()
    jobs = {}
    for index, key in enumerate(doubtful):
        miter = os.path.join(args.work, f"miter{index}.blif")
        write_miter(miter, old, new, cells, [(old_points[key][2], new_points[key][2])])
        jobs[key] = miter

    def prove(miter):
        try:
            result = subprocess.run([args.abc, "-c", f"read_blif {miter}; strash; iprove"],
                                    capture_output=True, text=True, timeout=args.prove_seconds)
        except subprocess.TimeoutExpired:
            return "time-out"
        return result.stdout + result.stderr

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        answers = dict(zip(jobs, pool.map(prove, jobs.values())))
    for key in doubtful:
        text = answers[key]
        if re.search(r"^UNSATISFIABLE", text, re.M):
            proved.append(key)
            continue
        if not re.search(r"^SATISFIABLE", text, re.M):
            unsettled.append(key)
        changed.append(key)
    print(f"registers: {len(added_registers)} new, {len(removed_registers)} removed; "
          f"{len(changed)} points change function; {len(proved)} more proved equal one by one, "
          f"{len(unsettled)} left unsettled and rebuilt ({time.time() - proving:.0f} s)")
    with open(os.path.join(args.work, "changed.txt"), "w") as handle:
        handle.write("\n".join(changed) + "\n")
        handle.write("removed: " + " ".join(removed_registers) + "\n")

    if args.check:
        ignored = lambda key: key.startswith("O:") and any(re.fullmatch(p, key[2:]) for p in args.ignore_port)
        only_old = sorted(k for k in old_points if k not in new_points and not ignored(k))
        report = {"old_netlist": args.old, "new_netlist": args.new, "points": len(new_points),
                  "points_swept": len(new_points) - len(changed) - len(proved),
                  "points_proved_alone": proved, "points_differ": sorted(set(changed) - set(unsettled)),
                  "points_unsettled": unsettled, "points_only_old": only_old,
                  "registers_only_new": added_registers, "registers_only_old": removed_registers,
                  "seconds": round(time.time() - started, 1)}
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=1, sort_keys=True)
        faults = report["points_differ"] + unsettled + only_old
        print(f"{len(new_points)} points: {report['points_swept']} equal by the sweep, {len(proved)} proved "
              f"one by one, {len(report['points_differ'])} differ or have no partner, {len(unsettled)} "
              f"unsettled; {len(only_old)} points and {len(removed_registers)} registers only in {args.old}")
        for key in faults[:20]:
            print(f"not proved: {key}")
        if faults or added_registers or removed_registers:
            print(f"NOT EQUAL: {args.old} against {args.new}")
            return 1
        print(f"EQUAL: every register, clock-gate enable, macro input and output of {args.old} "
              f"is proved equal to {args.new}")
        return 0

    # Anchor of each changed point: its own place, or that of its unit's registers
    def anchor_of(key):
        if key.startswith("D:") and key[2:] in old_registers:
            return locations.get(old_registers[key[2:]])
        if key.startswith("D:"):
            prefix = key[2:].rsplit(".", 1)[0] + "."
            places = [locations[n] for r, n in old_registers.items() if r.startswith(prefix) and n in locations]
            while not places and "." in prefix.rstrip("."):
                prefix = prefix.rstrip(".").rsplit(".", 1)[0] + "."
                places = [locations[n] for r, n in old_registers.items() if r.startswith(prefix) and n in locations]
            if places:
                return (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
        return None

    def unit_of(register):
        parts = register.split(".")
        return ".".join(parts[:-1]) if len(parts) > 1 else "top"

    def driver_location(net):
        instance, _ = old.driver[net]
        if instance == "<port>":
            return None
        return locations.get(instance)

    def best_old_net(candidates, anchor):
        def cost(net):
            place = driver_location(net)
            distance = 0 if anchor is None or place is None else abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return (distance, net)
        return min(candidates, key=cost)

    # Rebuild
    new_cells = []        # (name, master, {pin: net}, anchor)
    new_nets = []
    realized = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    new_flop_names = {}
    for register in added_registers:
        instance = new_registers[register]
        master, _ = new.instances[instance]
        match = FLOP_RE.match(master)
        if not match:
            fail(f"new register {instance} is a {master}, which has no scan twin")
        new_flop_names[register] = instance

    def realize(net, anchor, unit):
        key = net
        if key in realized:
            return realized[key]
        if net in CONST_NETS:
            tie = fresh("tie")
            out = fresh("net")
            master = "TIEHIx1_ASAP7_75t_L" if CONST_NETS[net] else "TIELOx1_ASAP7_75t_L"
            pin = "H" if CONST_NETS[net] else "L"
            new_nets.append(out)
            new_cells.append((tie, master, {pin: out}, anchor, unit))
            realized[key] = out
            return out
        code = lit(new, net)
        if code in by_literal:
            choice = best_old_net(by_literal[code], anchor)
            realized[key] = choice
            return choice
        if code ^ 1 in by_literal:
            source = best_old_net(by_literal[code ^ 1], anchor)
            inverter = fresh("inv")
            out = fresh("net")
            new_nets.append(out)
            new_cells.append((inverter, "INVx1_ASAP7_75t_L", {"A": source, "Y": out}, anchor, unit))
            realized[key] = out
            return out
        source = source_of(new, cells, net)
        if source[0] == "var_not":
            register = source[1][2:]
            if register not in new_flop_names:
                fail(f"net {net} of register {register} has no match in the layout")
            out = fresh("net")
            new_nets.append(out)
            realized[key] = out
            return out
        if source[0] != "gate":
            fail(f"net {net} ({source[0]} {source[1]}) has no match in the layout")
        _, instance, _ = source
        master, connections = new.instances[instance]
        cell = cells[master]
        name = fresh("cell")
        pins = {}
        for pin in cell.outputs:
            if pin in connections:
                out_net = connections[pin]
                if out_net in realized:
                    pins[pin] = realized[out_net]
                else:
                    made = fresh("net")
                    new_nets.append(made)
                    realized[out_net] = made
                    pins[pin] = made
        for pin in cell.inputs:
            pins[pin] = realize(connections[pin], anchor, unit)
        new_cells.append((name, master, pins, anchor, unit))
        return realized[key]

    # New registers first, so that their outputs have nets
    for register in added_registers:
        instance = new_registers[register]
        master, connections = new.instances[instance]
        realize(connections["QN"], anchor_of(f"D:{register}"), unit_of(register))

    rewires = []   # (instance, pin, net)
    flops = []     # (name, master, D net, QN net, clock source, anchor)
    for key in changed:
        instance, pin, net = new_points[key]
        anchor = anchor_of(key)
        if net is None:
            fail(f"{key} is open in the new netlist")
        target = realize(net, anchor, unit_of(key[2:]))
        if key.startswith("D:") and key[2:] in added_registers:
            register = key[2:]
            new_instance = new_registers[register]
            master, connections = new.instances[new_instance]
            match = FLOP_RE.match(master)
            scan_master = f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}"
            clock = connections["CLK"]
            clock_source = new.driver.get(clock, ("?", "?"))
            if clock_source[0] == "<port>":
                clock_root = f"port:{clock_source[1]}"
            elif clock_source[0] in new.instances and cells[new.instances[clock_source[0]][0]].kind == "icg":
                clock_root = f"icg:{clock_source[0]}"
            else:
                fail(f"new register {new_instance} has a clock from {clock_source}")
            flops.append((new_instance, scan_master, target, realized[connections["QN"]], clock_root, anchor))
        elif key.startswith("D:"):
            rewires.append((old_points[key][0], "D", target))
        elif key.startswith("O:"):
            fail(f"output {key[2:]} changes function; the patch does not rewire ports")
        else:
            if key not in old_points:
                fail(f"{key} is new in the new netlist")
            rewires.append((old_points[key][0], old_points[key][1], target))

    # Clock-gate instances must exist in the layout
    for flop in flops:
        if flop[4].startswith("icg:") and flop[4][4:] not in old.instances:
            fail(f"clock gate {flop[4][4:]} of {flop[0]} is not in the layout")

    # ------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------
    def tcl(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Functional patch, written by scripts/eco_patch.py\n")
        handle.write(f"# old {os.path.basename(args.old)}, new {os.path.basename(args.new)}\n\n")
        for net in new_nets:
            handle.write(f"eco_net {tcl(net)}\n")
        for name, master, pins, anchor, unit in new_cells:
            pin_list = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            place = "{}" if anchor is None else f"{{{anchor[0]} {anchor[1]}}}"
            handle.write(f"eco_cell {tcl(name)} {master} {{{pin_list}}} {place} {tcl(unit)}\n")
        for name, master, d_net, qn_net, clock_root, anchor in flops:
            place = "{}" if anchor is None else f"{{{anchor[0]} {anchor[1]}}}"
            handle.write(f"eco_flop {tcl(name)} {master} {tcl(d_net)} {tcl(qn_net)} {tcl(clock_root)} {place} "
                         f"{tcl(unit_of(register_name(name)))}\n")
        for instance, pin, net in rewires:
            handle.write(f"eco_rewire {tcl(instance)} {pin} {tcl(net)}\n")

    units = collections.Counter(unit for *_, unit in new_cells)
    units.update(unit_of(register_name(flop[0])) for flop in flops)
    report = {
        "old_netlist": args.old,
        "new_netlist": args.new,
        "old_instances": len(old.instances),
        "new_instances": len(new.instances),
        "registers_added": added_registers,
        "registers_removed": removed_registers,
        "points_changed": changed,
        "points_proved_alone": proved,
        "points_unsettled": unsettled,
        "cells_added": len(new_cells) + len(flops),
        "gates_added": len(new_cells),
        "flops_added": len(flops),
        "nets_added": len(new_nets),
        "rewired_pins": [[i, p, n] for i, p, n in rewires],
        "gate_masters": collections.Counter(cell[1] for cell in new_cells),
        "cells_by_unit": units,
        "seconds": round(time.time() - started, 1),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print(f"patch: {len(new_cells)} gates and {len(flops)} flip-flops added, {len(rewires)} pins rewired, "
          f"{len(removed_registers)} registers removed, in {report['seconds']} s")
    if removed_registers:
        fail("registers of the layout are gone from the new netlist: " + ", ".join(removed_registers[:10]))


if __name__ == "__main__":
    sys.exit(main())
