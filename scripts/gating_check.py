#!/usr/bin/env python3
# ==============================================================================
# gating_check.py: SRAM clock edges against enables in the workload
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_periods  # noqa: E402
import netlist  # noqa: E402

MACROS = [
    "g_chain[0].u_delay.u_sram.u_macro",
    "g_chain[1].u_delay.u_sram.u_macro",
    "g_chain[2].u_delay.u_sram.u_macro",
    "g_chain[3].u_delay.u_sram.u_macro",
    "g_layer[0].u_layer_buf.u_sram.u_macro",
    "g_layer[1].u_layer_buf.u_sram.u_macro",
    "g_layer[2].u_layer_buf.u_sram.u_macro",
    "g_layer[3].u_layer_buf.u_sram.u_macro",
    "u_cal_seq.u_cal.u_macro",
    "u_capture.u_sram.u_macro",
    "u_precoder.u_matrix.u_macro",
]
FIELDS = ["cycles", "enabled", "edges", "missed", "extra", "unknown"]
PROBE_LINE = re.compile(r"^GATING PROBE (\S+) " + " ".join(rf"{name} (\d+)" for name in FIELDS) + r"\s*$")
PROBE_SUFFIX = ".u_gating_probe"
BENCH_TOP = "carillon_tb.dut."


class CheckError(Exception):
    pass


class LogError(CheckError):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Count SRAM clock edges against their enables in the workload run.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/carillon.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--probe", default="scripts/gating_probe.sv")
    parser.add_argument("--sim", default="",
                        help="simulator command; {files} is the file list, {top} the bench, {timescale} its default")
    parser.add_argument("--out", required=True, help="folder for the file list, the log and the table")
    parser.add_argument("--rtl-root", default=".", help="folder that holds a copy of the RTL")
    parser.add_argument("--netlist", help="flat netlist to run in place of the RTL")
    parser.add_argument("--cell-models", nargs="*", default=[],
                        help="models of kit cells that replace the kit's own in a netlist run, such as the clock gate")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--period", help="clk period in ns; design.json's first clock by default")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--log", help="judge this log of an earlier run instead of simulating")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run whose --log is judged")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def netlist_sources(args, design, work):
    """Kit cells, their flavour aliases, macro and cell models, the netlist,
    the bench and the probe. Cells that a model file defines take no alias."""
    path = os.path.abspath(args.netlist)
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {args.netlist}")
    modules = netlist.read_modules(path)
    if design["top"] not in modules:
        raise CheckError(f"{args.netlist} has no module {design['top']}")
    used = {cell for cell, _, _ in modules[design["top"]].instances}
    kit_files = netlist.kit_model_files(netlist.kit_model_dir())
    own = set()
    for model in args.cell_models:
        if not os.path.isfile(model):
            raise CheckError(f"missing cell model {model}")
        own |= set(netlist.read_modules(model))
    aliases = netlist.alias_text(used - own, netlist.cell_ports(kit_files))
    alias_file = os.path.join(work, "cell_aliases.v")
    with open(alias_file, "w") as handle:
        handle.write(aliases)
    macro_models = bench_periods.macro_models(args.config)
    bench_files = design["bench"]["files"]
    for model in macro_models + bench_files:
        if not os.path.isfile(model):
            raise CheckError(f"missing file {model}")
    sources = kit_files + [alias_file] + args.cell_models + macro_models + [path] + bench_files
    list_file = os.path.join(work, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    return list_file


def file_list(args, design, work):
    if not os.path.isfile(args.probe):
        raise CheckError(f"missing probe {args.probe}")
    if args.netlist:
        list_file = netlist_sources(args, design, work)
    else:
        list_file = bench_periods.source_list(design, args.config, args.rtl_root, ".", work)
    with open(list_file, "a") as handle:
        handle.write(os.path.abspath(args.probe) + "\n")
    return list_file


# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------
def instance_name(scope):
    """The macro's instance below the design top, from the probe's %m."""
    if not scope.endswith(PROBE_SUFFIX):
        raise LogError(f"probe scope {scope} does not end in {PROBE_SUFFIX}")
    name = scope[:-len(PROBE_SUFFIX)]
    if name.startswith(BENCH_TOP):
        name = name[len(BENCH_TOP):]
    return name.replace("\\", "").strip()


def read_log(text, status):
    """The probe's counts by instance and the bench verdict of the rest."""
    counts, bench_lines = {}, []
    for line in text.splitlines():
        if line.startswith("GATING PROBE"):
            match = PROBE_LINE.match(line.rstrip())
            if not match:
                raise LogError(f"unparsed probe line: {line[:120]}")
            name = instance_name(match.group(1))
            if name in counts:
                raise LogError(f"two probe lines for {name}")
            counts[name] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
        elif "GATING" in line:
            raise LogError(f"unparsed probe line: {line[:120]}")
        else:
            bench_lines.append(line)
    # The probe reports after $finish, behind the bench's verdict, so the
    # pass rule is applied to the log without its lines.
    result, reason = bench_periods.verdict("\n".join(bench_lines), status)
    return counts, result, reason


def judge(counts):
    problems = []
    unexpected = sorted(set(counts) - set(MACROS))
    if unexpected:
        problems.append(f"probe on an unknown instance {unexpected[0]}")
    for name in MACROS:
        row = counts.get(name)
        if row is None:
            problems.append(f"no probe line for {name}")
            continue
        if row["cycles"] == 0:
            problems.append(f"{name} counted no cycles")
        if row["missed"]:
            problems.append(f"{name} missed {row['missed']} enabled cycles")
        if row["extra"]:
            problems.append(f"{name} had {row['extra']} extra edges")
        if row["unknown"]:
            problems.append(f"{name} had {row['unknown']} cycles with an unknown enable")
    return problems


def table(counts):
    width = max(len("instance"), *(len(name) for name in MACROS))
    header = (f"{'instance':<{width}}  {'cycles':>8}  {'ce high':>8}  {'rate %':>7}  {'edges':>8}  "
              f"{'missed':>7}  {'extra':>8}  {'unknown':>7}")
    lines = [header, "-" * len(header)]
    for name in MACROS:
        row = counts.get(name)
        if row is None:
            lines.append(f"{name:<{width}}  {'missing':>8}")
            continue
        rate = 100.0 * row["enabled"] / row["cycles"] if row["cycles"] else 0.0
        lines.append(f"{name:<{width}}  {row['cycles']:>8}  {row['enabled']:>8}  {rate:>7.2f}  {row['edges']:>8}  "
                     f"{row['missed']:>7}  {row['extra']:>8}  {row['unknown']:>7}")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def simulate(command, log_file, timeout):
    """Exit status of the run, None after a time-out, and its seconds."""
    start = time.monotonic()
    with open(log_file + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    with open(log_file, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def main():
    args = parse_args()
    try:
        design = json.load(open(args.design))
        period = args.period or f"{float(design['clocks'][0]['period_ns']):g}"
        os.makedirs(args.out, exist_ok=True)
        if not args.log and not args.sim:
            raise CheckError("no simulator command (--sim)")
        if args.log:
            log_file, status, seconds = args.log, args.status, 0.0
        else:
            list_file = file_list(args, design, args.out)
            command = shlex.split(args.sim.format(files=list_file, top=design["bench"]["top"],
                                                  timescale=design["bench"].get("timescale") or "1ns/1ps"))
            command += shlex.split(args.run) + [f"+period_ns={period}"]
            log_file = os.path.join(args.out, "gating.log")
            status, seconds = simulate(command, log_file, args.timeout)
        counts, bench_result, bench_reason = read_log(open(log_file, errors="replace").read(), status)
    except LogError as error:
        print(f"GATING FAIL {error}")
        return 1
    except (CheckError, bench_periods.SetupError, netlist.NetlistError, OSError, ValueError, KeyError,
            IndexError) as error:
        # exit 2 keeps a run that never happened apart from a found fault
        print(f"GATING FAIL cannot run: {error}")
        return 2

    problems = []
    if bench_result != "PASS":
        problems.append(f"the bench run gave {bench_result}: {bench_reason}")
    problems += judge(counts)

    source = args.log or args.netlist or os.path.join(args.rtl_root, "rtl")
    report = [f"Gating check of {source}, {args.run} at {period} ns, {seconds:.1f} s", "", table(counts), ""]
    if problems:
        report.append("GATING FAIL " + "; ".join(problems))
    else:
        report.append(f"GATING PASS {len(MACROS)} macros, no missed cycle, no extra edge")
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "gating.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
