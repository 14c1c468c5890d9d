#!/usr/bin/env python3
"""Runs March C- on every macro through the TAP, on the RTL or on the netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

MACROS = 36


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
    files = [package] + [path for path in files if os.path.basename(path) != "vpu_pkg.sv"] + bench
    work = os.path.join(options.work, "sim")
    code, log = netsim.simulate(options.simulator, work, "vpu_top_bist_tb", files, [])

    results = {}
    for line in log.splitlines():
        found = re.match(r"BIST macro (\d+) (\S+)", line)
        if found:
            results[int(found.group(1))] = found.group(2)
        if line.startswith("BIST ") and " pass status " not in line:
            print(line)
    summary = re.search(r"BIST summary: (\d+) passed, (\d+) failed, (\d+) unfinished of (\d+) macros, (\d+) TAP errors", log)
    if code != 0 or summary is None:
        print(f"FAIL BIST through the TAP on {options.label}: the run did not finish (code {code}), see {work}")
        return 1
    problems = []
    missing = sorted(set(range(MACROS)) - set(results))
    if missing:
        problems.append(f"no result for macros {missing}")
    for macro, result in sorted(results.items()):
        if result != "pass":
            problems.append(f"macro {macro} {result.lower()}")
    if int(summary.group(5)):
        problems.append(f"{summary.group(5)} TAP instruction captures wrong")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL BIST through the TAP on {options.label}: {sum(1 for r in results.values() if r == 'pass')} of {MACROS} macros pass")
        return 1
    print(f"PASS BIST through the TAP on {options.label}: all {MACROS} macros pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
