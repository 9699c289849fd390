#!/usr/bin/env python3
# ==============================================================================
# scan_hold_report.py: hold buffers on the scan hops
# ==============================================================================

import argparse
import csv
import gzip
import os
import re
import statistics
import subprocess
import sys

HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
VT_LIBRARY = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

HOP_COLUMNS = ["capture", "capture_master", "source", "launch", "launch_master", "repeaters", "hold_buffers",
               "hold_masters", "distance_um", "launch_leaf", "capture_leaf", "launch_gate", "capture_gate",
               "launch_early", "launch_late", "capture_early", "capture_late", "source_arrival", "arrival",
               "required", "margin", "slack", "transition", "clock_slew", "data_slew"]
UNDERATED_COLUMNS = ["capture", "launch_early", "launch_late", "capture_early", "capture_late", "required", "margin"]
BUFFER_COLUMNS = ["buffer", "master", "class", "source", "loads"]
CELL_COLUMNS = ["master", "type", "count", "area_um2"]
POWER_COLUMNS = ["instance", "cell", "leakage_w"]


class ReportError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    return path


def read_table(path, columns):
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise ReportError(f"{path} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise ReportError(f"{path} holds no rows")
    return rows


def median(values):
    values = list(values)
    return statistics.median(values) if values else float("nan")


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


# ------------------------------------------------------------------------------
# Settings read from the project and the sign-off
# ------------------------------------------------------------------------------
def flow_hold_margin(config):
    match = re.search(r"^\s*export\s+HOLD_SLACK_MARGIN\s*=\s*([0-9.]+)", open(need(config)).read(), re.M)
    if not match:
        raise ReportError(f"{config} sets no HOLD_SLACK_MARGIN")
    return float(match.group(1))


def signoff_constants(effective_sdc):
    text = open(need(effective_sdc)).read()
    uncertainty = re.search(r"^set_clock_uncertainty -hold ([0-9.]+) clk$", text, re.M)
    early = re.search(r"^set_timing_derate -early ([0-9.]+)$", text, re.M)
    late = re.search(r"^set_timing_derate -late ([0-9.]+)$", text, re.M)
    if not (uncertainty and early and late):
        raise ReportError(f"{effective_sdc} lacks the hold uncertainty of clk or the global derates")
    # The sign-off writes its effective constraints in ns.
    return {"uncertainty": 1000.0 * float(uncertainty.group(1)),
            "early": float(early.group(1)), "late": float(late.group(1))}


def signoff_worst_hold(hold_report):
    text = open(need(hold_report)).read()
    if "Path Type: min" not in text:
        raise ReportError(f"{hold_report} holds no hold path")
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not (slack and end):
        raise ReportError(f"{hold_report} has no slack line")
    return 1000.0 * float(slack.group(1)), end.group(1)


def signoff_slacks(facts):
    slacks = {}
    for line in open(need(facts)):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
            slacks[fields[5]] = 1000.0 * float(fields[4])
    if not slacks:
        raise ReportError(f"{facts} lists no hold slacks")
    return slacks


def netlist_hold_buffers(netlist):
    text = open(need(netlist)).read()
    found = {}
    for master, name in VERILOG_INSTANCE.findall(text):
        if HOLD_BUFFER.match(name):
            found[name] = master
    return found


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"]+|[(){};:,]')


def parse_group(tokens, at):
    """Group body from tokens[at] (just after its '{') to its '}'."""
    group = {"attributes": {}, "groups": []}
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            group["attributes"][name] = tokens[at + 2].strip('"')
            at += 3
            if tokens[at] == ";":
                at += 1
            continue
        if tokens[at + 1] != "(":
            raise ReportError(f"Liberty: unexpected '{tokens[at + 1]}' after '{name}'")
        arguments = []
        at += 2
        while tokens[at] != ")":
            if tokens[at] != ",":
                arguments.append(tokens[at].strip('"'))
            at += 1
        at += 1
        if tokens[at] == "{":
            child, at = parse_group(tokens, at + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if tokens[at] == ";":
                at += 1
    return group, at + 1


def liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    picoseconds = re.search(r'time_unit\s*:\s*"1ps"', text)
    femtofarads = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text)
    if not (picoseconds and femtofarads):
        raise ReportError(f"{path} is not in ps and fF")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[name] = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
    start = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{", text)
    if not start:
        raise ReportError(f"{path} has no cell {cell}")
    end = text.find("\n  cell (", start.end())
    tokens = TOKEN.findall(text[start.end():end if end > 0 else len(text)])
    try:
        group, _ = parse_group(tokens, 0)
    except IndexError:
        raise ReportError(f"{path}: cell {cell} ends early")
    return group, templates


def table_value(table, templates, variables):
    """The table at the given variables, interpolated as the timer does."""
    order = templates[table["arguments"][0]]
    axes = [[float(v) for v in table["attributes"][f"index_{k}"][0].split(",")] for k in (1, 2)]
    rows = [[float(v) for v in row.split(",")] for row in table["attributes"]["values"]]
    point = [variables[order[f"variable_{k}"]] for k in (1, 2)]

    def bracket(axis, value):
        low = max(0, min(len(axis) - 2, sum(1 for x in axis if x <= value) - 1))
        return low, (value - axis[low]) / (axis[low + 1] - axis[low])

    (i, u), (j, v) = bracket(axes[0], point[0]), bracket(axes[1], point[1])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def pin_group(cell, name):
    for group in cell["groups"]:
        if group["type"] == "pin" and group["arguments"] == [name]:
            return group
    raise ReportError(f"Liberty cell has no pin {name}")


def arc(pin, kind):
    """The unconditional timing arc of a pin from CLK."""
    for group in pin["groups"]:
        attributes = group["attributes"]
        if group["type"] == "timing" and attributes.get("related_pin") == "CLK" \
                and attributes.get("timing_type") == kind and "when" not in attributes:
            return {child["type"]: child for child in group["groups"]}
    raise ReportError(f"Liberty pin {pin['arguments'][0]} has no unconditional {kind} arc from CLK")


def library_figures(platform, corner, master, data_slew, clock_slew):
    vt = VT_LIBRARY[master.rsplit("_", 1)[1]]
    stem = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    path = stem if os.path.isfile(stem) else stem + ".gz"
    cell, templates = liberty_cell(path, master)
    hold = {"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew}
    figures = {"library": os.path.basename(path)}
    for pin in ("SI", "D"):
        tables = arc(pin_group(cell, pin), "hold_rising")
        figures[pin] = {edge: table_value(tables[f"{edge}_constraint"], templates, hold) for edge in ("rise", "fall")}
    load = float(pin_group(cell, "SI")["attributes"]["capacitance"])
    tables = arc(pin_group(cell, "QN"), "rising_edge")
    delay = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    figures["QN"] = {edge: table_value(tables[f"cell_{edge}"], templates, delay) for edge in ("rise", "fall")}
    return figures


# ------------------------------------------------------------------------------
# Timing session
# ------------------------------------------------------------------------------
def run_session(args, corner, tables, spef):
    log = os.path.join(tables, "session.log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, SCAN_HOLD_DEF=os.path.join(args.build, "final.def"),
                       SCAN_HOLD_SPEF=spef, SCAN_HOLD_SDC=args.sdc, SCAN_HOLD_OUT=tables,
                       SCAN_HOLD_CORNER=corner)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_hold_report.tcl")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status != 0 or "SCAN HOLD TABLES" not in text:
        raise ReportError(f"timing session failed (exit {status}), see {log}")


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def clock_figures(row, uncertainty):
    """CRPR, effective and nominal skew of one hop's clock pins."""
    value = {name: float(row[name]) for name in ("launch_early", "launch_late", "capture_early", "capture_late",
                                                  "required", "margin")}
    # The required time is the late capture clock, plus uncertainty and the
    # library hold, less the credit for the clock path both flops share.
    crpr = value["capture_late"] + uncertainty + value["margin"] - value["required"]
    skew = value["capture_late"] - value["launch_early"] - crpr
    nominal = (value["capture_late"] + value["capture_early"] - value["launch_late"] - value["launch_early"]) / 2
    return crpr, skew, nominal


def hop_figures(hop, underated, constants, margin):
    value = {name: float(hop[name]) for name in ("launch_early", "source_arrival", "arrival", "required", "slack")}
    crpr, skew, nominal = clock_figures(hop, constants["uncertainty"])
    _, plain_skew, plain_nominal = clock_figures(underated, constants["uncertainty"])
    if hop["launch_leaf"] == hop["capture_leaf"]:
        group = "same leaf"
    elif hop["launch_gate"] == hop["capture_gate"]:
        group = "same gate"
    else:
        group = "other gate"
    return {"crpr": crpr, "skew": skew, "nominal": nominal, "ocv": skew - nominal,
            "derate": skew - nominal - (plain_skew - plain_nominal),
            "clock_to_output": value["source_arrival"] - value["launch_early"],
            "added": value["arrival"] - value["source_arrival"],
            "short": value["required"] + margin - value["source_arrival"],
            "slack": value["slack"], "buffers": int(hop["hold_buffers"]), "group": group,
            "gated": (hop["launch_gate"] != "root", hop["capture_gate"] != "root")}


def main():
    parser = argparse.ArgumentParser(description="Hold buffers on the scan hops of a signed-off layout.")
    parser.add_argument("build", help="layout build folder (final.def, final.v)")
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--out", default="build/scan_hold", help="folder for the tables and the report")
    parser.add_argument("--sdc", default="constraints/carillon_func.sdc")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corners", nargs="+", default=["FF"], help="first one also gives the buffer tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier session in --out")
    args = parser.parse_args()

    try:
        lines = report(args)
    except ReportError as error:
        print(f"SCAN HOLD ERROR {error}")
        return 2
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "scan_hold_report.txt"), "w").write(text)
    sys.stdout.write(text)
    return 0


def report(args):
    power = need(os.path.join(args.signoff, "power", "instances.tsv"))
    netlist = need(os.path.join(args.build, "final.v"))
    need(os.path.join(args.build, "final.def"))
    need(args.sdc)
    margin = flow_hold_margin(args.config)
    for corner in args.corners:
        need(os.path.join(args.signoff, "parasitics", f"{corner}.spef"))
        for mode in ("func", "shift"):
            need(os.path.join(args.signoff, "timing", mode, corner, "hold.rpt"))

    tables = {}
    for corner in args.corners:
        tables[corner] = os.path.join(args.out, corner)
        os.makedirs(tables[corner], exist_ok=True)
        if not args.reuse:
            run_session(args, corner, tables[corner], os.path.join(args.signoff, "parasitics", f"{corner}.spef"))

    out = [f"Scan hold report: {args.build} and {args.signoff}, corners {' '.join(args.corners)}", ""]
    out += buffer_section(tables[args.corners[0]], netlist, power)
    short = {}
    for number, corner in enumerate(args.corners, start=2):
        lines, short[corner] = corner_section(args, corner, number, tables[corner], margin)
        out += [""] + lines

    out += ["", f"{len(args.corners) + 2} Hops short of their hold check without their buffers"]
    for corner in args.corners:
        at_signoff, in_flow = short[corner]
        out.append(f"  {corner}: {at_signoff:6d} at sign-off, {in_flow:6d} with the flow's {margin:.0f} ps margin")
    return out


# ------------------------------------------------------------------------------
# Hold buffers, area and leakage
# ------------------------------------------------------------------------------
def buffer_section(tables, netlist, power):
    buffers = read_table(os.path.join(tables, "buffers.tsv"), BUFFER_COLUMNS)
    cells = read_table(os.path.join(tables, "cells.tsv"), CELL_COLUMNS)
    in_netlist = netlist_hold_buffers(netlist)
    in_layout = {row["buffer"]: row for row in buffers}
    if set(in_netlist) != set(in_layout):
        raise ReportError(f"{netlist} holds {len(in_netlist)} hold buffers, the layout {len(in_layout)}")

    area_of = {row["master"]: float(row["area_um2"]) for row in cells}
    logic = [row for row in cells if row["type"] not in PHYSICAL_TYPES and row["type"] != "BLOCK"]
    cell_area = sum(int(row["count"]) * float(row["area_um2"]) for row in logic)
    cell_count = sum(int(row["count"]) for row in logic)
    buffer_area = sum(area_of[row["master"]] for row in buffers)

    macros = {row["master"] for row in cells if row["type"] == "BLOCK"}
    leakage = {}
    macro_leakage = 0.0
    total_leakage = 0.0
    for row in read_table(power, POWER_COLUMNS):
        watts = float(row["leakage_w"])
        total_leakage += watts
        if row["cell"] in macros:
            macro_leakage += watts
        if HOLD_BUFFER.match(row["instance"]):
            leakage[row["instance"]] = watts
    if set(leakage) != set(in_layout):
        raise ReportError(f"{power} lacks {len(set(in_layout) - set(leakage))} hold buffers")
    buffer_leakage = sum(leakage.values())
    cell_leakage = total_leakage - macro_leakage

    out = ["1 Hold buffers",
           f"  hold buffers (instances hold<N>)  {len(buffers):8d}  of {cell_count} standard cells "
           f"({share(len(buffers), cell_count):.1f}%, taps and fill excluded)"]
    by_master = {}
    by_class = {}
    for row in buffers:
        by_master[row["master"]] = by_master.get(row["master"], 0) + 1
        by_class[row["class"]] = by_class.get(row["class"], 0) + 1
    for master in sorted(by_master, key=by_master.get, reverse=True):
        out.append(f"    {master:32s}  {by_master[master]:8d}  {area_of[master]:.4f} um2 each")
    labels = {"hop": "QN to SI scan hops", "functional": "functional paths (D and other pins)",
              "shared": "nets that feed both SI and a functional pin", "scan_port": "scan ports"}
    for name in ("hop", "functional", "shared", "scan_port"):
        count = by_class.get(name, 0)
        out.append(f"    on {labels[name]:44s} {count:6d}  ({share(count, len(buffers)):.1f}%)")
    functional = [row for row in buffers if row["class"] == "functional"]
    from_ports = sum(1 for row in functional if row["source"].startswith("port:"))
    from_flops = sum(1 for row in functional if row["source"].endswith("/QN"))
    to_d = sum(1 for row in functional if any(load.endswith("/D") for load in row["loads"].split()))
    out.append(f"    functional ones: {from_ports} behind input ports, {from_flops} behind flip-flop outputs, "
               f"{len(functional) - from_ports - from_flops} behind logic; {to_d} reach a D pin")
    out.append(f"  area      {buffer_area:9.1f} um2 of {cell_area:9.1f} um2 standard-cell area "
               f"({share(buffer_area, cell_area):.2f}%)")
    out.append(f"  leakage   {1e6 * buffer_leakage:9.2f} uW of {1e6 * total_leakage:9.2f} uW block leakage "
               f"({share(buffer_leakage, total_leakage):.2f}%), {share(buffer_leakage, cell_leakage):.2f}% of "
               f"the standard cells' {1e6 * cell_leakage:.2f} uW (TT, sign-off power table)")
    on_hops = [row for row in buffers if row["class"] == "hop"]
    hop_area = sum(area_of[row["master"]] for row in on_hops)
    hop_leakage = sum(leakage[row["buffer"]] for row in on_hops)
    out.append(f"  on scan hops alone: {hop_area:.1f} um2 ({share(hop_area, cell_area):.2f}%), "
               f"{1e6 * hop_leakage:.2f} uW ({share(hop_leakage, total_leakage):.2f}% of the block, "
               f"{share(hop_leakage, cell_leakage):.2f}% of the standard cells)")
    return out


# ------------------------------------------------------------------------------
# One corner: library requirement, hops and clock leaves
# ------------------------------------------------------------------------------
def corner_section(args, corner, number, tables, margin):
    timing = os.path.join(args.signoff, "timing", "func", corner)
    constants = signoff_constants(os.path.join(timing, "effective.sdc"))
    signoff_slack = signoff_slacks(os.path.join(timing, "sta.tsv"))
    worst = {mode: signoff_worst_hold(os.path.join(args.signoff, "timing", mode, corner, "hold.rpt"))
             for mode in ("func", "shift")}
    hops = [hop for hop in read_table(os.path.join(tables, "hops.tsv"), HOP_COLUMNS) if hop["launch"]]
    if not hops:
        raise ReportError(f"{tables}/hops.tsv has no hop from a scan flip-flop's QN to an SI pin")
    underated = {row["capture"]: row for row in read_table(os.path.join(tables, "underated.tsv"), UNDERATED_COLUMNS)}
    if set(underated) != {hop["capture"] for hop in hops}:
        raise ReportError(f"{tables}/underated.tsv does not hold the same hops as hops.tsv")
    for hop in hops:
        if hop["capture"] + "/SI" not in signoff_slack:
            raise ReportError(f"the sign-off lists no hold check at {hop['capture']}/SI")
    difference = max(abs(float(hop["slack"]) - signoff_slack[hop["capture"] + "/SI"]) for hop in hops)
    out = [f"{number} Corner {corner} (ps)"]

    # Library requirement
    clock_slew = median(float(hop["clock_slew"]) for hop in hops)
    data_slew = median(float(hop["data_slew"]) for hop in hops if int(hop["repeaters"]) == 0)
    masters = {}
    for hop in hops:
        masters[hop["launch_master"]] = masters.get(hop["launch_master"], 0) + 1
    out.append(f"{number}.1 Library: clock slew {clock_slew:.1f}, SI slew {data_slew:.1f}, QN loaded by one SI pin "
               f"and no wire; hold uncertainty {constants['uncertainty']:.1f}, flow hold margin {margin:.1f}, "
               f"derates {constants['early']:.2f} early and {constants['late']:.2f} late")
    out.append(f"  {'launching cell':24s} {'hops':>6s} {'SI hold r/f':>13s} {'D hold r/f':>13s} "
               f"{'QN r/f':>13s} {'spare':>6s} {'in flow':>7s}")
    libraries = set()
    for master in sorted(masters, key=masters.get, reverse=True):
        figures = library_figures(args.platform, corner, master, data_slew, clock_slew)
        libraries.add(figures["library"])
        # A rising QN meets the rise constraint of SI, a falling one the fall.
        spare = min(constants["early"] * figures["QN"][edge] - figures["SI"][edge] for edge in ("rise", "fall"))
        spare -= constants["uncertainty"]
        out.append(f"  {master:24s} {masters[master]:6d} {figures['SI']['rise']:6.2f}/{figures['SI']['fall']:<6.2f}"
                   f" {figures['D']['rise']:6.2f}/{figures['D']['fall']:<6.2f}"
                   f" {figures['QN']['rise']:6.2f}/{figures['QN']['fall']:<6.2f} {spare:6.2f} {spare - margin:7.2f}")
    out.append(f"  from {', '.join(sorted(libraries))}")
    out.append("  spare: early QN delay less SI hold and uncertainty, for a zero-wire hop with no skew; in flow:")
    out.append("  less the hold margin too. Such a hop lacks (effective skew - spare) once the skew is larger.")

    # Hops
    figures = [hop_figures(hop, underated[hop["capture"]], constants, margin) for hop in hops]
    buffered = [item for item in figures if item["buffers"]]
    counts = {}
    for item in figures:
        counts[item["buffers"]] = counts.get(item["buffers"], 0) + 1
    out.append(f"{number}.2 Hops (medians; effective skew = late capture - early launch - CRPR, "
               "nominal = mean of early and late)")
    out.append(f"  hops from QN to SI {len(figures)}, buffered {len(buffered)} "
               f"({share(len(buffered), len(figures)):.1f}%), hold buffers on them "
               f"{sum(item['buffers'] for item in figures)}; per hop "
               + ", ".join(f"{k}: {counts[k]}" for k in sorted(counts)))
    out.append(f"  {'hops':22s} {'count':>6s} {'nominal':>8s} {'OCV':>6s} {'derates':>7s} {'effective':>9s} "
               f"{'CRPR':>6s} {'QN delay':>8s} {'short':>6s} {'added':>6s} {'slack':>6s}")
    for label, group in (("unbuffered", [i for i in figures if not i["buffers"]]), ("buffered", buffered),
                         ("1 buffer", [i for i in buffered if i["buffers"] == 1]),
                         ("2 buffers", [i for i in buffered if i["buffers"] == 2]),
                         ("3 or more", [i for i in buffered if i["buffers"] >= 3])):
        if group:
            out.append(f"  {label:22s} {len(group):6d} {median(i['nominal'] for i in group):8.2f} "
                       f"{median(i['ocv'] for i in group):6.2f} {median(i['derate'] for i in group):7.2f} "
                       f"{median(i['skew'] for i in group):9.2f} "
                       f"{median(i['crpr'] for i in group):6.2f} {median(i['clock_to_output'] for i in group):8.2f} "
                       f"{median(i['short'] for i in group):6.2f} {median(i['added'] for i in group):6.2f} "
                       f"{median(i['slack'] for i in group):6.2f}")
    out.append("  OCV: effective less nominal skew, the early and late spread of the clock paths that the flops")
    out.append("  do not share; derates: the part of it that the derates make, the rest comes from the library's")
    out.append("  pin capacitance ranges. short: delay missing without the buffers, against the flow's margin;")
    out.append("  added: delay of the buffers.")
    out.append(f"  largest slack difference to the sign-off's own check: {difference:.3f}")
    for mode in ("func", "shift"):
        out.append(f"  sign-off worst hold, {mode:5s} {worst[mode][0]:6.2f} at {worst[mode][1]}")
    if difference > 0.5:
        raise ReportError(f"hop slacks at {corner} differ from the sign-off's by up to {difference:.3f} ps")

    # Clock leaves
    out.append(f"{number}.3 Stitch order against the clock leaves (leaf: clock buffer driving the CLK pin; "
               "gate: clock gate above it, or the ungated tree)")
    out.append(f"  {'launch and capture on':22s} {'hops':>6s} {'share':>6s} {'buffered':>8s} {'buffers':>7s} "
               f"{'of all':>6s} {'per hop':>7s} {'nominal':>8s} {'OCV':>6s} {'derates':>7s} {'effective':>9s} "
               f"{'CRPR':>6s}")
    total = sum(item["buffers"] for item in figures)
    for label in ("same leaf", "same gate", "other gate"):
        group = [item for item in figures if item["group"] == label]
        if group:
            count = sum(item["buffers"] for item in group)
            out.append(f"  {label:22s} {len(group):6d} {share(len(group), len(figures)):5.1f}% "
                       f"{share(sum(1 for i in group if i['buffers']), len(group)):7.1f}% {count:7d} "
                       f"{share(count, total):5.1f}% {count / len(group):7.2f} "
                       f"{median(i['nominal'] for i in group):8.2f} {median(i['ocv'] for i in group):6.2f} "
                       f"{median(i['derate'] for i in group):7.2f} {median(i['skew'] for i in group):9.2f} "
                       f"{median(i['crpr'] for i in group):6.2f}")
    crossing = [item for item in figures if item["group"] != "same leaf"]
    leaf = [item for item in figures if item["group"] == "same leaf"]
    out.append(f"  hops crossing leaves {len(crossing)} ({share(len(crossing), len(figures)):.1f}%), "
               f"{sum(i['buffers'] for i in crossing) / max(1, len(crossing)):.2f} buffers per hop against "
               f"{sum(i['buffers'] for i in leaf) / max(1, len(leaf)):.2f} on one leaf")
    for gated, label in (((False, False), "tree to tree"), ((True, True), "gate to gate"),
                         ((True, False), "gate to tree"), ((False, True), "tree to gate")):
        group = [item for item in crossing if item["gated"] == gated]
        if group:
            out.append(f"    across leaves, {label:14s} {len(group):6d} hops, "
                       f"{sum(i['buffers'] for i in group) / len(group):.2f} buffers per hop, "
                       f"OCV {median(i['ocv'] for i in group):.2f}")
    short = (sum(1 for item in figures if item["short"] > margin), sum(1 for item in figures if item["short"] > 0))
    return out, short


if __name__ == "__main__":
    sys.exit(main())
