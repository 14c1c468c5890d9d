#!/usr/bin/env python3
"""Runs March C- on every macro through the TAP, on the RTL or on the netlists: once on the
fault-free models, then once with a stuck data bit in a lane bank and once in a staging buffer."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

MACROS = 36
PASS_STATUS = "010"
FAIL_STATUS = "110"

# run name, macro with a stuck bit (the bench's +stuck_macro), which names it
RUNS = [("fault-free", None, None),
        ("stuck bit in lane 3 bank 6", 30, "macro 30"),
        ("stuck bit in restore buffer 0", 34, "macro 34")]


def judge(log, stuck):
    """Problems of one run's log against 110 for the stuck macro and 010 for every other."""
    statuses = {}
    for line in log.splitlines():
        found = re.match(r"BIST macro (\d+) (\S+) status (\S+)", line)
        if found:
            statuses[int(found.group(1))] = found.group(3)
    summary = re.search(r"BIST summary: (\d+) passed, (\d+) failed, (\d+) unfinished of (\d+) macros, (\d+) TAP errors", log)
    if summary is None:
        return None, statuses
    problems = []
    missing = sorted(set(range(MACROS)) - set(statuses))
    if missing:
        problems.append(f"no result for macros {missing}")
    for macro, status in sorted(statuses.items()):
        expected = FAIL_STATUS if macro == stuck else PASS_STATUS
        if status != expected:
            problems.append(f"macro {macro} status {status}, expected {expected}")
    if int(summary.group(5)):
        problems.append(f"{summary.group(5)} TAP instruction captures wrong")
    return problems, statuses


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="*", default=[], help="RTL and models, compiled as they are")
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists, run with the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="the kind that tools/check_sim.sh runs")
    parser.add_argument("--label", default="RTL")
    options = parser.parse_args(arguments)

    bench = [os.path.join(netsim.ROOT, "tb", "vpu_tb_jtag.sv"), os.path.join(netsim.ROOT, "tb", "checks", "vpu_top_bist_tb.sv")]
    try:
        files = list(options.sources)
        if options.netlists:
            files += netsim.netlist_files(options.netlists, options.work)
        missing = [path for path in files + bench if not os.path.exists(path)]
        if missing or not files:
            raise FileNotFoundError(f"missing {missing[0] if missing else 'every design file'}")
    except OSError as error:
        print(f"FAIL BIST through the TAP on {options.label}: {error}")
        return 1
    package = os.path.join(netsim.ROOT, "rtl", "vpu_pkg.sv")
    files = [package] + [path for path in files if os.path.basename(path) != "vpu_pkg.sv"]

    # the bench's paths to the stuck bits differ between the RTL and the netlists
    if options.netlists:
        os.makedirs(options.work, exist_ok=True)
        defines = os.path.join(options.work, "netlist_defines.sv")
        with open(defines, "w") as stream:
            stream.write("`define BIST_NETLIST\n")
        files.append(defines)
    files += bench

    failed_runs = 0
    for name, stuck, place in RUNS:
        work = os.path.join(options.work, "sim" if stuck is None else f"sim_stuck_{stuck}")
        plusargs = [] if stuck is None else [f"+stuck_macro={stuck}"]
        code, log = netsim.simulate(options.simulator, work, "vpu_top_bist_tb", files, plusargs)
        if stuck is not None and f"BIST stuck bit: macro {stuck} " not in log:
            code = code or 1
            print(f"FAIL {name}: the bench did not report the fault in place")
        problems, statuses = judge(log, stuck)
        if code != 0 or problems is None:
            print(f"FAIL BIST through the TAP on {options.label}, {name}: the run did not finish (code {code}), see {work}")
            failed_runs += 1
            continue
        for line in log.splitlines():
            if line.startswith("BIST ") and f" status {PASS_STATUS}" not in line:
                print(line)
        if problems:
            for problem in problems:
                print(f"FAIL {name}: {problem}")
            failed_runs += 1
        else:
            faulty = f", {place} {FAIL_STATUS}" if stuck is not None else ""
            print(f"pass {name}: {sum(1 for s in statuses.values() if s == PASS_STATUS)} macros {PASS_STATUS}{faulty}")

    if failed_runs:
        print(f"FAIL BIST through the TAP on {options.label}: {failed_runs} of {len(RUNS)} runs failed")
        return 1
    print(f"PASS BIST through the TAP on {options.label}: all {MACROS} macros pass, and a stuck bit fails its own macro alone "
          f"in a lane bank and in a staging buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
