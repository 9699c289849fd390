#!/usr/bin/env python3
# ==============================================================================
# ci_gate.py: layout logs and reports held to the landing rules
# ==============================================================================

import argparse
import os
import re
import sys

RULE = "=" * 74

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------
# name, database that marks the stage as reached, step logs, timing report
STAGES = [
    ("floorplan", "2_floorplan.odb",
     ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"],
     "2_floorplan_final.rpt"),
    ("place", "3_place.odb",
     ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"],
     "3_detailed_place.rpt"),
    ("cts", "4_cts.odb", ["4_1_cts"], "4_cts_final.rpt"),
    ("grt", "5_1_grt.odb", ["5_1_grt"], "5_global_route.rpt"),
    ("route", "5_route.odb", ["5_2_route", "5_3_fillcell"], "5_global_route.rpt"),
    ("final", "6_final.odb", ["6_1_fill", "6_report"], "6_finish.rpt"),
]
STAGE_NAMES = [stage[0] for stage in STAGES]

ITEMS = [
    ("unconstrained", "unconstrained endpoints"),
    ("unmatched_constraint", "constraints that match nothing"),
    ("macro", "macro placement and placement legality"),
    ("supply", "supply connections"),
    ("unrouted", "unrouted nets"),
    ("router_drc", "router DRC violations"),
    ("setup_slack", "setup slack"),
    ("hold_slack", "hold slack"),
]
PENDING_PREFIX = "flow."

# ------------------------------------------------------------------------------
# Messages
# ------------------------------------------------------------------------------
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+([A-Z]+)-(\d+)\]\s*(.*)$")

UNMATCHED_TEXT = re.compile(r"not found\.|does nothing|is dropped|are left out")
ITEM_BY_TOOL = {"PDN": "supply", "PSM": "supply", "DPL": "macro", "MPL": "macro"}


GONE_INSTANCE = re.compile(r"instance (\S+) is gone")


def read_messages(path):
    """Message table: identifier, then the item that it judges or none"""
    table = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or not re.match(r"^[A-Z]+-\d+$", words[0]):
                sys.exit(f"ci_gate: {path}: line not understood: {line.rstrip()}")
            table[words[0]] = words[1]
    return table


# Long object lists in a message are cut down to their count
def shorten(text):
    def count(found):
        objects = len(re.findall(r"(?:instance|pin|port|net|clock) ", found.group(0)))
        return f"{{{objects} objects}}" if objects > 1 else found.group(0)
    return re.sub(r"\{(?:instance|pin|port|net|clock) [^{}]*\}", count, text)[:240]


class Gate:
    def __init__(self):
        self.results = {key: [] for key, _ in ITEMS}
        self.figures = {key: [] for key, _ in ITEMS}
        self.judged = set()
        self.errors = []

    def fail(self, item, text):
        self.judged.add(item)
        self.results[item].append(text)

    def judge(self, item, figure=None):
        self.judged.add(item)
        if figure:
            self.figures[item].append(figure)

    def unparsed(self, where, line):
        self.errors.append(f"{where}: line not understood: {line.rstrip()[:200]}")


def read_lines(path, gate, what):
    if not os.path.isfile(path):
        gate.errors.append(f"missing {what}: {path}")
        return None
    with open(path, errors="replace") as source:
        return source.read().splitlines()


# ------------------------------------------------------------------------------
# Report sections
# ------------------------------------------------------------------------------
def sections(lines):
    found = {}
    index = 0
    while index < len(lines):
        if lines[index].strip() == RULE and index + 2 < len(lines) and set(lines[index + 2].strip()) == {"-"}:
            title = lines[index + 1].strip()
            body = []
            index += 3
            while index < len(lines) and lines[index].strip() != RULE:
                body.append(lines[index])
                index += 1
            found[title] = body
        else:
            index += 1
    return found


def section(found, suffix, gate, where):
    for title, body in found.items():
        if title.endswith(suffix):
            return body
    gate.errors.append(f"{where}: no section '... {suffix}'")
    return None


NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
PATH_LINES = [
    re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): \S.*$"),
    re.compile(r"^\s+\(.*\)$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s*(" + NUMBER + r"\s+)+([\^v]\s+)?\S.*$"),
    re.compile(r"^\s+\S+ \(net\)$"),
    re.compile(r"^No paths found\.$"),
]
SLACK = re.compile(r"^\s*(" + NUMBER + r")\s+slack \((VIOLATED|MET)\)$")


def benign_message(line, table):
    match = MESSAGE.match(line.strip())
    return bool(match) and table.get(f"{match.group(2)}-{match.group(3)}") == "none"


def worst_path_slack(body, gate, where, table):
    slacks = []
    for line in body:
        if not line.strip() or benign_message(line, table):
            continue
        match = SLACK.match(line)
        if match:
            slacks.append(float(match.group(1)))
        elif not any(pattern.match(line) for pattern in PATH_LINES):
            gate.unparsed(where, line)
    return min(slacks) if slacks else None


def single_value(body, pattern, gate, where, table):
    value = None
    for line in body:
        if not line.strip() or benign_message(line, table):
            continue
        match = re.match(r"^" + pattern + r" (" + NUMBER + r")$", line.strip())
        if match and value is None:
            value = float(match.group(1))
        else:
            gate.unparsed(where, line)
    if value is None:
        gate.errors.append(f"{where}: no '{pattern}' figure")
    return value


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def restored(name, body, results):
    """An exception dropped with a swapped instance and read again with it"""
    found = GONE_INSTANCE.search(body)
    if not found or not results:
        return False
    written = os.path.join(results, f"{name}.sdc")
    if not os.path.isfile(written):
        return False
    with open(written) as handle:
        return "{" + found.group(1) + "}" in handle.read()


def check_messages(logs, gate, table, results=None):
    """Warnings and errors of every step log; constraints and supplies"""
    supply_nets = set()
    for name, lines in logs.items():
        where = f"{name}.log"
        dropped = [line for line in lines if "STA-3294" in line]
        all_restored = all(restored(name, line, results) for line in dropped)
        for line in lines:
            text = line.strip()
            if "unrouted nets" in text:
                gate.fail("unrouted", f"{where}: {shorten(text)}")
                continue
            if text.startswith("Error"):
                gate.errors.append(f"{where}: {shorten(text)}")
                continue
            match = MESSAGE.match(text)
            if not match:
                continue
            level, tool, number, body = match.groups()
            if tool == "PSM":
                found = re.match(r"All shapes on net (\S+) are connected\.$", body)
                if level == "INFO" and found:
                    supply_nets.add(found.group(1))
                elif level != "INFO":
                    gate.fail("supply", f"{where}: {shorten(text)}")
                continue
            if level == "INFO":
                continue
            # The scan swap replaces flip-flops and reads the constraints
            # again, so a drop is judged by the SDC that the step wrote.
            if tool == "STA" and number == "3294" and restored(name, body, results):
                continue
            if tool == "STA" and number == "3158" and dropped and all_restored:
                continue
            item = table.get(f"{tool}-{number}")
            if item is None and tool == "STA" and UNMATCHED_TEXT.search(body):
                item = "unmatched_constraint"
            item = item or ITEM_BY_TOOL.get(tool)
            if level in ("ERROR", "CRITICAL"):
                gate.errors.append(f"{where}: {shorten(text)}")
            elif item in gate.results:
                gate.fail(item, f"{where}: {shorten(text)}")
            elif item != "none":
                gate.unparsed(where, text)
    gate.judge("unmatched_constraint")

    # The flow checks the grid only in its final report (analyze_power_grid),
    # so the item fails at earlier stages.
    for net in ("VDD", "VSS"):
        if net not in supply_nets:
            gate.fail("supply", f"no connection check of {net} in the logs so far (PSM-0040)")
    gate.judge("supply")


def check_setup(logs, gate):
    lines = logs.get("2_1_floorplan")
    if lines is None:
        return
    where = "2_1_floorplan.log, Floorplan check_setup"
    try:
        start = lines.index("Floorplan check_setup") + 2
    except ValueError:
        gate.errors.append(f"{where}: no such section")
        return
    gate.judge("unconstrained")
    for line in lines[start:]:
        if line.startswith("number instances in verilog is"):
            return
        if not line.strip():
            continue
        match = re.match(r"^Warning: There (?:are|is) (\d+) (input ports missing set_input_delay|"
                         r"output ports missing set_output_delay|unclocked register/latch pins?|"
                         r"unconstrained endpoints?)\.$", line.strip())
        if match:
            if int(match.group(1)) > 0:
                gate.fail("unconstrained", f"{where}: {line.strip()}")
        else:
            gate.unparsed(where, line)
    gate.errors.append(f"{where}: section has no end")


def check_macros(logs, gate, reached):
    lines = logs.get("2_1_floorplan")
    if lines is None:
        return
    where = "2_1_floorplan.log"
    count = None
    placed = set()
    for line in lines:
        match = re.match(r"^Found (\d+) macro blocks\.$", line.strip())
        if match:
            count = int(match.group(1))
        match = re.match(r"^\[INFO MPL-0035\] Macro (\S+) placed\.", line.strip())
        if match:
            placed.add(match.group(1))
    if count is None:
        gate.errors.append(f"{where}: no 'Found N macro blocks.' line")
        return
    gate.judge("macro")
    if len(placed) != count:
        gate.fail("macro", f"{where}: {count} macros found, {len(placed)} placed")

    # check_placement raises an error on a violation and returns no count
    if STAGE_NAMES.index(reached) >= STAGE_NAMES.index("place"):
        where = "3_5_place_dp.log"
        matches = [re.match(r"^\[INFO FLW-0012\] Placement violations (\d*)\.$", line.strip())
                   for line in logs.get("3_5_place_dp", [])]
        matches = [match for match in matches if match]
        if not matches:
            gate.errors.append(f"{where}: no 'Placement violations' line")
        elif matches[-1].group(1) not in ("", "0"):
            gate.fail("macro", f"{where}: {matches[-1].group(1)} placement violations")


def check_routing(logs, reports_dir, gate, reached):
    if STAGE_NAMES.index(reached) < STAGE_NAMES.index("route"):
        return
    lines = logs.get("5_2_route")
    if lines is None:
        return
    where = "5_2_route.log"

    # The flow writes the routed database only when no net is left unrouted
    gate.judge("unrouted")
    counts = [re.search(r"Number of violations = (\d+)", line) for line in lines]
    counts = [int(match.group(1)) for match in counts if match]
    if not counts:
        gate.errors.append(f"{where}: no 'Number of violations' line")
        return
    gate.judge("router_drc")
    if counts[-1] > 0:
        gate.fail("router_drc", f"{where}: {counts[-1]} violations after the last iteration")

    path = os.path.join(reports_dir, "5_route_drc.rpt")
    if os.path.isfile(path):
        listed = 0
        for line in read_lines(path, gate, "router DRC report"):
            text = line.strip()
            if text.startswith("violation type:"):
                listed += 1
            elif text and not re.match(r"^(srcs:|bbox\s*=|comment:)", text):
                gate.unparsed("5_route_drc.rpt", line)
        if listed != counts[-1]:
            gate.fail("router_drc", f"5_route_drc.rpt lists {listed} violations, the log {counts[-1]}")


def check_timing(reports_dir, gate, reached, stale_before, table):
    report = dict((stage[0], stage[3]) for stage in STAGES)[reached]
    path = os.path.join(reports_dir, report)
    lines = read_lines(path, gate, "timing report")
    if lines is None:
        return
    if stale_before is not None and os.path.getmtime(path) < stale_before:
        gate.errors.append(f"{report} is older than the database that its stage read")
        return
    found = sections(lines)

    body = section(found, "report_worst_slack", gate, report)
    if body is not None:
        setup = single_value(body, "worst slack max", gate, f"{report}, report_worst_slack", table)
        if setup is not None:
            gate.judge("setup_slack")
            text = f"{report}: worst setup slack {setup:.2f} ps"
            counts = section(found, "setup_violation_count", gate, report) if reached != "floorplan" else None
            if counts is not None:
                violations = single_value(counts, "setup violation count", gate, f"{report}, setup_violation_count", table)
                if violations is not None:
                    text += f", {violations:.0f} violating endpoints"
            if setup < 0:
                gate.fail("setup_slack", text)
            else:
                gate.judge("setup_slack", text)

    body = section(found, "report_checks -path_delay min", gate, report)
    if body is not None:
        hold = worst_path_slack(body, gate, f"{report}, report_checks -path_delay min", table)
        if hold is None:
            gate.errors.append(f"{report}: no slack in report_checks -path_delay min")
        else:
            gate.judge("hold_slack")
            text = f"{report}: worst hold slack {hold:.2f} ps"
            counts = section(found, "hold_violation_count", gate, report) if reached != "floorplan" else None
            if counts is not None:
                violations = single_value(counts, "hold violation count", gate, f"{report}, hold_violation_count", table)
                if violations is not None:
                    text += f", {violations:.0f} violating endpoints"
            if hold < 0:
                gate.fail("hold_slack", text)
            else:
                gate.judge("hold_slack", text)


def check_next_stage(args, reached, gate):
    """A step log newer than the last database means that a stage broke off"""
    index = STAGE_NAMES.index(reached)
    if index + 1 == len(STAGES):
        return
    finished = os.path.getmtime(os.path.join(args.results, STAGES[index][1]))
    for step in STAGES[index + 1][2]:
        path = os.path.join(args.logs, f"{step}.log")
        if not os.path.isfile(path) or os.path.getmtime(path) < finished:
            continue
        with open(path, errors="replace") as source:
            lines = [line.strip() for line in source]
        last = [line for line in lines if line.startswith(("Error", "[ERROR")) or "unrouted nets" in line]
        gate.errors.append(f"{step}.log: stage {STAGES[index + 1][0]} started and wrote no database"
                           + (f": {shorten(last[-1])}" if last else ""))
        if any("unrouted nets" in line for line in lines):
            gate.fail("unrouted", f"{step}.log: {shorten(last[-1])}")
        return


# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------
def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and words[0].startswith(PENDING_PREFIX):
                rows[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--results", help="the stage reached is the last whose database is here")
    parser.add_argument("--stage", choices=STAGE_NAMES, help="the stage reached, for report excerpts")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--messages", required=True, help="table of warnings and the items they judge")
    args = parser.parse_args()
    if bool(args.results) == bool(args.stage):
        parser.error("give either --results or --stage")

    gate = Gate()
    table = read_messages(args.messages)
    stale_before = None
    if args.stage:
        reached = args.stage
    else:
        reached = None
        for index, (name, database, _, _) in enumerate(STAGES):
            if not os.path.isfile(os.path.join(args.results, database)):
                break
            reached = name
            if index > 0:
                stale_before = os.path.getmtime(os.path.join(args.results, STAGES[index - 1][1]))
        if reached is None:
            print("CI GATE FAIL: no layout stage reached (no 2_floorplan.odb)")
            return 1
        check_next_stage(args, reached, gate)
    print(f"stage reached: {reached}")

    logs = {}
    steps = ["1_synth"]
    for name, _, step_logs, _ in STAGES[:STAGE_NAMES.index(reached) + 1]:
        steps += step_logs
    for step in steps:
        lines = read_lines(os.path.join(args.logs, f"{step}.log"), gate, "step log")
        if lines is not None:
            logs[step] = lines

    check_messages(logs, gate, table, args.results)
    check_setup(logs, gate)
    check_macros(logs, gate, reached)
    check_routing(logs, args.reports, gate, reached)
    check_timing(args.reports, gate, reached, stale_before, table)

    pending = read_pending(args.pending)
    failed = 0
    for key, title in ITEMS:
        label = f"{PENDING_PREFIX}{key}"
        if key not in gate.judged:
            print(f"----  {label:27s} {title}: not judged at this stage")
            continue
        findings = gate.results[key]
        if findings and key in pending:
            print(f"OPEN  {label:27s} {title}: listed as pending ({pending[key]})")
        elif findings:
            print(f"FAIL  {label:27s} {title}")
            failed += 1
        elif key in pending:
            print(f"FAIL  {label:27s} {title}: passes, so its pending row must go")
            failed += 1
        else:
            print(f"PASS  {label:27s} {title}")
        for text in gate.figures[key] + findings[:10]:
            print(f"      {text}")
        if len(findings) > 10:
            print(f"      ... and {len(findings) - 10} more")

    for text in gate.errors:
        print(f"ERROR {text}")
    if failed or gate.errors:
        print(f"CI GATE FAIL: {failed} failed items, {len(gate.errors)} files or lines not read")
        return 1
    print("CI GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
