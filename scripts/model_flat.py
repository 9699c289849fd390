#!/usr/bin/env python3
# ==============================================================================
# model_flat.py: port nets for the flat reading, and the comparison
# ==============================================================================
"""ports: writes the block's port nets as nets of the chip top, so that the
flat reading annotates them. compare: puts the model and flat readings of
model_flat.tcl side by side at each corner and fails on a missing report,
path or line, or on a difference over the limit."""

import argparse
import os
import re
import sys

CHIP_REGISTER = re.compile(
    r"^\s*\S+\s+(u_(in|out)_\S+)\s+\(\.CLK\((\w+)\),\s*\.D\(([^)]+)\),\s*\.QN\(([^)]+)\)\);")
BLOCK_PIN = re.compile(r"\.(\w+)\((\w+)\)")
PATH_LINE = re.compile(r"^path (input|output)\s+(\S+)\s+(setup|hold)\s+slack\s+(-?\d+\.\d+) ps  (\S+) -> (\S+)$")
CORNERS = ("SS", "FF")
READINGS = ("model", "flat")


class FlatError(Exception):
    pass


# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------
def chip_connections(top):
    """Block port -> the chip pins on its net, and the chip's own ports."""
    pins, chip_ports = {}, set()
    with open(top) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = CHIP_REGISTER.match(line)
        if not match:
            continue
        register, direction, clock, data, output = match.groups()
        if direction == "in":
            pins.setdefault(output, []).append((f"{register}:QN", "O"))
        else:
            pins.setdefault(data, []).append((f"{register}:D", "I"))
        pins.setdefault(clock, []).append((f"{register}:CLK", "I"))
    instance = re.search(r"\bcarillon\s+u_carillon\s*\((.*?)\);", text, re.S)
    if not instance:
        raise FlatError(f"{top} holds no carillon instance u_carillon")
    top_ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]+\]\s*)?(\w+)\s*;", text, re.M))
    for port, net in BLOCK_PIN.findall(instance.group(1)):
        if net in top_ports:
            if port != net:
                raise FlatError(f"{top}: block port {port} meets the chip port {net} of another name")
            chip_ports.add(port)
    if not pins:
        raise FlatError(f"{top} holds no u_in_ or u_out_ register")
    return pins, chip_ports


def write_ports(spef, top, out):
    pins, chip_ports = chip_connections(top)
    names, header, nets = {}, [], []
    section = "header"
    net, keep = None, False
    with open(spef) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if text.startswith("*PORTS"):
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                section = "nets"
                net = [text]
                continue
            if section == "header":
                header.append(text)
            elif section == "map":
                if text.startswith("*"):
                    key, name = text.split(None, 1)
                    names[key] = name
            elif section == "nets" and net is not None:
                net.append(text)
                if text.startswith("*END"):
                    nets.append(net)
                    net = None
    if not names or not nets:
        raise FlatError(f"{spef} holds no name map or nets")

    def inside(name):
        return "u_carillon/" + names.get(name, name)

    kept = []
    for lines in nets:
        ports = [line.split()[1] for line in lines if line.startswith("*P ")]
        if not ports:
            continue
        port = ports[0]
        if port not in pins and port not in chip_ports:
            continue
        key = lines[0].split()[1]

        def node(name):
            if name == port:
                return port if port in chip_ports else pins[port][0][0]
            owner, _, index = name.partition(":")
            if owner == key:
                return f"{port}:{index}"
            return f"{inside(owner)}:{index}" if index else inside(owner)

        section, body = None, [f"*D_NET {port} {lines[0].split()[2]}"]
        for line in lines[1:]:
            words = line.split()
            if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = words[0]
                body.append(line)
                if section == "*CONN":
                    for pin, direction in pins.get(port, []):
                        if port not in chip_ports and pin == pins[port][0][0]:
                            continue
                        body.append(f"*I {pin} {direction}")
                if section == "*RES" and port in chip_ports:
                    count = 0
                    for pin, _ in pins.get(port, []):
                        count += 1
                        body.append(f"{90000 + count} {port} {pin} 0.001")
                continue
            if section == "*CONN":
                if words[0] == "*P":
                    if port in chip_ports:
                        body.append(line)
                    else:
                        pin, direction = pins[port][0]
                        body.append(f"*I {pin} {direction}")
                else:
                    body.append(" ".join([words[0], node(words[1])] + words[2:]))
            elif section == "*CAP":
                body.append(" ".join([words[0]] + [node(word) for word in words[1:-1]] + [words[-1]]))
            elif section == "*RES":
                body.append(" ".join([words[0], node(words[1]), node(words[2]), words[3]]))
        kept.append(body)

    missing = sorted(set(pins) - {body[0].split()[1] for body in kept})
    if missing:
        raise FlatError(f"{spef} holds no net for the block ports {', '.join(missing)}")
    with open(out, "w") as handle:
        for line in header:
            handle.write(line.replace('*DESIGN "carillon"', '*DESIGN "model_flat_top"') + "\n")
        handle.write("*PORTS\n")
        for port in sorted(chip_ports):
            handle.write(f"{port} I\n")
        handle.write("\n")
        for body in kept:
            handle.write("\n".join(body) + "\n\n")
    print(f"wrote {len(kept)} port nets of the chip top to {out}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def read_report(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise FlatError(f"missing report {path}")
    paths = {}
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith(("corner ", "reading ")):
                continue
            match = PATH_LINE.match(text)
            if not match:
                raise FlatError(f"{path}: line not understood: {text}")
            direction, port, check, value, start, end = match.groups()
            paths[(direction, port, check)] = (float(value), start, end)
    if not paths:
        raise FlatError(f"{path} holds no path")
    return paths


def compare(folder, limit):
    rows, worst = [], 0.0
    for corner in CORNERS:
        readings = {reading: read_report(os.path.join(folder, f"{corner}_{reading}.rpt")) for reading in READINGS}
        if set(readings["model"]) != set(readings["flat"]):
            only = sorted(set(readings["model"]) ^ set(readings["flat"]))
            raise FlatError(f"{corner}: paths in one reading only: {only}")
        for key in sorted(readings["model"]):
            direction, port, check = key
            model = readings["model"][key][0]
            flat, start, end = readings["flat"][key]
            difference = model - flat
            worst = max(worst, abs(difference))
            rows.append((corner, direction, port, check, model, flat, difference, start if direction == "output" else end))

    print(f"{'corner':6s}  {'path':7s}  {'port':16s}  {'check':5s}  {'model':>9s}  {'flat':>9s}  {'model-flat':>10s}  "
          "register inside the block")
    for corner, direction, port, check, model, flat, difference, inside in rows:
        print(f"{corner:6s}  {direction:7s}  {port:16s}  {check:5s}  {model:9.2f}  {flat:9.2f}  {difference:+10.2f}  "
              f"{inside}")
    print(f"largest difference {worst:.2f} ps over {len(rows)} paths (slack in ps; model-flat is the slack that the "
          "model gives over the flat reading)")
    if limit is not None and worst > limit:
        print(f"MODEL FLAT FAIL: {worst:.2f} ps over the limit of {limit:g} ps")
        return 1
    print("MODEL FLAT PASS" + (f": within {limit:g} ps" if limit is not None else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="write the port nets of the chip top")
    ports.add_argument("spef", help="the block's SPEF")
    ports.add_argument("--top", required=True, help="the chip top's netlist")
    ports.add_argument("--out", required=True, help="SPEF to write")
    check = commands.add_parser("compare", help="compare the readings")
    check.add_argument("folder", help="folder of the CORNER_READING.rpt files")
    check.add_argument("--limit", type=float, help="largest difference allowed (ps)")
    arguments = parser.parse_args()
    try:
        if arguments.command == "ports":
            write_ports(arguments.spef, arguments.top, arguments.out)
            return 0
        return compare(arguments.folder, arguments.limit)
    except (OSError, FlatError, ValueError, KeyError, IndexError) as error:
        print(f"MODEL FLAT ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
