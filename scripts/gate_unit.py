#!/usr/bin/env python3
# ==============================================================================
# gate_unit.py: unit bench of the SRAM wrappers' clock gates
# ==============================================================================

import argparse
import os
import re
import shlex
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_periods  # noqa: E402
import gating_check  # noqa: E402
import netlist  # noqa: E402

WRAPPER_FILES = ["rtl/clock_gate.sv", "rtl/sram_256x32.sv", "rtl/sram_256x64.sv", "rtl/sram_256x128.sv"]
BENCH_TOP = "gate_unit_tb"
CASES = [f"sram_256x{width} BACK_TO_BACK={mode}" for width in (64, 32, 128) for mode in (0, 1)]
COUNTS = ["cycles", "enabled", "edges", "scan_only", "dp_reads", "dp_writes", "bus_reads", "bus_writes",
          "held_requests", "bus_waits", "held_while_issued", "held_through_done", "stashed_reads",
          "missed", "extra", "data_errors", "done_errors", "holes", "errors"]
CASE_LINE = re.compile(r"^GATE UNIT CASE (sram_256x\d+ BACK_TO_BACK=\d) "
                       + " ".join(rf"{name} (\d+)" for name in COUNTS) + r"\s*$")
FINDINGS = [("missed", "missed"), ("extra", "extra"), ("data_errors", "data"), ("done_errors", "done"),
            ("holes", "holes")]


class CheckError(Exception):
    pass


class LogError(CheckError):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Unit bench of the SRAM wrappers' clock gates and read data.")
    parser.add_argument("--config", default="signoff/carillon.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--bench", default="tests/gate_unit_tb.sv")
    parser.add_argument("--sim", default="",
                        help="simulator command; {files} is the file list, {top} the bench, {timescale} its default")
    parser.add_argument("--out", required=True, help="folder for the file list, the logs and the table")
    parser.add_argument("--rtl-root", default=".", help="folder that holds a copy of the RTL")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=4000, help="mixed cycles a run, besides the scan stretch")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run")
    parser.add_argument("--log", help="judge this log of an earlier run instead of simulating")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run whose --log is judged")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------
def read_log(text, status):
    """The case counts and the bench's own verdict lines. A log with no line
    of the bench at all is a run that never happened."""
    cases, verdicts = {}, []
    for line in text.splitlines():
        line = line.rstrip()
        if line.startswith("GATE UNIT CASE"):
            match = CASE_LINE.match(line)
            if not match:
                raise LogError(f"unparsed case line: {line[:120]}")
            if match.group(1) in cases:
                raise LogError(f"two lines for {match.group(1)}")
            cases[match.group(1)] = dict(zip(COUNTS, (int(value) for value in match.groups()[1:])))
        elif line.startswith("GATE UNIT PASS") or line.startswith("GATE UNIT FAIL"):
            verdicts.append(line)
        elif line.startswith("GATE UNIT"):
            raise LogError(f"unparsed line: {line[:120]}")
    if status is None:
        raise CheckError("timed out")
    if not cases and not verdicts:
        raise CheckError(f"exit status {status} and no line of the bench")
    return cases, verdicts


def judge(cases, verdicts, status):
    problems = []
    unknown = sorted(set(cases) - set(CASES))
    if unknown:
        problems.append(f"unknown case {unknown[0]}")
    for name in CASES:
        row = cases.get(name)
        if row is None:
            problems.append(f"no line for {name}")
            continue
        if row["edges"] == 0 or row["enabled"] == 0:
            problems.append(f"{name} saw no macro clock edge")
        found = [f"{label} {row[field]}" for field, label in FINDINGS if row[field]]
        if row["errors"] and not found:
            found = [f"errors {row['errors']}"]
        if found:
            problems.append(f"{name} " + " ".join(found))
    failures = [line for line in verdicts if line.startswith("GATE UNIT FAIL")]
    if failures:
        problems.append(failures[0][len("GATE UNIT "):])
    elif not verdicts:
        problems.append("no GATE UNIT PASS")
    elif len(verdicts) > 1:
        problems.append(f"{len(verdicts)} verdict lines")
    if status != 0:
        problems.append(f"exit status {status}")
    return problems


def table(results):
    header = (f"{'seed':>6}  {'case':<28}  {'cycles':>7}  {'ce high':>7}  {'scan only':>9}  {'edges':>7}  "
              f"{'missed':>6}  {'extra':>6}  {'data':>6}  {'done':>6}  {'holes':>5}")
    lines = [header, "-" * len(header)]
    for seed, cases in results:
        for name in CASES:
            row = cases.get(name)
            if row is None:
                lines.append(f"{seed:>6}  {name:<28}  {'missing':>7}")
                continue
            lines.append(f"{seed:>6}  {name:<28}  {row['cycles']:>7}  {row['enabled']:>7}  {row['scan_only']:>9}  "
                         f"{row['edges']:>7}  {row['missed']:>6}  {row['extra']:>6}  {row['data_errors']:>6}  "
                         f"{row['done_errors']:>6}  {row['holes']:>5}")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def file_list(args):
    if not os.path.isfile(args.bench):
        raise CheckError(f"missing bench {args.bench}")
    design = {"files": WRAPPER_FILES, "bench": {"top": BENCH_TOP, "files": [args.bench]}}
    return bench_periods.source_list(design, args.config, args.rtl_root, ".", args.out)


def main():
    args = parse_args()
    results, problems, seconds = [], [], 0.0
    try:
        os.makedirs(args.out, exist_ok=True)
        if args.log:
            runs = [(None, args.log, args.status)]
        else:
            if not args.sim:
                raise CheckError("no simulator command (--sim)")
            list_file = file_list(args)
            template = shlex.split(args.sim.format(files=list_file, top=BENCH_TOP, timescale="1ns/1ps"))
            runs = []
            for seed in args.seeds:
                log_file = os.path.join(args.out, f"seed_{seed}.log")
                command = template + [f"+seed={seed}", f"+cycles={args.cycles}"]
                status, run_seconds = gating_check.simulate(command, log_file, args.timeout)
                seconds += run_seconds
                runs.append((seed, log_file, status))
        for seed, log_file, status in runs:
            cases, verdicts = read_log(open(log_file, errors="replace").read(), status)
            results.append(("log" if seed is None else seed, cases))
            problems += [f"seed {seed}: {problem}" if seed is not None else problem
                         for problem in judge(cases, verdicts, status)]
    except LogError as error:
        print(f"GATE UNIT FAIL {error}")
        return 1
    except (CheckError, gating_check.CheckError, bench_periods.SetupError, netlist.NetlistError, OSError,
            ValueError, KeyError) as error:
        # exit 2 keeps a run that never happened apart from a found fault
        print(f"GATE UNIT FAIL cannot run: {error}")
        return 2

    source = args.log or os.path.join(args.rtl_root, "rtl")
    report = [f"Clock-gate unit bench of {source}, {len(results)} runs, {seconds:.1f} s", "", table(results), ""]
    if problems:
        report.append("GATE UNIT FAIL " + "; ".join(problems))
    else:
        report.append(f"GATE UNIT PASS {len(CASES)} cases in each of {len(results)} runs, "
                      "no missed or extra edge, no data or done error")
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "unit.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
