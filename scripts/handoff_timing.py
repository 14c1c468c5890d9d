#!/usr/bin/env python3
"""Times a block's hand-off views as an integrator would, against the routed database's port slacks."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

DESIGN = "(design)"


def write_harness(netlist, top, out):
    """A netlist that holds the block as one instance with every port wired out."""
    with open(netlist) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\n\s*(?:wire|assign|endmodule)\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"handoff_timing: no module {top} in {netlist}")
    ports = [port.strip() for port in match.group(1).split(",")]
    declarations = [line.strip() for line in match.group(2).strip().splitlines() if line.strip()]
    lines = [f"module {top}_harness ({', '.join(ports)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def time_ports(options, name, timer, settings):
    """One timer session of flow/handoff_port_slack.tcl; returns its slack table."""
    table = f"{options.work}/{name}.tsv"
    log = f"{options.work}/{name}.log"
    if os.path.exists(table):
        os.remove(table)
    environment = {key: value for key, value in os.environ.items() if key not in ("SDC_FOR_VIEWS", "SIGNOFF_MODE")}
    environment.update(settings, SLACK_TABLE=table, HANDOFF_THREADS=str(options.threads))
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(timer) + ["flow/handoff_port_slack.tcl"], env=environment,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(table):
        with open(log) as stream:
            tail = stream.read().splitlines()[-10:]
        sys.exit("\n".join(tail + [f"FAIL {options.level}: the session {name} ended with code {code} (see {log})"]))
    return read_table(table)


def read_table(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            name, direction, role, setup, hold = line.rstrip("\n").split("\t")
            table[name] = {"direction": direction, "role": role, "setup": float(setup), "hold": float(hold)}
    if len(table) < 2:
        sys.exit(f"handoff_timing: {path} lists no port")
    return table


def verdict(expected, found, tolerance, stricter_allowed):
    """The verdict on one check and the difference in ps, None where either side has no path."""
    if math.isinf(expected) and math.isinf(found):
        return "no path", None
    if math.isinf(found):
        return "FAIL", None
    if math.isinf(expected):
        return ("only in the view" if stricter_allowed else "FAIL"), None
    difference = found - expected
    return ("ok" if abs(difference) <= tolerance else "FAIL"), difference


def compare(options, case, reference, view, skipped, stricter_allowed, rows, failures):
    """Compares two slack tables port by port; skipped maps ports to the reason they are not compared."""
    differences = []
    stricter = []
    for name in sorted(reference):
        if name not in view:
            failures.append(f"{case} {name}: not in the view")
            continue
        for check in ("setup", "hold"):
            expected = reference[name][check]
            found = view[name][check]
            if name in skipped:
                rows.append((case, name, check, expected, found, None, skipped[name]))
                continue
            result, difference = verdict(expected, found, options.tolerance, stricter_allowed)
            rows.append((case, name, check, expected, found, difference, result))
            if difference is not None:
                differences.append((abs(difference), difference, f"{name} {check}"))
            if result == "only in the view":
                stricter.append(f"{name} {check}")
            elif result == "FAIL" and difference is None:
                failures.append(f"{case} {name} {check}: {expected:.2f} ps on the routed block, no check in the view")
            elif result == "FAIL":
                failures.append(f"{case} {name} {check}: {expected:.2f} ps on the routed block, {found:.2f} ps from the view")
    for name in sorted(set(view) - set(reference)):
        failures.append(f"{case} {name}: in the view only")

    _, largest, where = max(differences, default=(0.0, 0.0, "none"))
    print(f"{options.level} {case}: {len(differences)} slacks compared, largest difference {largest:+.3f} ps ({where}), "
          f"tolerance {options.tolerance} ps")
    if stricter:
        print(f"{options.level} {case}: {len(stricter)} checks in the view only: {', '.join(stricter[:8])}"
              f"{' ...' if len(stricter) > 8 else ''}")


def finish(options, rows, failures, what):
    with open(options.report, "w") as stream:
        stream.write("case\tport\tcheck\trouted_ps\tview_ps\tdifference_ps\tverdict\n")
        for case, name, check, expected, found, difference, result in rows:
            shown = "" if difference is None else f"{difference:.3f}"
            stream.write(f"{case}\t{name}\t{check}\t{expected:.3f}\t{found:.3f}\t{shown}\t{result}\n")
    for failure in failures[:40]:
        print(f"FAIL {options.level} {failure}")
    if failures:
        print(f"FAIL {options.level} {what}: {len(failures)} slacks differ from the routed block's")
        return 1
    print(f"PASS {options.level} {what}")
    return 0


def check_models(options):
    """Each timing model, in a netlist of its own, against the block's constraints.
    Both sides are timed without drivers, as the models were written, and with
    the port budgets counted from the clock pin."""
    harness = f"{options.work}/harness.v"
    write_harness(options.netlist, options.level, harness)
    rows = []
    failures = []
    for corner in options.corners:
        common = {"LIB_CORNER": corner, "SDC_FOR_VIEWS": "1", "PORT_REFERENCE": "pin", "SDC_FILE": options.sdc}
        if options.block_tables:
            block = read_table(f"{options.block_tables}/block_{corner}.tsv")
        else:
            block = time_ports(options, f"block_{corner}", options.block_timer,
                               dict(common, SLACK_SOURCE="block", PARASITICS=options.parasitics))
        model = time_ports(options, f"model_{corner}", options.model_timer,
                           dict(common, SLACK_SOURCE="model", HANDOFF_LIB=options.liberty.format(corner=corner),
                                HANDOFF_LEF=options.lef, HANDOFF_HARNESS=harness))
        # Clocks and constants carry no port budget, and the worst slack of the
        # design lies inside the model.
        skipped = {name: entry["role"] for name, entry in block.items() if entry["role"] != "data"}
        skipped.update({name: "untimed" for name in options.untimed})
        # The model keeps paths that the block's exceptions with -through or
        # -to remove, so it may have checks of its own; those are listed.
        compare(options, corner, block, model, skipped, True, rows, failures)
    return finish(options, rows, failures, "timing models")


def check_constraints(options):
    """The hand-off netlist, parasitics and SDC of each mode and corner, against
    the constraints of that mode on the routed database."""
    rows = []
    failures = []
    for mode in options.modes:
        for corner in options.corners:
            common = {"LIB_CORNER": corner, "PORT_REFERENCE": "mean"}
            if options.block_tables:
                routed = read_table(f"{options.block_tables}/routed_{mode}_{corner}.tsv")
            else:
                routed = time_ports(options, f"routed_{mode}_{corner}", options.block_timer,
                                    dict(common, SLACK_SOURCE="block", SDC_FILE=options.sdc, SIGNOFF_MODE=mode,
                                         PARASITICS=options.parasitics))
            handed = time_ports(options, f"handoff_{mode}_{corner}", options.block_timer,
                                dict(common, SLACK_SOURCE="netlist", SDC_FILE=options.mode_sdc.format(mode=mode, corner=corner),
                                     HANDOFF_NETLIST=options.netlist, PARASITICS=options.view_parasitics,
                                     LANE_VIEWS=options.lane_views or os.environ.get("LANE_VIEWS", "")))
            compare(options, f"{mode} {corner}", routed, handed, {}, False, rows, failures)
    return finish(options, rows, failures, "netlist, parasitics and constraints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["model", "constraints"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--sdc", required=True, help="the block's own constraints")
    parser.add_argument("--parasitics", required=True, help="the routed block's SPEF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--block-timer", required=True, help="command that runs a Tcl script on the routed database or the netlist")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--block-tables", help="folder of the routed block's slack tables from an earlier run, in place of new sessions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    models = parser.add_argument_group("model")
    models.add_argument("--model-timer", help="command that runs a Tcl script on a timing model")
    models.add_argument("--lef", help="the hand-off abstract")
    models.add_argument("--liberty", help="path of the timing models, with {corner}")
    models.add_argument("--untimed", nargs="*", default=[], help="ports whose checks a model cannot carry")
    constraints = parser.add_argument_group("constraints")
    constraints.add_argument("--modes", nargs="+", default=[])
    constraints.add_argument("--mode-sdc", help="path of the hand-off SDC, with {mode} and {corner}")
    constraints.add_argument("--view-parasitics", help="the hand-off SPEF")
    constraints.add_argument("--lane-views", help="the lane's hand-off folder, for the top's netlist")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    if options.check == "model":
        return check_models(options)
    return check_constraints(options)


if __name__ == "__main__":
    sys.exit(main())
