#!/usr/bin/env python3
# ==============================================================================
# scan_hop_count.py: hold buffers and clock relation of scan hops
# ==============================================================================
"""Counts the hold buffers of a layout and those on scan hops, and sorts the
hops by where their two flip-flops hang on the clock tree. Reads one DEF."""

import argparse
import re
import sys

HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class CountError(Exception):
    pass


def read_def(path):
    components, nets, units = {}, {}, None
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                match = re.match(r"^(COMPONENTS|NETS) ", text)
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
            if words[0] == "-" and section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                components[words[1].replace("\\", "")] = (words[2], location)
            elif words[0] == "-" and section == "NETS":
                connections = statement.split(" + ")[0]
                nets[words[1].replace("\\", "")] = [
                    (a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
            statement = ""
    if not components or not nets or not units:
        raise CountError(f"{path} holds no units, components or nets")
    return components, nets, units


class Layout:
    def __init__(self, path):
        self.components, self.nets, self.units = read_def(path)
        self.net_of, self.driver, self.loads = {}, {}, {}
        for net, pins in self.nets.items():
            for component, pin in pins:
                self.net_of[(component, pin)] = net
                if component != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.components[component][0]

    def is_repeater(self, component):
        return component != "PIN" and REPEATER.match(self.master(component)) is not None

    def source(self, net):
        """Driver of a net behind any repeaters, with the repeaters passed."""
        passed = []
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                ports = [pin for component, pin in self.nets.get(net, []) if component == "PIN"]
                return ("PIN", ports[0] if ports else ""), passed
            if not self.is_repeater(driver[0]):
                return driver, passed
            passed.append(driver[0])
            net = self.net_of.get((driver[0], "A"))
        raise CountError(f"repeater loop behind net {net}")

    def end_loads(self, net, depth=0):
        """Loads of a net beyond any repeaters."""
        found = []
        for component, pin in self.loads.get(net, []):
            if component != "PIN" and self.is_repeater(component) and pin == "A" and depth < 64:
                found.extend(self.end_loads(self.net_of.get((component, "Y")), depth + 1))
            else:
                found.append((component, pin))
        return found

    def clock_place(self, flop):
        """Leaf net of a flip-flop and the clock gate, or port, above it."""
        leaf = self.net_of.get((flop, "CLK"))
        net = leaf
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                ports = [pin for component, pin in self.nets.get(net, []) if component == "PIN"]
                return leaf, "port " + (ports[0] if ports else "?")
            component = driver[0]
            if self.master(component).startswith("ICG"):
                return leaf, component
            net = self.net_of.get((component, "A"))
        raise CountError(f"no clock gate or port above {flop}")


def count(path):
    layout = Layout(path)
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    if not flops:
        raise CountError(f"{path} holds no scan flip-flops")
    scan_pin = lambda load: load[0] in flops and load[1] == "SI"

    # Hold buffers
    buffers = [name for name in layout.components if HOLD_BUFFER.match(name)]
    hop, behind_port = 0, 0
    for name in buffers:
        loads = layout.end_loads(layout.net_of.get((name, "Y")))
        if loads and all(scan_pin(load) for load in loads):
            hop += 1
            if layout.source(layout.net_of.get((name, "A")))[0][0] == "PIN":
                behind_port += 1

    # Hops by clock relation
    relations = {"one leaf": [0, 0], "one gate": [0, 0], "two gates": [0, 0]}
    wire = 0.0
    for flop in flops:
        (launch, pin), passed = layout.source(layout.net_of.get((flop, "SI")))
        if launch not in flops or pin != "QN":
            continue
        launch_leaf, launch_gate = layout.clock_place(launch)
        capture_leaf, capture_gate = layout.clock_place(flop)
        relation = "one leaf" if launch_leaf == capture_leaf else \
                   "one gate" if launch_gate == capture_gate else "two gates"
        relations[relation][0] += 1
        relations[relation][1] += sum(1 for repeater in passed if HOLD_BUFFER.match(repeater))
        (x0, y0), (x1, y1) = layout.components[launch][1], layout.components[flop][1]
        wire += abs(x1 - x0) + abs(y1 - y0)
    return {"buffers": len(buffers), "hop": hop, "behind_port": behind_port, "flops": len(flops),
            "relations": relations, "wire": wire / layout.units}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    arguments = parser.parse_args()
    try:
        result = count(arguments.layout)
    except (OSError, CountError, KeyError, TypeError) as error:
        print(f"SCAN HOP COUNT could not run: {error}")
        return 2

    print(f"layout {arguments.layout}")
    print(f"hold buffers             {result['buffers']:7d}")
    print(f"  on scan hops           {result['hop']:7d}  (fan-out only SI pins, {result['behind_port']} behind a "
          "scan_in port)")
    print(f"  elsewhere              {result['buffers'] - result['hop']:7d}")
    hops = sum(value[0] for value in result["relations"].values())
    print(f"scan hops from a QN      {hops:7d}  of {result['flops']} scan flip-flops, "
          f"{result['wire']:.0f} um from flip-flop to flip-flop")
    print("  by clock: one leaf, one gate over two leaves (flip-flops with no gate above them count as one "
          "gate of their clock), or two gates")
    for relation, (number, held) in result["relations"].items():
        print(f"  {relation:22s} {number:7d}  {100.0 * number / max(1, hops):5.1f}%  {held:6d} hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
