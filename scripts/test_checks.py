#!/usr/bin/env python3
"""Each of the project's own checks must refuse its bad input in tests/cases/checks."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join("tests", "cases", "checks")


def flat_timing(options, name, top_spef=None, lane_netlist="flat_slack_lane.v", lane_spef="flat_slack_lane.spef",
                sdc=os.path.join(CASES, "flat_slack_tight.sdc"), corners=("SS",)):
    command = ["scripts/flat_timing.py", "--top-netlist", os.path.join(CASES, "flat_slack_top.v"),
               "--lane-netlist", os.path.join(CASES, lane_netlist), "--lane-spef", os.path.join(CASES, lane_spef),
               "--lanes", "u_lane0", "u_lane1", "--sdc", sdc, "--modes", "func", "--corners", *corners,
               "--timer", options.timer, "--work", os.path.join(options.work, name)]
    if top_spef:
        command += ["--top-spef", os.path.join(CASES, top_spef)]
    return command


def clock_tree(options, name, database, spef):
    return ["scripts/clock_tree.py", "--lane-database", os.path.join(CASES, database), "--lane-spef", os.path.join(CASES, spef),
            "--timer", options.timer, "--work", os.path.join(options.work, name)]


def bist_fail_lost(options):
    """The RTL with a BIST control that drops every engine's fail bit, written into the work folder."""
    source = os.path.join(ROOT, "rtl", "vpu_bist_ctrl.sv")
    target = os.path.join(options.work, "bist_fail_lost", "vpu_bist_ctrl.sv")
    with open(source) as stream:
        text = stream.read()
    for old, new in (("lane_fail <= lane_bist_fail;", "lane_fail <= 4'd0;"), ("stage_fail <= top_fail;", "stage_fail <= 1'b0;")):
        if old not in text:
            raise SystemExit(f"test_checks.py: {source} no longer has '{old}'")
        text = text.replace(old, new)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)
    return [target if os.path.basename(path) == "vpu_bist_ctrl.sv" else path for path in options.rtl]


def cases(options):
    work = options.work
    bad_lane = [os.path.join(CASES, "scan_bad_lane.def")]
    rtl = options.rtl
    return [
        ("scan chains from the database", 1,
         ["scripts/scan_chains.py", "--level", "vpu_lane", "--def"] + bad_lane,
         ["scan hops over 30.0 um without a lockup latch, such as ['9:chain9_flop4 40.0 um']",
          "lane chains from 3 to 5 flops, beyond 2%", "FAIL scan chains of vpu_lane"]),
        ("chain balance in the floorplan check", 1,
         ["scripts/check_floorplan.py", "--level", "vpu_lane", "--def"] + bad_lane
         + ["--chains", os.path.join(CASES, "scan_bad_lane_chains.tsv")],
         ["lane chains from 3 to 5 flops, beyond 2%"]),
        ("scan shift", 1,
         ["scripts/scan_shift.py", "--level", "vpu_lane", "--netlist", os.path.join(CASES, "scan_bad_lane.v"),
          "--def"] + bad_lane + ["--chains", os.path.join(CASES, "scan_bad_lane_chains.tsv"),
                                 "--order", os.path.join(CASES, "scan_bad_lane_order.tsv"),
                                 "--work", os.path.join(work, "scan_shift"), "--simulator", options.simulator],
         ["chain 0: 2 of 3 flops do not hold what the order file puts there",
          "chain 1: the pattern never emerges intact", "chain 4: the pattern never emerges intact",
          "chain 7: the stitch step describes 4 flops, the database holds 3", "chains from 3 to 5 flops, beyond 2%",
          "FAIL scan shift of vpu_lane"]),
        ("four-state reset check", 1,
         ["scripts/xcheck.py", "--sources", "rtl/vpu_pkg.sv", os.path.join(CASES, "xcheck_bad_top.sv"),
          "--work", os.path.join(work, "xcheck"), "--simulator", options.fourstate, "--label", "bad top"],
         ["XCHECK unknown res_valid", "FAIL four-state reset check of bad top"]),
        ("threshold mix and utilization", 1,
         ["scripts/vt_utilization.py", "--top-def", os.path.join(CASES, "vt_bad_top.def"), "--lane-def"] + bad_lane
         + ["--top-start-def", os.path.join(CASES, "vt_bad_top.def"), "--lane-start-def"] + bad_lane
         + ["--lane-lef", os.path.join(CASES, "vt_bad_lane.lef")],
         ["SLVT share 51.8%, over 32%", "4 SRAMs counted, not 36", "starting utilization 35.9%",
          "FAIL threshold mix and utilization"]),
        ("spare reach", 1,
         ["scripts/spare_reach.py", "--level", "vpu_lane", "--def", os.path.join(CASES, "spare_bad_lane.def"),
          "--lef", os.path.join(CASES, "spare_bad_cells.lef"), "--spares", os.path.join(CASES, "spare_bad_lane.tsv"),
          "--limit", "20"],
         ["inv 39.1 um over 20.0 um at u_alu/g26", "flop 35.4 um over 20.0 um", "FAIL spare reach of vpu_lane"]),
        ("clock tree skew", 1,
         clock_tree(options, "clock_bad", "clock_bad_lane.def", "clock_bad_lane.spef"),
         ["vpu_lane clk: skew", "FAIL clock trees of the lane"]),
        ("clock tree with parasitics of another layout", 1,
         clock_tree(options, "clock_other_spef", "clock_balanced_lane.def", "flat_slack_lane.spef"),
         ["vpu_lane: 5 of 6 clock nets without parasitics", "FAIL clock trees of the lane"]),
        ("clock tree, balanced control", 0,
         clock_tree(options, "clock_balanced", "clock_balanced_lane.def", "clock_balanced_lane.spef"),
         ["PASS clock trees of the lane"]),
        ("BIST through the TAP", 1,
         ["scripts/bist_tap.py", "--sources"] + rtl
         + [os.path.join("rtl", "macros", "fakeram7_64x256.sv"), os.path.join(CASES, "bist_bad_fakeregfile_128x64.sv")]
         + options.bench_cells + ["--work", os.path.join(work, "bist"), "--simulator", options.fourstate],
         ["BIST macro 21 FAIL", "BIST summary: 35 passed, 1 failed", "FAIL stuck bit in lane 3 bank 6: macro 21 status 110, expected 010",
          "FAIL stuck bit in restore buffer 0: macro 21 status 110, expected 010", "FAIL BIST through the TAP"]),
        ("BIST through the TAP, fail bit lost", 1,
         ["scripts/bist_tap.py", "--sources"] + bist_fail_lost(options) + [os.path.join("rtl", "macros", "fakeram7_64x256.sv"),
                                                                             os.path.join("rtl", "macros", "fakeregfile_128x64.sv")]
         + options.bench_cells + ["--work", os.path.join(work, "bist_fail_lost"), "--simulator", options.fourstate],
         ["pass fault-free: 36 macros 010", "FAIL stuck bit in lane 3 bank 6: macro 30 status 010, expected 110",
          "FAIL stuck bit in restore buffer 0: macro 34 status 010, expected 110", "FAIL BIST through the TAP on RTL: 2 of 3 runs failed"]),
        ("flat timing, a path across two lanes", 1,
         flat_timing(options, "flat_slack", top_spef="flat_slack_top.spef"),
         ["setup slack -", "worst u_lane0/r_state -> u_lane1/r_state", "FAIL flat timing: 1 of 1 sessions failed"]),
        ("flat timing without the top's parasitics", 1,
         flat_timing(options, "flat_no_top_spef", sdc=os.path.join(CASES, "flat_slack_relaxed.sdc")),
         ["missing: the top's SPEF", "FAIL flat timing: inputs missing"]),
        ("flat timing with parasitics of another level", 1,
         flat_timing(options, "flat_wrong_spef", top_spef="flat_slack_top.spef", lane_spef="flat_slack_top.spef",
                     sdc=os.path.join(CASES, "flat_slack_relaxed.sdc")),
         ["stopped at parasitics", "FAIL flat timing"]),
        ("flat timing without the lane's netlist", 1,
         flat_timing(options, "flat_no_lane", top_spef="flat_slack_top.spef", lane_netlist="flat_slack_top.v",
                     sdc=os.path.join(CASES, "flat_slack_relaxed.sdc")),
         ["stopped at lanes: u_lane0 is no hierarchical instance of vpu_lane", "FAIL flat timing"]),
        ("flat timing with a cell that no library holds", 1,
         flat_timing(options, "flat_unlinked", top_spef="flat_slack_top.spef", lane_netlist="flat_unlinked_lane.v",
                     sdc=os.path.join(CASES, "flat_slack_relaxed.sdc")),
         ["stopped at lanes: 2 instances without a Liberty cell, such as u_lane0/u_out u_lane1/u_out", "FAIL flat timing"]),
        ("flat timing, constraints that name missing ports", 1,
         flat_timing(options, "flat_other_sdc", top_spef="flat_slack_top.spef",
                     sdc=os.path.join("constraints", "vpu_top.sdc")),
         ["messages while reading the constraints, such as [WARNING STA-0366] port", "FAIL flat timing"]),
        ("SLVT share of the final netlists", 1,
         ["scripts/flat_timing.py", "--census", "--top-netlist", os.path.join(CASES, "flat_slack_top.v"),
          "--lane-netlist", os.path.join(CASES, "flat_slvt_lane.v"), "--lanes", "u_lane0", "u_lane1",
          "--timer", options.timer, "--work", os.path.join(work, "flat_census")],
         ["SLVT share 60.0%, over 32%", "FAIL SLVT share of the final netlists"]),
        ("flat timing, relaxed control", 0,
         flat_timing(options, "flat_relaxed", top_spef="flat_slack_top.spef",
                     sdc=os.path.join(CASES, "flat_slack_relaxed.sdc"), corners=("SS", "FF")),
         ["pass func_SS", "pass func_FF", "PASS flat timing: 2 sessions"]),
    ]


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="netlist simulator kind for tools/check_sim.sh")
    parser.add_argument("--fourstate", required=True, help="four-state simulator kind for tools/check_sim.sh")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL sources in compile order")
    parser.add_argument("--bench-cells", nargs="*", default=[], help="the bench's models of instantiated kit cells")
    parser.add_argument("--work", required=True)
    options = parser.parse_args(arguments)
    os.makedirs(options.work, exist_ok=True)

    failed = 0
    for name, wanted_code, command, phrases in cases(options):
        run = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        text = run.stdout + run.stderr
        problems = []
        if (run.returncode != 0) != bool(wanted_code):
            problems.append(f"exit code {run.returncode}")
        problems += [f"missing: {phrase}" for phrase in phrases if phrase not in text]
        if problems:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(problems))
            print("    " + "\n    ".join(text.strip().splitlines()[-15:]))
        else:
            print(f"pass {name}: {'refuses its bad input' if wanted_code else 'accepts its good input'}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} check tests: {failed} of the project's own checks missed their case")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
