#!/usr/bin/env python3
# ==============================================================================
# trial_table.py: figures of trial floorplans taken to global routing
# ==============================================================================
"""Reads the build folders of trial outlines (make grt with BUILD, CORE_UTILIZATION
and an empty CARILLON_OUTLINE_UNITS, as make trials runs them) and writes their
figures as reStructuredText tables: outline, starting utilization, standard-cell
density outside the macros, setup at SS after placement and after global
routing, hold buffers inserted, global-route overflow and the final congestion
report by layer.

A trial whose folder lacks a log line or report that a figure needs stops the
script with exit status 1: no figure is left blank or guessed."""
import argparse
import os
import re
import sys

MARGIN_X = 15 * 0.054   # die margin beside the core, each side (um)
MARGIN_Y = 2 * 0.27


class TrialError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise TrialError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def one(pattern, text, what, path, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise TrialError(f"{path}: no {what}")
    return match


def trial(folder):
    logs = os.path.join(folder, "orfs/logs/asap7/carillon/base")
    figures = {"folder": folder}
    path = os.path.join(logs, "2_1_floorplan.log")
    text = read(path)
    match = one(r"FLW-0901\] Core ([\d.]+) x ([\d.]+) um, cells ([\d.]+) um2, macros ([\d.]+) um2, "
                r"utilization ([\d.]+)%", text, "core line (FLW-0901)", path)
    core_w, core_h, cells, macros, util = (float(v) for v in match.groups())
    target = float(one(r"FLW-0902\] Outline k: \d+ fits the netlist at ([\d.]+)%", text, "outline line (FLW-0902)",
                       path).group(1))
    figures.update(target=target, core_w=core_w, core_h=core_h, cells=cells, macros=macros, util=util,
                   die_w=core_w + 2 * MARGIN_X, die_h=core_h + 2 * MARGIN_Y)

    # Standard-cell area outside the macros, at the floorplan and after global routing
    free = core_w * core_h - macros
    figures["density_fp"] = 100 * cells / free
    path = os.path.join(logs, "5_1_grt.log")
    grt = read(path)
    areas = re.findall(r"^Design area (\d+) um\^2 (\d+)% utilization", grt, re.M)
    if not areas:
        raise TrialError(f"{path}: no design area line")
    figures["density_grt"] = 100 * (float(areas[-1][0]) - macros) / free

    path = os.path.join(folder, "place_timing.rpt")
    match = one(r"^setup WNS (-?[\d.]+) ps\s+TNS (-?[\d.]+) ps", read(path), "setup line", path, re.M)
    figures["setup_place"], figures["tns_place"] = float(match.group(1)), float(match.group(2))
    path = os.path.join(folder, "grt_timing.rpt")
    match = one(r"^slow\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)", read(path), "slow corner line", path, re.M)
    figures["setup_grt"], figures["tns_grt"], figures["failing_grt"] = (float(match.group(1)), float(match.group(2)),
                                                                       int(match.group(3)))
    match = one(r"^fast\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)", read(path), "fast corner line", path, re.M)
    figures["hold_grt"] = min(float(match.group(4)), 1e9)

    cts = read(os.path.join(logs, "4_1_cts.log"))
    figures["hold_buffers"] = (sum(int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", cts)) +
                               sum(int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", grt)))

    # Congestion by layer: the router's final report of its first pass, and
    # the overflow left after the last incremental session
    block = one(r"GRT-0096\] Final congestion report:\n(.*?)\n\s*\n", grt, "congestion report (GRT-0096)", path,
                re.S).group(1)
    layers = []
    for line in block.splitlines():
        words = re.match(r"^(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", line)
        if words:
            layers.append((words.group(1), float(words.group(4)), int(words.group(7))))
    if not layers or layers[-1][0] != "Total":
        raise TrialError(f"{path}: congestion report without a total line")
    figures["layers"] = layers
    figures["overflow_first"] = layers[-1][2]
    # After the last incremental session that left an overflow, the router
    # reroutes around it and says how many gcell edges stay over capacity
    # (GRT-9010) before the session's end line; no such line means none.
    left = [(m.start(), int(m.group(1))) for m in re.finditer(r"GRT-0752\] Incremental routing of \d+ nets "
                                                              r"left an overflow of (\d+)", grt)]
    figures["overflow_incremental"] = [n for _, n in left]
    if left:
        end = grt.find("LPN-0001] global_route:", left[-1][0])
        if end < 0:
            raise TrialError(f"{path}: the last incremental session has no end line")
        over = re.search(r"GRT-9010\] (\d+) gcell edges exceed", grt[left[-1][0]:end])
        figures["overflow_final"] = int(over.group(1)) if over else 0
    else:
        figures["overflow_final"] = layers[-1][2]
    wire = re.findall(r"GRT-0018\] Total wirelength: (\d+) um", grt)
    if not wire:
        raise TrialError(f"{path}: no wire length (GRT-0018)")
    figures["wirelength"] = int(wire[-1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="build folders of the trials (BUILD)")
    parser.add_argument("--out", help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        trials = [trial(folder) for folder in args.folders]
    except TrialError as error:
        print(f"TRIAL TABLE ERROR: {error}")
        return 1
    trials.sort(key=lambda t: t["target"])
    lines = []
    head = ("Trial", "Die (um)", "Die um2", "Util. %", "Density %", "WNS place", "WNS GRT", "Hold GRT", "Hold buf.",
            "Overflow", "Wire um")
    rows = []
    for t in trials:
        overflow = f"{t['overflow_first']} / {t['overflow_incremental'][-1] if t['overflow_incremental'] else '-'}" \
                   f" / {t['overflow_final']}"
        rows.append((f"{t['target']:g}%", f"{t['die_w']:.2f} x {t['die_h']:.2f}", f"{t['die_w'] * t['die_h']:,.0f}",
                     f"{t['util']:.2f}",
                     f"{t['density_fp']:.1f} / {t['density_grt']:.1f}",
                     f"{t['setup_place']:+.1f}", f"{t['setup_grt']:+.1f}", f"{t['hold_grt']:+.1f}",
                     str(t["hold_buffers"]), overflow, f"{t['wirelength']:,}"))
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines += [rule, ""]

    names = [name for name, _, _ in trials[0]["layers"]]
    head = ["Layer"] + [f"{t['target']:g}% use / ovf" for t in trials]
    rows = []
    for i, name in enumerate(names):
        rows.append([name] + [f"{t['layers'][i][1]:.2f}% / {t['layers'][i][2]}" for t in trials])
    widths = [max(len(h), *(len(r[j]) for r in rows)) for j, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines += [rule]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    print(text)
    for t in trials:
        print(f"{t['target']:g}%: incremental overflows {t['overflow_incremental']}, setup TNS place "
              f"{t['tns_place']:.1f} ps, GRT {t['tns_grt']:.1f} ps on {t['failing_grt']} endpoints")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
