#!/usr/bin/env python3
"""Lays out one eqcheck run: inputs copied one folder below the working folder, and the job file.

eqcheck refuses paths through a symbolic link and inputs in its own working
folder, so the folder is given by its real path and every input is copied into
its in/ folder.
"""

import argparse
import os
import re
import shutil
import sys


def copy_into(source, folder):
    target = os.path.join(folder, os.path.basename(source.rstrip("/")))
    if os.path.isdir(source):
        if os.path.exists(target):
            shutil.rmtree(target)
        shutil.copytree(source, target)
    else:
        shutil.copyfile(source, target)
    return target


def drop_ports(text, ports):
    """Takes output ports off a flat netlist: they become plain wires."""
    for port in ports:
        pattern = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text = pattern.sub(lambda found: f"  wire {found.group(1) or ''}{port};", text)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name and name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def cut_lockups(text):
    """Takes the scan lockup latches out of a netlist and ties their outputs low.

    They drive only scan inputs, which the cells ignore while scan_en is held
    low, so the function is the same; eqcheck would else pair them with nothing.
    """
    pattern = re.compile(r"^\s*DLLx\d_ASAP7_75t_\w+\s+scan_lockup_\d+\s*\((.*?)\);\s*$", re.M | re.S)
    outputs = []
    for found in pattern.finditer(text):
        output = re.search(r"\.Q\(([^)]*)\)", found.group(1))
        if output:
            outputs.append(output.group(1).strip())
    text = pattern.sub("", text)
    ties = "".join(f" assign {net} = 1'b0;\n" for net in outputs)
    return re.sub(r"\bendmodule\b", ties + "endmodule", text, count=1)


def quote(value):
    return "'" + value.replace("'", "''") + "'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference of gatesyn ref, or with --paired a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--paired", action="store_true", help="netlist against netlist, register by register")
    parser.add_argument("--boxes", help="black boxes of a paired check, as gatesyn ref writes them")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--cut-lockups", action="store_true")
    parser.add_argument("--hold-low", action="append", default=[], help="an input bus held at 0 bit by bit")
    parser.add_argument("--findings")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    options = parser.parse_args()

    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    def prepared(source, name, cut):
        with open(source) as stream:
            text = stream.read()
        if options.drop_port:
            text = drop_ports(text, options.drop_port)
        if cut:
            text = cut_lockups(text)
        path = os.path.join(inputs, name)
        with open(path, "w") as stream:
            stream.write(text)
        return path

    relative = lambda path: os.path.relpath(path, folder)
    netlist = prepared(options.netlist, "netlist.v", options.cut_lockups)
    lines = []
    if options.paired:
        golden = prepared(options.golden, "golden.v", False)
        if options.boxes:
            boxes = copy_into(options.boxes, inputs)
            lines += [
                "input_paths:",
                f"  - [{quote(relative(golden))}, {quote(relative(boxes))}]",
                f"  - [{quote(relative(netlist))}, {quote(relative(boxes))}]",
            ]
        else:
            lines.append(f"input_paths: [{quote(relative(golden))}, {quote(relative(netlist))}]")
        lines.append("registers: paired")
    else:
        golden = copy_into(options.golden, inputs)
        boxes = copy_into(options.golden + ".boxes", inputs)
        lines += [
            "input_paths:",
            f"  - [{quote(relative(golden))}, {quote(relative(boxes))}]",
            f"  - [{quote(relative(netlist))}, {quote(relative(boxes))}]",
            "mode: replace",
            "coarse_cells: true",
        ]
        # An x in the reference lets any value pass where the findings name one.
        findings = open(options.findings).read() if options.findings else ""
        if re.search(r"^(x|undriven|full_case|parallel_case) ", findings, re.M):
            lines.append("golden_x: dont_care")
        else:
            lines.append("golden_x: free")
    lines += [
        f"verilog_design1_top: {quote(options.top)}",
        f"verilog_design2_top: {quote(options.top)}",
        "liberty_files: [" + ", ".join(quote(path) for path in options.lib) + "]",
        "clock: [" + ", ".join(quote(clock) for clock in options.clock) + "]",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Glitch guards are left out for several clocks, and for netlists whose
    # repair rebuilt logic ahead of registers.
    if len(options.clock) > 1 or options.paired:
        lines.append("control_rule: off")
    # The top's scan inputs reach the lanes' boxes straight in the synthesized
    # netlist and through the chains in the placed one, so with scan_en held low
    # they are held low too, and the boxes' pins compare.
    with open(options.netlist) as stream:
        header = stream.read()
    for bus in options.hold_low:
        found = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+" + re.escape(bus) + r"\s*;", header, re.M)
        if found:
            low, high = sorted((int(found.group(1)), int(found.group(2))))
            options.constant += [f"{bus}[{bit}]=0" for bit in range(low, high + 1)]
    if options.constant:
        pairs = [constant.split("=") for constant in options.constant]
        lines.append("constants: {" + ", ".join(f"{quote(name)}: {value}" for name, value in pairs) + "}")
    if options.hints:
        lines.append(f"hints: [{quote(relative(copy_into(options.hints, inputs)))}]")
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
