#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py: output ports made inner wires of a netlist
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"remove_ports: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Module header
header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
match = header.search(text)
if not match:
    fail(f"no module {args.top} in {args.netlist}")
ports = [name.strip() for name in match.group(1).split(",")]
for port in args.port:
    if port not in ports:
        fail(f"{port} is no port of {args.top}")
kept = [name for name in ports if name not in args.port]
start, end = match.span()
text = text[:start] + f"module {args.top}({', '.join(kept)});" + text[end:]

# Declarations, in the top module only
body_end = text.find("endmodule", start)
if body_end < 0:
    fail(f"module {args.top} has no end")
body = text[start:body_end]
for port in args.port:
    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda found: f"wire {found.group(2) or ''}{port};", body)
    if count != 1:
        fail(f"{port} is declared as an output {count} times, not once")
text = text[:start] + body + text[body_end:]

with open(args.output, "w") as target:
    target.write(text)
