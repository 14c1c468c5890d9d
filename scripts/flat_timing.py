#!/usr/bin/env python3
"""Flat timing across the hierarchy: the top's and the lane's final netlists and parasitics, every mode at SS and FF."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["SS", "FF"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# The kit's cell libraries as the flow and sign-off read them, one set a corner,
# and the SRAMs' only view, which serves every corner.
CELL_GROUPS = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120", "SEQ": "220123"}
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeregfile_128x64.lib", "fakeram7_64x256.lib"]
SLVT_LIMIT = 0.32

# The timer's warning that a SPEF left loads apart from their driver.
UNJOINED = re.compile(r"STA-3192\].*?(\d+) loads of (\d+) nets are not joined")
# Messages while the constraints are read: a name that matches nothing and the
# like. The arrivals that the constraints ask for also bring the parasitics'
# own warnings, which are judged apart.
CONSTRAINTS = re.compile(r"flat timing: constraints begin\n(.*?)(flat timing: constraints end|$)", re.S)
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\].*$", re.M)
PARASITIC_MESSAGES = {"STA-3192", "STA-3366", "STA-7714"}


def liberty(platform, corner):
    files = []
    folder = os.path.join(platform, "lib", "NLDM")
    for flavour in FLAVOURS:
        for group, date in CELL_GROUPS.items():
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
            found = [path for path in (os.path.join(folder, name), os.path.join(folder, name + ".gz")) if os.path.exists(path)]
            files.append(found[0] if found else os.path.join(folder, name))
    files += [os.path.join(folder, name) for name in MACROS]
    return files


def read_summary(path):
    entries = {}
    if not os.path.exists(path):
        return entries
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            entries.setdefault(fields[0], fields[1:])
    return entries


def worst_path(report):
    """Start and end of the first path in a report sorted by slack."""
    if not os.path.exists(report):
        return ""
    with open(report) as stream:
        text = stream.read()
    start = re.search(r"Startpoint: (\S+)", text)
    end = re.search(r"Endpoint: (\S+)", text)
    return f"{start.group(1)} -> {end.group(1)}" if start and end else ""


def first_slack(report):
    """Slack of the first path in a report sorted by slack, in ps."""
    if not os.path.exists(report):
        return "?"
    with open(report) as stream:
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", stream.read(), re.M)
    return found.group(1) if found else "none"


def run_session(options, mode, corner):
    name = f"{mode}_{corner}"
    reports = os.path.join(options.work, name)
    log = os.path.join(options.work, f"{name}.log")
    os.makedirs(reports, exist_ok=True)
    summary = os.path.join(reports, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=os.path.abspath(reports),
                       FLAT_LIBERTY=" ".join(liberty(options.platform, corner)), FLAT_LANES=" ".join(options.lanes),
                       FLAT_TOP_NETLIST=options.top_netlist, FLAT_LANE_NETLIST=options.lane_netlist,
                       FLAT_TOP_SPEF=options.top_spef or "", FLAT_LANE_SPEF=options.lane_spef or "", FLAT_SDC=options.sdc,
                       FLAT_DEVELOPMENT="1" if options.development else "0")
    began = time.time()
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(options.timer) + [os.path.join("scripts", "flat_timing.tcl")], cwd=ROOT,
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - began
    entries = read_summary(summary)
    with open(log, errors="replace") as stream:
        log_text = stream.read()

    problems = []
    if "error" in entries:
        step, message = (entries["error"] + ["", ""])[:2]
        # A bare message code: the timer printed the text in the log.
        if re.fullmatch(r"[A-Z]+-\d+", message):
            message = next((line for line in log_text.splitlines() if message in line), message)
        problems.append(f"stopped at {step}: {message}")
    elif code != 0 or "end" not in entries:
        tail = " | ".join(log_text.strip().splitlines()[-3:])
        problems.append(f"the timer ended with code {code} before its results: {tail}")
    for key, what in (("unannotated", "drivers of loaded nets without parasitics"),
                      ("partial", "drivers of loaded nets with parasitics only in part")):
        if key in entries and entries[key][0] != "0":
            problems.append(f"{entries[key][0]} {what}, such as {entries[key][1]}")
    read = CONSTRAINTS.search(log_text)
    if read:
        texts = [match.group(0) for match in MESSAGE.finditer(read.group(1)) if match.group(2) not in PARASITIC_MESSAGES]
        if texts:
            problems.append(f"{len(texts)} messages while reading the constraints, such as {texts[0]}")
    if not options.development:
        for loads, nets in sorted(set(UNJOINED.findall(log_text))):
            problems.append(f"{loads} loads of {nets} nets not joined to their drivers in the SPEF")
    flavours = {}
    words = entries.get("flavours", [])
    for flavour, count in zip(words[0::2], words[1::2]):
        flavours[flavour] = int(count)
    figures = {}
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing", "endpoints", "leaf_cells"):
        if key in entries:
            figures[key] = entries[key][0]
    if "end" in entries and mode != "census":
        figures["across_setup"] = first_slack(os.path.join(reports, "across_setup.rpt"))
        figures["across_hold"] = first_slack(os.path.join(reports, "across_hold.rpt"))
        for side in ("setup", "hold"):
            wns = figures.get(f"{side}_wns", "none")
            if wns == "none":
                problems.append(f"no {side} path is timed")
            elif float(wns) < 0 or int(figures.get(f"{side}_failing", "0")) > 0:
                path = worst_path(os.path.join(reports, f"{side}.rpt"))
                problems.append(f"{side} slack {wns} ps, TNS {figures[f'{side}_tns']} ps at "
                                f"{figures[f'{side}_failing']} endpoints, worst {path}")
    return {"name": name, "mode": mode, "corner": corner, "figures": figures, "problems": problems,
            "seconds": seconds, "log": log, "clocks": " ".join(entries.get("clocks", [])), "flavours": flavours}


def census(options):
    """SLVT share of the final netlists, each lane counted as often as it is placed."""
    result = run_session(options, "census", "SS")
    flavours = result["flavours"]
    problems = list(result["problems"])
    total = sum(flavours.values())
    if not problems and total == 0:
        problems.append("no standard cells counted")
    if flavours.get("other"):
        problems.append(f"{flavours['other']} cells of no threshold flavour")
    share = flavours.get("SL", 0) / total if total else 0.0
    print(f"cells of the final netlists, {len(options.lanes)} lanes and the top, without taps and fillers: {total}")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"  {name:5s} {flavours.get(flavour, 0):8d}  {flavours.get(flavour, 0) / max(total, 1):6.1%}")
    if share > SLVT_LIMIT:
        problems.append(f"SLVT share {share:.1%}, over {SLVT_LIMIT:.0%}")
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} SLVT share of the final netlists: {share:.1%} (limit {SLVT_LIMIT:.0%})")
    return 1 if problems else 0


def estimate_top(options):
    """The top's netlist, and parasitics estimated from its placement, for development before the final extraction."""
    netlist = os.path.join(options.work, "top_estimate.v")
    spef = os.path.join(options.work, "top_estimate.spef")
    script = os.path.join(options.work, "top_estimate.tcl")
    # The libraries set the units of the parasitics written.
    with open(script, "w") as stream:
        for path in liberty(options.platform, "SS"):
            stream.write(f"read_liberty {{{path}}}\n")
        stream.write(f"read_db {{{options.estimate_from}}}\n"
                     f"source {{{os.path.join(options.platform, 'setRC.tcl')}}}\n"
                     f"estimate_parasitics -placement -spef_file {{{spef}}}\n"
                     f"write_verilog -remove_cells {{TAPCELL_ASAP7_75t_R}} {{{netlist}}}\n")
    for path in (netlist, spef):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(options.work, "top_estimate.log")
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(options.timer) + [script], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0 or not (os.path.exists(netlist) and os.path.exists(spef)):
        raise RuntimeError(f"the estimate from {options.estimate_from} stopped (code {code}), see {log}")
    return netlist, spef


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--top-spef", help="the top's parasitics; only --development may leave them out")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef")
    parser.add_argument("--lanes", nargs="+", default=LANES, help="instances of vpu_lane in the top")
    parser.add_argument("--sdc", default=os.path.join("constraints", "vpu_top.sdc"))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", PLATFORM))
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--development", action="store_true",
                        help="time a top without parasitics, such as a placed one; never a sign-off result")
    parser.add_argument("--census", action="store_true", help="count the threshold flavours of the final netlists, and time nothing")
    parser.add_argument("--estimate-from", help="with --development: the top's database after placement or the tree, "
                        "whose netlist and estimated parasitics stand in for the final ones")
    options = parser.parse_args(arguments)
    for key in ("top_netlist", "top_spef", "lane_netlist", "lane_spef", "sdc", "work", "estimate_from"):
        value = getattr(options, key)
        if value:
            setattr(options, key, os.path.abspath(value))
    os.makedirs(options.work, exist_ok=True)

    if options.estimate_from:
        if not options.development:
            print("FAIL flat timing: an estimate of the top's parasitics serves only with --development")
            return 1
        if not os.path.exists(options.estimate_from):
            print(f"missing: {options.estimate_from}")
            print("FAIL flat timing: inputs missing")
            return 1
        try:
            options.top_netlist, options.top_spef = estimate_top(options)
        except RuntimeError as error:
            print(f"FAIL flat timing: {error}")
            return 1
        print(f"development run: the top's netlist and estimated parasitics from {options.estimate_from}")
    if not options.top_netlist:
        print("FAIL flat timing: no top netlist (--top-netlist)")
        return 1
    if options.census:
        missing = [path for path in [options.top_netlist, options.lane_netlist] + liberty(options.platform, "SS")
                   if not os.path.exists(path)]
        for path in missing:
            print(f"missing: {path}")
        if missing:
            print("FAIL SLVT share of the final netlists: inputs missing")
            return 1
        return census(options)

    # inputs
    missing = [path for path in (options.top_netlist, options.lane_netlist, options.sdc) if not os.path.exists(path)]
    if not options.lane_spef:
        missing.append("the lane's SPEF (--lane-spef)")
    elif not os.path.exists(options.lane_spef):
        missing.append(options.lane_spef)
    if options.top_spef and not os.path.exists(options.top_spef):
        missing.append(options.top_spef)
    if not options.top_spef and not options.development:
        missing.append("the top's SPEF (--top-spef)")
    for corner in options.corners:
        missing += [path for path in liberty(options.platform, corner) if not os.path.exists(path)]
    unknown = [mode for mode in options.modes if mode not in MODES]
    if missing or unknown:
        for path in missing:
            print(f"missing: {path}")
        for mode in unknown:
            print(f"unknown mode: {mode}")
        print("FAIL flat timing: inputs missing")
        return 1
    if options.development and not options.top_spef:
        print("development run: the top is timed without parasitics")

    results = []
    for corner in options.corners:
        for mode in options.modes:
            result = run_session(options, mode, corner)
            results.append(result)
            figures = result["figures"]
            verdict = "FAIL" if result["problems"] else "pass"
            print(f"{verdict} {result['name']:<12} setup {figures.get('setup_wns', '?'):>8} ps (TNS {figures.get('setup_tns', '?')}), "
                  f"hold {figures.get('hold_wns', '?'):>8} ps (TNS {figures.get('hold_tns', '?')}), "
                  f"across lane ports {figures.get('across_setup', '?')} / {figures.get('across_hold', '?')} ps, "
                  f"clocks {result['clocks'] or '?'}, {result['seconds']:.0f} s")
            for problem in result["problems"]:
                print(f"    {problem}")

    failed = [result["name"] for result in results if result["problems"]]
    cells = next((result["figures"]["leaf_cells"] for result in results if "leaf_cells" in result["figures"]), "?")
    label = "flat timing (development, no sign-off result)" if options.development else "flat timing"
    if failed:
        print(f"FAIL {label}: {len(failed)} of {len(results)} sessions failed ({' '.join(failed)}); reports in {options.work}")
        return 1
    print(f"PASS {label}: {len(results)} sessions, {cells} cells, {len(options.lanes)} lanes flat; reports in {options.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
