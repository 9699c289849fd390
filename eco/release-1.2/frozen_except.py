#!/usr/bin/env python3
# ==============================================================================
# frozen_except.py: [frozen] exceptions of the functional ECO
# ==============================================================================
"""Writes or checks the except list of the [frozen] table in the sign-off
configuration: the start cells that the ECO removed, by name, and the new
flip-flops, by the patterns of their registers."""

import argparse
import re
import sys

BEGIN = "# begin of the ECO's exceptions, written by make frozen-except"
END = "# end of the ECO's exceptions"

# New sinks of the tree, by register; brackets stay out of the patterns.
SINK_PATTERNS = {
    "counters": "u_regs.g_clip*.count_q*",
    "precoder flags": "u_precoder.g_antenna*.clip_q*",
    "interpolator flags": "g_chain*.u_farrow.clip_q*",
    "interpolator strobes": "g_chain*.u_farrow.loaded_q*",
}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def exceptions(cells_path):
    removed = []
    added_flops = []
    try:
        lines = open(cells_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {cells_path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "removed":
            removed.append(fields[1].replace("\\", ""))
        elif fields[0] == "added" and re.match(r"^(SDFH|DFFHQN)x", fields[2]):
            added_flops.append(fields[1].replace("\\", ""))
    if not removed and not added_flops:
        fail(f"{cells_path} lists no removed cell and no new flip-flop")
    patterns = []
    for flop in added_flops:
        match = [pattern for pattern in SINK_PATTERNS.values() if _fits(pattern, flop)]
        if not match:
            fail(f"new flip-flop {flop} fits no sink pattern")
        if match[0] not in patterns:
            patterns.append(match[0])
    return sorted(removed), patterns, len(added_flops)


def _fits(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def block(removed, patterns, flops):
    lines = [BEGIN,
             f"# {len(removed)} start gates that the patch left without a load and removed,",
             f"# and {flops} new flip-flops on leaves of the clock tree ({len(patterns)} patterns)",
             "except = ["]
    for name in patterns + removed:
        lines.append(f'  "{name}",')
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="eco_cells.txt of the ECO")
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    removed, patterns, flops = exceptions(args.cells)
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        fail(f"{args.config} has no block between '{BEGIN}' and '{END}'")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    wanted = block(removed, patterns, flops)
    if args.write:
        open(args.config, "w").write(text[:start] + wanted + text[end:])
        print(f"{args.config}: {len(removed)} removed gates and {len(patterns)} sink patterns written")
        return
    if text[start:end] != wanted:
        print(f"{args.config}: the except list is stale against {args.cells} ({len(removed)} removed gates, "
              f"{flops} new flip-flops); run make frozen-except")
        sys.exit(1)
    print(f"{args.config}: except list matches {args.cells}")


if __name__ == "__main__":
    main()
