#!/usr/bin/env python3
# ==============================================================================
# name_registers.py: synthesis names for the change's spare flip-flops
# ==============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--ladder", required=True)
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
instances = set(re.findall(r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\(", text, re.M))
instances = {name.lstrip("\\") for name in instances}

# Registers that revision 3's synthesis keeps and the netlist lacks
wanted = []
for line in open(args.ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 3 and fields[1] == "kept" and fields[2] not in instances:
        wanted.append(fields[2])

spares = [gate["spare"] for gate in json.load(open(args.plan))["gates"] if gate["kind"] == "sdfh"]
if len(wanted) != len(spares):
    print(f"NAME REGISTERS ERROR: {len(wanted)} registers of the synthesis are missing "
          f"({', '.join(wanted[:5])}) and the change uses {len(spares)} spare flip-flops", file=sys.stderr)
    sys.exit(2)
if len(spares) > 1:
    print("NAME REGISTERS ERROR: more than one spare flip-flop, so the pairing is not unique", file=sys.stderr)
    sys.exit(2)
for spare, register in zip(spares, wanted):
    count = len(re.findall(rf"(?m)^(\s*\w+\s+){re.escape(spare)}(\s*\()", text))
    if count != 1:
        print(f"NAME REGISTERS ERROR: {spare} is instantiated {count} times", file=sys.stderr)
        sys.exit(2)
    text = re.sub(rf"(?m)^(\s*\w+\s+){re.escape(spare)}(\s*\()", lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
    print(f"{spare} takes the name {register}")
open(args.netlist, "w").write(text)
