#!/usr/bin/env python3
# ==============================================================================
# gate_mutants.py: SRAM clock-gate enable mutants against benches and check
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

WRAPPERS = ["sram_256x64", "sram_256x32", "sram_256x128"]
GATE_ENABLE = re.compile(r"(clock_gate\s+u_cg_macro\s*\(.*?\.enable\s*\()\s*macro_ce\s*(\))", re.S)

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each replaces the gate's enable, macro_ce, whose terms are
# (dp_req & run) | (bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q).
# ce_in keeps macro_ce. The control writes out the full enable and must pass
# the bench, the gating check and the unit bench.
CONTROL = ("none", "full enable written out", "(dp_req & run) | (bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q)")
MUTANTS = [
    ("data path", "data-path term dropped",  "bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q"),
    ("bus",       "bus term dropped",        "dp_req & run"),
    ("run",       "run dropped",             "dp_req | (bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q)"),
    ("dp_req",    "dp_req dropped",          "run | (bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q)"),
    ("issued",    "~bus_issued_q dropped",   "(dp_req & run) | (bus_req & ~dp_go & ~bus_done_q)"),
    ("done",      "~bus_done_q dropped",     "(dp_req & run) | (bus_req & ~dp_go & ~bus_issued_q)"),
    ("dp_go",     "~dp_go dropped",          "(dp_req & run) | (bus_req & ~bus_issued_q & ~bus_done_q)"),
]

# Why a mutant survives, by wrapper and term. A survivor without a row fails
# the run, and so does a row whose mutant is caught.
EQUAL = "dp_go is dp_req & run, so the enable without ~dp_go is the same function"
SURVIVORS = {
    ("sram_256x64", "dp_go"):  EQUAL,
    ("sram_256x32", "dp_go"):  EQUAL,
    ("sram_256x128", "dp_go"): EQUAL,
}


def parse_args():
    parser = argparse.ArgumentParser(description="Mutants of the SRAM clock-gate enables.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/carillon.toml")
    parser.add_argument("--sim", required=True, help="simulator command, as bench_periods.py takes it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", help="clk period in ns; design.json's first clock by default")
    parser.add_argument("--jobs", type=int, default=3, help="mutants side by side, one simulation each")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a bench run")
    parser.add_argument("--unit-bench", default="tests/gate_unit_tb.sv", help="unit bench of the wrappers")
    parser.add_argument("--only", nargs="+", help="mutant names (WRAPPER:TERM) to keep")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# One mutant
# ------------------------------------------------------------------------------
def make_copy(folder, wrapper, expression):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", f"{wrapper}.sv")
    text = open(path).read()
    mutated, count = GATE_ENABLE.subn(lambda match: match.group(1) + expression + match.group(2), text)
    if count != 1:
        raise RuntimeError(f"{path}: {count} gate enables on macro_ce, expected one")
    with open(path, "w") as handle:
        handle.write(mutated)


def run(command, log_file):
    with open(log_file, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def bench_verdict(folder, status, run_names):
    """CAUGHT with the first failing run in design.json's order, PASS, or
    ERROR when a run gave no verdict of its own other than a time-out."""
    summary = os.path.join(folder, "bench", "summary.txt")
    if not os.path.isfile(summary):
        return "ERROR", f"no summary (exit {status})"
    failing = {}
    for line in open(summary):
        match = re.match(r"^(FAIL|ERROR) (\S+) at \S+ ns: (.*?); see ", line)
        if match:
            failing[match.group(2)] = (match.group(1), match.group(3))
    for name, (kind, reason) in failing.items():
        if kind == "ERROR" and reason != "timed out":
            return "ERROR", f"{name}: {reason}"
    if status == 0 and not failing:
        return "PASS", ""
    if status not in (1, 2) or not failing:
        return "ERROR", f"exit {status} with {len(failing)} failing runs"
    first = next(name for name in run_names if name in failing)
    kind, reason = failing[first]
    return "CAUGHT", f"{first} ({'hang' if kind == 'ERROR' else reason[:60]})"


def gating_verdict(folder, status):
    lines = [line.rstrip() for line in open(os.path.join(folder, "gating.out"), errors="replace")]
    verdicts = [line for line in lines if line.startswith("GATING ")]
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last.startswith("GATING PASS"):
        return "PASS", ""
    if status == 1 and last.startswith("GATING FAIL") and "cannot run" not in last:
        return "CAUGHT", last[len("GATING FAIL "):]
    return "ERROR", f"exit {status}: {last[:80] or 'no verdict'}"


def unit_verdict(folder, status):
    lines = [line.rstrip() for line in open(os.path.join(folder, "unit.out"), errors="replace")]
    verdicts = [line for line in lines if line.startswith("GATE UNIT ")]
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last.startswith("GATE UNIT PASS"):
        return "PASS", ""
    if status == 1 and last.startswith("GATE UNIT FAIL") and "cannot run" not in last:
        return "CAUGHT", last[len("GATE UNIT FAIL "):]
    return "ERROR", f"exit {status}: {last[:80] or 'no verdict'}"


def unit_finding(reason):
    """Unit-bench cases with each kind of finding, over all seeds."""
    cases = {"missed": set(), "extra": set(), "data": set(), "done": set()}
    for part in reason.split("; "):
        match = re.match(r"^seed \d+: (sram_256x\d+ BACK_TO_BACK=\d) (.*)$", part)
        if not match:
            continue
        words = match.group(2).split()
        for kind, value in zip(words[0::2], words[1::2]):
            if kind in cases and value != "0":
                cases[kind].add(match.group(1))
    finding = ", ".join(f"{kind} on {len(cases[kind])}" for kind in ("missed", "extra", "data"))
    return finding + (f", done on {len(cases['done'])}" if cases["done"] else "")


def run_mutant(args, period, run_names, wrapper, term, expression):
    folder = os.path.join(args.out, f"{wrapper}.{term.replace(' ', '_')}")
    start = time.monotonic()
    make_copy(folder, wrapper, expression)
    here = os.path.dirname(os.path.abspath(__file__))
    bench = [sys.executable, os.path.join(here, "bench_periods.py"), "run", "--design", args.design,
             "--config", args.config, "--jobs", "1", "--sim", args.sim, "--periods", period,
             "--timeout", str(args.timeout), "--rtl-root", folder, "--out", os.path.join(folder, "bench")]
    status = run(bench, os.path.join(folder, "bench.out"))
    bench_result = bench_verdict(folder, status, run_names)
    gating = [sys.executable, os.path.join(here, "gating_check.py"), "--design", args.design,
              "--config", args.config, "--sim", args.sim, "--period", period, "--rtl-root", folder,
              "--out", os.path.join(folder, "gating")]
    status = run(gating, os.path.join(folder, "gating.out"))
    gating_result = gating_verdict(folder, status)
    unit = [sys.executable, os.path.join(here, "gate_unit.py"), "--config", args.config, "--bench", args.unit_bench,
            "--sim", args.sim, "--rtl-root", folder, "--out", os.path.join(folder, "unit")]
    status = run(unit, os.path.join(folder, "unit.out"))
    unit_result = unit_verdict(folder, status)
    return bench_result, gating_result, unit_result, time.monotonic() - start


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    args = parse_args()
    design = json.load(open(args.design))
    period = args.period or f"{float(design['clocks'][0]['period_ns']):g}"
    run_names = [",".join(word.lstrip("+") for word in shlex.split(plusargs))
                 for plusargs in design["bench"]["plusargs"]]
    cases = []
    for wrapper in WRAPPERS:
        for term, change, expression in [CONTROL] + MUTANTS:
            cases.append((wrapper, term, change, expression))
    if args.only:
        names = {f"{wrapper}:{term}" for wrapper, term, _, _ in cases}
        unknown = set(args.only) - names
        if unknown:
            print(f"MUTANTS ERROR: no mutant named {', '.join(sorted(unknown))}")
            return 2
        cases = [case for case in cases if f"{case[0]}:{case[1]}" in args.only]
    os.makedirs(args.out, exist_ok=True)

    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(wrapper, term): pool.submit(run_mutant, args, period, run_names, wrapper, term, expression)
                for wrapper, term, _, expression in cases}
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except (OSError, RuntimeError) as error:
                results[key] = (("ERROR", str(error)), ("ERROR", str(error)), ("ERROR", str(error)), 0.0)

    header = (f"{'wrapper':<13}  {'term':<9}  {'change':<24}  {'bench':<6}  {'first failing run':<44}  "
              f"{'gating':<6}  {'gating finding':<37}  {'unit':<6}  {'unit finding (cases)'}")
    lines = [f"Gate enable mutants at {period} ns, {len(run_names)} bench runs, the gating check and the unit bench "
             "each", "", header, "-" * len(header)]
    problems, survivors = [], []
    caught = {"bench": 0, "gating": 0, "unit": 0, "any": 0}
    for wrapper, term, change, _ in cases:
        (bench, bench_reason), (gating, gating_reason), (unit, unit_reason), _ = results[(wrapper, term)]
        first = bench_reason if bench == "CAUGHT" else "-"
        finding = "-"
        if gating == "CAUGHT":
            finding = (f"missed on {gating_reason.count(' missed ')}, extra on {gating_reason.count(' extra edges')}"
                       + (", bench failed" if "bench run gave" in gating_reason else ""))
        unit_found = unit_finding(unit_reason) if unit == "CAUGHT" else "-"
        lines.append(f"{wrapper:<13}  {term:<9}  {change:<24}  {bench:<6}  {first[:44]:<44}  {gating:<6}  "
                     f"{finding:<37}  {unit:<6}  {unit_found}")
        name = f"{wrapper}:{term}"
        for kind, reason in ((bench, bench_reason), (gating, gating_reason), (unit, unit_reason)):
            if kind == "ERROR":
                problems.append(f"{name} gave no verdict: {reason}")
        if term == CONTROL[0]:
            if "CAUGHT" in (bench, gating, unit):
                problems.append(f"{name}, the control, was caught")
            continue
        caught["bench"] += bench == "CAUGHT"
        caught["gating"] += gating == "CAUGHT"
        caught["unit"] += unit == "CAUGHT"
        caught["any"] += "CAUGHT" in (bench, gating, unit)
        if bench == "PASS" and gating == "PASS" and unit == "PASS":
            reason = SURVIVORS.get((wrapper, term))
            survivors.append(f"SURVIVOR {name} ({change}): {reason or 'no reason recorded'}")
            if not reason:
                problems.append(f"{name} survives with no reason recorded")
        elif (wrapper, term) in SURVIVORS:
            problems.append(f"{name} is caught, so its survivor row must be removed")

    mutants = sum(case[1] != CONTROL[0] for case in cases)
    lines.append("")
    lines.append(f"{mutants} mutants: {caught['bench']} caught by the bench, {caught['gating']} by the gating check, "
                 f"{caught['unit']} by the unit bench, {caught['any']} by any, {len(survivors)} survive")
    lines += survivors
    lines.append(f"{len(cases)} cases, at most {args.jobs} at a time, in {time.monotonic() - start:.0f} s")
    lines += [f"MUTANTS FAIL {problem}" for problem in problems] or ["MUTANTS PASS"]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "mutants.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
