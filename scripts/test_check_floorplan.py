#!/usr/bin/env python3
"""The floorplan check must refuse the bad lane kept in tests/cases."""

import contextlib
import io
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

EXPECTED = [
    "stands in orientation W",
    "has its pins facing west, not outward from its pair",
    "cells inside the 1.3 um keep-out",
    "pins on the wrong edge, such as ['scan_in[0]']",
    "supply wires above M6",
    "lane supply pins on ['M5']",
    "lane chains, not 10",
    "scan hops over 30.0 um without a lockup latch",
    "ends on a synchronizer's first stage",
    "with pins off the M5 and M4 tracks",
]


def main():
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = check_floorplan.main(["--level", "vpu_lane",
                                     "--def", os.path.join(CASES, "floorplan_bad_lane.def"),
                                     "--chains", os.path.join(CASES, "floorplan_bad_lane_chains.tsv")])
    text = output.getvalue()
    passed = failed = 0
    results = [("exit code 1", code == 1)] + [(phrase, phrase in text) for phrase in EXPECTED]
    for name, good in results:
        if good:
            passed += 1
        else:
            failed += 1
            print(f"missing: {name}")
    if failed:
        print(text)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
