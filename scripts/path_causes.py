#!/usr/bin/env python3
# ==============================================================================
# path_causes.py: setup endpoints by unit and worst paths by cause
# ==============================================================================
"""Exit status 0 only when every line of the session was read and agrees.

Cause rules, applied to each of the worst paths (one path per endpoint):

  launch - capture  launch clock arrival (late) at the start register, less the
                    capture clock arrival (early) at the end register, less the
                    reconvergence pessimism given back
  data path         from the start pin (register output, SRAM output or input
                    port) to the end pin; cell delay is the sum of input-to-
                    output steps inside an instance, wire delay the rest
  budget            the time between launching and capturing edge (or the
                    max_delay bound) less 178 ps, which leaves the 500 ps of
                    logic and wire per stage that the specification (section 9)
                    plans at 678 ps

  Each path gets one main cause, the first of these that holds:
    1 reset        the start is in u_clk_rst or u_hclk_rst, is a register named
                   rst_q, or is the port rst_n or hresetn
    2 SRAM access  the start pin is on a fakeram* macro
    3 SRAM clock   the end pin is on a fakeram* macro
    4 port budget  the start or the end is a port
    5 otherwise the largest of three excesses, in ps:
        launch later than capture  (launch - capture) - 15 ps
        wire                       wire delay - 10% of the data path delay
        logic depth                cell delay - budget
      (on a tie, logic depth before launch later than capture before wire;
      logic depth also where none of the three is above zero)

  Secondary causes are all others that hold: rules 1 to 4 as stated, SRAM clock
  also where an SRAM starts the path and launch - capture exceeds 15 ps, and
  each of the three excesses that is above zero.
"""

import argparse
import hashlib
import math
import os
import re
import statistics
import sys
import textwrap

from path_record import instance_of, plain, section, short, table, unit_of, wrap

PATHS = 200
BIN_PS = 5
HISTOGRAM_TOP_PS = 100
BAR_WIDTH = 40
WORST_CLOCKS = 10
SKEW_ALLOWANCE_PS = 15.0
WIRE_SHARE = 0.10
STAGE_OVERHEAD_PS = 178.0
SLACK_TOLERANCE_PS = 0.01
SUM_TOLERANCE_PS = 0.05

RESET_UNITS = ("u_clk_rst", "u_hclk_rst")
RESET_PORTS = ("rst_n", "hresetn")
RESET_REGISTER = re.compile(r"^rst_q(\[\d+\])?$")

RESET = "reset"
SRAM_ACCESS = "SRAM access"
SRAM_CLOCK = "SRAM clock"
PORT = "port budget"
LATE_LAUNCH = "launch later than capture"
WIRE = "wire"
LOGIC = "logic depth"
CAUSES = (RESET, SRAM_ACCESS, SRAM_CLOCK, PORT, LATE_LAUNCH, WIRE, LOGIC)

FIELDS = {"def": 2, "spef": 2, "sdc": 2, "clock": 3, "endpoint": 3, "totals": 4, "path": 18, "point": 8}
KINDS = ("check", "output", "max_delay")


class CauseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CauseError(f"{where}: '{text}' is not a number") from None
    if math.isnan(value) or math.isinf(value):
        raise CauseError(f"{where}: '{text}' is not a finite number")
    return value


def optional(text, where):
    return None if text == "-" else number(text, where)


def read_lines(path):
    """Rows of every tag, each with its line number. The file must end with
    its 'end' line, and every line must be one of the known tags."""
    if not os.path.isfile(path):
        raise CauseError(f"missing session output {path}")
    rows = {tag: [] for tag in FIELDS}
    ended = False
    with open(path) as source:
        for count, line in enumerate(source, 1):
            parts = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if ended:
                raise CauseError(f"{where}: line after the end line")
            if parts == ["end"]:
                ended = True
                continue
            if parts[0] not in FIELDS:
                raise CauseError(f"{where}: unknown line '{parts[0]}'")
            if len(parts) != FIELDS[parts[0]]:
                raise CauseError(f"{where}: {parts[0]} line has {len(parts)} fields, not {FIELDS[parts[0]]}")
            rows[parts[0]].append((where, parts))
    if not ended:
        raise CauseError(f"{path} has no end line, so it is incomplete")
    for tag in ("def", "spef", "sdc", "totals"):
        if len(rows[tag]) != 1:
            raise CauseError(f"{path} has {len(rows[tag])} {tag} lines, not one")
    return rows


def read_session(path, wanted):
    rows = read_lines(path)
    data = {tag: rows[tag][0][1][1] for tag in ("def", "spef", "sdc")}

    data["clocks"] = {}
    for where, (_, name, period) in rows["clock"]:
        data["clocks"][name] = number(period, where)
    if "clk" not in data["clocks"]:
        raise CauseError(f"{path} gives no period for clk")

    # Endpoints
    ends = {}
    for where, (_, pin, slack) in rows["endpoint"]:
        if pin in ends:
            raise CauseError(f"{where}: endpoint {pin} is listed twice")
        ends[pin] = number(slack, where)
    if not ends:
        raise CauseError(f"{path} has no endpoint lines")
    where, (_, count, worst, negative) = rows["totals"][0]
    if int(number(count, where)) != len(ends):
        raise CauseError(f"{where}: the session counted {count} endpoints but listed {len(ends)}")
    if abs(number(worst, where) - min(ends.values())) > SLACK_TOLERANCE_PS:
        raise CauseError(f"{where}: the timer's worst slack {worst} is not the worst endpoint's")
    listed = sum(min(slack, 0.0) for slack in ends.values())
    if abs(number(negative, where) - listed) > SUM_TOLERANCE_PS + 1e-4 * len(ends):
        raise CauseError(f"{where}: the timer's total negative slack {negative} is not the endpoints' "
                         f"{listed:.4f}")
    data["ends"] = ends

    # Paths
    paths = {}
    for where, parts in rows["path"]:
        (_, rank, end, start, kind, slack, arrival, required, launch_edge, capture_edge, bound, launch, capture,
         crpr, uncertainty, setup, input_delay, output_delay) = parts
        if not rank.isdigit() or int(rank) in paths:
            raise CauseError(f"{where}: path rank '{rank}' is not a new count")
        if kind not in KINDS:
            raise CauseError(f"{where}: path kind '{kind}' is none of {', '.join(KINDS)}")
        item = {"rank": int(rank), "end": end, "start": start, "kind": kind, "where": where, "points": []}
        for key, text in (("slack", slack), ("arrival", arrival), ("required", required),
                          ("uncertainty", uncertainty), ("setup", setup), ("input_delay", input_delay),
                          ("output_delay", output_delay)):
            item[key] = number(text, where)
        for key, text in (("launch_edge", launch_edge), ("capture_edge", capture_edge), ("bound", bound),
                          ("launch", launch), ("capture", capture), ("crpr", crpr)):
            item[key] = optional(text, where)
        clocked = ("launch_edge", "capture_edge", "launch", "capture", "crpr")
        if kind == "max_delay":
            if item["bound"] is None or any(item[key] is not None for key in clocked):
                raise CauseError(f"{where}: a max_delay path has a bound and no clock figures")
        elif any(item[key] is None for key in clocked):
            raise CauseError(f"{where}: a clocked path lacks a clock figure")
        paths[item["rank"]] = item
    for where, (_, rank, pin, cell, direction, arrival, x, y) in rows["point"]:
        if not rank.isdigit() or int(rank) not in paths:
            raise CauseError(f"{where}: point of unknown path {rank}")
        if direction not in ("input", "output"):
            raise CauseError(f"{where}: direction '{direction}' is neither input nor output")
        paths[int(rank)]["points"].append({"pin": pin, "cell": cell, "direction": direction,
                                           "arrival": number(arrival, where)})

    expected = min(wanted, len(ends))
    if sorted(paths) != list(range(1, expected + 1)):
        raise CauseError(f"{path} gives {len(paths)} paths, not ranks 1 to {expected}")
    ranked = sorted(ends.values())
    data["paths"] = [paths[rank] for rank in range(1, expected + 1)]
    for item, slack in zip(data["paths"], ranked):
        check_path(item, ends, slack)
    return data


def check_path(item, ends, ranked_slack):
    where = item["where"]
    if item["end"] not in ends:
        raise CauseError(f"{where}: path to {item['end']}, which no endpoint line names")
    if abs(ends[item["end"]] - item["slack"]) > SLACK_TOLERANCE_PS:
        raise CauseError(f"{where}: path slack {item['slack']} is not its endpoint's {ends[item['end']]}")
    if abs(item["slack"] - ranked_slack) > SLACK_TOLERANCE_PS:
        raise CauseError(f"{where}: path {item['rank']} is not the endpoint of that rank by slack")
    if abs(item["required"] - item["arrival"] - item["slack"]) > SLACK_TOLERANCE_PS:
        raise CauseError(f"{where}: required less arrival is not the slack")
    if item["kind"] == "max_delay":
        required = item["bound"] - item["setup"]
    else:
        required = (item["capture_edge"] + item["capture"] - item["uncertainty"] + item["crpr"] - item["setup"]
                    - item["output_delay"])
    if abs(required - item["required"]) > SUM_TOLERANCE_PS:
        raise CauseError(f"{where}: the clock figures give a required time of {required:.2f}, "
                         f"not {item['required']}")
    points = item["points"]
    if len(points) < 2:
        raise CauseError(f"{where}: path {item['rank']} has {len(points)} points")
    if points[0]["pin"] != item["start"] or points[-1]["pin"] != item["end"]:
        raise CauseError(f"{where}: the points of path {item['rank']} do not run from its start to its end")
    # A max_delay bound ignores clock latency, which the points still carry.
    offset = points[-1]["arrival"] - item["arrival"]
    if item["kind"] == "max_delay" and offset > -SLACK_TOLERANCE_PS:
        return
    if abs(offset) > SLACK_TOLERANCE_PS:
        raise CauseError(f"{where}: the last point of path {item['rank']} is not at the arrival time")


# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------
def register_name(pin):
    return plain(instance_of(pin)).split(".")[-1]


def is_sram(cell):
    return cell.startswith("fakeram")


def analyse(item):
    points = item["points"]
    cell_delay = wire_delay = 0.0
    cells = 0
    for previous, current in zip(points, points[1:]):
        step = current["arrival"] - previous["arrival"]
        if current["direction"] == "output" and current["cell"] != "port":
            # A full adder's SN output is timed from its own CON output.
            if instance_of(current["pin"]) != instance_of(previous["pin"]):
                raise CauseError(f"{item['where']}: {current['pin']} follows {previous['pin']}")
            cell_delay += step
            if previous["direction"] == "input":
                cells += 1
        else:
            wire_delay += step
    data_delay = cell_delay + wire_delay
    first, last = points[0], points[-1]
    source = "port" if first["cell"] == "port" else "sram" if is_sram(first["cell"]) else "register"
    sink = "port" if last["cell"] == "port" else "sram" if is_sram(last["cell"]) else "register"

    if item["kind"] == "max_delay":
        cycle = item["bound"]
        skew = None
        clock_to_output = None
    else:
        cycle = item["capture_edge"] - item["launch_edge"]
        skew = item["launch"] - item["capture"] - item["crpr"]
        clock_to_output = None if source == "port" else first["arrival"] - item["launch_edge"] - item["launch"]
    budget = cycle - STAGE_OVERHEAD_PS

    excess = {LOGIC: cell_delay - budget, WIRE: wire_delay - WIRE_SHARE * data_delay}
    if skew is not None:
        excess[LATE_LAUNCH] = skew - SKEW_ALLOWANCE_PS

    flags = set()
    reset = (unit_of(item["start"]) in RESET_UNITS or item["start"] in RESET_PORTS
             or (source == "register" and RESET_REGISTER.match(register_name(item["start"])) is not None))
    if reset:
        flags.add(RESET)
    if source == "sram":
        flags.add(SRAM_ACCESS)
    if sink == "sram" or (source == "sram" and skew is not None and skew > SKEW_ALLOWANCE_PS):
        flags.add(SRAM_CLOCK)
    if "port" in (source, sink):
        flags.add(PORT)
    flags.update(cause for cause, value in excess.items() if value > 0)

    if reset:
        main = RESET
    elif source == "sram":
        main = SRAM_ACCESS
    elif sink == "sram":
        main = SRAM_CLOCK
    elif "port" in (source, sink):
        main = PORT
    else:
        order = [cause for cause in (LOGIC, LATE_LAUNCH, WIRE) if cause in excess]
        main = max(order, key=lambda cause: (excess[cause], -order.index(cause)))
        if excess[main] <= 0:
            main = LOGIC
    secondary = [cause for cause in CAUSES if cause in flags and cause != main]

    return {"cells": cells, "cell_delay": cell_delay, "wire_delay": wire_delay, "data_delay": data_delay,
            "wire_share": 100.0 * wire_delay / data_delay if data_delay > 0 else 0.0, "source": source,
            "sink": sink, "skew": skew, "clock_to_output": clock_to_output, "budget": budget, "excess": excess,
            "main": main, "secondary": secondary, "unit": unit_of(item["end"])}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def named(path):
    """A session input with the start of its SHA-256, where it still exists."""
    if not os.path.isfile(path):
        return f"{path} (no longer present)"
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return f"{path} (SHA-256 {digest.hexdigest()[:12]})"


def figure(value, digits=1):
    return "--" if value is None else f"{value:.{digits}f}"


def bins_of(slacks):
    low = math.floor(min(slacks) / BIN_PS) * BIN_PS
    rows = []
    start = low
    while start < HISTOGRAM_TOP_PS:
        count = sum(1 for slack in slacks if start <= slack < start + BIN_PS)
        rows.append((start, start + BIN_PS, count))
        start += BIN_PS
    above = sum(1 for slack in slacks if slack >= max(HISTOGRAM_TOP_PS, low))
    return rows, above


def unit_rows(ends):
    units = {}
    for pin, slack in ends.items():
        entry = units.setdefault(unit_of(pin), {"count": 0, "failing": 0, "tns": 0.0, "worst": slack})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], slack)
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
    return sorted(units.items(), key=lambda pair: (pair[1]["tns"], pair[1]["worst"], pair[0]))


def build(data, name):
    ends = data["ends"]
    paths = data["paths"]
    facts = [analyse(item) for item in paths]
    period = data["clocks"]["clk"]
    slacks = list(ends.values())
    failing = [slack for slack in slacks if slack < 0]
    tns = sum(failing)

    out = ["..\n   " + "=" * 74 + f"\n   {name:<33}Setup endpoints by unit and path cause\n   " + "=" * 74
           + "\n   Written by scripts/path_causes.py (make path-causes) from a session of scripts/path_causes.tcl.\n"]
    title = f"Carillon-ULP Setup Path Causes at {period:g} ps"
    out.append("#" * len(title) + "\n" + title + "\n" + "#" * len(title) + "\n")

    # 1 Source
    out.append(section("1", "Source"))
    out.append(
        f"An OpenROAD session (scripts/path_causes.tcl) timed the layout in {named(data['def'])} with the "
        f"parasitics in {named(data['spef'])} and the constraints in {data['sdc']}, at SS in the mode func, with "
        f"clk at {period:g} ps. "
        f"It read the LVT and SLVT libraries at SS, the RVT buffer library that drives the inputs, and the three "
        f"SRAM views. Of its {len(ends):,} constrained setup endpoints, {len(failing):,} fail, with a worst slack of "
        f"{min(slacks):.1f} ps and a total negative slack of {tns:.1f} ps. An endpoint that is checked both against "
        f"a clock and against a max_delay bound counts once, with its worse slack. Times are in ps.\n")

    # 2 Units
    out.append(section("2", "Endpoints by Unit"))
    out.append("The unit of an endpoint is its top-level instance, taken from the instance path down to the first "
               "``u_`` name (so g_chain[2].u_farrow). Registers at the top level count as top and output ports as "
               "port. The following table gives every unit, most negative total first.\n")
    lines = []
    for unit, entry in unit_rows(ends):
        lines.append([unit, f"{entry['count']:,}", f"{entry['failing']:,}", f"{entry['tns']:.1f}",
                      f"{entry['worst']:.1f}"])
    lines.append(["Total", f"{len(ends):,}", f"{len(failing):,}", f"{tns:.1f}", f"{min(slacks):.1f}"])
    out.append(table(["Unit", "Endpoints", "Failing", "TNS", "Worst slack"], lines) + "\n")

    # 3 Histogram
    out.append(section("3", "Slack Histogram"))
    rows, above = bins_of(slacks)
    largest = max([count for _, _, count in rows] + [1])
    out.append(f"The histogram below counts every setup endpoint in bins of {BIN_PS} ps, from the worst slack up "
               f"to {HISTOGRAM_TOP_PS} ps. The bars are scaled so that the fullest bin gets {BAR_WIDTH} #, and "
               f"a bin that is not empty gets at least one.\n")
    lines = [f"{'From':>6}  {'To':>6}  {'Endpoints':>9}"]
    for low, high, count in rows:
        bar = "#" * (math.ceil(BAR_WIDTH * count / largest) if count else 0)
        lines.append(f"{low:>6}  {high:>6}  {count:>9,}  {bar}".rstrip())
    lines.append(f"{max(HISTOGRAM_TOP_PS, rows[0][0] if rows else HISTOGRAM_TOP_PS):>6}  {'above':>6}  {above:>9,}")
    out.append(".. code-block:: text\n\n" + "\n".join("   " + line for line in lines) + "\n")
    if rows:
        low, high, count = max(rows, key=lambda row: (row[2], -row[0]))
        below = sum(row[2] for row in rows)
        near = sum(1 for slack in slacks if slack < min(slacks) + BIN_PS)
        out.append(f"The fullest bin, {low} to {high} ps, holds {count:,} endpoints, "
                   f"{100.0 * count / below:.1f}% of the {below:,} below {HISTOGRAM_TOP_PS} ps. "
                   f"{near:,} endpoints lie within {BIN_PS} ps of the worst slack.\n")

    # 4 Causes
    out.append(section("4", "Causes of the Worst Paths"))
    out.append(
        f"The {len(paths)} worst setup endpoints each give their worst path, and each path gets one main cause and "
        f"any number of secondary ones. The launch clock arrival is the late arrival at the clock pin of the start "
        f"register (for an input port, at the register that its budget refers to), the capture clock arrival the "
        f"early arrival at the end register, and launch - capture is the first less the second, less the "
        f"reconvergence pessimism that is given back. It includes the late and early derates of the clock "
        f"branches that the two paths do not share. The data path runs from the start pin (register or SRAM "
        f"output, or input port) to the end pin. Its cell delay is the sum of the steps from an input to an output "
        f"of one instance, and its wire delay the rest, so the load that a wire puts on its driver counts as cell "
        f"delay. The budget is the time from the launching to the capturing edge (or the max_delay bound) less "
        f"{STAGE_OVERHEAD_PS:.0f} ps, which at 678 ps leaves the 500 ps of logic and wire per stage that the "
        f"specification plans (Carillon-ULP Uplink Precoder Specification, section 9). At {period:g} ps it is "
        f"{period - STAGE_OVERHEAD_PS:.0f} ps.\n")
    out.append("The main cause is the first of these that holds:\n")
    rules = [
        "reset: the start is in u_clk_rst or u_hclk_rst, is a register named rst_q, or is the port rst_n or hresetn",
        "SRAM access: the start pin is on a fakeram macro",
        "SRAM clock: the end pin is on a fakeram macro",
        "port budget: the start or the end is a port",
        f"otherwise the largest of three excesses: launch later than capture, launch - capture less "
        f"{SKEW_ALLOWANCE_PS:.0f} ps; wire, wire delay less {100 * WIRE_SHARE:.0f}% of the data path delay; "
        f"logic depth, cell delay less the budget (on a tie, logic depth before launch later than capture before "
        f"wire, and logic depth also where none of the three is above zero)"]
    out.append("\n".join(textwrap.fill(rule, width=120, initial_indent="#. ", subsequent_indent="   ",
                                       break_long_words=False, break_on_hyphens=False) for rule in rules) + "\n")
    out.append(f"The secondary causes are all others that hold: the first four as stated, SRAM clock also where an "
               f"SRAM starts the path and launch - capture exceeds {SKEW_ALLOWANCE_PS:.0f} ps, and each of the "
               f"three excesses that is above zero.\n")
    out.append(f"The following table gives the split of the {len(paths)} paths.\n")
    lines = []
    for cause in CAUSES:
        mains = [(item, fact) for item, fact in zip(paths, facts) if fact["main"] == cause]
        seconds = sum(1 for fact in facts if cause in fact["secondary"])
        lines.append([cause, len(mains), sum(1 for item, _ in mains if item["slack"] < 0), seconds,
                      figure(min((item["slack"] for item, _ in mains), default=None))])
    out.append(table(["Cause", "Main", "Main and failing", "Secondary", "Worst slack as main"], lines) + "\n")

    used = [cause for cause in CAUSES if any(fact["main"] == cause for fact in facts)]
    by_unit = {}
    for fact in facts:
        by_unit.setdefault(fact["unit"], {}).setdefault(fact["main"], 0)
        by_unit[fact["unit"]][fact["main"]] += 1
    lines = [[unit] + [counts.get(cause, 0) for cause in used] + [sum(counts.values())]
             for unit, counts in sorted(by_unit.items(), key=lambda pair: (-sum(pair[1].values()), pair[0]))]
    out.append("The next table gives the main causes by the unit of the endpoint.\n")
    out.append(table(["Unit"] + used + ["Paths"], lines) + "\n")

    clocked = [fact for fact in facts if fact["skew"] is not None]
    logic = [fact for fact in facts if fact["main"] == LOGIC]
    text = (f"The paths pass {min(fact['cells'] for fact in facts)} to {max(fact['cells'] for fact in facts)} "
            f"cells with {min(fact['cell_delay'] for fact in facts):.0f} to "
            f"{max(fact['cell_delay'] for fact in facts):.0f} ps of cell delay, and wire delay is "
            f"{min(fact['wire_share'] for fact in facts):.1f}% to {max(fact['wire_share'] for fact in facts):.1f}% "
            f"of the data path. ")
    if clocked:
        text += (f"Launch - capture is {min(fact['skew'] for fact in clocked):.1f} to "
                 f"{max(fact['skew'] for fact in clocked):.1f} ps (median "
                 f"{statistics.median(fact['skew'] for fact in clocked):.1f}) and exceeds "
                 f"{SKEW_ALLOWANCE_PS:.0f} ps in {sum(1 for fact in clocked if fact['skew'] > SKEW_ALLOWANCE_PS)} "
                 f"paths. ")
    if logic:
        text += (f"Where logic depth is the main cause, the cell delay less the budget is "
                 f"{min(fact['excess'][LOGIC] for fact in logic):.1f} to "
                 f"{max(fact['excess'][LOGIC] for fact in logic):.1f} ps.")
    out.append(text + "\n")

    # 5 Clocks of the worst ten
    out.append(section("5", "Launch and Capture Clocks of the Worst Ten"))
    out.append("The following table gives the clock arrivals of the ten worst paths and the delay from the "
               "launch clock to the start pin. A max_delay path ignores clock latency and has none.\n")
    lines = []
    for item, fact in list(zip(paths, facts))[:WORST_CLOCKS]:
        lines.append([item["rank"], short(item["end"]), fact["unit"], f"{item['slack']:.1f}",
                      figure(item["launch"]), figure(fact["clock_to_output"]), figure(item["capture"]),
                      figure(item["crpr"]), figure(fact["skew"])])
    out.append(table(["#", "Endpoint", "Unit", "Slack", "Launch", "Clock to output", "Capture", "CRPR",
                      "Launch - capture"], lines) + "\n")
    worst = [fact["skew"] for fact in facts[:WORST_CLOCKS] if fact["skew"] is not None]
    if worst:
        out.append(f"Across these paths launch - capture is {min(worst):.1f} to {max(worst):.1f} ps, with a mean "
                   f"of {statistics.fmean(worst):.1f} ps.\n")

    # 6 Paths
    out.append(section("6", "Worst Paths"))
    out.append(f"The following table lists the {len(paths)} paths. Names stand below their unit, without the "
               f"suffix that synthesis gives register names, and the wire share is the wire delay over the data "
               f"path delay.\n")
    lines = []
    for item, fact in zip(paths, facts):
        lines.append([item["rank"], short(item["end"]), short(item["start"]), f"{item['slack']:.1f}", fact["cells"],
                      f"{fact['cell_delay']:.0f}", f"{fact['wire_share']:.1f}", figure(fact["skew"]), fact["main"],
                      ", ".join(fact["secondary"]) or "--"])
    out.append(table(["#", "Endpoint", "Start", "Slack", "Cells", "Cell delay", "Wire %", "Launch - capture",
                      "Main cause", "Secondary"], lines) + "\n")

    # 7 Not covered
    out.append(section("7", "Not Covered"))
    out.append("Only setup in the mode func at SS was timed, and hold, the mode shift and the other corners were "
               "not. The SRAM views are typical only, so every path that starts or ends at an SRAM is an estimate. "
               "The cause rules sort paths for the work that closes them and prove nothing by themselves. The "
               "allowances of 15 ps and 10% and the budget are this report's own choices.\n")

    summary = (f"PATH CAUSES clk {period:g} ps: {len(ends)} endpoints, {len(failing)} failing, worst "
               f"{min(slacks):.2f} ps, TNS {tns:.2f} ps; main causes of {len(paths)} paths: "
               + ", ".join(f"{cause} {sum(1 for fact in facts if fact['main'] == cause)}" for cause in CAUSES))
    return "\n".join(wrap(part) for part in out), summary


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints by unit and worst paths by cause.")
    parser.add_argument("session", help="output of scripts/path_causes.tcl")
    parser.add_argument("--paths", type=int, default=PATHS, help="paths that the session was asked for")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        if args.paths < 1:
            raise CauseError(f"--paths is {args.paths}, not a positive count")
        data = read_session(args.session, args.paths)
        text, summary = build(data, os.path.basename(args.out) if args.out else "path_causes.rst")
    except (CauseError, OSError) as error:
        print(f"PATH CAUSES ERROR: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    print(summary, file=sys.stderr if not args.out else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
