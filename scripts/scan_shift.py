#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a level's netlist in simulation."""

import argparse
import csv
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402
import scan_chains  # noqa: E402

BALANCE = 0.02
SEED = 7001
WINDOW = 12
SCOPES = {"vpu_lane": "vpu_lane_scan_tb.u_lane", "vpu_top": "vpu_top_scan_tb.u_top"}


def stitch_lengths(path):
    lengths = defaultdict(int)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] in ("port", "flop", "lockup"):
                lengths[int(row["chain"])] += 1
    return dict(lengths)


def read_order(path):
    """Flops of each chain in shift order, with the polarity of each, from the test description."""
    chains = defaultdict(list)
    with open(path) as stream:
        rows = csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t")
        for row in rows:
            if row["kind"] == "flop":
                chains[int(row["chain"])].append((int(row["position"]), row["instance"], int(row["invert"])))
    if not chains:
        raise ValueError(f"{path} lists no flops")
    order = {}
    for chain, cells in chains.items():
        cells.sort()
        if [position for position, _, _ in cells] != list(range(len(cells))):
            raise ValueError(f"chain {chain} of {path} does not number its flops 0 to {len(cells) - 1}")
        order[chain] = [(name, invert) for _, name, invert in cells]
    return order


def m_sequence(length, state):
    """A maximal-length sequence of degree 12: any 12 bits in a row occur once in 4,095."""
    bits = []
    for _ in range(length):
        bits.append((state >> 11) & 1)
        feedback = ((state >> 11) ^ (state >> 10) ^ (state >> 9) ^ (state >> 3)) & 1
        state = ((state << 1) | feedback) & 0xfff
    return bits


def stimulus(chains, longest):
    """Per chain: a walking one, a maximal-length run longer than the chain, and a flush."""
    generator = random.Random(SEED)
    walk = [1] + [0] * 31
    streams = {}
    for chain in chains:
        pattern = m_sequence(longest + 64, generator.randrange(1, 4096))
        streams[chain] = walk + pattern + [0] * longest
    return streams


def snapshot_cycles(longest, cycles):
    """Cycles after which every flop is read: twelve in a row with the chains full of the
    maximal-length run, so that any two positions of a chain differ in at least one, and one
    after the flush, which shows each flop's polarity alone."""
    first = 32 + longest
    return list(range(first, first + WINDOW)) + [cycles]


def reference(scope, instance):
    path = [scope]
    for part in instance.split("/"):
        path.append(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} ")
    return ".".join(path) + ".QN"


def write_cells(order, scope, path):
    with open(path, "w") as stream:
        stream.write("// Output of every scan flop, one line per chain in shift order; written by scan_shift.py\n")
        stream.write("module vpu_scan_cells;\n  task automatic dump(input int fd);\n")
        for chain in sorted(order):
            cells = ", ".join(reference(scope, name) for name, _ in order[chain])
            stream.write(f'    $fdisplay(fd, "%b", {{{cells}}});\n')
        stream.write("  endtask\nendmodule\n")


def read_cells(path, width):
    snapshots = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.strip().lower()
            if line.startswith("snapshot"):
                current = int(line.split()[1])
                snapshots[current] = []
            elif line and current is not None:
                snapshots[current].append(line)
    for cycle, lines in snapshots.items():
        if len(lines) != width:
            raise ValueError(f"the snapshot after cycle {cycle} holds {len(lines)} chains, not {width}")
    return snapshots


def order_mismatches(order, streams, snapshots):
    """Flops whose output disagrees with their place and polarity in the order file."""
    found = {}
    for index, chain in enumerate(sorted(order)):
        wrong = []
        for cycle, lines in sorted(snapshots.items()):
            line = lines[index]
            for position, (name, invert) in enumerate(order[chain]):
                if position >= cycle:
                    continue
                expected = str(streams[chain][cycle - 1 - position] ^ invert ^ 1)
                seen = line[position] if position < len(line) else "-"
                if seen != expected:
                    wrong.append((name, position, cycle, expected, seen))
        if wrong:
            found[chain] = wrong
    return found


def write_stimulus(streams, width, path):
    cycles = len(next(iter(streams.values())))
    with open(path, "w") as stream:
        for t in range(cycles):
            bits = ["0"] * width
            for chain, values in streams.items():
                bits[width - 1 - chain] = str(values[t])
            stream.write("".join(bits) + "\n")
    return cycles


def read_response(path, width):
    columns = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            line = line.strip().lower()
            if not line:
                continue
            if len(line) != width:
                raise ValueError(f"response line of {len(line)} bits, expected {width}: {line[:60]}")
            for chain in range(width):
                columns[chain].append(line[width - 1 - chain])
    return columns


def delay_of(sent, received):
    """The delay and inversion under which the response repeats the stimulus, if any."""
    sent_text = "".join(str(bit) for bit in sent)
    inverted_text = "".join(str(1 - bit) for bit in sent)
    received_text = "".join(received)
    for delay in range(1, len(sent) - 64):
        tail = received_text[delay:]
        if tail == sent_text[:len(tail)]:
            return delay, 0
        if tail == inverted_text[:len(tail)]:
            return delay, 1
    return None, None


def first_mismatch(sent, received, delay, inversion):
    for t in range(delay, len(received)):
        if received[t] != str(sent[t - delay] ^ inversion):
            return t
    return None


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vpu_lane", "vpu_top"])
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, to trace the chains")
    parser.add_argument("--chains", help="the chain description that the stitch step wrote")
    parser.add_argument("--order", required=True, help="the level's chain order from the test description")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-lef")
    parser.add_argument("--lane-chains")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--simulator", required=True, help="the kind that tools/check_sim.sh runs")
    options = parser.parse_args(arguments)
    os.makedirs(options.work, exist_ok=True)
    failures = []

    # expected chains from the database
    try:
        lefs = scan_chains.platform_lefs()
        if options.level == "vpu_top":
            if not (options.lane_netlist and options.lane_def and options.lane_lef):
                raise scan_chains.TraceError("the top needs --lane-netlist, --lane-def and --lane-lef")
            traced = scan_chains.trace(options.def_file, lefs + [options.lane_lef])
            lane_traced = scan_chains.trace(options.lane_def, lefs)
            expected = scan_chains.full_chains(traced, lane_traced)
        else:
            traced = scan_chains.trace(options.def_file, lefs)
            expected = {chain: {"length": scan_chains.flop_count(description), "inversions": description["inversions"]}
                        for chain, description in traced.items()}
    except (scan_chains.TraceError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan shift of {options.level}: the chains cannot be traced: {error}")
        return 1
    width = 10 if options.level == "vpu_lane" else 40
    if sorted(expected) != list(range(width)):
        failures.append(f"{len(expected)} chains traced, not {width}")

    # the stitch step's description
    described = {}
    if options.chains:
        described = stitch_lengths(options.chains)
        if options.level == "vpu_top":
            lane_described = stitch_lengths(options.lane_chains) if options.lane_chains else {}
            described = {chain: length + lane_described.get(chain % 10, 0) for chain, length in described.items()}
        for chain, value in expected.items():
            if described.get(chain) != value["length"]:
                failures.append(f"chain {chain}: the stitch step describes {described.get(chain)} flops, "
                                f"the database holds {value['length']}")

    # the test description's order
    try:
        order = read_order(options.order)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift of {options.level}: no usable chain order: {error}")
        return 1
    if sorted(order) != list(range(width)):
        failures.append(f"the order file lists {len(order)} chains, not {width}")
    order = {chain: cells for chain, cells in order.items() if chain in range(width)}
    for chain, value in expected.items():
        if len(order.get(chain, [])) != value["length"]:
            failures.append(f"chain {chain}: the order file lists {len(order.get(chain, []))} flops, "
                            f"the database holds {value['length']}")

    # stimulus and simulation
    longest = max(value["length"] for value in expected.values())
    streams = stimulus(range(width), longest)
    stimulus_path = os.path.join(options.work, "stimulus.txt")
    response_path = os.path.join(options.work, "response.txt")
    snapshot_path = os.path.join(options.work, "snapshots.txt")
    cells_path = os.path.join(options.work, "cells.txt")
    cells_module = os.path.join(options.work, "vpu_scan_cells.sv")
    cycles = write_stimulus(streams, width, stimulus_path)
    snapshot_at = snapshot_cycles(longest, cycles)
    with open(snapshot_path, "w") as stream:
        stream.write("".join("1\n" if cycle in snapshot_at else "0\n" for cycle in range(cycles + 1)))
    write_cells(order, SCOPES[options.level], cells_module)
    for path in (response_path, cells_path):
        if os.path.exists(path):
            os.remove(path)
    netlists = [options.netlist] + ([options.lane_netlist] if options.level == "vpu_top" else [])
    try:
        files = [os.path.join(netsim.ROOT, "rtl", "vpu_pkg.sv"), cells_module,
                 os.path.join(netsim.ROOT, "tb", "checks", f"{options.level}_scan_tb.sv")]
        files += netsim.netlist_files(netlists, options.work) + netsim.macro_models()
    except OSError as error:
        print(f"FAIL scan shift of {options.level}: {error}")
        return 1
    sim_work = os.path.join(options.work, "sim")
    code, log = netsim.simulate(options.simulator, sim_work, f"{options.level}_scan_tb", files,
                                [f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}",
                                 f"+snapshots={snapshot_path}", f"+cells={cells_path}"])
    if code != 0 or "scan shift of" not in log:
        print(f"FAIL scan shift of {options.level}: the simulation stopped with code {code}, see {sim_work}")
        return 1
    try:
        response = read_response(response_path, width)
        snapshots = read_cells(cells_path, len(order))
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift of {options.level}: no usable response: {error}")
        return 1
    if sorted(snapshots) != snapshot_at:
        print(f"FAIL scan shift of {options.level}: the flops were read after cycles {sorted(snapshots)}, "
              f"not {snapshot_at}")
        return 1
    if any(len(response[chain]) != cycles for chain in range(width)):
        print(f"FAIL scan shift of {options.level}: the response holds fewer than {cycles} cycles")
        return 1

    # every flop against its place in the order file
    misplaced = order_mismatches(order, streams, snapshots)
    for chain, wrong in sorted(misplaced.items()):
        names = sorted({name for name, _, _, _, _ in wrong})
        name, position, cycle, wanted, seen = wrong[0]
        failures.append(f"chain {chain}: {len(names)} of {len(order[chain])} flops do not hold what the order file "
                        f"puts there, such as {name} at position {position} (after cycle {cycle}: {seen}, "
                        f"expected {wanted})")

    # every chain against its expectation
    measured = {}
    rows = []
    for chain in range(width):
        length = expected.get(chain, {}).get("length")
        inversion = expected.get(chain, {}).get("inversions", 0) % 2
        delay, found_inversion = delay_of(streams[chain], response[chain])
        measured[chain] = delay
        shifted = delay == length and found_inversion == inversion
        good = shifted and described.get(chain, length) == length and chain not in misplaced
        if not shifted:
            if delay is None:
                mismatch = first_mismatch(streams[chain], response[chain], length or 0, inversion)
                failures.append(f"chain {chain}: the pattern never emerges intact (expected after {length} cycles, "
                                f"inverted {inversion}; first wrong bit in cycle {mismatch})")
            else:
                failures.append(f"chain {chain}: the pattern emerges after {delay} cycles, inverted {found_inversion}, "
                                f"expected {length}, inverted {inversion}")
        rows.append((chain, described.get(chain, "-"), length, inversion, delay if delay is not None else "-",
                     "FAIL" if chain in misplaced else "pass", "pass" if good else "FAIL"))

    lengths = [value for value in measured.values() if value is not None]
    if lengths:
        spread = max(lengths) - min(lengths)
        if spread > BALANCE * max(lengths):
            failures.append(f"chains from {min(lengths)} to {max(lengths)} flops, beyond {BALANCE:.0%}")
        balance = f"{min(lengths)} to {max(lengths)} flops ({spread / max(lengths):.2%} apart)"
        if len(lengths) < width:
            balance += f" over the {len(lengths)} chains that shift"
    else:
        balance = "not measured"

    report_path = os.path.join(options.work, "report.txt")
    with open(report_path, "w") as report:
        report.write(f"netlist {options.netlist}\n")
        report.write(f"order {options.order}\n")
        report.write("chain\tstitched\ttraced\tinverted\tmeasured\torder\tresult\n")
        for row in rows:
            report.write("\t".join(str(value) for value in row) + "\n")
        report.write(f"balance {balance}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    print(f"{options.level}: {width} chains, {cycles} shift cycles, lengths {balance}, every flop read after "
          f"{len(snapshot_at)} cycles against {options.order}; table in {report_path}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan shift of {options.level} ({os.path.basename(options.netlist)}): "
          f"{sum(1 for row in rows if row[-1] == 'pass')} of {width} chains shift intact and in the described order")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
