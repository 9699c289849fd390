#!/usr/bin/env python3
# ==============================================================================
# hold_buffer_classes.py: hold buffers by endpoint kind and unit
# ==============================================================================
"""Sorts the hold buffers of a layout by the kind of timing endpoint that they
feed and by the unit that holds it, and by what drives them. Reads a DEF and
the cell LEFs; with --baseline, puts a second layout beside it."""

import argparse
import collections
import glob
import os
import re
import sys

HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CONE_LIMIT = 5000

KINDS = ["scan SI", "register D", "SRAM input", "clock-gate enable", "clock-gate test enable", "scan enable",
         "output port", "register other"]


class ClassError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_lef_directions(folder):
    directions = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise ClassError(f"no LEF files in {folder}")
    for path in files:
        macro, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_def(path):
    components, nets, ports = {}, {}, {}
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS|PINS) ", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = words[2]
                elif section == "NETS":
                    head = statement.split(" + ")[0]
                    nets[name] = [(a.replace("\\", ""), b.replace("\\", ""))
                                  for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
                elif section == "PINS":
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    ports[name] = direction.group(1).upper() if direction else "INPUT"
            statement = ""
    if not components or not nets or not ports:
        raise ClassError(f"{path} holds no components, nets or pins")
    return components, nets, ports


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, path, directions):
        self.path = path
        self.components, self.nets, self.ports = read_def(path)
        self.directions = directions
        self.net_of, self.driver, self.loads = {}, {}, collections.defaultdict(list)
        for net, pins in self.nets.items():
            for component, pin in pins:
                if component == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(component, pin)] = net
                direction = self.direction(component, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                elif direction == "INPUT":
                    self.loads[net].append((component, pin))

    def master(self, component):
        if component not in self.components:
            raise ClassError(f"{self.path}: net pin on unknown component {component}")
        return self.components[component]

    def direction(self, component, pin):
        master = self.master(component)
        if master not in self.directions:
            raise ClassError(f"{self.path}: {component} is a {master}, which no LEF describes")
        if pin not in self.directions[master]:
            raise ClassError(f"{self.path}: {master} has no pin {pin}")
        return self.directions[master][pin]

    def outputs(self, component):
        master = self.master(component)
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def is_endpoint(self, component):
        master = self.master(component)
        return SEQUENTIAL.match(master) is not None or master.startswith("fakeram")

    def is_repeater(self, component):
        return REPEATER.match(self.master(component)) is not None or HOLD_BUFFER.match(component) is not None

    def endpoints(self, buffer):
        """Timing endpoints behind a buffer, through repeaters and logic, and
        whether the cone passed a logic gate."""
        found, through_logic = set(), False
        waiting = [self.net_of.get((buffer, pin)) for pin in self.outputs(buffer)]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                raise ClassError(f"the cone behind {buffer} passes more than {CONE_LIMIT} nets")
            for component, pin in self.loads.get(net, []):
                if component == "PIN" or self.is_endpoint(component):
                    found.add((component, pin))
                    continue
                if not self.is_repeater(component):
                    through_logic = True
                for output in self.outputs(component):
                    waiting.append(self.net_of.get((component, output)))
        return found, through_logic

    def source(self, buffer):
        """Driver of the buffer's input behind any repeaters."""
        inputs = [pin for pin, direction in self.directions[self.master(buffer)].items() if direction == "INPUT"]
        net = self.net_of.get((buffer, inputs[0])) if inputs else None
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                raise ClassError(f"{self.path}: net {net} ahead of {buffer} has no driver")
            if driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            inputs = [pin for pin, direction in self.directions[self.master(driver[0])].items()
                      if direction == "INPUT"]
            net = self.net_of.get((driver[0], inputs[0]))
        raise ClassError(f"{self.path}: repeater loop ahead of {buffer}")


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def unit_of(name, depth):
    """Instance prefix up to the depth-th u_ level, generate indices folded."""
    parts = name.split(".")
    kept, levels = [], 0
    for part in parts[:-1]:
        kept.append(part)
        if part.startswith("u_"):
            levels += 1
            if levels == depth:
                break
    if levels == 0:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(kept))


def endpoint_kind(layout, component, pin):
    if component == "PIN":
        return "output port"
    master = layout.master(component)
    if master.startswith("fakeram"):
        return "SRAM input"
    if master.startswith("ICG"):
        return "clock-gate enable" if pin == "ENA" else "clock-gate test enable"
    if pin == "SI":
        return "scan SI"
    if pin == "SE":
        return "scan enable"
    if pin == "D":
        return "register D"
    return "register other"


def endpoint_unit(component, pin, depth):
    if component == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    return unit_of(component, depth)


def source_kind(layout, driver, depth):
    component, pin = driver
    if component == "PIN":
        return "input port", "port " + re.sub(r"\[\d+\]$", "", pin)
    master = layout.master(component)
    if master.startswith("fakeram"):
        return "SRAM output", unit_of(component, depth)
    if SEQUENTIAL.match(master):
        return "register", unit_of(component, depth)
    if master.startswith("TIE"):
        return "tie cell", "(top)"
    return "logic", "(logic)"


def classify(layout, depth):
    rows = []
    buffers = sorted((name for name in layout.components if HOLD_BUFFER.match(name)),
                     key=lambda name: int(name[4:]))
    if not buffers:
        raise ClassError(f"{layout.path} holds no hold buffers")
    for buffer in buffers:
        ends, through_logic = layout.endpoints(buffer)
        if not ends:
            raise ClassError(f"{layout.path}: {buffer} reaches no endpoint")
        kinds = sorted({endpoint_kind(layout, *end) for end in ends}, key=KINDS.index)
        kind = kinds[0] if len(kinds) == 1 else " + ".join(kinds)
        units = collections.Counter(endpoint_unit(*end, depth) for end in ends)
        unit = min(units.items(), key=lambda item: (-item[1], item[0]))[0]
        if len(units) > 1:
            unit += " (and others)"
        launch, launch_unit = source_kind(layout, layout.source(buffer), depth)
        rows.append({"buffer": buffer, "kind": kind, "unit": unit, "ends": len(ends),
                     "logic": "logic" if through_logic else "direct", "source": launch,
                     "source_unit": launch_unit})
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def tally(rows, keys):
    counts = collections.Counter()
    for row in rows:
        counts[tuple(row[key] for key in keys)] += 1
    return counts


def table(title, keys, sets, names):
    counts = [tally(rows, keys) for rows in sets]
    labels = sorted(set().union(*counts), key=lambda label: (-counts[-1].get(label, 0), label))
    width = max([len(" / ".join(label)) for label in labels] + [len(title)])
    lines = [f"{title:<{width}}  " + "  ".join(f"{name:>9}" for name in names) + ("     change" if len(sets) == 2 else "")]
    for label in labels:
        values = [count.get(label, 0) for count in counts]
        line = f"{' / '.join(label):<{width}}  " + "  ".join(f"{value:9d}" for value in values)
        if len(sets) == 2:
            line += f"  {values[1] - values[0]:+9d}"
        lines.append(line)
    totals = [len(rows) for rows in sets]
    line = f"{'all':<{width}}  " + "  ".join(f"{value:9d}" for value in totals)
    if len(sets) == 2:
        line += f"  {totals[1] - totals[0]:+9d}"
    lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEFs")
    parser.add_argument("--baseline", help="DEF of a layout to compare with")
    parser.add_argument("--depth", type=int, default=1, help="u_ levels that name a unit (1)")
    parser.add_argument("--rows", help="file to write one line a hold buffer into")
    parser.add_argument("--expect", help="file of expected lines a hold buffer; any difference fails")
    arguments = parser.parse_args()

    try:
        directions = read_lef_directions(arguments.lef_dir)
        layouts = ([arguments.baseline] if arguments.baseline else []) + [arguments.layout]
        sets = [classify(Layout(path, directions), arguments.depth) for path in layouts]
    except (OSError, ClassError, KeyError, IndexError, ValueError) as error:
        print(f"HOLD CLASSES ERROR: {error}")
        return 2

    lines = [f"{row['buffer']}\t{row['kind']}\t{row['unit']}\t{row['ends']}\t{row['logic']}\t"
             f"{row['source']}\t{row['source_unit']}" for row in sets[-1]]
    if arguments.rows:
        with open(arguments.rows, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    names = ["baseline", "layout"] if len(sets) == 2 else ["layout"]
    for path, name in zip(layouts, names):
        print(f"{name}: {path}")
    print()
    print(table("endpoint kind", ["kind"], sets, names))
    print()
    print(table("endpoint kind / unit", ["kind", "unit"], sets, names))
    print()
    print(table("path into the endpoint", ["logic", "kind"], sets, names))
    print()
    print(table("driver / its unit", ["source", "source_unit"], sets, names))

    if arguments.expect:
        try:
            with open(arguments.expect) as handle:
                expected = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"HOLD CLASSES ERROR: {error}")
            return 2
        if expected != lines:
            print()
            for line in sorted(set(expected) - set(lines)):
                print(f"expected  {line}")
            for line in sorted(set(lines) - set(expected)):
                print(f"found     {line}")
            print("HOLD CLASSES FAIL: the classes differ from the expected ones")
            return 1
        print(f"HOLD CLASSES PASS: {len(lines)} hold buffers as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
