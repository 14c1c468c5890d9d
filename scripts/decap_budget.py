#!/usr/bin/env python3
"""Decap cells of a level's final layout and a first-order estimate of the supply droop they save."""

import argparse
import os
import re
import sys
from collections import Counter

COLUMNS = ["cell", "width_um", "cap_fF", "leakage_nW", "fF_per_um2"]
# every decap cell of the kit's 7.5-track libraries
KIT_DECAP = re.compile(r"^DECAPx(1|2|2b|4|6|10)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def read_table(path):
    rows = {}
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise Failure(f"{path}:{number}: header {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                rows[fields[0]] = {"cap_fF": float(fields[2]), "leakage_nW": float(fields[3])}
            except ValueError:
                raise Failure(f"{path}:{number}: not a number in {line.strip()}")
    if header is None:
        raise Failure(f"{path}: no header line")
    return rows


def read_components(path):
    """Instance names and masters of the COMPONENTS section."""
    components = []
    declared = None
    words = []
    with open(path) as stream:
        for line in stream:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            for word in line.split():
                if word == ";":
                    if len(words) < 3 or words[0] != "-":
                        raise Failure(f"{path}: unparsed component statement {' '.join(words)}")
                    components.append((words[1], words[2]))
                    words = []
                else:
                    words.append(word)
        else:
            raise Failure(f"{path}: no COMPONENTS section" if declared is None
                          else f"{path}: COMPONENTS section not closed")
    if words:
        raise Failure(f"{path}: component statement without its ';': {' '.join(words)}")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--cells", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "flow", "decap_cells.tsv"))
    parser.add_argument("--power", type=float, required=True, help="the level's power (W)")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--frequency", type=float, default=1.11e9)
    parser.add_argument("--activity", type=float, default=0.1,
                        help="share of the level's capacitance switched in a cycle")
    parser.add_argument("--clock-buffers", metavar="PATTERN",
                        help="instance names of the clock tree's buffers, as a regular expression (e.g. ^clkbuf_)")
    args = parser.parse_args()
    args.cells = os.path.normpath(args.cells)

    try:
        if not 0 < args.activity < 1:
            raise Failure(f"activity {args.activity} is not between 0 and 1")
        if args.power <= 0 or args.voltage <= 0 or args.frequency <= 0:
            raise Failure("power, voltage and frequency must be positive")
        table = read_table(args.cells)
        components = read_components(args.def_path)

        decaps = Counter(master for _, master in components if master.startswith("DECAP"))
        for master in decaps:
            if master not in table:
                if KIT_DECAP.match(master):
                    raise Failure(f"{master} has no row in {args.cells}")
                raise Failure(f"unknown decap master {master}")

        clock_buffers = None
        if args.clock_buffers:
            pattern = re.compile(args.clock_buffers)
            clock_buffers = sum(1 for name, _ in components if pattern.search(name))
            if not clock_buffers:
                raise Failure(f"no instance of {args.def_path} matches {args.clock_buffers}")
    except (Failure, OSError, re.error) as error:
        print(f"decap_budget: {error}", file=sys.stderr)
        return 1

    # decap census
    print(f"{args.def_path}: {len(components)} components")
    print(f"{'decap cell':<24} {'count':>8} {'pF':>10} {'uW':>10}")
    decap_cap = 0.0
    decap_leakage = 0.0
    for master in sorted(decaps):
        count = decaps[master]
        cap = count * table[master]["cap_fF"] * 1e-3
        leakage = count * table[master]["leakage_nW"] * 1e-3
        decap_cap += cap
        decap_leakage += leakage
        print(f"{master:<24} {count:>8} {cap:>10.3f} {leakage:>10.6f}")
    total = sum(decaps.values())
    print(f"{'total':<24} {total:>8} {decap_cap:>10.3f} {decap_leakage:>10.6f}")
    if clock_buffers is not None:
        print(f"clock-tree buffers ({args.clock_buffers}): {clock_buffers}, "
              f"{decap_cap * 1e3 / clock_buffers:.2f} fF of decap each")

    # first-order droop
    charge = args.power / (args.voltage * args.frequency)
    switched = charge / args.voltage
    intrinsic = (1 / args.activity - 1) * switched
    droop_bare = charge / intrinsic
    droop = charge / (intrinsic + decap_cap * 1e-12)
    print(f"charge of one cycle Q = P/(V f) = {charge * 1e12:.1f} pC "
          f"at {args.power:g} W, {args.voltage:g} V, {args.frequency / 1e9:g} GHz")
    print("model (first order): the cycle's charge is drawn at the clock edge from the local capacitance, "
          "decap plus the non-switching circuit's C_int = (1/a - 1) P/(V^2 f), "
          "before the grid and package replenish it, so dV = Q / (C_int + C_decap)")
    print(f"activity a = {args.activity:g}: switched {switched * 1e12:.1f} pF, C_int {intrinsic * 1e12:.1f} pF, "
          f"decap {decap_cap:.3f} pF")
    print(f"first-order droop: {droop_bare * 1e3:.2f} mV without the decap, {droop * 1e3:.2f} mV with it, "
          f"{(droop_bare - droop) * 1e3:.2f} mV saved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
