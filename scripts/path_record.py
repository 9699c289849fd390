#!/usr/bin/env python3
# ==============================================================================
# path_record.py: worst paths, clock tree and power of a sign-off run
# ==============================================================================
"""Exit status 0 only when every expected report, section and line was read."""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
import textwrap

COUNT = 10
SLACK_TOLERANCE_PS = 0.5
ARRIVAL_TOLERANCE_PS = 0.5
STAGE_BUDGET_PS = 500
SRAM_AHEAD_PS = 50
CORNERS = ("SS", "FF")
SRAM_CELLS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")

# Arithmetic behind the registers that end the long paths
OPERATIONS = [
    (r"\.u_farrow\.g_part\[\d+\]\.c(\d)_q", "Farrow c{0} shift-add sum"),
    (r"\.u_farrow\.g_part\[\d+\]\.(?:low|high)(\d)_q", "Farrow c{0} x delay power"),
    (r"\.u_farrow\.g_part\[\d+\]\.partial\d_q", "Farrow product sum"),
    (r"u_precoder\..*\.product_\w+_q", "precoder weight x sample byte"),
    (r"u_precoder\..*\.complex_(?:re|im)_q", "precoder complex sum"),
    (r"u_correlator\..*\.product_\w+_q", "correlator 8 x 8 product"),
    (r"u_correlator\..*\.partial_(?:re|im)_q", "correlator lag sum"),
]


class RecordError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def need(path):
    if not os.path.isfile(path):
        raise RecordError(f"missing report {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number") from None


def read_tsv(path, fields):
    """Rows of the tags named in fields ({tag: field count}); other tags are
    left alone. The file must end with its 'end' line."""
    rows = {tag: [] for tag in fields}
    ended = False
    with open(need(path)) as source:
        for count, line in enumerate(source, 1):
            parts = line.rstrip("\n").split("\t")
            if ended:
                raise RecordError(f"{path}:{count}: line after the end line")
            if parts[0] == "end":
                ended = True
                continue
            if parts[0] not in fields:
                continue
            if len(parts) != fields[parts[0]]:
                raise RecordError(f"{path}:{count}: {parts[0]} line has {len(parts)} fields, not {fields[parts[0]]}")
            rows[parts[0]].append(parts)
    if not ended:
        raise RecordError(f"{path} has no end line, so it is incomplete")
    return rows


def signoff_slacks(folder, mode, corner, side):
    """Sign-off endpoints of one mode and corner, worst first, slack in ps."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    rows = read_tsv(path, {"slack": 7, "worst": 3})
    ends = []
    for _, row_side, role, is_port, slack, end, start in rows["slack"]:
        if row_side != side:
            continue
        ends.append({"end": end, "start": start, "slack": number(slack, path) * 1000.0})
    if not ends:
        raise RecordError(f"{path} has no {side} slack lines")
    ends.sort(key=lambda item: (item["slack"], item["end"]))
    worst = [number(row[2], path) * 1000.0 for row in rows["worst"] if row[1] == side]
    if len(worst) != 1 or abs(worst[0] - ends[0]["slack"]) > 0.001:
        raise RecordError(f"{path}: the worst {side} line does not match the worst endpoint")
    return ends


def signoff_sinks(folder, corner):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    sinks = {}
    for _, clock, pin, latency in read_tsv(path, {"sink": 4})["sink"]:
        sinks.setdefault(clock, []).append(number(latency, path) * 1000.0)
    if not sinks:
        raise RecordError(f"{path} has no sink lines")
    return sinks


ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([v^]\s+)?(\S.*)$")


def read_paths(path):
    """Path blocks of an OpenSTA report: names, group, data path rows and slack."""
    paths = []
    block = None
    in_table = False
    with open(need(path)) as source:
        lines = source.read().split("\n")
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        text = line.strip()
        if text.startswith("Startpoint:"):
            block = {"start": text.split()[1], "rows": [], "arrival": None}
            paths.append(block)
            in_table = False
            continue
        if block is None:
            if text and not text.startswith("[WARNING"):
                raise RecordError(f"{where}: line outside a path: {text}")
            continue
        if not text or text.startswith("(") or text.startswith("[WARNING"):
            continue
        if text.startswith("Endpoint:"):
            block["end"] = text.split()[1]
        elif text.startswith("Path Group:"):
            block["group"] = text.split(":", 1)[1].strip()
        elif text.startswith("Path Type:"):
            block["type"] = text.split(":", 1)[1].strip()
        elif text.startswith("Fanout"):
            in_table = True
        elif set(text) == {"-"}:
            continue
        elif in_table:
            match = ROW.match(line)
            if not match:
                raise RecordError(f"{where}: row not understood: {text}")
            values = [float(value) for value in match.group(1).split()]
            description = match.group(3)
            if description.startswith("slack"):
                block["slack"] = values[-1] * 1000.0
                block = None
                continue
            if description == "data arrival time" and block["arrival"] is None:
                block["arrival"] = values[-1] * 1000.0
                continue
            if len(values) not in (1, 2, 3, 5):
                raise RecordError(f"{where}: {len(values)} numbers in a row: {text}")
            block["rows"].append({"values": values, "edge": match.group(2), "description": description,
                                  "data": block["arrival"] is None})
        else:
            raise RecordError(f"{where}: line not understood: {text}")
    if block is not None:
        raise RecordError(f"{path}: the last path has no slack line")
    if not paths:
        raise RecordError(f"{path} holds no path")
    for block in paths:
        for key in ("end", "group", "type", "slack"):
            if key not in block:
                raise RecordError(f"{path}: the path from {block['start']} has no {key}")
    return paths


def report_cell_types(block):
    """Cell types on the data path of a reported path, in path order."""
    rows = [row for row in block["rows"] if row["data"]]
    pins = [row["description"].split()[0] for row in rows]
    starts = [index for index, pin in enumerate(pins) if pin == block["start"] or instance_of(pin) == block["start"]]
    if not starts:
        raise RecordError(f"the reported path from {block['start']} never reaches its startpoint")
    types = []
    previous = None
    for row in rows[starts[0] + 1:]:
        parts = row["description"].split()
        instance = instance_of(parts[0])
        # A full adder's SN row follows its own CON row and is one cell.
        if "/" in parts[0] and instance not in (block["start"], block["end"], previous) and len(parts) > 1:
            types.append(parts[1].strip("()"))
        previous = instance
    return types


def report_cells(block):
    return len(report_cell_types(block))


def read_clocks(folder):
    """Period and setup uncertainty of each clock in ps, from the run's SDC as it stood."""
    path = os.path.join(folder, "timing", "func", "SS", "effective.sdc")
    clocks = {}
    with open(need(path)) as source:
        for line in source:
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                clocks.setdefault(match.group(1), {})["period"] = number(match.group(2), path) * 1000.0
            match = re.match(r"set_clock_uncertainty -setup (\S+) (\S+)$", line.strip())
            if match:
                clocks.setdefault(match.group(2), {})["uncertainty"] = number(match.group(1), path) * 1000.0
    for clock, values in clocks.items():
        if set(values) != {"period", "uncertainty"}:
            raise RecordError(f"{path}: clock {clock} lacks a period or a setup uncertainty")
    if not clocks:
        raise RecordError(f"{path} creates no clock")
    return clocks


def read_session(folder, corner):
    path = os.path.join(folder, f"{corner}.tsv")
    rows = read_tsv(path, {"corner": 2, "def": 2, "spef": 2, "sdc": 2, "path": 9, "point": 8,
                           "sink": 8, "tree": 9, "load": 4})
    for key in ("corner", "def", "spef", "sdc"):
        if len(rows[key]) != 1:
            raise RecordError(f"{path} has no single {key} line")
    if rows["corner"][0][1] != corner:
        raise RecordError(f"{path} was run at {rows['corner'][0][1]}, not {corner}")
    session = {"path": path, "def": rows["def"][0][1], "spef": rows["spef"][0][1], "sdc": rows["sdc"][0][1],
               "paths": [], "sinks": [], "tree": [], "loads": rows["load"]}
    for _, rank, end, start, slack, arrival, required, capture, setup in rows["path"]:
        session["paths"].append({"rank": int(rank), "end": end, "start": start, "slack": number(slack, path),
                                 "arrival": number(arrival, path), "required": number(required, path),
                                 "capture": number(capture, path), "setup": number(setup, path), "points": []})
    ranks = {item["rank"]: item for item in session["paths"]}
    for _, rank, pin, cell, direction, arrival, x, y in rows["point"]:
        if int(rank) not in ranks:
            raise RecordError(f"{path}: point of unknown path {rank}")
        ranks[int(rank)]["points"].append({
            "pin": pin, "cell": cell, "direction": direction, "arrival": number(arrival, path),
            "x": None if x == "-" else number(x, path), "y": None if y == "-" else number(y, path)})
    for _, clock, pin, cell, macro, gate, early, late in rows["sink"]:
        session["sinks"].append({"clock": clock, "pin": pin, "cell": cell, "macro": macro == "1", "gate": gate,
                                 "early": number(early, path), "late": number(late, path)})
    for _, clock, instance, cell, kind, gate, depth, early, late in rows["tree"]:
        session["tree"].append({"clock": clock, "instance": instance, "cell": cell, "kind": kind, "gate": gate})
    if not session["sinks"] or not session["tree"]:
        raise RecordError(f"{path} has no clock sinks or no clock tree")
    return session


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(pin):
    """Top-level instance of a pin: generate scopes down to the first u_ instance."""
    if "/" not in pin:
        return "port"
    parts = instance_of(pin).split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def short(pin):
    """A pin below its unit, with the suffix that synthesis gives registers left out."""
    if "/" not in pin:
        return pin
    unit = unit_of(pin)
    name, port = pin.rsplit("/", 1)
    if unit != "top":
        name = name[len(unit) + 1:]
    return f"{plain(name)}/{port}"


def plain(name):
    return re.sub(r"\$_\w+$", "", name)


def units(start, end):
    first, last = unit_of(start), unit_of(end)
    return first if first == last else f"{first} to {last}"


def operation(end):
    for pattern, text in OPERATIONS:
        match = re.search(pattern, end)
        if match:
            return text.format(*match.groups())
    return ""


# ------------------------------------------------------------------------------
# Setup paths
# ------------------------------------------------------------------------------
def analyse_path(item, sinks_by_instance, clocks):
    points = item["points"]
    if not points:
        raise RecordError(f"path {item['rank']} has no points")
    first = points[0]
    start_instance = instance_of(first["pin"])
    cell_delay = wire_delay = 0.0
    cells = []
    distance = 0.0
    for previous, current in zip(points, points[1:]):
        step = current["arrival"] - previous["arrival"]
        same = instance_of(current["pin"]) == instance_of(previous["pin"])
        if current["direction"] == "output" and current["cell"] != "port":
            # A full adder's SN output is timed from its own CON output.
            if not same:
                raise RecordError(f"path {item['rank']}: {current['pin']} follows {previous['pin']}")
            cell_delay += step
            if previous["direction"] == "input":
                cells.append(current["cell"])
        else:
            wire_delay += step
            if None not in (previous["x"], current["x"]):
                distance += abs(current["x"] - previous["x"]) + abs(current["y"] - previous["y"])
    end_pin = points[-1]
    if first["cell"] == "port":
        launch = None
        clock_to_output = 0.0
        source = "port"
    else:
        sink = sinks_by_instance.get(start_instance)
        if sink is None:
            raise RecordError(f"path {item['rank']}: no clock sink for {start_instance}")
        launch = sink["late"]
        clock_to_output = first["arrival"] - launch
        source = "sram" if first["cell"] in SRAM_CELLS else "register"
    end_sink = sinks_by_instance.get(instance_of(end_pin["pin"]))
    if end_sink is None:
        raise RecordError(f"path {item['rank']}: no clock sink for the endpoint {end_pin['pin']}")
    clock = clocks[end_sink["clock"]]
    pessimism = item["required"] - (clock["period"] + item["capture"] - clock["uncertainty"] - item["setup"])
    delay = clock_to_output + cell_delay + wire_delay
    span = None
    if None not in (first["x"], end_pin["x"]):
        span = abs(end_pin["x"] - first["x"]) + abs(end_pin["y"] - first["y"])
    return {
        "cells": len(cells),
        "cell_delay": cell_delay, "wire_delay": wire_delay, "clock_to_output": clock_to_output,
        "delay": delay, "wire_share": 100.0 * wire_delay / delay if delay > 0 else 0.0,
        "distance": distance, "span": span, "launch": launch,
        "capture": item["capture"] + pessimism, "pessimism": pessimism, "source": source,
        "start_gate": sinks_by_instance[start_instance]["gate"] if launch is not None else "-",
        "end_gate": end_sink["gate"], "uncertainty": clock["uncertainty"],
        "skew": None if launch is None else launch - item["capture"] - pessimism,
    }


def limit_of(item, facts):
    if facts["source"] == "sram":
        return "SRAM clock-to-output"
    if facts["source"] == "port" or "/" not in item["end"]:
        return "port budget"
    if facts["wire_share"] >= 30.0:
        return f"wire, {facts['distance']:.0f} um"
    text = operation(item["end"])
    return f"logic depth, {text}" if text else "logic depth"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(headers, rows, align=None):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(number_text, title):
    heading = f"{number_text} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def ps(value, digits=1):
    return "--" if value is None else f"{value:.{digits}f}"


def count_text(count, total, noun="the ten paths"):
    if count == total:
        return f"all of {noun}" if noun == "them" else "every one of " + noun
    return f"{count} of {noun}"


def spread(values):
    return min(values), statistics.fmean(values), max(values)


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
def build(folder, sessions, run, layout):
    report_path = need(os.path.join(folder, "report.json"))
    with open(report_path) as source:
        report = json.load(source)
    figures = report.get("figures")
    inputs = report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise RecordError(f"{report_path} has no figures or no inputs")

    def figure(name):
        if name not in figures or not isinstance(figures[name], (int, float)):
            raise RecordError(f"{report_path} has no figure {name}")
        return float(figures[name])

    clocks = read_clocks(folder)
    session = {corner: read_session(sessions, corner) for corner in CORNERS}

    # Same layout, parasitics and constraints as the run
    for corner in CORNERS:
        own = session[corner]
        expected = os.path.realpath(os.path.join(folder, "parasitics", f"{corner}.spef"))
        if os.path.realpath(own["spef"]) != expected:
            raise RecordError(f"{own['path']} read {own['spef']}, not {expected}")
        for key, name in (("def", layout), ("sdc", "constraints/carillon_func.sdc")):
            if name not in inputs:
                raise RecordError(f"{report_path} lists no input {name}")
            if sha256(own[key]) != inputs[name]:
                raise RecordError(f"{own[key]} is not the {name} that the sign-off run read")

    setup_ends = signoff_slacks(folder, "func", "SS", "max")
    hold_ends = {mode: signoff_slacks(folder, mode, "FF", "min") for mode in ("func", "shift")}
    setup_report = read_paths(os.path.join(folder, "timing", "func", "SS", "setup.rpt"))
    hold_reports = {mode: read_paths(os.path.join(folder, "timing", mode, "FF", "hold.rpt"))
                    for mode in ("func", "shift")}

    # Own setup paths against the run's
    own_paths = session["SS"]["paths"]
    if len(own_paths) != COUNT:
        raise RecordError(f"{session['SS']['path']} holds {len(own_paths)} setup paths, not {COUNT}")
    sinks_by_instance = {instance_of(sink["pin"]): sink for sink in session["SS"]["sinks"]}
    worst_difference = 0.0
    setup_rows = []
    for item, theirs in zip(sorted(own_paths, key=lambda path: path["rank"]), setup_ends):
        if item["end"] != theirs["end"] or item["start"] != theirs["start"]:
            raise RecordError(f"own path {item['rank']} runs {item['start']} to {item['end']}, the run's "
                              f"{theirs['start']} to {theirs['end']}")
        difference = abs(item["slack"] - theirs["slack"])
        if difference > SLACK_TOLERANCE_PS:
            raise RecordError(f"own slack to {item['end']} is {item['slack']:.2f} ps, the run's {theirs['slack']:.2f} ps")
        worst_difference = max(worst_difference, difference)
        facts = analyse_path(item, sinks_by_instance, clocks)
        for block in setup_report:
            if block["type"] == "max" and block["end"] == instance_of(item["end"]) and \
                    block["start"] == instance_of(item["start"]):
                if report_cells(block) != facts["cells"]:
                    raise RecordError(f"setup.rpt gives {report_cells(block)} cells to {item['end']}, "
                                      f"the own session {facts['cells']}")
        setup_rows.append((item, theirs, facts))

    # Own register sinks against the run's
    clock_rows = {}
    for corner in CORNERS:
        theirs = signoff_sinks(folder, corner)
        for clock in sorted(theirs):
            registers = [(sink["early"] + sink["late"]) / 2 for sink in session[corner]["sinks"]
                         if sink["clock"] == clock and not sink["macro"]]
            memories = [(sink["early"] + sink["late"]) / 2 for sink in session[corner]["sinks"]
                        if sink["clock"] == clock and sink["macro"]]
            if len(registers) != len(theirs[clock]):
                raise RecordError(f"{corner} {clock}: {len(registers)} own register sinks, the run's {len(theirs[clock])}")
            for own_value, their_value in zip(spread(registers), spread(theirs[clock])):
                if abs(own_value - their_value) > ARRIVAL_TOLERANCE_PS:
                    raise RecordError(f"{corner} {clock}: own arrival {own_value:.2f} ps, the run's {their_value:.2f} ps")
            clock_rows[(clock, corner)] = (registers, memories)

    tree = {}
    for corner in CORNERS:
        shape = sorted((item["clock"], item["instance"], item["kind"]) for item in session[corner]["tree"])
        tree[corner] = shape
    if tree["SS"] != tree["FF"]:
        raise RecordError("the SS and FF sessions walked different clock trees")

    # Power
    power = {name: figure(name) for name in (
        "power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw",
        "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj")}
    groups = ("clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw")
    if abs(sum(power[name] for name in groups) - power["power_mw"]) > 0.01:
        raise RecordError("the power groups of report.json do not add up to power_mw")
    instances_path = need(os.path.join(folder, "power", "instances.tsv"))
    sram_views = 0.0
    sram_count = 0
    with open(instances_path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"{instances_path}: header not understood")
        for count, line in enumerate(source, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise RecordError(f"{instances_path}:{count}: {len(parts)} fields")
            if parts[1] in SRAM_CELLS:
                sram_views += number(parts[5], instances_path) * 1000.0
                sram_count += 1
    if sram_count == 0:
        raise RecordError(f"{instances_path} holds no SRAM")
    power_log = need(os.path.join(folder, "power", "power.log"))
    text = open(power_log).read()
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins or "SCRIPT FINISHED" not in text:
        raise RecordError(f"{power_log} has no pin count or did not finish")
    pins = int(pins.group(1))
    unannotated = [line for line in open(need(os.path.join(folder, "power", "unannotated.txt"))) if line.strip()]
    command_path = need(os.path.join(folder, "activity", "run.log.cmd"))
    command = open(command_path).read()
    test = re.search(r"\+test=(\S+)", command)
    period = re.search(r"\+period_ns=(\S+)", command)
    if not test or not period:
        raise RecordError(f"{command_path} names no test or no period")
    run_log = need(os.path.join(folder, "activity", "run.log"))
    log_text = open(run_log).read()
    cycles = dict(re.findall(r"^SIGNOFF clock (\S+) \S+ (\d+)$", log_text, re.M))
    if "BENCH PASS" not in log_text or set(cycles) != set(clocks):
        raise RecordError(f"{run_log} did not pass or gives no cycle count for every clock")
    corner_text = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner_text = match.groups()
    if corner_text is None:
        raise RecordError(f"{report_path} does not say at which mode and corner power was computed")

    return {
        "report": report, "clocks": clocks, "setup_rows": setup_rows, "worst_difference": worst_difference,
        "hold_ends": hold_ends, "hold_reports": hold_reports, "clock_rows": clock_rows,
        "tree": session["SS"]["tree"], "sinks": session["SS"]["sinks"], "loads": session["SS"]["loads"],
        "fast_sinks": {instance_of(sink["pin"]): sink for sink in session["FF"]["sinks"]},
        "power": power, "sram_views": sram_views, "sram_count": sram_count, "pins": pins,
        "unannotated": len(unannotated), "test": test.group(1), "period": float(period.group(1)),
        "cycles": {clock: int(value) for clock, value in cycles.items()}, "power_corner": corner_text,
        "run": run, "layout": layout, "layout_hash": inputs[layout],
        "per_group": max(sum(1 for block in setup_report if block["group"] == group)
                         for group in {block["group"] for block in setup_report}),
    }


def hop_kind(entry):
    pin = entry["end"].rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan hop" if "/" in entry["start"] else "scan input"
    return "functional"


def hold_clocks(entry, sinks):
    """Mean clock arrival at the launching and capturing register of a hold path."""
    arrivals = []
    for pin in (entry["start"], entry["end"]):
        sink = sinks.get(instance_of(pin)) if "/" in pin else None
        arrivals.append(None if sink is None else (sink["early"] + sink["late"]) / 2)
    if arrivals[1] is None:
        raise RecordError(f"no clock arrival for the hold endpoint {entry['end']}")
    return arrivals


def write(data, name="paths_record.rst"):
    run = data["run"]
    capital = run[0].upper() + run[1:]
    out = ["..\n   " + "=" * 74 + f"\n   {name:<33}Worst paths, clock tree and power\n   "
           + "=" * 74 + "\n   Written by scripts/path_record.py (make path-record) from a sign-off run's folder.\n"]
    title = "Carillon-ULP Worst Paths, Clock Tree and Power"
    out.append("#" * len(title) + "\n" + title + "\n" + "#" * len(title) + "\n")

    # 1 Source
    report = data["report"]
    out.append(section("1", "Source"))
    out.append(
        f"{capital} timed the layout in {data['layout']} (SHA-256 {data['layout_hash'][:12]}, verdict "
        f"{report.get('verdict')}) in the modes func and shift at SS, TT and FF. Slacks and endpoints below are "
        f"that run's. Its reports keep {data['per_group']} paths a group and do not part wire delay from cell "
        f"delay, so every "
        f"point of the ten worst setup paths and every clock sink were timed again in own OpenSTA sessions "
        f"(scripts/path_record.tcl, one corner's Liberty each) on that DEF, the run's extracted parasitics of "
        f"the corner and the functional constraints. The ten setup slacks of those sessions differ from the "
        f"run's by {data['worst_difference']:.3f} ps at most, and their register clock arrivals agree within "
        f"{ARRIVAL_TOLERANCE_PS} ps. Times are in ps.\n")

    # 2 Setup
    out.append(section("2", "Setup Paths at SS"))
    rows = data["setup_rows"]
    out.append(
        f"The ten worst setup endpoints of the mode func at SS are listed below. Names stand below their unit, "
        f"without the suffix that synthesis gives register names. Cells count the instances between the "
        f"launching and the capturing register, and the wire share is the wire delay over the whole data path "
        f"delay, clock-to-output included.\n")
    lines = []
    for item, theirs, facts in rows:
        lines.append([item["rank"], short(item["start"]), short(item["end"]), units(item["start"], item["end"]),
                      facts["cells"], f"{facts['wire_share']:.1f}", f"{theirs['slack']:.1f}", limit_of(item, facts)])
    out.append(table(["#", "Start", "End", "Unit", "Cells", "Wire %", "Slack", "Limit"], lines) + "\n")

    out.append("The next table splits each path's time. The capture clock includes the reconvergence pessimism "
               "that is given back, and the span is the distance from the launching to the capturing "
               "register.\n")
    lines = []
    for item, theirs, facts in rows:
        lines.append([item["rank"], ps(facts["launch"]), ps(facts["clock_to_output"]), ps(facts["cell_delay"]),
                      ps(facts["wire_delay"]), ps(facts["capture"]), ps(item["setup"]), ps(facts["uncertainty"]),
                      "--" if facts["span"] is None else f"{facts['span']:.1f}"])
    out.append(table(["#", "Launch clock", "Clock to Q", "Cell delay", "Wire delay", "Capture clock", "Setup",
                      "Uncertainty", "Span (um)"], lines) + "\n")

    shares = [facts["wire_share"] for _, _, facts in rows]
    spans = [facts["span"] for _, _, facts in rows if facts["span"] is not None]
    by_unit = {}
    for item, _, _ in rows:
        by_unit.setdefault(unit_of(item["end"]).split(".")[-1], []).append(item["rank"])
    parts = [f"{len(ranks)} lie in {name}" for name, ranks in sorted(by_unit.items(), key=lambda pair: -len(pair[1]))]
    unit_text = parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1].replace(" lie", "")
    sources = {facts["source"] for _, _, facts in rows}
    out.append(
        f"Of the ten endpoints, {unit_text}, and "
        + ("every path starts at a register" if sources == {"register"} else
           "the paths start at registers, ports or SRAMs as the table gives")
        + f". Wire delay is {min(shares):.1f}% to {max(shares):.1f}% of the data path, and the registers stand "
          f"{min(spans):.0f} to {max(spans):.0f} um apart, so distance does not set these paths. Logic depth sets "
          f"them instead, with {min(facts['cells'] for _, _, facts in rows)} to "
          f"{max(facts['cells'] for _, _, facts in rows)} cells of about "
          f"{statistics.fmean(facts['cell_delay'] / facts['cells'] for _, _, facts in rows):.0f} ps each. "
          f"Their cell delay of {min(facts['cell_delay'] for _, _, facts in rows):.0f} to "
          f"{max(facts['cell_delay'] for _, _, facts in rows):.0f} ps is close to the stage budget of about "
          f"{STAGE_BUDGET_PS} ps that the specification (section 9) plans at SS.\n")
    late = [(item, facts) for item, _, facts in rows if facts["skew"] is not None and facts["skew"] > 0]
    if late:
        worst_item, worst_facts = max(late, key=lambda pair: pair[1]["skew"])
        gated = sum(1 for item, facts in late if facts["start_gate"] != facts["end_gate"])
        freed = [theirs["slack"] + facts["skew"] for item, theirs, facts in rows if facts["skew"] is not None
                 and facts["skew"] > 0]
        out.append(
            f"In {count_text(len(late), len(rows))} the launch clock arrives after the capture clock, net of "
            f"the pessimism given back, by {min(facts['skew'] for _, facts in late):.1f} to "
            f"{worst_facts['skew']:.1f} ps (most in path {worst_item['rank']}). With equal arrivals these paths "
            f"would have {min(freed):.0f} to {max(freed):.0f} ps of slack. In "
            f"{count_text(gated, len(late), 'them')} the two registers do not share a clock gate.\n")
    if "sram" not in sources:
        out.append("No SRAM read path is among the ten, because every read lands in a register at the macro's "
                   "pins.\n")

    # 3 Hold
    out.append(section("3", "Hold Paths at FF"))
    out.append("The ten worst hold endpoints at FF are listed below for each mode. A scan hop is a path from a "
               "flip-flop's QN to the next flip-flop's SI pin, and a scan input one from a scan_in port to the "
               "first SI of its chain.\n")
    for index, mode in enumerate(("func", "shift"), 1):
        ends = data["hold_ends"][mode][:COUNT]
        out.append(f"3.{index} Mode {mode}\n" + "-" * len(f"3.{index} Mode {mode}") + "\n")
        lines = []
        for rank, entry in enumerate(ends, 1):
            launch, capture = hold_clocks(entry, data["fast_sinks"])
            lines.append([rank, short(entry["start"]), short(entry["end"]), units(entry["start"], entry["end"]),
                          ps(launch), ps(capture), f"{entry['slack']:.1f}", hop_kind(entry)])
        out.append(f"The following table gives the mode {mode}, with the clock arrival at the launching and the "
                   f"capturing register at FF (the mean of early and late, from the own func session).\n")
        out.append(table(["#", "Start", "End", "Unit", "Launch clock", "Capture clock", "Slack", "Kind"], lines)
                   + "\n")
        kinds = [hop_kind(entry) for entry in ends]
        hops = [entry for entry in ends if hop_kind(entry) == "scan hop"]
        later = [hold_clocks(entry, data["fast_sinks"]) for entry in hops]
        later = [capture - launch for launch, capture in later]
        functional = [entry for entry in data["hold_ends"][mode] if hop_kind(entry) == "functional"]
        first_functional = data["hold_ends"][mode].index(functional[0]) + 1 if functional else None
        text = (f"Of the ten, {kinds.count('scan hop')} are scan hops, {kinds.count('scan input')} scan inputs "
                f"and {kinds.count('functional')} functional. ")
        apart = sum(1 for entry in hops if data["fast_sinks"][instance_of(entry["start"])]["gate"]
                    != data["fast_sinks"][instance_of(entry["end"])]["gate"])
        if hops:
            text += (f"On the scan hops the mean launch and capture clocks arrive within "
                     f"{max(abs(value) for value in later):.1f} ps of each other. In "
                     f"{count_text(apart, len(hops), 'them')} the two registers do not share a clock gate, "
                     f"so the early and late derates of the clock branches they do not share count against "
                     f"hold. ")
        if functional:
            text += (f"The worst functional endpoint, {short(functional[0]['end'])} in "
                     f"{unit_of(functional[0]['end'])} from {short(functional[0]['start'])}, is "
                     f"rank {first_functional} at {functional[0]['slack']:.1f} ps.")
        out.append(text + "\n")
    same = [(entry["end"], entry["slack"]) for entry in data["hold_ends"]["func"][:COUNT]] == \
           [(entry["end"], entry["slack"]) for entry in data["hold_ends"]["shift"][:COUNT]]
    block = data["hold_reports"]["func"][0]
    cells = report_cell_types(block)
    out.append(
        ("The two modes give the same ten endpoints and slacks, because hold does not depend on the period and "
         "the SI pins keep their hold check whatever scan_en holds. " if same else "")
        + f"The worst path of the run's func report, {plain(block['start'])} to {plain(block['end'])} at "
          f"{block['slack']:.1f} ps, passes {len(cells)} cells"
        + (f" ({', '.join(cells)})" if cells else "") + ".\n")

    # 4 Clock trees
    out.append(section("4", "Clock Trees"))
    out.append("The insertion delay is the mean of the early and late arrival of the rising edge at each clock "
               "pin, as the sign-off run measures it, and the spread is the largest less the smallest. "
               "The following table gives it for the registers and for the SRAM clock pins.\n")
    lines = []
    for clock in sorted(data["clocks"]):
        for corner in CORNERS:
            registers, memories = data["clock_rows"][(clock, corner)]
            low, mean, high = spread(registers)
            lines.append([clock, corner, "registers", len(registers), ps(low), ps(mean), ps(high), ps(high - low)])
            if memories:
                low, mean, high = spread(memories)
                lines.append([clock, corner, "SRAM clock pins", len(memories), ps(low), ps(mean), ps(high),
                              ps(high - low)])
    out.append(table(["Clock", "Corner", "Sinks", "Count", "Min", "Mean", "Max", "Spread"], lines) + "\n")

    out.append("The tree cells and the clock gates of each clock follow. Fanout counts the registers under each "
               "gate down to the next gate.\n")
    lines = []
    for clock in sorted(data["clocks"]):
        cells = [item for item in data["tree"] if item["clock"] == clock]
        gates = [item["instance"] for item in cells if item["kind"] == "gate"]
        fanout = {gate: 0 for gate in gates}
        ungated = 0
        for sink in data["sinks"]:
            if sink["clock"] != clock or sink["macro"]:
                continue
            if sink["gate"] == "-":
                ungated += 1
            elif sink["gate"] in fanout:
                fanout[sink["gate"]] += 1
            else:
                raise RecordError(f"sink {sink['pin']} hangs under {sink['gate']}, which the walk did not record")
        counts = list(fanout.values())
        kinds = {kind: sum(1 for item in cells if item["kind"] == kind) for kind in ("buffer", "inverter", "other")}
        lines.append([clock, kinds["buffer"], kinds["inverter"], kinds["other"], len(gates),
                      sum(counts), ungated,
                      f"{min(counts)} / {statistics.fmean(counts):.1f} / {max(counts)}" if counts else "--"])
    out.append(table(["Clock", "Buffers", "Inverters", "Other cells", "Clock gates", "Gated registers",
                      "Ungated registers", "Fanout min / mean / max"], lines) + "\n")
    cell_names = sorted({item["cell"] for item in data["tree"] if item["kind"] == "buffer"})
    gate_names = sorted({item["cell"] for item in data["tree"] if item["kind"] == "gate"})
    ss_registers, ss_memories = data["clock_rows"][("clk", "SS")]
    ahead = statistics.fmean(ss_registers) - statistics.fmean(ss_memories) if ss_memories else None
    out.append(
        f"The trees are built of {' and '.join(cell_names)}"
        + (f", and the clock gates are {' and '.join(gate_names)}. " if gate_names else ". ")
        + (f"At SS the SRAM clock pins arrive {ahead:.0f} ps ahead of the mean register of clk, where the "
           f"specification (section 8) plans about {SRAM_AHEAD_PS} ps to meet the macros' input hold without "
           f"delay chains. " if ahead is not None else "")
        + (f"{len(data['loads'])} clock-net loads are neither tree cells nor clock pins." if data["loads"] else
           "No clock net drives anything but tree cells and clock pins.")
        + "\n")

    # 5 Power
    power = data["power"]
    out.append(section("5", "Power"))
    mode, corner = data["power_corner"]
    total = power["power_mw"]
    stated = power["macro_power_mw"] - data["sram_views"]
    out.append(f"The following table gives the power of the run by group, in mode {mode} at corner {corner} "
               f"with the extracted parasitics.\n")
    lines = [
        ["Clock tree (buffers and clock gates)", f"{power['clock_power_mw']:.2f}", f"{100 * power['clock_power_mw'] / total:.1f}"],
        ["Registers", f"{power['sequential_power_mw']:.2f}", f"{100 * power['sequential_power_mw'] / total:.1f}"],
        [f"SRAMs ({data['sram_count']})", f"{power['macro_power_mw']:.2f}", f"{100 * power['macro_power_mw'] / total:.1f}"],
        ["Combinational logic", f"{power['combinational_power_mw']:.2f}", f"{100 * power['combinational_power_mw'] / total:.1f}"],
        ["Total", f"{total:.2f}", "100.0"],
    ]
    out.append(table(["Group", "Power (mW)", "Share (%)"], lines) + "\n")
    out.append(
        f"The SRAM figure holds {data['sram_views']:.2f} mW from the macros' Liberty views and {stated:.2f} mW "
        f"that the sign-off configuration states for them ({stated / data['sram_count']:.1f} mW each), so it is "
        f"an estimate. Apart from that stated part, {power['internal_power_mw']:.2f} mW is internal, "
        f"{power['switching_power_mw']:.2f} mW switching and {power['leakage_power_mw']:.2f} mW leakage.\n")
    annotated = 100.0 * (data["pins"] - data["unannotated"]) / data["pins"]
    cycle_text = " and ".join(f"{data['cycles'][clock]:,} cycles of {clock}" for clock in sorted(data["cycles"]))
    out.append(
        f"The activity comes from the bench's test {data['test']}, simulated without cell delays, so "
        f"glitches are left out. It ran {power['workload_ns']:,.0f} ns with clk at "
        f"{data['period']} ns ({cycle_text}) and used {power['workload_energy_nj']:,.0f} nJ. "
        f"{data['pins'] - data['unannotated']:,} of {data['pins']:,} cell pins ({annotated:.1f}%) carry activity "
        f"set from that run, and {data['unannotated']} were left to the timer's default.\n")

    # 6 Not covered
    out.append(section("6", "Not Covered"))
    out.append(
        "The hold paths were not timed again, and their endpoints, slacks and kinds are the run's own. Only the "
        "clock arrivals beside them come from the own session at FF. The SRAM "
        "views are typical only, so every path and arrival at an SRAM pin and the SRAM power are estimates. The "
        "run extracts one set of parasitics for all corners, so SS and FF differ in the cells alone. Skew is "
        "given as the spread over all registers of a clock, not between launching and capturing pairs.\n")
    return "\n".join(wrap(part) for part in out)


def wrap(part):
    """Paragraphs are filled to 120 columns; headings and tables stay as they are."""
    if part.startswith((".", "#", "=")) or "\n=" in part or "\n-" in part:
        return part
    return textwrap.fill(part.rstrip("\n"), width=120, break_long_words=False, break_on_hyphens=False) + "\n"


def write_ends(folder, path):
    ends = signoff_slacks(folder, "func", "SS", "max")[:COUNT]
    if len(ends) < COUNT:
        raise RecordError(f"the run times only {len(ends)} setup endpoints at SS")
    with open(path, "w") as target:
        target.write("".join(f"{entry['end']}\n" for entry in ends))


def main():
    parser = argparse.ArgumentParser(description="Record of worst paths, clock trees and power of a sign-off run.")
    parser.add_argument("signoff", help="sign-off output folder (report.json, timing/, power/, activity/)")
    parser.add_argument("--write-ends", metavar="FILE", help="write the setup endpoints to time again, then stop")
    parser.add_argument("--sessions", help="folder with SS.tsv and FF.tsv of scripts/path_record.tcl")
    parser.add_argument("--layout", default="build/carillon/final.def", help="the run's input that the sessions read")
    parser.add_argument("--run", default="the sign-off run", help="how the record names the run")
    parser.add_argument("--out", help="record file (default: standard output)")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.signoff):
            raise RecordError(f"no sign-off folder {args.signoff}")
        if args.write_ends:
            write_ends(args.signoff, args.write_ends)
            return 0
        if not args.sessions:
            raise RecordError("--sessions is needed to write the record")
        text = build(args.signoff, args.sessions, args.run, args.layout)
        text = write(text, os.path.basename(args.out) if args.out else "paths_record.rst")
    except (RecordError, OSError, json.JSONDecodeError) as error:
        print(f"PATH RECORD ERROR: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
