#!/usr/bin/env python3
# ==============================================================================
# bench_periods.py: testbench runs on RTL or netlist at several periods
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|SRAM))\b")


class SetupError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pass rule
# ------------------------------------------------------------------------------
# A run passes when it exits with 0, prints no BENCH FAIL and ends with
# BENCH PASS. ERROR marks a run that gave no verdict of its own: it did not
# build, crashed or timed out.
def verdict(text, status):
    lines = [line.rstrip() for line in text.splitlines()]
    while lines and not lines[-1]:
        lines.pop()
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return "FAIL", failures[0]
    if status is None:
        return "ERROR", "timed out"
    if not bench_lines:
        return "ERROR", f"exit status {status} and no BENCH line"
    if lines[-1] != "BENCH PASS":
        return "FAIL", f"last line is not BENCH PASS: {lines[-1][:80]}"
    if status != 0:
        reports = [line for line in lines if line.startswith("ERROR")]
        return "FAIL", f"exit status {status} after BENCH PASS" + (f": {reports[0][:100]}" if reports else "")
    return "PASS", ""


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def load_toml(path, seen=None):
    """A sign-off configuration with its includes, as one list of tables."""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    tables = [data]
    for name in included:
        tables += load_toml(name, seen)
    return tables


def macro_models(config):
    models = []
    for table in load_toml(config):
        for macro in table.get("macro", []):
            models += macro.get("model", [])
    return models


def check_data(bench):
    for folder in bench.get("data") or []:
        if not os.path.isdir(folder):
            raise SetupError(f"missing data folder {folder}")


def compile_options(folders, defines):
    options = [f"+incdir+{os.path.abspath(folder)}" for folder in folders]
    options += [f"+define+{name}" if value is None else f"+define+{name}={value}" for name, value in defines.items()]
    return options


def source_list(design, config, rtl_root, bench_root, work):
    bench = design["bench"]
    rtl = [os.path.join(rtl_root, path) for path in design["files"]]
    bench_files = [os.path.join(bench_root, path) for path in bench["files"]]
    models = macro_models(config)
    for path in rtl + models + bench_files:
        if not os.path.isfile(path):
            raise SetupError(f"missing file {path}")
    check_data(bench)

    # Kit cells instantiated in the RTL, such as the clock gate
    used = set()
    for path in rtl:
        used |= set(KIT_CELL.findall(open(path).read()))
    kit_files = []
    aliases = ""
    if used:
        kit_files = netlist.kit_model_files(netlist.kit_model_dir())
        aliases = netlist.alias_text(used, netlist.cell_ports(kit_files))
    alias_file = os.path.join(work, "cell_aliases.v")
    with open(alias_file, "w") as handle:
        handle.write(aliases)

    options = compile_options((design.get("inc") or []) + (bench.get("inc") or []),
                              {**(design.get("defines") or {}), **(bench.get("defines") or {})})
    sources = kit_files + [alias_file] + models + rtl + bench_files
    list_file = os.path.join(work, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(options + [os.path.abspath(path) for path in sources]) + "\n")
    return list_file


def netlist_source_list(design, args, work):
    """The gating check's file list of a flat netlist, with the bench taken
    from --bench-root and given its own include folders and defines."""
    # Imported here because gating_check imports this module at its top.
    import gating_check

    bench = dict(design["bench"], files=[os.path.join(args.bench_root, path) for path in design["bench"]["files"]])
    check_data(bench)
    settings = argparse.Namespace(netlist=args.netlist, cell_models=args.cell_models, config=args.config)
    try:
        list_file = gating_check.netlist_sources(settings, dict(design, bench=bench), work)
    except gating_check.CheckError as error:
        raise SetupError(str(error))
    options = compile_options(bench.get("inc") or [], bench.get("defines") or {})
    if options:
        sources = open(list_file).read()
        with open(list_file, "w") as handle:
            handle.write("\n".join(options) + "\n" + sources)
    return list_file


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def simulate(command, log_file, timeout):
    start = time.monotonic()
    with open(log_file + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    with open(log_file, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return "ERROR", f"cannot start the simulator: {error}", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    result, reason = verdict(open(log_file, errors="replace").read(), status)
    return result, reason, seconds


def parse_args():
    parser = argparse.ArgumentParser(description="Testbench runs on the RTL or a flat netlist at several clk periods.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="every bench run at every period")
    run.add_argument("--design", required=True, help="design.json")
    run.add_argument("--config", required=True, help="sign-off configuration that lists the macro models")
    run.add_argument("--periods", nargs="+", required=True, help="clk periods in ns, one table column each")
    run.add_argument("--sim", required=True,
                     help="simulator command; {files} is the file list, {top} the bench, {timescale} its default")
    run.add_argument("--out", required=True, help="folder of the logs, one subfolder a period")
    run.add_argument("--jobs", type=int, default=3)
    run.add_argument("--timeout", type=float, default=300.0, help="seconds a run")
    run.add_argument("--rtl-root", default=".", help="folder that holds a copy of the RTL")
    run.add_argument("--bench-root", default=".", help="folder that holds a copy of the testbench files")
    run.add_argument("--netlist", help="flat netlist to run in place of the RTL")
    run.add_argument("--cell-models", nargs="*", default=[],
                     help="models of kit cells that replace the kit's own in a netlist run, such as the clock gate")
    run.add_argument("--only", nargs="+", help="run names to keep")
    run.add_argument("--pending", help="list of open items: a row NAME:bench-periods:PERIOD/RUN holds that run open")

    judge = commands.add_parser("judge", help="the pass rule on one log")
    judge.add_argument("log")
    judge.add_argument("--status", type=int, required=True, help="exit status of the run")
    return parser.parse_args()


def judge_log(args):
    try:
        text = open(args.log, errors="replace").read()
    except OSError as error:
        print(f"BENCH PERIODS ERROR: {error}", file=sys.stderr)
        return 2
    result, reason = verdict(text, args.status)
    print(f"{result} {args.log}" + (f": {reason}" if reason else ""))
    return 0 if result == "PASS" else 1


# A row of the pending list (KEY reason) whose key is
# NAME:bench-periods:PERIOD/RUN holds that run open: it still runs and is
# printed as OPEN, and it does not fail the check. A listed run that passes
# fails the check, since its row must then be removed.
def pending_runs(path):
    held = {}
    if not path:
        return held
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) == 3 and parts[1] == "bench-periods":
            period, _, run = parts[2].partition("/")
            if not run:
                raise SetupError(f"{path}, line {number}: {words[0]} names no run")
            held[(run, period)] = words[1].strip() if len(words) > 1 else ""
    return held


def run_all(args):
    try:
        held = pending_runs(args.pending)
        design = json.load(open(args.design))
        first_period = float(design["clocks"][0]["period_ns"])
        if not any(abs(float(period) - first_period) < 1e-9 for period in args.periods):
            raise SetupError(f"the periods {' '.join(args.periods)} leave out design.json's {first_period:g} ns")
        os.makedirs(args.out, exist_ok=True)
        if args.netlist:
            if args.rtl_root != ".":
                raise SetupError("--rtl-root and --netlist exclude each other")
            list_file = netlist_source_list(design, args, args.out)
        else:
            if args.cell_models:
                raise SetupError("--cell-models needs --netlist")
            list_file = source_list(design, args.config, args.rtl_root, args.bench_root, args.out)
        entries = [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]
        if args.only:
            unknown = set(args.only) - {name for name, _ in entries}
            if unknown:
                raise SetupError(f"no run named {', '.join(sorted(unknown))}")
            entries = [entry for entry in entries if entry[0] in args.only]
        template = shlex.split(args.sim.format(files=list_file, top=design["bench"]["top"],
                                               timescale=design["bench"].get("timescale") or "1ns/1ps"))
    except (SetupError, netlist.NetlistError, OSError, ValueError, KeyError, IndexError,
            tomllib.TOMLDecodeError) as error:
        print(f"BENCH PERIODS ERROR: {error}", file=sys.stderr)
        return 2

    # The sign-off adds the period last, after the entry's own plusargs.
    jobs = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for period in args.periods:
            os.makedirs(os.path.join(args.out, period), exist_ok=True)
            for name, plusargs in entries:
                command = template + shlex.split(plusargs) + [f"+period_ns={period}"]
                log_file = os.path.join(args.out, period, f"{name}.log")
                jobs[(name, period)] = pool.submit(simulate, command, log_file, args.timeout)
        results = {key: job.result() for key, job in jobs.items()}
    total = time.monotonic() - start

    # Summary table
    width = max(len("run"), *(len(name) for name, _ in entries))
    column = 14
    lines = [f"Netlist {args.netlist}", ""] if args.netlist else []
    lines.append(f"{'run':<{width}}  " + "  ".join(f"{period:<{column}}" for period in args.periods).rstrip())
    lines.append("-" * len(lines[-1]))
    for name, _ in entries:
        cells = [f"{results[(name, period)][0]:<5} {results[(name, period)][2]:5.1f} s" for period in args.periods]
        lines.append(f"{name:<{width}}  " + "  ".join(f"{cell:<{column}}" for cell in cells).rstrip())
    lines.append("")
    for period in args.periods:
        passed = sum(results[(name, period)][0] == "PASS" for name, _ in entries)
        lines.append(f"{period} ns: {passed} of {len(entries)} runs pass")
    lines.append(f"{len(results)} runs, at most {args.jobs} at a time, in {total:.1f} s")
    verdicts = set()
    for (name, period), (result, reason, _) in results.items():
        log = os.path.join(args.out, period, name + ".log")
        if (name, period) in held:
            if result == "FAIL":
                lines.append(f"OPEN {name} at {period} ns: {reason}; see {log} (pending: {held[(name, period)][:80]})")
                continue
            if result == "PASS":
                result, reason = "FAIL", "passes, so its pending row must be removed"
        verdicts.add(result)
        if result != "PASS":
            lines.append(f"{result} {name} at {period} ns: {reason}; see {log}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")

    if "ERROR" in verdicts:
        return 2
    return 1 if "FAIL" in verdicts else 0


def main():
    args = parse_args()
    if args.command == "judge":
        return judge_log(args)
    return run_all(args)


if __name__ == "__main__":
    sys.exit(main())
