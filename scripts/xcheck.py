#!/usr/bin/env python3
"""Four-state run of the top with idle inputs: no control output may be unknown after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="*", default=[], help="RTL and models, compiled as they are")
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists, run with the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="the kind that tools/check_sim.sh runs")
    parser.add_argument("--label", default="RTL")
    options = parser.parse_args(arguments)

    bench = [os.path.join(netsim.ROOT, "rtl", "vpu_pkg.sv"), os.path.join(netsim.ROOT, "tb", "checks", "vpu_top_xcheck_tb.sv")]
    try:
        files = list(options.sources)
        if options.netlists:
            files += netsim.netlist_files(options.netlists, options.work)
        missing = [path for path in files if not os.path.exists(path)]
        if missing or not files:
            raise FileNotFoundError(f"missing {missing[0] if missing else 'every design file'}")
    except OSError as error:
        print(f"FAIL four-state reset check of {options.label}: {error}")
        return 1
    packages = [path for path in files if path.endswith("vpu_pkg.sv")]
    files = bench[:1] + [path for path in files if path not in packages] + bench[1:]
    work = os.path.join(options.work, "sim")
    code, log = netsim.simulate(options.simulator, work, "vpu_top_xcheck_tb", files, [])

    for line in log.splitlines():
        if line.startswith("XCHECK ") and not line.startswith(("XCHECK PASS", "XCHECK FAIL")):
            print(line)
    summary = re.search(r"XCHECK checked .*: (\d+) unknown values", log)
    if code != 0 or summary is None or "XCHECK PASS" not in log and "XCHECK FAIL" not in log:
        print(f"FAIL four-state reset check of {options.label}: the run did not finish (code {code}), see {work}")
        return 1
    if "XCHECK PASS" not in log or int(summary.group(1)) != 0:
        print(f"FAIL four-state reset check of {options.label}: control outputs unknown after reset")
        return 1
    print(f"PASS four-state reset check of {options.label}: every control output known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
