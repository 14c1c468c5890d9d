#!/usr/bin/env python3
"""Hold the last stage that the flow reached at each level to the pending list.

A negative setup or hold slack, a router violation or a wiring fault fails
unless signoff/pending has a row for it. A level whose reports cannot be read
fails too.
"""

import argparse
import os
import re
import sys

STAGES = ["11_finish", "10_eco", "9_detail_route", "8_global_route", "7_1_test_clocks", "7_clock_tree", "6_detail_place"]


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def figure(text, pattern, name, stage):
    found = re.search(pattern, text)
    if not found:
        raise ValueError(f"{stage}: no '{name}' in the report")
    return float(found.group(1))


def count_markers(path):
    if not os.path.exists(path):
        return None
    return sum(1 for line in open(path) if "violation type" in line)


def judge(folder, level, keys):
    reports = os.path.join(folder, "reports")
    stage = next((name for name in STAGES if os.path.exists(os.path.join(reports, name + ".txt"))), None)
    if stage is None:
        return [f"{level}: no stage report under {reports}"], None

    text = open(os.path.join(reports, stage + ".txt")).read()
    misses = []
    setup = figure(text, r"worst slack max (-?[\d.]+)", "worst slack max", stage)
    hold = figure(text, r"worst slack min (-?[\d.]+)", "worst slack min", stage)
    summary = f"{level} {stage}: setup {setup:+.1f} ps, hold {hold:+.1f} ps"
    if setup < 0 and f"flow-{level}-setup" not in keys:
        misses.append(f"{level}: setup slack {setup} ps at {stage}, not in signoff/pending (flow-{level}-setup)")
    # Before the clock tree the clocks are ideal and hold is not yet repaired, so only
    # setup is judged at placement.
    clocked = STAGES.index(stage) <= STAGES.index("7_clock_tree")
    if clocked and hold < 0 and f"flow-{level}-hold" not in keys:
        misses.append(f"{level}: hold slack {hold} ps at {stage}, not in signoff/pending (flow-{level}-hold)")

    routed = STAGES.index(stage) <= STAGES.index("9_detail_route")
    if routed:
        drc_report = "11_drc.rpt" if stage == "11_finish" else "9_route_drc.rpt"
        markers = count_markers(os.path.join(reports, drc_report))
        if markers is None:
            misses.append(f"{level}: no router DRC report {drc_report}")
        else:
            summary += f", router violations {markers}"
            if markers and f"flow-{level}-drc" not in keys:
                misses.append(f"{level}: {markers} router violations, not in signoff/pending (flow-{level}-drc)")
    if stage == "11_finish":
        wiring = os.path.join(reports, "11_wiring.txt")
        found = re.search(r"wiring faults (\d+)", open(wiring).read()) if os.path.exists(wiring) else None
        if not found:
            misses.append(f"{level}: no wiring fault count in {wiring}")
        else:
            summary += f", wiring faults {found.group(1)}"
            if int(found.group(1)) and f"flow-{level}-wiring" not in keys:
                misses.append(f"{level}: {found.group(1)} wiring faults (unrouted or open nets), not in signoff/pending")
    return misses, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL=build/LEVEL")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    keys = pending_keys(options.pending)
    failed = False
    for entry in options.levels:
        level, folder = entry.split("=", 1)
        try:
            misses, summary = judge(folder, level, keys)
        except (OSError, ValueError) as error:
            misses, summary = [f"{level}: {error}"], None
        if summary:
            print(summary)
        for miss in misses:
            print("FAIL", miss)
        failed |= bool(misses)
    print("CI GATE FAIL" if failed else "CI GATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
