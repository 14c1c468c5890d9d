#!/usr/bin/env python3
"""Each hand-off check must refuse a bad copy of the top's views, made here from the real ones."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

import klayout.db as db

MOVED_PIN = "op_valid"
SLOWER_OUTPUT = "res_valid"
UNCHECKED_INPUT = "res_ready"
SLOWER_BY = 25.0
LATER_INPUT = "op_valid"


def pin_moved_south(lef, out):
    """The LEF with one north pin moved onto the south edge, at the same x."""
    text = open(lef).read()
    size = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
    block = re.search(rf"(  PIN {re.escape(MOVED_PIN)}\n.*?  END {re.escape(MOVED_PIN)}\n)", text, re.S).group(1)

    def southward(match):
        left, bottom, right, top = (float(value) for value in match.group(1).split())
        return f"RECT  {left:g} {size - top:g} {right:g} {size - bottom:g} ;"

    moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", southward, block)
    with open(out, "w") as stream:
        stream.write(text.replace(block, moved))


def empty_lanes(gds, lane, out):
    """A GDS with the top's outline, pins and supply straps, whose lanes are empty cells."""
    source = db.Layout()
    source.read(gds)
    top = source.cell("vpu_top")
    result = db.Layout()
    result.dbu = source.dbu
    made = result.create_cell("vpu_top")
    empty = result.create_cell(lane)
    for index in source.layer_indexes():
        info = source.get_info(index)
        if (info.layer, info.datatype) == (235, 0) or info.datatype in (2, 251) or info.layer in (80, 90):
            made.shapes(result.layer(info)).insert(top.shapes(index))
    for instance in top.each_inst():
        if instance.cell.name == lane:
            array = instance.cell_inst.dup()
            array.cell_index = empty.cell_index()
            made.insert(array)
    result.write(out)


def liberty_changed(liberty, out):
    """The model with the clock-to-output arcs of one output slower, and the
    setup and hold checks of one input taken out."""
    text = open(liberty).read()
    pin = re.search(rf'(    pin\("{re.escape(SLOWER_OUTPUT)}"\) \{{\n.*?\n    \}}\n)', text, re.S).group(1)

    def slower(match):
        values = ",".join(f"{float(value) + SLOWER_BY:g}" for value in match.group(1).split(","))
        return f'"{values}"'

    changed = re.sub(r'(?<=cell_rise|cell_fall)(.*?)(?=\})',
                     lambda group: re.sub(r'"([-\d.,]+)"', slower, group.group(0)), pin, flags=re.S)
    text = text.replace(pin, changed)
    pin = re.search(rf'(    pin\("{re.escape(UNCHECKED_INPUT)}"\) \{{\n.*?\n    \}}\n)', text, re.S)
    if pin is None:
        sys.exit(f"test_handoff: no pin {UNCHECKED_INPUT} in {liberty}")
    stripped = re.sub(r"      timing\(\) \{\n.*?\n      \}\n", "", pin.group(1), flags=re.S)
    with open(out, "w") as stream:
        stream.write(text.replace(pin.group(1), stripped))


def input_later(sdc, out):
    """The SDC with the input delay of one port 20 ps longer."""
    text = open(sdc).read()
    pattern = rf"set_input_delay (\S+) (.* -max .*\[get_ports \{{{re.escape(LATER_INPUT)}\}}\])"
    if not re.search(pattern, text):
        sys.exit(f"test_handoff: no input delay on {LATER_INPUT} in {sdc}")
    text = re.sub(pattern, lambda match: f"set_input_delay {float(match.group(1)) + 20:.4f} {match.group(2)}", text)
    with open(out, "w") as stream:
        stream.write(text)


def run(name, command, wanted):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    missing = [line for line in wanted if line not in result.stdout]
    if result.returncode == 1 and not missing:
        print(f"pass {name}: refuses its bad input")
        return True
    print(f"FAIL {name}: exit code {result.returncode}, missing {missing}")
    print("    " + "\n    ".join(result.stdout.strip().splitlines()[-15:]))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the top's hand-off folder")
    parser.add_argument("--layout-options", required=True, help="the top's options of scripts/handoff_layout.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lane", required=True, help="the lane's hand-off folder")
    parser.add_argument("--tables", required=True, help="the top's work folder of make handoff, with the routed block's slack tables")
    parser.add_argument("--block-timer", required=True)
    parser.add_argument("--model-timer", required=True)
    parser.add_argument("--tolerance", required=True, help="of the timing models (ps)")
    parser.add_argument("--sdc-tolerance", required=True, help="of the constraints (ps)")
    parser.add_argument("--untimed", nargs="*", default=[])
    options = parser.parse_args()

    if os.path.isdir(options.work):
        shutil.rmtree(options.work)
    os.makedirs(options.work)
    top = f"{options.handoff}/vpu_top"
    layout_check = ["scripts/handoff_layout.py"] + shlex.split(options.layout_options)
    results = []

    moved = f"{options.work}/pin_moved.lef"
    pin_moved_south(f"{top}.lef", moved)
    results.append(run("LEF against GDS, a pin moved", [sys.executable] + layout_check
                       + ["--lef", moved, "--gds", f"{top}.gds", "--report", f"{options.work}/pin_moved.txt"],
                       [f"FAIL vpu_top sides: on the north edge in one view only: {MOVED_PIN}",
                        f"FAIL vpu_top sides: on the south edge in one view only: {MOVED_PIN}"]))

    hollow = f"{options.work}/empty_lanes.gds"
    empty_lanes(f"{top}.gds", "vpu_lane", hollow)
    results.append(run("merged GDS, lanes left empty", [sys.executable] + layout_check
                       + ["--lef", f"{top}.lef", "--gds", hollow, "--report", f"{options.work}/empty_lanes.txt"],
                       ["FAIL vpu_top blocks: vpu_lane in the merged GDS differs from its own GDS"]))

    timing_options = ["--level", "vpu_top", "--netlist", f"{top}.v", "--sdc", "constraints/vpu_top.sdc",
                      "--parasitics", f"{top}.spef", "--corners", "SS", "--block-timer", options.block_timer]
    liberty_changed(f"{top}_SS.lib", f"{options.work}/vpu_top_SS.lib")
    results.append(run("Liberty against the routed block, arcs changed",
                       [sys.executable, "scripts/handoff_timing.py", "model", *timing_options, "--model-timer", options.model_timer,
                        "--lef", f"{top}.lef", "--liberty", f"{options.work}/vpu_top_{{corner}}.lib", "--tolerance", options.tolerance,
                        "--untimed", *options.untimed, "--block-tables", f"{options.tables}/timing",
                        "--work", f"{options.work}/timing", "--report", f"{options.work}/timing.tsv"],
                       [f"FAIL vpu_top SS {SLOWER_OUTPUT} setup", f"FAIL vpu_top SS {SLOWER_OUTPUT} hold",
                        f"FAIL vpu_top SS {UNCHECKED_INPUT} setup"]))

    input_later(f"{top}_func_SS.sdc", f"{options.work}/vpu_top_func_SS.sdc")
    results.append(run("netlist, parasitics and SDC against the routed block, an input delay changed",
                       [sys.executable, "scripts/handoff_timing.py", "constraints", *timing_options, "--modes", "func",
                        "--mode-sdc", f"{options.work}/vpu_top_{{mode}}_{{corner}}.sdc", "--view-parasitics", f"{top}.spef",
                        "--lane-views", options.lane, "--tolerance", options.sdc_tolerance,
                        "--block-tables", f"{options.tables}/constraints", "--work", f"{options.work}/constraints",
                        "--report", f"{options.work}/constraints.tsv"],
                       [f"FAIL vpu_top func SS {LATER_INPUT} setup"]))

    failed = results.count(False)
    print(f"{'PASS' if not failed else 'FAIL'} hand-off check tests: {len(results) - failed} of {len(results)} bad inputs refused")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
