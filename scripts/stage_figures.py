#!/usr/bin/env python3
"""Figures of a placed level, from its stage reports and logs, as one table row."""

import argparse
import os
import re


def read(path):
    return open(path).read() if os.path.exists(path) else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="build/LEVEL")
    parser.add_argument("--stage", default="6_detail_place")
    options = parser.parse_args()

    report = read(os.path.join(options.folder, "reports", options.stage + ".txt"))
    log = read(os.path.join(options.folder, "logs", options.stage + ".log"))
    figures = {"stage": options.stage}
    found = re.search(r"Design area (\d+) um\^2 (\d+)% utilization", report)
    if found:
        figures["area_um2"], figures["utilization"] = found.group(1), found.group(2) + "%"
    for name, pattern in (("wns_ps", r"worst slack max (-?[\d.]+)"), ("hold_ps", r"worst slack min (-?[\d.]+)"),
                          ("tns_ps", r"tns max (-?[\d.]+)"), ("slvt", r"cells SLVT \d+ ([\d.]+%)")):
        found = re.search(pattern, report)
        if found:
            figures[name] = found.group(1)
    found = re.search(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\S+ / \S+ / (\d+)", log, re.M)
    if found:
        figures["route_usage"], figures["overflow_edges"] = found.group(1) + "%", found.group(2)
    found = re.search(r"Tightest area .*?: (\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%", log)
    if found:
        figures["tightest"], figures["die_over_100"] = found.group(1) + "%", found.group(2) + "%"
    print(" | ".join(f"{key} {value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
