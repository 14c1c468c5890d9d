#!/usr/bin/env python3
"""Traces the scan chains of a placed or routed level through its DEF connectivity."""

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
RESET_FLOP = re.compile(r"^DFFASR")
LATCH = re.compile(r"^D[HL]Lx\d")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LOGIC_LIBRARIES = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
                   "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
# Cells between two scan elements. Repair buffers a long scan net in front of a
# scan mux and behind it; one such hop took 14 cells at the top.
PATH_DEPTH = 40


class TraceError(Exception):
    pass


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(paths):
    """Output functions of combinational cells, keyed by cell name without its flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = FLAVOUR.sub("", found.group(1)), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


class CellFunction:
    """One output's Boolean function, evaluated over named inputs."""

    def __init__(self, text):
        python = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        self.code = compile(python, text, "eval")

    def value(self, assignment):
        return eval(self.code, {}, assignment) & 1


class Netlist:
    """Instances, their placement and the nets of one DEF."""

    def __init__(self, path):
        self.units = 1000
        self.components = {}
        self.pin_net = {}
        self.net_pins = defaultdict(list)
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement)
                statement = []
        if not self.components or not self.net_pins:
            raise TraceError(f"{path} holds no components or no nets")

    def component(self, words):
        if words[0] != "-":
            return
        placement = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                placement = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units, words[at + 5])
        self.components[words[1]] = (words[2], placement)

    def net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        index = 2
        # connections stop at the first property, ahead of any wiring
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            key = (words[index + 1], words[index + 2])
            self.pin_net[key] = name
            self.net_pins[name].append(key)
            index = close + 1

    def master(self, inst):
        return self.components[inst][0]


class Tracer:
    def __init__(self, netlist, directions, sizes, functions):
        self.netlist = netlist
        self.directions = directions
        self.sizes = sizes
        self.functions = {cell: {pin: CellFunction(text) for pin, text in pins.items()}
                          for cell, pins in functions.items()}
        self.passes = {}
        self.enable_true, self.enable_false = self.enable_tree()

    def direction(self, key):
        inst, pin = key
        if inst == "PIN":
            return "PORT"
        return self.directions.get(self.netlist.master(inst), {}).get(pin, "UNKNOWN")

    def driven_net(self, inst, pin):
        return self.netlist.pin_net.get((inst, pin))

    def output_of(self, inst):
        pins = self.functions.get(FLAVOUR.sub("", self.netlist.master(inst)), {})
        return next(iter(pins.items())) if len(pins) == 1 else (None, None)

    def enable_tree(self):
        # scan_en and its buffered copies, split by polarity
        start = self.netlist.pin_net.get(("PIN", "scan_en"))
        if start is None:
            raise TraceError("no net on the port scan_en")
        true_nets, false_nets = set(), set()
        pending = [(start, False)]
        while pending:
            net, inverted = pending.pop()
            target = false_nets if inverted else true_nets
            if net in target:
                continue
            target.add(net)
            for inst, pin in self.netlist.net_pins[net]:
                if inst == "PIN":
                    continue
                output, function = self.output_of(inst)
                if function is None or function.inputs != [pin]:
                    continue
                net_out = self.driven_net(inst, output)
                if net_out:
                    pending.append((net_out, inverted != (function.value({pin: 1}) == 0)))
        return true_nets, false_nets

    def passes_through(self, inst, pin):
        """Whether a cell's output follows one input while scan_en is high: None, 0 (same) or 1 (inverted)."""
        output, function = self.output_of(inst)
        if function is None or pin not in function.inputs:
            return None, None
        fixed = {}
        for other in function.inputs:
            net = self.driven_net(inst, other)
            if net in self.enable_true:
                fixed[other] = 1
            elif net in self.enable_false:
                fixed[other] = 0
        if pin in fixed:
            return None, None
        key = (FLAVOUR.sub("", self.netlist.master(inst)), pin, tuple(sorted(fixed.items())))
        if key not in self.passes:
            free = [other for other in function.inputs if other != pin and other not in fixed]
            polarity = None
            for values in itertools.product((0, 1), repeat=len(free)):
                assignment = dict(fixed, **dict(zip(free, values)))
                low = function.value(dict(assignment, **{pin: 0}))
                high = function.value(dict(assignment, **{pin: 1}))
                seen = None if low == high else low
                if seen is None or (polarity is not None and seen != polarity):
                    polarity = None
                    break
                polarity = seen
            self.passes[key] = polarity
        return (output, self.passes[key]) if self.passes[key] is not None else (None, None)

    def is_partition(self, master):
        return master in self.sizes and self.sizes[master].kind.startswith("BLOCK")

    def targets(self, net, exclude):
        """Scan inputs that a net reaches through logic that scan_en opens for it."""
        found = []
        seen = set()
        pending = [(net, 0, 0)]
        while pending:
            current, inversions, depth = pending.pop()
            if current in seen or depth > PATH_DEPTH:
                continue
            seen.add(current)
            for inst, pin in self.netlist.net_pins[current]:
                if inst == "PIN":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("port", pin, None, inversions))
                    continue
                if inst in exclude or self.direction((inst, pin)) == "OUTPUT":
                    continue
                master = self.netlist.master(inst)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, "QN", inversions))
                elif RESET_FLOP.match(master) and pin == "D" and depth > 0:
                    found.append(("flop", inst, "QN", inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", inst, "Q", inversions))
                elif re.fullmatch(r"scan_in\[\d+\]", pin) and self.is_partition(master):
                    found.append(("partition", inst, pin, inversions))
                else:
                    output, inverted = self.passes_through(inst, pin)
                    net_out = self.driven_net(inst, output) if output else None
                    if net_out:
                        pending.append((net_out, inversions + inverted, depth + 1))
        return found

    def center(self, inst):
        master, placement = self.netlist.components[inst]
        if placement is None:
            raise TraceError(f"{inst} is not placed")
        box = check_floorplan.box_of((master,) + placement, self.sizes)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def chain(self, port):
        """Elements from a scan_in port to the scan_out port that it reaches."""
        net = self.netlist.pin_net.get(("PIN", port))
        if net is None:
            raise TraceError(f"no net on the port {port}")
        elements = []
        inversions = 0
        latched = False
        latch = None
        visited = set()
        previous = None
        while True:
            found = self.targets(net, {previous} if previous else set())
            if len(found) != 1:
                where = previous or port
                what = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4]) or "nothing"
                raise TraceError(f"after {where} the scan path reaches {len(found)} scan inputs ({what})")
            kind, name, output, extra = found[0]
            inversions += extra
            if kind == "port":
                return {"elements": elements, "out": name, "inversions": inversions, "out_latch": latch}
            if name in visited:
                raise TraceError(f"the chain from {port} loops at {name}")
            visited.add(name)
            if kind == "latch":
                latched = True
                latch = name
                net = self.driven_net(name, output)
                previous = name
                continue
            if kind == "partition":
                elements.append({"kind": "partition", "element": name, "pin": output, "x": 0.0, "y": 0.0,
                                 "hop": 0.0, "master": self.netlist.master(name), "inversions": inversions,
                                 "latch": latch})
                lane_out = output.replace("scan_in", "scan_out")
                net = self.driven_net(name, lane_out)
                if net is None:
                    raise TraceError(f"{name} drives nothing from {lane_out}")
                previous = name
                latched = False
                latch = None
                continue
            x, y = self.center(name)
            last = next((element for element in reversed(elements) if element["kind"] != "partition"), None)
            hop = abs(x - last["x"]) + abs(y - last["y"]) if last and elements[-1]["kind"] != "partition" else 0.0
            inversions += 1
            if not elements:
                row_kind = "port"
            elif latched or elements[-1]["kind"] == "partition":
                row_kind = "lockup"
            else:
                row_kind = "flop"
            elements.append({"kind": row_kind, "element": name, "x": x, "y": y, "hop": hop,
                             "master": self.netlist.master(name), "inversions": inversions, "latch": latch})
            latched = False
            latch = None
            net = self.driven_net(name, output)
            if net is None:
                raise TraceError(f"{name} drives nothing from {output}")
            previous = name


def scan_ports(netlist):
    ports = sorted((pin for inst, pin in netlist.pin_net if inst == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin)),
                   key=check_floorplan.bit_index)
    if not ports:
        raise TraceError("no scan_in ports")
    return ports


def open_tracer(def_path, lefs):
    sizes = check_floorplan.read_lefs(lefs)
    directions = read_pin_directions(lefs)
    functions = read_functions([os.path.join(check_floorplan.PLATFORM, "lib", "NLDM", name) for name in LOGIC_LIBRARIES])
    return Tracer(Netlist(def_path), directions, sizes, functions)


def trace(def_path, lefs, tracer=None):
    tracer = tracer or open_tracer(def_path, lefs)
    netlist = tracer.netlist
    chains = {}
    for port in scan_ports(netlist):
        chains[check_floorplan.bit_index(port)] = tracer.chain(port)
    return chains


def platform_lefs():
    return [os.path.join(check_floorplan.PLATFORM, path) for path in check_floorplan.PLATFORM_LEFS]


def write_rows(chains, path):
    with open(path, "w") as stream:
        stream.write("chain\tindex\tkind\telement\tx\ty\thop\tmaster\tinversions\n")
        for chain, description in sorted(chains.items()):
            for index, element in enumerate(description["elements"]):
                stream.write(f"{chain}\t{index}\t{element['kind']}\t{element['element']}\t{element['x']:.3f}\t"
                             f"{element['y']:.3f}\t{element['hop']:.3f}\t{element['master']}\t{element['inversions']}\n")


def as_rows(chains):
    """The chains as check_floorplan reads them from the stitch report."""
    rows = {}
    for chain, description in chains.items():
        rows[chain] = [{"kind": element["kind"], "element": element["element"], "hop": str(element["hop"])}
                       for element in description["elements"]]
    return rows


def flop_count(description):
    return sum(1 for element in description["elements"] if element["kind"] != "partition")


def full_chains(top_chains, lane_chains):
    """Length and inversions of each top chain with the lane chain that it passes."""
    result = {}
    for chain, description in top_chains.items():
        length = flop_count(description)
        inversions = description["inversions"]
        for element in description["elements"]:
            if element["kind"] == "partition":
                lane_chain = check_floorplan.bit_index(element["pin"])
                if lane_chain not in lane_chains:
                    raise TraceError(f"chain {chain} enters lane chain {lane_chain}, which the lane does not have")
                length += flop_count(lane_chains[lane_chain])
                inversions += lane_chains[lane_chain]["inversions"]
        result[chain] = {"length": length, "inversions": inversions, "out": description["out"]}
    return result


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vpu_lane", "vpu_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-def", help="the lane's DEF, for the top's whole chains")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the top")
    parser.add_argument("--report", help="where the traced chains are written")
    options = parser.parse_args(arguments)

    lefs = platform_lefs()
    if options.level == "vpu_top":
        if not (options.lane_lef and options.lane_def):
            print("FAIL scan chains: the top needs --lane-lef and --lane-def")
            return 1
        lefs.append(options.lane_lef)
    checker = check_floorplan.Checker()
    try:
        chains = trace(options.def_file, lefs)
        if options.level == "vpu_top":
            lane_chains = trace(options.lane_def, platform_lefs())
    except (TraceError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan chains of {options.level}: {error}")
        return 1
    if options.report:
        write_rows(chains, options.report)

    rows = as_rows(chains)
    check_floorplan.check_chain_hops(checker, rows)
    for chain, description in sorted(chains.items()):
        wanted = f"scan_out[{chain}]"
        checker.expect(description["out"] == wanted, f"chain {chain} leaves at {description['out']}, not {wanted}")
    if options.level == "vpu_lane":
        checker.expect(len(chains) == 10, f"{len(chains)} lane chains, not 10")
        check_floorplan.check_balance(checker, {chain: flop_count(description) for chain, description in chains.items()},
                                      "lane chains")
    else:
        checker.expect(len(chains) == 40, f"{len(chains)} chains, not 40")
        check_floorplan.check_chain_hops(checker, as_rows(lane_chains))
        whole = full_chains(chains, lane_chains)
        check_floorplan.check_balance(checker, {chain: value["length"] for chain, value in whole.items()}, "chains")
    longest_hop = max((element["hop"] for description in chains.values() for element in description["elements"]
                       if element["kind"] == "flop"), default=0.0)
    print(f"{options.level}: longest hop between flops without a lockup latch {longest_hop:.1f} um")

    for failure in checker.failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"{verdict} scan chains of {options.level} from {options.def_file}: "
          f"{checker.passes} checks passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
