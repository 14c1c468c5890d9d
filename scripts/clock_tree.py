#!/usr/bin/env python3
"""Clock skew and insertion delay of the built trees, per level and across the lanes and the top."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# A tree's leaf nets drive a few dozen sinks; a net with more has no tree under it.
TREE_FANOUT = 64
# The whole spread of one clock's registers is held to the distance from the mean
# that the sign-off allows the port registers on this kit: 5% of the period, and
# never under 30 ps.
SKEW_FRACTION = 0.05
SKEW_FLOOR_PS = 30.0
# The core clock's insertion delay is held to 400 ps, 44% of its period, because every
# picosecond of the tree is derated by 5% early and late on the paths it clocks.
CORE_CLOCK = "clk"
INSERTION_LIMIT_PS = 400.0
FALLING_EDGE = re.compile(r"^(DFFL|SDFL|DHL)")
UNTIMED = ("none", "", "inf", "-inf", "nan")


def latency(row):
    """Arrival of the edge that clocks the pin, counted from the source edge that causes it."""
    active, other = ("fall", "rise") if FALLING_EDGE.match(row["master"]) else ("rise", "fall")
    if row[active] in UNTIMED:
        return None
    value = float(row[active])
    # Behind an odd number of inversions the active edge comes from the opposite
    # source edge, half a period after the other edge.
    half = float(row["period"]) / 2
    if row[other] not in UNTIMED and abs(value - float(row[other]) - half) < half / 2:
        value -= half
    return value


def skew_limit(period):
    return max(SKEW_FRACTION * period, SKEW_FLOOR_PS)


def spef_nets(path):
    """The design named in a SPEF file and the nets that it gives parasitics."""
    design, names, nets = None, {}, set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET "):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif design and not nets and re.match(r"^\*\d+ \S+$", line):
                index, name = line.split()
                names[index] = name
    return design, nets


def check_annotation(judge, level, spef, report):
    """Every net of the clock trees must carry extracted parasitics."""
    design, nets = spef_nets(spef)
    judge.expect(design == level, f"{level}: {spef} holds parasitics of {design}")
    with open(report.replace(".tsv", ".nets")) as stream:
        tree = {line.strip() for line in stream if line.strip()}
    if not tree:
        raise RuntimeError(f"the timing session of {level} found no clock nets")
    missing = sorted(net for net in tree if net.replace("\\", "") not in nets)
    judge.expect(not missing, f"{level}: {len(missing)} of {len(tree)} clock nets without parasitics in {spef}, "
                 f"such as {missing[:3]}")


def run_level(options, level, database, spef, report):
    environment = dict(os.environ, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", PLATFORM), LEVEL=level,
                       BUILD_DIR=os.path.dirname(report), SDC_FILE=os.path.join("constraints", f"{level}.sdc"),
                       SIGNOFF_MODE="func", LIB_CORNER=options.corner, CHECK_DATABASE=database, CHECK_SPEF=spef,
                       CHECK_REPORT=report, CHECK_NETS=report.replace(".tsv", ".nets"))
    if level == "vpu_top":
        environment.update(LANE_VIEWS=os.path.dirname(options.lane_lef), LANE_LEF=options.lane_lef)
    else:
        # The lane's clock pin is driven by the top's tree, whose arrival at that pin
        # already holds the driver, so the lane is timed without one, as for its views.
        environment.update(SDC_FOR_VIEWS="1")
    for old in (report, environment["CHECK_NETS"]):
        if os.path.exists(old):
            os.remove(old)
    log = report.replace(".tsv", ".log")
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(options.timer) + [os.path.join("scripts", "clock_tree.tcl")], cwd=ROOT,
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(report):
        raise RuntimeError(f"the timing session of {level} stopped (code {code}), see {log}")
    rows = []
    with open(report) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows.append(row)
    if not rows:
        raise RuntimeError(f"the timing session of {level} found no clock pins")
    return rows


def spread(values):
    return (min(values), max(values), sum(values) / len(values)) if values else (None, None, None)


class Judge:
    def __init__(self):
        self.failures = []
        self.lines = []

    def figure(self, text):
        self.lines.append(text)

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)


def level_figures(judge, level, rows):
    """Per clock: tree present, every sink clocked, skew and insertion delay."""
    sinks = defaultdict(lambda: defaultdict(list))
    periods = {}
    fanout = defaultdict(int)
    for row in rows:
        if row["kind"] in ("register", "port"):
            fanout[(row["clock"], row["net"])] += 1
        value = latency(row)
        if value is None:
            judge.expect(False, f"{level}: {row['pin']} ({row['kind']}) has no arrival of clock {row['clock']}")
            continue
        periods[row["clock"]] = float(row["period"])
        sinks[row["clock"]][row["kind"]].append((value, row["pin"]))

    for (clock, net), count in sorted(fanout.items()):
        judge.expect(count <= TREE_FANOUT, f"{level}: no clock tree under {clock}: net {net} drives {count} register clock pins")

    for clock in sorted(sinks):
        groups = sinks[clock]
        registers = [value for value, _ in groups["register"]]
        low, high, mean = spread(registers)
        if low is None:
            continue
        limit = skew_limit(periods[clock])
        judge.figure(f"{level} {clock}: {len(registers)} registers, insertion {low:.1f} to {high:.1f} ps "
                     f"(mean {mean:.1f}), skew {high - low:.1f} ps (limit {limit:.1f})")
        judge.expect(high - low <= limit, f"{level} {clock}: skew {high - low:.1f} ps over {limit:.1f} ps")
        if clock == CORE_CLOCK:
            judge.expect(high <= INSERTION_LIMIT_PS,
                         f"{level} {clock}: insertion delay up to {high:.1f} ps, over {INSERTION_LIMIT_PS:.0f} ps")
        if groups["port"]:
            port_low, port_high, port_mean = spread([value for value, _ in groups["port"]])
            judge.figure(f"{level} {clock}: {len(groups['port'])} north port registers, {port_low:.1f} to {port_high:.1f} ps, "
                         f"spread {port_high - port_low:.1f} ps, {port_mean - mean:+.1f} ps from the other registers' mean")
        if groups["memory"]:
            memory_low, memory_high, _ = spread([value for value, _ in groups["memory"]])
            judge.figure(f"{level} {clock}: {len(groups['memory'])} SRAM clock pins, {memory_low:.1f} to {memory_high:.1f} ps "
                         f"({memory_low - mean:+.1f} to {memory_high - mean:+.1f} from the registers' mean)")
        for value, pin in sorted(groups["block"], key=lambda item: item[1]):
            judge.figure(f"{level} {clock}: block pin {pin} at {value:.1f} ps ({value - mean:+.1f} from the registers' mean)")
    return sinks


def flat_figures(judge, top_sinks, lane_sinks, period):
    """Lane registers reached through each lane's clock pin, against the top's own registers."""
    top_registers = [value for value, _ in top_sinks[CORE_CLOCK]["register"]]
    lane_registers = [value for value, _ in lane_sinks[CORE_CLOCK]["register"]]
    blocks = top_sinks[CORE_CLOCK]["block"]
    judge.expect(len(blocks) == 4, f"the top's core clock reaches {len(blocks)} lane clock pins, not 4")
    if not (top_registers and lane_registers and blocks):
        judge.expect(False, "no registers to time across the levels")
        return
    lane_low, lane_high, _ = spread(lane_registers)
    arrivals = list(top_registers)
    for value, pin in blocks:
        arrivals += [value + lane_low, value + lane_high]
    low, high, _ = spread(arrivals)
    limit = skew_limit(period)
    judge.figure(f"flat {CORE_CLOCK}: top registers and the registers of 4 lanes from {low:.1f} to {high:.1f} ps, "
                 f"skew {high - low:.1f} ps (limit {limit:.1f})")
    judge.expect(high - low <= limit, f"flat {CORE_CLOCK}: lane and top registers {high - low:.1f} ps apart, over {limit:.1f} ps")
    judge.expect(high <= INSERTION_LIMIT_PS, f"flat {CORE_CLOCK}: insertion delay up to {high:.1f} ps, over {INSERTION_LIMIT_PS:.0f} ps")


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-database", required=True, help="the lane's routed .odb or .def")
    parser.add_argument("--lane-spef", required=True, help="parasitics extracted from the lane's database")
    parser.add_argument("--top-database", help="the top's routed .odb or .def")
    parser.add_argument("--top-spef", help="parasitics extracted from the top's database")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the top")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    options = parser.parse_args(arguments)
    os.makedirs(options.work, exist_ok=True)
    judge = Judge()

    work = os.path.abspath(options.work)
    try:
        lane_report = os.path.join(work, "vpu_lane.tsv")
        lane_rows = run_level(options, "vpu_lane", os.path.abspath(options.lane_database), os.path.abspath(options.lane_spef),
                              lane_report)
        check_annotation(judge, "vpu_lane", options.lane_spef, lane_report)
        top_rows = None
        if options.top_database:
            if not (options.lane_lef and options.top_spef):
                raise RuntimeError("the top needs --lane-lef and --top-spef")
            options.lane_lef = os.path.abspath(options.lane_lef)
            top_report = os.path.join(work, "vpu_top.tsv")
            top_rows = run_level(options, "vpu_top", os.path.abspath(options.top_database), os.path.abspath(options.top_spef),
                                 top_report)
            check_annotation(judge, "vpu_top", options.top_spef, top_report)
    except (RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL clock trees: {error}")
        return 1

    periods = [float(row["period"]) for row in lane_rows if row["clock"] == CORE_CLOCK]
    if not periods:
        print(f"FAIL clock trees: the lane has no clock {CORE_CLOCK}")
        return 1
    lane_sinks = level_figures(judge, "vpu_lane", lane_rows)
    if top_rows is not None:
        top_sinks = level_figures(judge, "vpu_top", top_rows)
        flat_figures(judge, top_sinks, lane_sinks, periods[0])

    for line in judge.lines:
        print(line)
    shown = judge.failures[:12]
    for failure in shown:
        print(f"FAIL {failure}")
    if len(judge.failures) > len(shown):
        print(f"FAIL and {len(judge.failures) - len(shown)} more")
    levels = "lane and top" if top_rows is not None else "lane"
    verdict = "FAIL" if judge.failures else "PASS"
    print(f"{verdict} clock trees of the {levels} at {options.corner}: {len(judge.failures)} failures")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
