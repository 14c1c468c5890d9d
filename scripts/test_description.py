#!/usr/bin/env python3
"""Writes the test description's tables from the final layouts and the RTL: chain order, TAP and BIST."""

import argparse
import hashlib
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import scan_chains  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
GENERATOR = "scripts/test_description.py"
TARGET = "make test-description"

CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
DOMAINS = (("core_clock_mux", "clk"), ("ring_clock_mux", "ring_clk"), ("tap_clock_mux", "tck"))
CORE_PERIOD_NS = 0.9009
TCK_PERIOD_NS = 20.0
# clk cycles of the run request and of the status on their way through the BIST
# control, and tck cycles of the two crossings, added to the engine's own run
REQUEST_CYCLES = 8
CROSSING_TCK = 8
LONG_HOP = 25.0

CHAIN_COLUMNS = ["chain", "position", "kind", "instance", "cell", "clock", "edge", "invert", "note"]


class DescriptionError(Exception):
    pass


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def package_values(path):
    with open(path) as stream:
        return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", stream.read())}


def netlist_cells(path):
    """Instance name (without escapes) to cell, for every instance of a netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        raise DescriptionError(f"{path} holds no instances")
    return cells


def plain(name):
    return name.replace("\\", "")


# clocks of the scan elements

def clock_of(tracer, inst):
    """Domain and edge of a flop or latch, from its clock pin back to the root of its tree."""
    netlist = tracer.netlist
    net = netlist.pin_net.get((inst, "CLK"))
    inversions = 0
    for _ in range(256):
        if net is None:
            raise DescriptionError(f"the clock of {inst} is not connected")
        driver = next(((other, pin) for other, pin in netlist.net_pins[net]
                       if other != "PIN" and tracer.direction((other, pin)) == "OUTPUT"), None)
        if driver is None:
            port = next((pin for other, pin in netlist.net_pins[net] if other == "PIN"), None)
            if port is None:
                raise DescriptionError(f"the clock of {inst} has no driver")
            root = port
            break
        master = scan_chains.FLAVOUR.sub("", netlist.master(driver[0]))
        if not CLOCK_CELL.match(master):
            root = driver[0]
            break
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        net = netlist.pin_net.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
    else:
        raise DescriptionError(f"the clock tree above {inst} does not end")
    if root == "clk":
        domain = "clk"
    else:
        domain = next((name for key, name in DOMAINS if key in root), None)
        if domain is None:
            raise DescriptionError(f"the clock of {inst} comes from {root}, which is no clock root")
    master = netlist.master(inst)
    if re.match(r"^D[HL]Lx", master):
        open_low = (master[1] == "L") != (inversions % 2 == 1)
        return domain, "open low" if open_low else "open high"
    rising = (master.startswith("SDFL")) == (inversions % 2 == 1)
    return domain, "rise" if rising else "fall"


# chain sets

def latch_note(previous, element):
    if previous and previous["edge"] == "rise" and element["edge"] == "fall":
        return "rising to falling edge"
    if previous and previous["clock"] != element["clock"]:
        return f"clock {previous['clock']} to {element['clock']}"
    if element["hop"] > LONG_HOP:
        return f"hop {element['hop']:.1f} um"
    return "hop before detailed placement"


def element_rows(tracer, description, prefix, start_position, base_inversion, chain):
    """Rows of one traced chain, with the clock of every element and its polarity from the chain's input."""
    rows = []
    position = start_position
    previous = None
    for element in description["elements"]:
        if element["kind"] == "partition":
            continue
        domain, edge = clock_of(tracer, element["element"])
        current = {"clock": domain, "hop": element["hop"], "edge": edge}
        if element.get("latch"):
            latch_domain, latch_edge = clock_of(tracer, element["latch"])
            rows.append({"chain": chain, "position": "", "kind": "lockup", "instance": prefix + plain(element["latch"]),
                         "cell": tracer.netlist.master(element["latch"]), "clock": latch_domain, "edge": latch_edge,
                         "invert": "", "note": latch_note(previous, current)})
        rows.append({"chain": chain, "position": position, "kind": "flop", "instance": prefix + plain(element["element"]),
                     "cell": element["master"], "clock": domain, "edge": edge,
                     "invert": (base_inversion + element["inversions"] - 1) % 2, "note": ""})
        position += 1
        previous = current
    return rows, position


def lane_set(tracer, chains):
    rows = {}
    for chain, description in sorted(chains.items()):
        body, _ = element_rows(tracer, description, "", 0, 0, chain)
        if description.get("out_latch"):
            raise DescriptionError(f"lane chain {chain} ends in a latch, which the description cannot place")
        rows[chain] = ([{"chain": chain, "position": "", "kind": "scan_in", "instance": f"scan_in[{chain}]", "cell": "",
                         "clock": "", "edge": "", "invert": 0, "note": ""}] + body
                       + [{"chain": chain, "position": "", "kind": "scan_out", "instance": description["out"], "cell": "",
                           "clock": "", "edge": "", "invert": description["inversions"] % 2, "note": ""}])
    return rows


def top_set(top_tracer, top_chains, lane_tracer, lane_chains):
    """The whole chains: the top's segment, the lockup latch, the lane's chain and the way out."""
    rows = {}
    summary = {}
    for chain, description in sorted(top_chains.items()):
        partitions = [element for element in description["elements"] if element["kind"] == "partition"]
        if len(partitions) != 1:
            raise DescriptionError(f"chain {chain} passes {len(partitions)} lanes, not one")
        partition = partitions[0]
        lane = partition["element"]
        lane_chain = check_floorplan.bit_index(partition["pin"])
        if lane_chain not in lane_chains:
            raise DescriptionError(f"chain {chain} enters lane chain {lane_chain}, which the lane does not have")
        lane_description = lane_chains[lane_chain]
        top_body, top_length = element_rows(top_tracer, description, "", 0, 0, chain)
        chain_rows = [{"chain": chain, "position": "", "kind": "scan_in", "instance": f"scan_in[{chain}]", "cell": "",
                       "clock": "", "edge": "", "invert": 0, "note": ""}] + top_body
        if partition.get("latch"):
            latch_domain, latch_edge = clock_of(top_tracer, partition["latch"])
            chain_rows.append({"chain": chain, "position": "", "kind": "lockup", "instance": plain(partition["latch"]),
                               "cell": top_tracer.netlist.master(partition["latch"]), "clock": latch_domain,
                               "edge": latch_edge, "invert": "", "note": "partition"})
        entry = partition["inversions"] % 2
        chain_rows.append({"chain": chain, "position": "", "kind": "lane_in", "instance": f"{lane}/{partition['pin']}",
                           "cell": partition["master"], "clock": "", "edge": "", "invert": entry, "note": ""})
        lane_body, length = element_rows(lane_tracer, lane_description, f"{lane}/", top_length, entry, chain)
        chain_rows += lane_body
        lane_exit = (entry + lane_description["inversions"]) % 2
        chain_rows.append({"chain": chain, "position": "", "kind": "lane_out", "instance": f"{lane}/{lane_description['out']}",
                           "cell": partition["master"], "clock": "", "edge": "", "invert": lane_exit, "note": ""})
        if description.get("out_latch"):
            raise DescriptionError(f"chain {chain} ends in a latch, which the description cannot place")
        inverted = (description["inversions"] + lane_description["inversions"]) % 2
        chain_rows.append({"chain": chain, "position": "", "kind": "scan_out", "instance": description["out"], "cell": "",
                           "clock": "", "edge": "", "invert": inverted, "note": ""})
        rows[chain] = chain_rows
        summary[chain] = {"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": description["out"],
                          "length": length, "top_flops": top_length, "lane": lane, "lane_chain": lane_chain,
                          "lane_flops": length - top_length,
                          "lockup_latches": sum(1 for row in chain_rows if row["kind"] == "lockup"),
                          "falling_edge": sum(1 for row in chain_rows if row["edge"] == "fall"),
                          "inverted": inverted}
    return rows, summary


def check_names(rows, cells_by_prefix, failures):
    """Every element of the description must be an instance of the netlists, of the same cell."""
    missing = []
    for chain_rows in rows.values():
        for row in chain_rows:
            if row["kind"] not in ("flop", "lockup"):
                continue
            prefix, _, name = row["instance"].rpartition("/")
            cells = cells_by_prefix.get(prefix)
            found = cells.get(name) if cells is not None else None
            if found != row["cell"]:
                missing.append(f"{row['instance']} ({row['cell']}, netlist {found or 'none'})")
    if missing:
        failures.append(f"{len(missing)} chain elements are not in the netlists as described, such as {missing[0]}")


def check_stitch_report(level, path, chains, failures):
    """The stitch step's report against the traced order; the layout may not have moved a chain since."""
    if not path:
        return
    reported = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row.get("kind") in ("port", "flop", "lockup"):
                reported.setdefault(int(row["chain"]), []).append(row["element"])
    for chain, description in sorted(chains.items()):
        traced = [element["element"] for element in description["elements"] if element["kind"] != "partition"]
        report = reported.get(chain, [])
        if traced != report:
            index = next((i for i, (a, b) in enumerate(zip(traced, report)) if a != b), min(len(traced), len(report)))
            failures.append(f"{level} chain {chain} differs from the stitch report {relative(path)} at position {index}")


def write_chain_set(path, rows, header):
    with open(path, "w") as stream:
        for line in header:
            stream.write(f"# {line}\n")
        stream.write("\t".join(CHAIN_COLUMNS) + "\n")
        for chain in sorted(rows):
            for row in rows[chain]:
                stream.write("\t".join(str(row[column]) for column in CHAIN_COLUMNS) + "\n")


# TAP

def read_tap(path):
    with open(path) as stream:
        text = stream.read()
    ir_width = re.search(r"logic\s*\[(\d+):0\]\s*ir_shift\s*;", text)
    capture = re.search(r"CAPTURE_IR:\s*ir_shift\s*<=\s*(\d+)'b([01]+)\s*;", text)
    idcode = re.search(r"IDCODE_VALUE\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
    codes = re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", text)
    reset = re.search(r"if \(!trst_n\) begin\s*ir_shift <= [^;]+;\s*instruction <= IR_(\w+);", text)
    shift = re.search(r"else if \(state == SHIFT_DR\) begin\s*case \(instruction\)(.*?)endcase", text, re.S)
    if not (ir_width and capture and idcode and codes and reset and shift):
        raise DescriptionError(f"{relative(path)} no longer has the form that the description reads")
    lengths = {}
    for name, high in re.findall(r"IR_(\w+):\s*dr_shift(?:\[(\d+):0\])?\s*<=", shift.group(1)):
        lengths[name] = int(high) + 1 if high else 32
    default = re.search(r"default:\s*dr_shift\[0\]\s*<=\s*tdi", shift.group(1))
    if not default:
        raise DescriptionError(f"{relative(path)}: the one-bit register of the other instructions is gone")
    instructions = []
    for name, code in codes:
        instructions.append({"name": name, "code": code, "length": lengths.get(name, 1),
                             "source": f"IR_{name}, " + (f"Shift-DR of dr_shift[{lengths[name] - 1}:0]" if name in lengths
                                                          else "the one-bit default register")})
    return {"ir_length": int(ir_width.group(1)) + 1, "capture": capture.group(2), "idcode": int(idcode.group(1).replace("_", ""), 16),
            "reset": reset.group(1), "instructions": instructions}


def read_interface_tap(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"\nTAP\n---+\n(.*?)\n\S[^\n]*\n---+\n", text, re.S)
    if not section:
        raise DescriptionError("the interface has no section TAP")
    body = section.group(1)
    register = re.search(r"(\d+)-bit instruction register that captures ``([01]+)``", body)
    rows = {}
    for code, name, length in re.findall(r"^``([01]+)``\s+``(\w+)``\s+(\d+)", body, re.M):
        rows[code] = (name, int(length))
    others = re.search(r"^others\s+``(\w+)``\s+(\d+)", body, re.M)
    idcode = re.search(r"``0x([0-9a-fA-F_]+)``", body)
    if not (register and rows and others and idcode):
        raise DescriptionError("the interface's TAP table no longer has the form that the description reads")
    return {"ir_length": int(register.group(1)), "capture": register.group(2), "rows": rows,
            "others": (others.group(1), int(others.group(2))), "idcode": int(idcode.group(1).replace("_", ""), 16)}


def check_tap(tap, interface, failures):
    if tap["ir_length"] != interface["ir_length"]:
        failures.append(f"TAP: the RTL's instruction register has {tap['ir_length']} bits, the interface {interface['ir_length']}")
    if tap["capture"] != interface["capture"]:
        failures.append(f"TAP: the RTL captures {tap['capture']} into the instruction register, the interface {interface['capture']}")
    if tap["idcode"] != interface["idcode"]:
        failures.append(f"TAP: IDCODE {tap['idcode']:#010x} in the RTL, {interface['idcode']:#010x} in the interface")
    listed = dict(interface["rows"])
    for instruction in tap["instructions"]:
        entry = listed.pop(instruction["code"], None)
        if entry != (instruction["name"], instruction["length"]):
            failures.append(f"TAP: {instruction['name']} is {instruction['code']} with {instruction['length']} bits in the RTL, "
                            f"the interface has {entry}")
    for code, (name, length) in listed.items():
        if name != interface["others"][0] or length != 1:
            failures.append(f"TAP: the interface lists {name} at {code}, which the RTL does not decode")
    if interface["others"] != ("BYPASS", 1):
        failures.append(f"TAP: the interface gives other codes {interface['others']}, the RTL a one-bit bypass")


TAP_FIELDS = {
    "IDCODE": lambda tap: [("31:28", "version", f"{tap['idcode'] >> 28}"),
                           ("27:12", "part number", f"{(tap['idcode'] >> 12) & 0xffff}"),
                           ("11:1", "manufacturer", f"{(tap['idcode'] >> 1) & 0x7ff} (none)"),
                           ("0", "fixed", f"{tap['idcode'] & 1}")],
    "BIST_SELECT": lambda tap: [("5:0", "macro index", "captures the index in force; Update-DR loads it")],
    "BIST_RUN": lambda tap: [("0", "run", "captures 0; Update-DR with 1 starts the selected macro")],
    "BIST_STATUS": lambda tap: [("2", "fail", "the last run found a fault"),
                                ("1", "done", "the last run has ended"),
                                ("0", "busy", "a run is in progress")],
    "BYPASS": lambda tap: [("0", "bypass", "captures 0")],
}


def tap_rows(tap):
    rows = []
    for instruction in tap["instructions"] + [{"name": "BYPASS", "code": "others", "length": 1,
                                                 "source": "the one-bit register of every other code"}]:
        fields = TAP_FIELDS.get(instruction["name"])
        if fields is None:
            raise DescriptionError(f"the RTL decodes {instruction['name']}, which the description does not know")
        for bits, field, meaning in fields(tap):
            rows.append({"code": instruction["code"], "instruction": instruction["name"], "length": instruction["length"],
                         "bits": bits, "field": field, "meaning": meaning, "source": instruction["source"]})
    return rows


# BIST

def read_engines(rtl):
    """Size and read latency of the lane's and the top's March engines, from their instances."""
    engines = {}
    for level, path in (("lane", "vpu_lane.sv"), ("top", "vpu_bist_ctrl.sv")):
        with open(os.path.join(rtl, path)) as stream:
            text = stream.read()
        found = re.search(r"vpu_mbist\s*#\((.*?)\)\s*u_mbist", text, re.S)
        if not found:
            raise DescriptionError(f"{path} has no March engine u_mbist")
        parameters = dict(re.findall(r"\.(\w+)\s*\(\s*(?:\d+'b)?(\d+)\s*\)", found.group(1)))
        engines[level] = {"address_bits": int(parameters["ADDR_BITS"]), "data_bits": int(parameters["DATA_BITS"]),
                          "register_read": int(parameters.get("REGISTER_READ", 0))}
    with open(os.path.join(rtl, "vpu_mbist.sv")) as stream:
        text = stream.read()
    if "localparam logic [2:0] ELEMENT_LAST = 3'd5;" not in text or "background <= 1'b1;" not in text:
        raise DescriptionError("vpu_mbist.sv no longer runs six March elements over two backgrounds")
    return engines


def march_cycles(words, register_read):
    """March C- is 10 operations a word, run over a solid and a checkerboard background, one a cycle.
    The last read then takes 4 cycles to its compare and to done, one more with a registered read."""
    return 2 * 10 * words + 4 + register_read


def read_buffers(rtl):
    with open(os.path.join(rtl, "vpu_context.sv")) as stream:
        text = stream.read()
    buffers = {}
    for unit in ("spill", "restore"):
        found = re.search(rf"assign {unit}_bist_en = \{{bist_en & \(bist_sel == 2'd(\d)\), "
                          rf"bist_en & \(bist_sel == 2'd(\d)\)\}};", text)
        if not found:
            raise DescriptionError(f"vpu_context.sv: no select of the {unit} buffers for BIST")
        buffers[int(found.group(2))] = f"u_context.u_{unit}.g_buf[0].u_ram.u_macro"
        buffers[int(found.group(1))] = f"u_context.u_{unit}.g_buf[1].u_ram.u_macro"
    return buffers


def bist_rows(package, engines, buffers, lane_cells, top_cells, lanes, failures):
    rows = []
    banks = package["BANKS"]
    for lane in range(package["LANES"]):
        for bank in range(banks):
            rows.append({"index": lane * banks + bank, "instance": f"{lanes[lane]}/g_bank[{bank}].u_bank.u_macro",
                         "engine": f"lane {lane}", "level": "lane", "budget_mw": "2.5"})
    for buffer in sorted(buffers):
        rows.append({"index": package["LANES"] * banks + buffer, "instance": buffers[buffer], "engine": "top",
                     "level": "top", "budget_mw": "3"})
    if len(rows) != package["MACROS"]:
        failures.append(f"BIST: {len(rows)} macros described, the package has {package['MACROS']}")
    for row in rows:
        prefix, _, name = row["instance"].rpartition("/")
        cell = (lane_cells if prefix else top_cells).get(name)
        found = re.fullmatch(r"fake\w*?_(\d+)x(\d+)", cell or "")
        if not found:
            failures.append(f"BIST: macro {row['index']} {row['instance']} is not in the netlists")
            continue
        engine = engines[row["level"]]
        words, bits = int(found.group(1)), int(found.group(2))
        if words != 1 << engine["address_bits"] or bits != engine["data_bits"]:
            failures.append(f"BIST: {cell} is {words} x {bits}, its engine tests {1 << engine['address_bits']} x "
                            f"{engine['data_bits']}")
        cycles = march_cycles(words, engine["register_read"])
        wait = math.ceil((cycles + REQUEST_CYCLES) * CORE_PERIOD_NS / TCK_PERIOD_NS) + CROSSING_TCK
        select = format(row["index"], "06b")
        row.update({"cell": cell, "words": words, "bits": bits, "cycles": cycles,
                    "run_us": f"{cycles * CORE_PERIOD_NS / 1000:.2f}", "wait_tck": wait,
                    "select_tdi": select[::-1]})
    return rows


# reStructuredText

def rst_table(headers, rows):
    widths = [max(len(str(value)) for value in [header] + [row[index] for row in rows])
              for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,}"


def write_text(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract, to trace the top")
    parser.add_argument("--lane-chains", help="the lane's stitch report, compared with the layout")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", help="the top's stitch report, compared with the layout")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--out", required=True, help="folder for the generated files")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)
    failures = []

    try:
        package = package_values(os.path.join(options.rtl, "vpu_pkg.sv"))
        sources = {"lane layout": options.lane_def, "lane netlist": options.lane_netlist,
                   "top layout": options.top_def, "top netlist": options.top_netlist}
        origin = [f"Generated by {GENERATOR} ({TARGET}); edits are overwritten."]
        origin += [f"{what}: {relative(path)} (sha256 {fingerprint(path)})" for what, path in sources.items()]

        # chains from the layouts
        lefs = scan_chains.platform_lefs()
        lane_tracer = scan_chains.open_tracer(options.lane_def, lefs)
        lane_chains = scan_chains.trace(options.lane_def, lefs, lane_tracer)
        top_tracer = scan_chains.open_tracer(options.top_def, lefs + [options.lane_lef])
        top_chains = scan_chains.trace(options.top_def, lefs, top_tracer)
        if len(lane_chains) != package["LANE_SCAN_CHAINS"] or len(top_chains) != package["SCAN_CHAINS"]:
            failures.append(f"{len(lane_chains)} lane chains and {len(top_chains)} chains traced, not "
                            f"{package['LANE_SCAN_CHAINS']} and {package['SCAN_CHAINS']}")
        check_stitch_report("vpu_lane", options.lane_chains, lane_chains, failures)
        check_stitch_report("vpu_top", options.top_chains, top_chains, failures)

        lane_rows = lane_set(lane_tracer, lane_chains)
        top_rows, summary = top_set(top_tracer, top_chains, lane_tracer, lane_chains)
        lane_cells = netlist_cells(options.lane_netlist)
        top_cells = netlist_cells(options.top_netlist)
        lanes = sorted(name for name, cell in top_cells.items() if cell == "vpu_lane")
        if len(lanes) != package["LANES"]:
            raise DescriptionError(f"the top's netlist holds {len(lanes)} lanes, not {package['LANES']}")
        check_names(lane_rows, {"": lane_cells}, failures)
        check_names(top_rows, dict({"": top_cells}, **{lane: lane_cells for lane in lanes}), failures)

        # TAP and BIST from the RTL
        tap = read_tap(os.path.join(options.rtl, "vpu_tap.sv"))
        check_tap(tap, read_interface_tap(options.interface), failures)
        engines = read_engines(options.rtl)
        buffers = read_buffers(options.rtl)
        macros = bist_rows(package, engines, buffers, lane_cells, top_cells, lanes, failures)
    except (scan_chains.TraceError, DescriptionError, OSError, KeyError, ValueError) as error:
        print(f"FAIL test description: {error}")
        return 1

    # chain order
    write_chain_set(os.path.join(options.out, "vpu_lane_chains.tsv"), lane_rows,
                    origin + ["The lane's 10 chains, lane-local names, position 0 next to scan_in."])
    write_chain_set(os.path.join(options.out, "vpu_top_chains.tsv"), top_rows,
                    origin + ["The 40 chains of the unit, position 0 next to scan_in; lane cells as LANE/NAME."])
    summary_columns = ["chain", "scan_in", "scan_out", "length", "top_flops", "lane", "lane_chain", "lane_flops",
                       "lockup_latches", "falling_edge", "inverted"]
    with open(os.path.join(options.out, "scan_chains.tsv"), "w") as stream:
        stream.write("".join(f"# {line}\n" for line in origin))
        stream.write("\t".join(summary_columns) + "\n")
        for chain in sorted(summary):
            stream.write("\t".join(str(summary[chain][column]) for column in summary_columns) + "\n")
    lengths = [value["length"] for value in summary.values()]
    table = rst_table(["Chain", "In", "Out", "Flops", "Top", "Lane chain", "Latches", "Inverted"],
                      [[chain, f"``{value['scan_in']}``", f"``{value['scan_out']}``", number(value["length"]),
                        value["top_flops"], f"{value['lane']} {value['lane_chain']} ({number(value['lane_flops'])})",
                        value["lockup_latches"], "yes" if value["inverted"] else "no"]
                       for chain, value in sorted(summary.items())])
    note = "\n".join(f".. {line}" for line in origin)
    write_text(os.path.join(options.out, "chains.rst"),
               f"{note}\n\n{table}\nThe chains hold {number(min(lengths))} to {number(max(lengths))} flops and "
               f"{number(sum(value['lockup_latches'] for value in summary.values()))} lockup latches in all.\n")

    # TAP
    rows = tap_rows(tap)
    with open(os.path.join(options.out, "tap_registers.tsv"), "w") as stream:
        stream.write(f"# {origin[0]}\n# From {relative(os.path.join(options.rtl, 'vpu_tap.sv'))}; "
                     f"instruction register {tap['ir_length']} bits, captures {tap['capture']}, "
                     f"{tap['reset']} after reset.\n")
        columns = ["code", "instruction", "length", "bits", "field", "meaning", "source"]
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]) for column in columns) + "\n")
    instructions = tap["instructions"] + [{"name": "BYPASS", "code": "others", "length": 1,
                                             "source": "the one-bit register of every other code"}]
    codes = rst_table(["IR", "Instruction", "DR bits", "Read from"],
                      [[f"``{item['code']}``" if item["code"] != "others" else "others", f"``{item['name']}``",
                        item["length"], re.sub(r"(IR_\w+|dr_shift\[\d+:0\])", r"``\1``", item["source"])]
                       for item in instructions])
    fields = rst_table(["Instruction", "Bits", "Field", "Meaning"],
                       [[f"``{row['instruction']}``", row["bits"], row["field"], row["meaning"]] for row in rows])
    write_text(os.path.join(options.out, "tap.rst"),
               f".. {origin[0]}\n.. From {relative(os.path.join(options.rtl, 'vpu_tap.sv'))}.\n\n{codes}\n{fields}")

    # BIST
    columns = ["index", "instance", "cell", "words", "bits", "engine", "select_tdi", "cycles", "run_us", "wait_tck",
               "budget_mw"]
    with open(os.path.join(options.out, "bist_macros.tsv"), "w") as stream:
        stream.write("".join(f"# {line}\n" for line in origin))
        stream.write("# select_tdi: the six BIST_SELECT bits in the order they enter tdi.\n")
        stream.write("\t".join(columns) + "\n")
        for row in macros:
            stream.write("\t".join(str(row.get(column, "")) for column in columns) + "\n")
    write_text(os.path.join(options.out, "bist.rst"),
               note + "\n\n" + rst_table(["Index", "Macro", "Cell", "Engine", "Cycles", "Wait (TCK)", "mW"],
                                         [[row["index"], f"``{row['instance']}``", f"``{row.get('cell', '?')}``",
                                           row["engine"], number(row.get("cycles", 0)), row.get("wait_tck", ""),
                                           row["budget_mw"]] for row in macros]))

    print(f"test description: {len(top_rows)} chains of {number(min(lengths))} to {number(max(lengths))} flops, "
          f"{len(tap['instructions']) + 1} TAP instructions, {len(macros)} BIST macros; files in {relative(options.out)}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} test description from {relative(options.top_def)} and {relative(options.lane_def)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
