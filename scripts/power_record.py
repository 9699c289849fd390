#!/usr/bin/env python3
# ==============================================================================
# power_record.py: cell kinds, leakage and power of a sign-off run
# ==============================================================================
"""Exit status 0 only when every input and section was read and every figure
that the sign-off run also gives agrees with it."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
import textwrap
import tomllib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import infer_units, read_def  # noqa: E402
from slvt_share import CELL, PHYSICAL  # noqa: E402

CORNERS = ("TT", "SS")
TIMING_CORNERS = ("SS", "TT", "FF")
FIGURE_TOLERANCE = 0.001
# Full adders, whose SN arc is timed from their own CON output, differed by
# up to 3.8 nW between this session and the sign-off's on one layout while
# every other cell agreed to 0.001 nW and every group to 1 uW.
INSTANCE_TOLERANCE_W = 5e-9
ANONYMOUS = re.compile(r"^_\d+_$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
DRIVE = re.compile(r"x(\d+)(?:p\d+)?f?_ASAP7_75t_\w+$")

# key, label; the first seven are the standard cells
KINDS = [
    ("logic", "Logic"),
    ("register", "Registers"),
    ("clock_gate", "Clock gates"),
    ("clock_buffer", "Clock buffers"),
    ("hold_hop", "Hold buffers on scan hops"),
    ("hold_other", "Hold buffers elsewhere"),
    ("repair", "Repair and port buffers"),
    ("sram", "SRAMs"),
    ("tap", "Taps"),
    ("fill", "Fill"),
    ("decap", "Decap"),
]
STANDARD = [key for key, _ in KINDS[:7]]
PHYSICAL_KINDS = ("tap", "fill", "decap")
FLOW_ROWS = {"clock_buffer": "Clock tree buffers", "hold_hop": "Hold buffers", "hold_other": "Hold buffers",
             "repair": "Repair and port buffers"}

# The sign-off's groups, by kind
GROUPS = {"clock_gate": "clock", "clock_buffer": "clock", "register": "sequential", "sram": "macro"}
GROUP_NAMES = ("clock", "sequential", "combinational", "macro")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class RecordError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def need(path):
    if not os.path.isfile(path):
        raise RecordError(f"missing file {path}")
    return path


def read_text(path):
    with open(need(path)) as source:
        return source.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number") from None


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def script_libraries(path):
    """Liberty files that a sign-off session script reads."""
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise RecordError(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def stated_macro_power(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    stated = {}
    waiting = [config]
    while waiting:
        path = waiting.pop(0)
        with open(need(path), "rb") as source:
            data = tomllib.load(source)
        include = data.get("include", [])
        waiting += [include] if isinstance(include, str) else list(include)
        stated.update(data.get("power", {}).get("macro_mw", {}))
    return stated


def corner_libraries(power):
    """Liberty files of each corner: those of the run's power session, with
    the cells' files of the corner. The SRAMs keep the session's own copies
    of their typical views, in which clocked arcs are made combinational so
    that activity passes to their outputs."""
    power_libraries = script_libraries(need(os.path.join(power, "power.tcl")))
    own = os.path.realpath(power)
    if not any(os.path.dirname(os.path.realpath(lib)) == own for lib in power_libraries):
        raise RecordError(f"{power}/power.tcl reads no SRAM Liberty of its own")
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = []
        for lib in power_libraries:
            if os.path.dirname(os.path.realpath(lib)) != own:
                if "_TT_" not in os.path.basename(lib):
                    raise RecordError(f"{power}/power.tcl reads {lib}, which is not a TT library")
                lib = os.path.join(os.path.dirname(lib), os.path.basename(lib).replace("_TT_", f"_{corner}_"))
            libraries[corner].append(need(lib))
    return libraries


def read_signoff(folder, layout, synth):
    report_path = need(os.path.join(folder, "report.json"))
    report = json.loads(read_text(report_path))
    figures, inputs = report.get("figures"), report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise RecordError(f"{report_path} has no figures or no inputs")

    # Same layout and netlist as the run
    names = {}
    for path in (layout, synth):
        # The slot check's start is another final.def, so the path decides first
        keys = [key for key in inputs if os.path.normpath(key) == os.path.normpath(path)]
        if not keys:
            keys = [key for key in inputs if os.path.basename(key) == os.path.basename(path)]
        if len(keys) != 1:
            raise RecordError(f"{report_path} lists no single input named {os.path.basename(path)}")
        if sha256(path) != inputs[keys[0]]:
            raise RecordError(f"{path} is not the {keys[0]} that the sign-off run read")
        names[path] = keys[0]

    power = os.path.join(folder, "power")
    clocks_log = read_text(os.path.join(power, "clocks.log"))
    clocks = re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", clocks_log, re.M)
    if not clocks or "SCRIPT FINISHED" not in clocks_log:
        raise RecordError(f"{power}/clocks.log names no clock or did not finish")
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log, re.M):
        group_of[name] = group

    power_log = read_text(os.path.join(power, "power.log"))
    pins = re.search(r"^PINS (\d+)$", power_log, re.M)
    if not pins or "SCRIPT FINISHED" not in power_log:
        raise RecordError(f"{power}/power.log has no pin count or did not finish")
    unannotated = [line for line in read_text(os.path.join(power, "unannotated.txt")).splitlines() if line.strip()]

    instances = {}
    path = os.path.join(power, "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise RecordError(f"{path}: header not understood")
    for count, line in enumerate(lines[1:], 2):
        parts = line.split("\t")
        if len(parts) != 6:
            raise RecordError(f"{path}:{count}: {len(parts)} fields")
        instances[parts[0]] = [number(value, f"{path}:{count}") for value in parts[2:]]

    libraries = corner_libraries(power)

    sinks = {}
    for corner in TIMING_CORNERS:
        path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
        rows = [line.split("\t") for line in read_text(path).splitlines() if line.startswith("sink\t")]
        if not rows:
            raise RecordError(f"{path} has no sink lines")
        for row in rows:
            if len(row) != 4:
                raise RecordError(f"{path}: sink line with {len(row)} fields")
            sinks.setdefault((row[1], corner), []).append(number(row[3], path) * 1000.0)

    activity = os.path.join(folder, "activity")
    command = read_text(os.path.join(activity, "run.log.cmd"))
    test = re.search(r"\+test=(\S+)", command)
    period = re.search(r"\+period_ns=(\S+)", command)
    run_log = read_text(os.path.join(activity, "run.log"))
    cycles = dict(re.findall(r"^SIGNOFF clock (\S+) \S+ (\d+)$", run_log, re.M))
    if not test or not period or "BENCH PASS" not in run_log:
        raise RecordError(f"{activity}: the workload names no test or period, or did not pass")

    mode_corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            mode_corner = match.groups()
    if mode_corner is None or mode_corner[1] != "TT":
        raise RecordError(f"{report_path} does not give power at TT")

    return {
        "report": report, "figures": figures, "layout_name": names[layout], "clocks": list(dict.fromkeys(port for port, _, _ in clocks)),
        "group_of": group_of,
        "pins": int(pins.group(1)), "unannotated": len(unannotated), "instances": instances,
        "libraries": libraries, "sinks": sinks, "test": test.group(1), "period": float(period.group(1)),
        "cycles": {clock: int(value) for clock, value in cycles.items()}, "mode": mode_corner[0],
        "ports": need(os.path.join(power, "ports.sdc")), "activity": need(os.path.join(activity, "activity.tcl")),
    }


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_session(args, signoff, corner, out):
    log = os.path.join(args.out, f"power_{corner}.log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, RECORD_DEF=os.path.join(args.build, "final.def"),
                       RECORD_SPEF=need(os.path.join(args.signoff, "parasitics", f"{corner}.spef")),
                       RECORD_LIBS=" ".join(signoff["libraries"][corner]), RECORD_PORTS=signoff["ports"],
                       RECORD_ACTIVITY=signoff["activity"], RECORD_CLOCKS=" ".join(signoff["clocks"]),
                       RECORD_CORNER=corner, RECORD_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_record.tcl")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or f"POWER RECORD SESSION FINISHED {corner}" not in read_text(log):
        raise RecordError(f"the {corner} session failed (exit {status}), see {log}")


def read_session(path, corner):
    session = {"instances": {}, "sinks": {}}
    ended = False
    with open(need(path)) as source:
        for count, line in enumerate(source, 1):
            parts = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if ended:
                raise RecordError(f"{where}: line after the end line")
            if parts[0] == "end":
                ended = True
            elif parts[0] in ("corner", "def", "spef", "activity"):
                session[parts[0]] = parts[1]
            elif parts[0] == "pins":
                session["pins"], session["annotated"] = int(parts[1]), int(parts[2])
            elif parts[0] == "sinks":
                session["sinks"][(parts[1], parts[2])] = int(parts[3])
            elif parts[0] == "instance" and len(parts) == 13:
                name, master, kind, area, repeater, tree, clock, hold = parts[1:9]
                session["instances"][name] = {
                    "master": master, "type": kind, "area": number(area, where), "repeater": repeater == "1",
                    "tree": tree, "clock": clock, "hold": hold,
                    "power": [number(value, where) for value in parts[9:13]]}
            else:
                raise RecordError(f"{where}: line not understood")
    if not ended:
        raise RecordError(f"{path} has no end line, so it is incomplete")
    for key in ("corner", "def", "spef", "activity", "pins"):
        if key not in session:
            raise RecordError(f"{path} has no {key} line")
    if session["corner"] != corner:
        raise RecordError(f"{path} was run at {session['corner']}, not {corner}")
    if not session["instances"] or not session["sinks"]:
        raise RecordError(f"{path} holds no instances or no clock sinks")
    return session


def barred_masters(config):
    """DONT_USE_CELLS patterns of the flow's settings."""
    text = read_text(config).replace("\\\n", " ")
    match = re.search(r"^(?:override\s+)?export\s+DONT_USE_CELLS\s*=\s*(.*)$", text, re.M)
    if not match:
        raise RecordError(f"{config} sets no DONT_USE_CELLS")
    return match.group(1).split()


def smallest_areas(platform, barred):
    """Area of the smallest master of each function and Vt that the flow may
    place. A weaker drive is not always smaller (XOR2x1 is wider than XOR2x2)."""
    smallest = {}
    for flavour in ("L", "SL"):
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read_text(path),
                                                re.M | re.S):
            match = DRIVE.search(master)
            if not match or any(fnmatch.fnmatchcase(master, pattern) for pattern in barred):
                continue
            function = master[:match.start()] + "_" + flavour
            area = float(width) * float(height)
            smallest[function] = min(smallest.get(function, area), area)
    if not smallest:
        raise RecordError(f"no placeable masters in the LEFs of {platform}")
    return smallest


def synthesized_names(path):
    text = read_text(path)
    return {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


# ------------------------------------------------------------------------------
# Kinds and units
# ------------------------------------------------------------------------------
def kind_of(name, cell, synthesized):
    master, kind = cell["master"], cell["type"]
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if kind == "BLOCK":
        return "sram"
    if kind not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        raise RecordError(f"{name} is a {master} of type {kind}, which no kind takes")
    if cell["tree"] == "gate" or master.startswith("ICG"):
        return "clock_gate"
    if cell["tree"] == "buffer":
        return "clock_buffer"
    if HOLD_BUFFER.match(name):
        return "hold_hop" if cell["hold"] == "hop" else "hold_other"
    if REGISTER.match(master):
        return "register"
    if cell["repeater"] and name not in synthesized:
        return "repair"
    return "logic"


def unit_of(name):
    """Top-level unit by name, with generate copies folded: g_chain[*].u_farrow."""
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def folded(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def assign_units(def_path, cells):
    """Unit of each cell: by name, by connectivity for synthesis's anonymous
    cells, by kind for the cells that the flow added at the top."""
    design = read_def(def_path)
    if not design["nets"] or not design["components"]:
        raise RecordError(f"{def_path} lacks COMPONENTS or NETS")
    names = [name for name, *_ in design["components"]]
    if set(names) != set(cells):
        raise RecordError(f"{def_path} and the sessions hold different instances")
    labels = []
    for name in names:
        cell = cells[name]
        unit = unit_of(name)
        if unit is not None:
            labels.append(folded(unit))
        elif ANONYMOUS.match(name) or cell["kind"] in PHYSICAL_KINDS or cell["kind"] in FLOW_ROWS:
            labels.append(None)
        else:
            labels.append("top level")
    units = sorted({label for label in labels if label is not None})
    seeds = np.array([units.index(label) if label is not None else -1 for label in labels], dtype=np.int64)
    inferred, rounds, agree, voted = infer_units(names, seeds, design["nets"], len(units))
    copies = {}
    for name, label, guess in zip(names, labels, inferred):
        cell = cells[name]
        if label is not None:
            cell["unit"] = label
            if label != "top level":
                copies.setdefault(label, set()).add(unit_of(name))
        elif cell["kind"] in FLOW_ROWS:
            cell["unit"] = FLOW_ROWS[cell["kind"]]
        elif cell["kind"] in PHYSICAL_KINDS:
            cell["unit"] = None
        elif ANONYMOUS.match(name):
            cell["unit"] = units[guess] if guess >= 0 else "unassigned"
            cell["inferred"] = True
        else:
            raise RecordError(f"{name} has no unit")
    return {"copies": {unit: len(found) for unit, found in copies.items()}, "rounds": rounds,
            "agree": agree, "voted": voted}


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def figures_of(cells, sessions, signoff, stated, units):
    """Named figures of the record: powers in mW, leakage in uW, area in um2."""
    out = {}
    standard = [cell for cell in cells.values() if cell["kind"] in STANDARD]

    def add(prefix, members):
        out[f"{prefix}.count"] = len(members)
        out[f"{prefix}.area_um2"] = sum(cell["area"] for cell in members)
        out[f"{prefix}.power_mw"] = sum(cell["power"]["TT"][3] + cell.get("stated", 0.0) for cell in members) * 1e3
        for corner in CORNERS:
            out[f"{prefix}.leakage_{corner}_uw"] = sum(cell["power"][corner][2] for cell in members) * 1e6

    for kind, _ in KINDS:
        add(f"kind.{kind}", [cell for cell in cells.values() if cell["kind"] == kind])
    add("standard", standard)
    add("block", list(cells.values()))

    # SLVT share, by the rule of scripts/slvt_share.py
    flavours = {}
    for cell in cells.values():
        match = CELL.match(cell["master"])
        if match and not PHYSICAL.match(cell["master"]):
            flavours.setdefault(match.group(1), []).append(cell)
    counted = sum(len(members) for members in flavours.values())
    out["slvt_share_pct"] = 100.0 * len(flavours.get("SL", [])) / counted if counted else float("nan")
    for flavour, members in flavours.items():
        add(f"vt.{VT_NAMES[flavour]}", members)

    # Drive strength of the standard cells
    drives = {}
    for cell in standard:
        match = DRIVE.search(cell["master"])
        if not match:
            raise RecordError(f"{cell['master']} has no drive strength in its name")
        drives.setdefault(int(match.group(1)), []).append(cell)
    for drive, members in drives.items():
        add(f"drive.x{drive}", members)
    larger = [cell for cell in standard if cell["kind"] != "clock_buffer" and cell["excess"]]
    add("larger", larger)
    out["larger.excess_um2"] = sum(cell["excess"] for cell in larger)
    for kind in STANDARD:
        out[f"kind.{kind}.larger_count"] = sum(1 for cell in larger if cell["kind"] == kind)

    # Power by kind of power and by the sign-off's groups
    for index, part in enumerate(("internal", "switching", "leakage")):
        out[f"power.{part}_mw"] = sum(cell["power"]["TT"][index] for cell in cells.values()) * 1e3
    out["power.stated_mw"] = sum(stated.values()) * 1e3
    out["power.total_mw"] = out["block.power_mw"]
    for group in GROUP_NAMES:
        out[f"group.{group}_mw"] = sum(cell["power"]["TT"][3] + cell.get("stated", 0.0)
                                       for cell in cells.values() if cell["group"] == group) * 1e3

    # Clock tree
    for kind in ("clock_buffer", "clock_gate"):
        members = [cell for cell in cells.values() if cell["kind"] == kind]
        for index, part in enumerate(("internal", "switching", "leakage")):
            out[f"clock.{kind}.{part}_mw"] = sum(cell["power"]["TT"][index] for cell in members) * 1e3
    for cell in cells.values():
        if cell["kind"] == "clock_buffer":
            out[f"clock.size.{cell['master']}"] = out.get(f"clock.size.{cell['master']}", 0) + 1
            out[f"clock.buffers.{cell['clock']}"] = out.get(f"clock.buffers.{cell['clock']}", 0) + 1
    for (clock, kind), count in sessions["TT"]["sinks"].items():
        out[f"clock.sinks.{clock}.{kind}"] = count
    for (clock, corner), values in signoff["sinks"].items():
        out[f"clock.latency.{clock}.{corner}.mean_ps"] = statistics.fmean(values)
        out[f"clock.latency.{clock}.{corner}.min_ps"] = min(values)
        out[f"clock.latency.{clock}.{corner}.max_ps"] = max(values)
        out[f"clock.latency.{clock}.{corner}.spread_ps"] = max(values) - min(values)

    # Units
    for cell in cells.values():
        if cell["unit"] is None:
            continue
        prefix = f"unit.{cell['unit']}"
        out[f"{prefix}.count"] = out.get(f"{prefix}.count", 0) + 1
        out[f"{prefix}.area_um2"] = out.get(f"{prefix}.area_um2", 0.0) + cell["area"]
        out[f"{prefix}.power_mw"] = out.get(f"{prefix}.power_mw", 0.0) + \
            (cell["power"]["TT"][3] + cell.get("stated", 0.0)) * 1e3
        for corner in CORNERS:
            out[f"{prefix}.leakage_{corner}_uw"] = out.get(f"{prefix}.leakage_{corner}_uw", 0.0) + \
                cell["power"][corner][2] * 1e6
        if cell["kind"] == "sram":
            out[f"{prefix}.sram_power_mw"] = out.get(f"{prefix}.sram_power_mw", 0.0) + \
                (cell["power"]["TT"][3] + cell["stated"]) * 1e3
    for unit, count in units["copies"].items():
        out[f"unit.{unit}.copies"] = count
    out["unit.inferred"] = sum(1 for cell in cells.values() if cell.get("inferred"))
    return out


def compare_signoff(figures, cells, signoff, sessions):
    """Rows of (figure, record, sign-off, difference) and whether all agree."""
    theirs = signoff["figures"]
    pairs = [
        ("power_mw", "power.total_mw"), ("internal_power_mw", "power.internal_mw"),
        ("switching_power_mw", "power.switching_mw"), ("leakage_power_mw", "power.leakage_mw"),
        ("clock_power_mw", "group.clock_mw"), ("sequential_power_mw", "group.sequential_mw"),
        ("combinational_power_mw", "group.combinational_mw"), ("macro_power_mw", "group.macro_mw"),
        ("cell_area_um2", "standard.area_um2"),
    ]
    rows = []
    agree = True
    for name, key in pairs:
        if name not in theirs:
            raise RecordError(f"report.json has no figure {name}")
        difference = figures[key] - float(theirs[name])
        relative = abs(difference) / max(abs(float(theirs[name])), 1e-12)
        good = relative <= FIGURE_TOLERANCE
        agree &= good
        rows.append([name, figures[key], float(theirs[name]), difference, good])

    # Instance by instance at TT, and the sign-off's groups
    theirs_instances = signoff["instances"]
    if set(theirs_instances) != set(cells):
        raise RecordError("power/instances.tsv and the TT session hold different instances")
    worst = max(abs(cell["power"]["TT"][3] - theirs_instances[name][3]) for name, cell in cells.items())
    moved = [name for name, cell in cells.items()
             if signoff["group_of"].get(name, "combinational") != cell["group"]
             and cell["kind"] not in ("sram",)]
    clock_sinks = {clock: len(signoff["sinks"][(clock, "TT")]) for clock in signoff["clocks"]
                   if (clock, "TT") in signoff["sinks"]}
    own_sinks = {clock: sessions["TT"]["sinks"].get((clock, "register"), 0) for clock in clock_sinks}
    agree &= worst <= INSTANCE_TOLERANCE_W and not moved and clock_sinks == own_sinks
    return rows, {"worst_instance_w": worst, "moved": moved, "sinks": (own_sinks, clock_sinks)}, agree


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def section(number_text, title):
    heading = f"{number_text} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def wrap(part):
    if part.startswith((".", "#", "=")) or "\n=" in part:
        return part
    return textwrap.fill(part.rstrip("\n"), width=120, break_long_words=False, break_on_hyphens=False) + "\n"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "--"


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def write(figures, data):
    f = figures
    out = ["..\n   " + "=" * 74 + f"\n   {'power_record.rst':<33}Power, leakage and cell kinds\n   " + "=" * 74
           + "\n   Written by scripts/power_record.py (make power-record) from a sign-off run's folder.\n"]
    title = "Carillon-ULP Power, Leakage and Cell Kinds"
    out.append("#" * len(title) + "\n" + title + "\n" + "#" * len(title) + "\n")

    # 1 Source
    out.append(section("1", "Source"))
    out.append(
        f"{data['run'][0].upper() + data['run'][1:]} judged the layout in {data['layout']} (SHA-256 "
        f"{data['layout_hash'][:12]}, verdict {data['verdict']}). The cells of that DEF were read in OpenROAD "
        f"sessions of their own at TT and at SS (scripts/power_record.tcl), each with the run's extracted "
        f"parasitics and Liberty files of the corner, the port loads of its power session and the activity of "
        f"its workload ({data['test']}, {f['workload_ns']:,.0f} ns with clk at {data['period']} ns). "
        f"{data['annotated']:,} of {data['pins']:,} cell pins carry activity from that run. Power is at TT, "
        f"as the run gives it, and leakage also at SS. The SRAMs have one typical view, which stands in at SS, "
        f"and the run adds {f['power.stated_mw']:.2f} mW that its configuration states for them, so every SRAM "
        f"figure is an estimate.\n")

    # 2 Cells
    out.append(section("2", "Cells by Kind"))
    out.append(
        "The following table gives the routed cells by kind. Clock buffers and clock gates are those met on the "
        "way from a clock port to the register and SRAM clock pins. Hold buffers are the router's hold<N> "
        "instances, on a scan hop when a scan flip-flop's QN lies behind them and only SI pins beyond. Repair "
        "and port buffers are the other buffers and inverters that the synthesized netlist lacks. Power is the "
        "total at TT, leakage is given at TT and SS.\n")
    rows = []
    for kind, label in KINDS:
        prefix = f"kind.{kind}"
        rows.append([label, grouped(f[f"{prefix}.count"]), grouped(f[f"{prefix}.area_um2"], 1),
                     f"{f[f'{prefix}.power_mw']:.2f}", grouped(f[f"{prefix}.leakage_TT_uw"], 1),
                     grouped(f[f"{prefix}.leakage_SS_uw"], 1)])
        if kind == "repair":
            rows.append(["Standard cells", grouped(f["standard.count"]), grouped(f["standard.area_um2"], 1),
                         f"{f['standard.power_mw']:.2f}", grouped(f["standard.leakage_TT_uw"], 1),
                         grouped(f["standard.leakage_SS_uw"], 1)])
    rows.append(["Block", grouped(f["block.count"]), grouped(f["block.area_um2"], 1), f"{f['block.power_mw']:.2f}",
                 grouped(f["block.leakage_TT_uw"], 1), grouped(f["block.leakage_SS_uw"], 1)])
    out.append(table(["Kind", "Cells", "Area (um2)", "Power (mW)", "Leakage TT (uW)", "Leakage SS (uW)"], rows))
    out.append(
        f"The SLVT share of the standard cells, by the rule of scripts/slvt_share.py, is "
        f"{f['slvt_share_pct']:.2f}%. The next table splits the standard cells by threshold voltage.\n")
    rows = []
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        prefix = f"vt.{flavour}"
        if f"{prefix}.count" not in f:
            continue
        rows.append([flavour, grouped(f[f"{prefix}.count"]), grouped(f[f"{prefix}.area_um2"], 1),
                     grouped(f[f"{prefix}.leakage_TT_uw"], 1), pct(f[f"{prefix}.leakage_TT_uw"],
                                                                    f["standard.leakage_TT_uw"]),
                     grouped(f[f"{prefix}.leakage_SS_uw"], 1)])
    out.append(table(["Vt", "Cells", "Area (um2)", "Leakage TT (uW)", "Share (%)", "Leakage SS (uW)"], rows))
    out.append("The next table splits them by drive strength, the number after x in the master's name.\n")
    rows = []
    drives = sorted(int(key.split(".")[1][1:]) for key in f if key.startswith("drive.") and key.endswith(".count"))
    for drive in drives:
        prefix = f"drive.x{drive}"
        rows.append([f"x{drive}", grouped(f[f"{prefix}.count"]), grouped(f[f"{prefix}.area_um2"], 1),
                     f"{f[f'{prefix}.power_mw']:.2f}", grouped(f[f"{prefix}.leakage_TT_uw"], 1),
                     grouped(f[f"{prefix}.leakage_SS_uw"], 1)])
    out.append(table(["Drive", "Cells", "Area (um2)", "Power (mW)", "Leakage TT (uW)", "Leakage SS (uW)"], rows))
    kinds = ", ".join(f"{grouped(f[f'kind.{kind}.larger_count'])} {label.lower()}" for kind, label in KINDS[:7]
                      if f[f"kind.{kind}.larger_count"])
    out.append(
        f"Apart from the clock buffers, {grouped(f['larger.count'])} standard cells ({kinds}) are larger than the "
        f"smallest master of their function and Vt that the flow may place. They take "
        f"{grouped(f['larger.area_um2'], 1)} um2, {f['larger.power_mw']:.2f} mW and "
        f"{f['larger.leakage_TT_uw']:.1f} uW of leakage at TT ({f['larger.leakage_SS_uw']:.1f} uW at SS), and "
        f"the smallest masters would take {grouped(f['larger.excess_um2'], 1)} um2 less.\n")
    out.append("The masters with the most leakage at TT follow.\n")
    rows = [[master, grouped(count), grouped(tt, 2), grouped(ss, 2)] for master, count, tt, ss in data["masters"]]
    out.append(table(["Master", "Cells", "Leakage TT (uW)", "Leakage SS (uW)"], rows))

    # 3 Power
    out.append(section("3", "Power at TT"))
    out.append("The following table gives the power by the sign-off run's groups, beside the run's own figures.\n")
    rows = [[name, f"{mine:.3f}", f"{theirs:.3f}", f"{difference:+.4f}", "yes" if good else "NO"]
            for name, mine, theirs, difference, good in data["comparison"]]
    out.append(table(["Figure", "Record", "Sign-off", "Difference", "Agrees"], rows))
    checks = data["checks"]
    own_sinks, clock_sinks = checks["sinks"]
    out.append(
        f"Instance by instance the total power of the TT session differs from the run's power table by "
        f"{checks['worst_instance_w'] * 1e9:.3f} nW at most. "
        + (f"{len(checks['moved'])} instances fall in another group than the run's, such as "
           f"{', '.join(checks['moved'][:3])}. " if checks["moved"] else
           "Every instance falls in the run's own group. ")
        + f"Of the {f['power.total_mw']:.2f} mW, {f['power.internal_mw']:.2f} mW is internal, "
          f"{f['power.switching_mw']:.2f} mW switching, {f['power.leakage_mw']:.2f} mW leakage and "
          f"{f['power.stated_mw']:.2f} mW stated for the SRAMs.\n")
    out.append(
        "The next table gives the power by top-level unit. Registers and SRAMs carry their unit in their names. "
        f"Synthesis leaves the logic unnamed, so each of its {grouped(f['unit.inferred'])} cells takes the unit "
        f"that most of its net neighbours belong to, as in scripts/placement_picture.py "
        f"({data['units']['agree']:,} of {data['units']['voted']:,} named cells have neighbours of their own "
        f"unit). Cells that the flow added at the top stand in rows of their own.\n")
    rows = []
    units = sorted({key.split(".count")[0][5:] for key in f if key.startswith("unit.") and key.endswith(".count")},
                   key=lambda unit: -f[f"unit.{unit}.power_mw"])
    for unit in units:
        prefix = f"unit.{unit}"
        sram = f.get(f"{prefix}.sram_power_mw")
        rows.append([unit, f.get(f"{prefix}.copies", "--"), grouped(f[f"{prefix}.count"]),
                     grouped(f[f"{prefix}.area_um2"], 1), f"{f[f'{prefix}.power_mw']:.2f}",
                     pct(f[f"{prefix}.power_mw"], f["power.total_mw"]), "--" if sram is None else f"{sram:.2f}",
                     grouped(f[f"{prefix}.leakage_TT_uw"], 1), grouped(f[f"{prefix}.leakage_SS_uw"], 1)])
    out.append(table(["Unit", "Copies", "Cells", "Area (um2)", "Power (mW)", "Share (%)", "SRAMs (mW)",
                      "Leakage TT (uW)", "Leakage SS (uW)"], rows))

    # 4 Clock tree
    out.append(section("4", "Clock Tree"))
    out.append("The following table gives the clock tree's power at TT. The switching power of a cell is that "
               "of the net it drives, so the buffers' row holds the clock nets below the root buffer.\n")
    rows = []
    for kind, label in (("clock_buffer", "Clock buffers"), ("clock_gate", "Clock gates")):
        parts = [f[f"clock.{kind}.{part}_mw"] for part in ("internal", "switching", "leakage")]
        rows.append([label, grouped(f[f"kind.{kind}.count"]), *(f"{value:.3f}" for value in parts),
                     f"{sum(parts):.3f}"])
    out.append(table(["Cells", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows))
    sizes = sorted((key[len("clock.size."):], value) for key, value in f.items() if key.startswith("clock.size."))
    trees = " and ".join(f"{grouped(f.get(f'clock.buffers.{clock}', 0))} on {clock} to "
                         f"{grouped(own_sinks[clock])} registers"
                         + (f" and {f[f'clock.sinks.{clock}.sram']} SRAM clock pins"
                            if f.get(f"clock.sinks.{clock}.sram") else "")
                         for clock in sorted(own_sinks))
    out.append(
        "The clock buffers are " + " and ".join(f"{count:,} {master}" for master, count in sizes)
        + f", {trees}. The run times as many register sinks. "
          "The next table gives the insertion delay at the registers as the run measures it, the mean of the "
          "early and late arrival, and its spread, the largest less the smallest, in ps.\n")
    rows = []
    for clock in sorted(own_sinks):
        for corner in TIMING_CORNERS:
            prefix = f"clock.latency.{clock}.{corner}"
            rows.append([clock, corner, f"{f[prefix + '.min_ps']:.1f}", f"{f[prefix + '.mean_ps']:.1f}",
                         f"{f[prefix + '.max_ps']:.1f}", f"{f[prefix + '.spread_ps']:.1f}"])
    out.append(table(["Clock", "Corner", "Min", "Mean", "Max", "Spread"], rows))
    return "\n".join(wrap(part) for part in out)


# ------------------------------------------------------------------------------
# Comparison with a baseline
# ------------------------------------------------------------------------------
COMPARED = [
    ("standard.count", "Standard cells", 0),
    ("standard.area_um2", "Standard-cell area (um2)", 1),
    ("kind.hold_hop.count", "Hold buffers on scan hops", 0),
    ("kind.hold_other.count", "Hold buffers elsewhere", 0),
    ("kind.hold_hop.area_um2", "Hold buffers on scan hops, area (um2)", 1),
    ("kind.hold_hop.leakage_TT_uw", "Hold buffers on scan hops, leakage TT (uW)", 2),
    ("kind.clock_buffer.count", "Clock buffers", 0),
    ("clock.buffers.clk", "Clock buffers of clk", 0),
    ("clock.latency.clk.SS.mean_ps", "Insertion delay of clk at SS (ps)", 1),
    ("clock.latency.clk.SS.spread_ps", "Spread of clk at SS (ps)", 1),
    ("kind.repair.count", "Repair and port buffers", 0),
    ("slvt_share_pct", "SLVT share (%)", 2),
    ("larger.count", "Cells above the smallest master", 0),
    ("larger.excess_um2", "Area above the smallest masters (um2)", 1),
    ("standard.leakage_TT_uw", "Standard-cell leakage TT (uW)", 1),
    ("standard.leakage_SS_uw", "Standard-cell leakage SS (uW)", 1),
    ("vt.SLVT.leakage_TT_uw", "SLVT leakage TT (uW)", 1),
    ("kind.sram.leakage_TT_uw", "SRAM leakage TT (uW)", 1),
    ("block.leakage_TT_uw", "Block leakage TT (uW)", 1),
    ("block.leakage_SS_uw", "Block leakage SS (uW)", 1),
    ("group.clock_mw", "Clock tree power (mW)", 2),
    ("group.sequential_mw", "Register power (mW)", 2),
    ("group.combinational_mw", "Combinational power (mW)", 2),
    ("group.macro_mw", "SRAM power (mW)", 2),
    ("power.total_mw", "Block power (mW)", 2),
]


def comparison(figures, baseline, names):
    rows = []
    for key, label, digits in COMPARED:
        if key not in baseline or key not in figures:
            raise RecordError(f"the baseline or the record lacks the figure {key}")
        old, new = float(baseline[key]), float(figures[key])
        change = new - old
        rows.append([label, grouped(old, digits), grouped(new, digits), f"{change:+,.{digits}f}",
                     f"{100.0 * change / old:+.1f}" if old else "--"])
    return table(["Figure", names[0], names[1], "Change", "Change (%)"], rows)


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
def build(args):
    layout = os.path.join(args.build, "final.def")
    synth = os.path.join(args.build, "synth.v")
    signoff = read_signoff(args.signoff, layout, synth)
    stated_mw = stated_macro_power(args.config)

    sessions = {}
    for corner in CORNERS:
        out = os.path.join(args.out, f"power_{corner}.tsv")
        if not args.reuse:
            if os.path.exists(out):
                os.remove(out)
            run_session(args, signoff, corner, out)
        sessions[corner] = read_session(out, corner)
        if os.path.realpath(sessions[corner]["def"]) != os.path.realpath(layout):
            raise RecordError(f"{out} read {sessions[corner]['def']}, not {layout}")
    if set(sessions["TT"]["instances"]) != set(sessions["SS"]["instances"]):
        raise RecordError("the TT and SS sessions hold different instances")

    synthesized = synthesized_names(synth)
    smallest = smallest_areas(args.platform, barred_masters(args.flow_config))
    cells = {}
    for name, cell in sessions["TT"]["instances"].items():
        other = sessions["SS"]["instances"][name]
        if [other[key] for key in ("master", "tree", "clock", "hold")] != \
                [cell[key] for key in ("master", "tree", "clock", "hold")]:
            raise RecordError(f"the TT and SS sessions see {name} differently")
        cell = dict(cell, power={"TT": cell["power"], "SS": other["power"]})
        cell["kind"] = kind_of(name, cell, synthesized)
        cell["group"] = GROUPS.get(cell["kind"], "combinational")
        # Cells that the RTL instantiates, such as the clock gates, may be of
        # masters that the flow itself may not place.
        drive = DRIVE.search(cell["master"])
        cell["excess"] = 0.0
        if cell["kind"] in STANDARD and drive:
            function = cell["master"][:drive.start()] + "_" + cell["master"].rsplit("_", 1)[1]
            if function in smallest and cell["area"] > smallest[function] + 1e-6:
                cell["excess"] = cell["area"] - smallest[function]
        if cell["kind"] == "sram":
            if cell["master"] not in stated_mw:
                raise RecordError(f"the sign-off configuration states no power for {cell['master']}")
            cell["stated"] = stated_mw[cell["master"]] / 1e3
        cells[name] = cell
    stated = {name: cell["stated"] for name, cell in cells.items() if "stated" in cell}
    units = assign_units(layout, cells)

    figures = figures_of(cells, sessions, signoff, stated, units)
    figures["workload_ns"] = float(signoff["figures"].get("workload_ns", float("nan")))
    comparison_rows, checks, agree = compare_signoff(figures, cells, signoff, sessions)
    for corner in CORNERS:
        if sessions[corner]["pins"] != signoff["pins"] or \
                sessions[corner]["pins"] - sessions[corner]["annotated"] != signoff["unannotated"]:
            raise RecordError(f"the {corner} session annotated {sessions[corner]['annotated']} of "
                              f"{sessions[corner]['pins']} pins, the run {signoff['pins'] - signoff['unannotated']}"
                              f" of {signoff['pins']}")

    leakage = {}
    for cell in cells.values():
        if cell["kind"] in STANDARD:
            entry = leakage.setdefault(cell["master"], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += cell["power"]["TT"][2] * 1e6
            entry[2] += cell["power"]["SS"][2] * 1e6
    masters = sorted(((master, *values) for master, values in leakage.items()), key=lambda row: -row[2])[:10]

    data = {
        "run": args.run, "layout": signoff["layout_name"], "layout_hash": sha256(layout),
        "verdict": signoff["report"].get("verdict"), "test": signoff["test"], "period": signoff["period"],
        "pins": signoff["pins"], "annotated": sessions["TT"]["annotated"], "comparison": comparison_rows,
        "checks": checks, "units": units, "masters": masters,
    }
    text = write(figures, data)
    return text, figures, data, agree


def main():
    parser = argparse.ArgumentParser(description="Cell kinds, leakage and power of a sign-off run.")
    parser.add_argument("build", help="layout build folder (final.def, synth.v)")
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--out", default="build/power-record", help="folder for the sessions and the record")
    parser.add_argument("--config", default="signoff/carillon.toml", help="the run's sign-off configuration")
    parser.add_argument("--flow-config", default="flow/config.mk", help="the flow's settings (DONT_USE_CELLS)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", default="the sign-off run", help="how the record names the run")
    parser.add_argument("--baseline", help="figures of an earlier record (power_record.json) to compare with")
    parser.add_argument("--names", nargs=2, default=["Baseline", "This run"], help="column heads of the comparison")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' tables of an earlier call")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.signoff):
            raise RecordError(f"no sign-off folder {args.signoff}")
        os.makedirs(args.out, exist_ok=True)
        baseline = None
        if args.baseline:
            earlier = json.loads(read_text(args.baseline))
            baseline = earlier.get("figures")
            if not isinstance(baseline, dict):
                raise RecordError(f"{args.baseline} holds no figures")
        text, figures, data, agree = build(args)
        if baseline is not None:
            text += "\n" + wrap(section("5", "Comparison")) + "\n" + wrap(
                f"The following table sets the figures of this record against those of "
                f"{earlier.get('run', 'the baseline')} ({args.baseline}).\n") \
                + "\n" + comparison(figures, baseline, args.names)
    except (RecordError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"POWER RECORD ERROR: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.out, "power_record.rst"), "w") as target:
        target.write(text)
    with open(os.path.join(args.out, "power_record.json"), "w") as target:
        json.dump({"run": args.run, "layout": data["layout"], "layout_sha256": data["layout_hash"],
                   "verdict": data["verdict"], "figures": figures}, target, indent=1, sort_keys=True)
        target.write("\n")
    sys.stdout.write(text)
    if not agree:
        print("POWER RECORD ERROR: a figure differs from the sign-off run's, see section 3", file=sys.stderr)
        return 1
    print(f"record written to {args.out}/power_record.rst and power_record.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
