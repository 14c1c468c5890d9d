#!/usr/bin/env python3
"""Gate-level form of the vfmul zero addend in the lane, and the spare cells within its reach."""

import argparse
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import scan_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORM = os.path.join(ROOT, "flow", "vfmul_zero_addend.tsv")
SDC = os.path.join(ROOT, "constraints", "vpu_lane.sdc")

KINDS = {
    "inv": r"INVx", "buf": r"BUFx", "nand2": r"NAND2x", "nor2": r"NOR2x", "and2": r"AND2x", "or2": r"OR2x",
    "aoi22": r"AOI22x", "oai22": r"OAI22x", "ao22": r"AO22x", "flop": r"SDFHx", "tie": r"TIE(HI|LO)x",
}
# The cells of the spare groups, whose reach the form gives; a listing with
# other cells has its reach worked out again from the form's figures.
SPARE_CELLS = {"nor2": "NOR2x1_ASAP7_75t_SL", "or2": "OR2x2_ASAP7_75t_SL"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SS_LIBRARIES = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DH|DL|ICG|fake)")
MARGIN_PS = 5.0
WIRE_LAYER = "M3"
# A cone with more free inputs than this is not enumerated.
MOST_LEAVES = 16
# The listing rounds centres to 1 nm.
CENTRE_TOLERANCE_UM = 0.01

FORM_COLUMNS = ["gate", "kind", "cell", "inputs", "drivers", "output", "cut_nets", "loads_moved", "bits",
                "slack_ps", "budget_ps", "slew_ps", "load_ff", "tree_um", "reach_um"]
SPARE_COLUMNS = ["instance", "cell", "kind", "x_um", "y_um"]


class FormError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def platform_dir():
    return os.environ.get("PLATFORM_DIR", check_floorplan.PLATFORM)


def flavour_of(cell):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not found:
        raise FormError(f"cell {cell} has no ASAP7 flavour")
    return FLAVOURS[found.group(1)]


def ss_libraries(flavours):
    paths = []
    for flavour in sorted(flavours):
        for group, date in SS_LIBRARIES.items():
            path = os.path.join(platform_dir(), "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz")
            if not os.path.exists(path):
                raise FormError(f"no library {path}")
            paths.append(path)
    return paths


# liberty
class Liberty:
    """Input pin capacitance of every cell, and delay tables of the cells asked for."""

    def __init__(self, paths, timed):
        self.capacitance = {}
        self.arcs = defaultdict(list)
        for path in paths:
            self.read(path, set(timed))
        missing = [cell for cell in timed if cell not in self.arcs]
        if missing:
            raise FormError(f"no delay tables for {', '.join(missing)}")

    def read(self, path, timed):
        cell = pin = table = None
        with gzip.open(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "cell" and line.startswith("  cell ("):
                    cell, pin, table = re.search(r"\((\w+)\)", line).group(1), None, None
                elif words[0] == "pin" and cell:
                    pin = re.search(r"\((\w+)\)", line).group(1)
                elif words[0] == "capacitance" and cell and pin:
                    self.capacitance[(cell, pin)] = float(words[2].rstrip(";"))
                elif cell in timed and words[0] in ("cell_rise", "cell_fall"):
                    table = []
                elif table is not None:
                    table.append(line)
                    if words[0] == "}":
                        self.arcs[cell].append(parse_table("".join(table)))
                        table = None

    def delay(self, cell, slew, load):
        return max(lookup(table, slew, load) for table in self.arcs[cell])

    def drive(self, cell, slew, load):
        """kOhm, from the slope of the worst arc over 20 fF beyond the load"""
        return (self.delay(cell, slew, load + 20.0) - self.delay(cell, slew, load)) / 20.0


def parse_table(text):
    # ASAP7 delay tables: index_1 is the input slew, index_2 the load
    first = [float(value) for value in re.search(r'index_1 \("([^"]*)"\)', text).group(1).split(",")]
    second = [float(value) for value in re.search(r'index_2 \("([^"]*)"\)', text).group(1).split(",")]
    body = re.search(r"values \((.*)\);", text, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]
    return first, second, rows


def bracket(axis, value):
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def lookup(table, slew, load):
    first, second, rows = table
    i0, i1, u = bracket(first, slew)
    j0, j1, v = bracket(second, load)
    return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
            + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


def wire_rc():
    """(kOhm/um, fF/um) of the wire layer in the platform's RC settings"""
    path = os.path.join(platform_dir(), "setRC.tcl")
    with open(path) as stream:
        for line in stream:
            found = re.match(rf"\s*set_layer_rc -layer {WIRE_LAYER} -resistance (\S+) -capacitance (\S+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise FormError(f"{path} sets no RC for {WIRE_LAYER}")


def reach_um(liberty, cell, budget, slew, load, tree):
    """How far the cell may stand from its anchor, with the detour of twice that
    distance in wire between the driver, the cell and the moved loads."""
    resistance, capacitance = wire_rc()
    total = load + capacitance * tree
    gate = liberty.delay(cell, slew, total)
    drive = liberty.drive(cell, slew, total)
    spare = budget - MARGIN_PS - gate - resistance * tree * (capacitance * tree / 2 + load)
    if spare <= 0:
        return 0.0
    a = 2 * resistance * capacitance
    b = 2 * drive * capacitance + 2 * resistance * total
    return (-b + math.sqrt(b * b + 4 * a * spare)) / (2 * a)


def spanning_length(points):
    """rectilinear minimum spanning tree over the points, um"""
    if len(points) < 2:
        return 0.0
    distance = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in points]
    left = set(range(1, len(points)))
    total = 0.0
    while left:
        nearest = min(left, key=lambda index: distance[index])
        total += distance[nearest]
        left.remove(nearest)
        x, y = points[nearest]
        for index in left:
            distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
    return total


# layout
class Layout:
    def __init__(self, def_path):
        if not os.path.exists(def_path):
            raise FormError(f"no DEF {def_path}")
        lefs = [os.path.join(platform_dir(), path) for path in check_floorplan.PLATFORM_LEFS]
        for path in lefs:
            if not os.path.exists(path):
                raise FormError(f"no LEF {path}")
        self.netlist = scan_chains.Netlist(def_path)
        self.sizes = check_floorplan.read_lefs(lefs)
        self.directions = scan_chains.read_pin_directions(lefs)
        self.names = {plain(name): name for name in self.netlist.components}

    def raw(self, name):
        if name not in self.names:
            raise FormError(f"no instance {name} in the DEF")
        return self.names[name]

    def master(self, name):
        return self.netlist.master(self.raw(name))

    def centre(self, name):
        master, placement = self.netlist.components[self.raw(name)]
        if placement is None:
            raise FormError(f"{name} is not placed")
        if master not in self.sizes:
            raise FormError(f"no LEF for {master}")
        x, y, orientation = placement
        width, height = self.sizes[master].width, self.sizes[master].height
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def net_of(self, name, pin):
        return self.netlist.pin_net.get((self.raw(name), pin))

    def is_output(self, key):
        inst, pin = key
        return inst != "PIN" and self.directions.get(self.netlist.master(inst), {}).get(pin) == "OUTPUT"

    def driver(self, net):
        drivers = [key for key in self.netlist.net_pins.get(net, []) if self.is_output(key)]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [key for key in self.netlist.net_pins.get(net, []) if key[0] != "PIN" and not self.is_output(key)]


# logic of the operand cones
class Logic:
    def __init__(self, layout):
        self.layout = layout
        self.functions = {cell: {pin: scan_chains.CellFunction(text) for pin, text in pins.items()}
                          for cell, pins in scan_chains.read_functions(ss_libraries(["RVT"])).items()}
        self.depths = {}

    def gate(self, net):
        """(inst, output pin, function) of the combinational driver, or None for a leaf"""
        key = self.layout.driver(net)
        if key is None:
            return None
        inst, pin = key
        master = self.layout.netlist.master(inst)
        if SEQUENTIAL.match(master):
            return None
        function = self.functions.get(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master), {}).get(pin)
        # tie cells count as free inputs
        if function is None or not function.inputs:
            return None
        return inst, pin, function

    def inputs(self, inst, function):
        pins = self.layout.netlist.pin_net
        return [(pin, pins[(inst, pin)]) for pin in function.inputs]

    def cone(self, net):
        """(gates from the leaves on, leaf nets)"""
        order, leaves, seen = [], set(), set()
        pending = [(net, False)]
        while pending:
            current, expanded = pending.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            gate = self.gate(current)
            if gate is None:
                leaves.add(current)
                continue
            pending.append((current, True))
            pending.extend((input_net, False) for _, input_net in self.inputs(gate[0], gate[2]))
        return order, leaves

    def depth(self, net):
        if net not in self.depths:
            order, _ = self.cone(net)
            for current in order:
                inst, _, function = self.gate(current)
                self.depths[current] = 1 + max(self.depths.get(input_net, 0)
                                               for _, input_net in self.inputs(inst, function))
        return self.depths.get(net, 0)

    def evaluate(self, nets, variables, overrides=None):
        """Truth tables of the nets over every value of the variables, as bit masks.
        overrides maps (inst, pin) to a function of the pin's table and of the evaluator."""
        if len(variables) > MOST_LEAVES:
            raise FormError(f"a cone with {len(variables)} free inputs")
        rows = 1 << len(variables)
        full = (1 << rows) - 1
        memo = {}
        for index, variable in enumerate(variables):
            block = 1 << index
            pattern = 0
            for row in range(rows):
                if row & block:
                    pattern |= 1 << row
            memo[variable] = pattern
        overrides = overrides or {}

        def value(net):
            if net in memo:
                return memo[net]
            gate = self.gate(net)
            if gate is None:
                raise FormError(f"net {net} is outside the enumerated cone")
            inst, _, function = gate
            assignment = {}
            for pin, input_net in self.inputs(inst, function):
                assignment[pin] = value(input_net)
                if (inst, pin) in overrides:
                    assignment[pin] = overrides[(inst, pin)](assignment[pin], value)
            memo[net] = eval(function.code, {}, assignment) & full
            return memo[net]

        return [value(net) for net in nets], full


def gated(operation, control):
    if operation == "and_not":
        return lambda table, value: table & ~value(control)
    return lambda table, value: table | value(control)


# the form
# Synthesis keeps every register in its own polarity, so the D net of
# in_fma_product_only is the control itself and in_c's D is operand_c.
def slice_bits(layout):
    bits = defaultdict(dict)
    controls = {}
    for name in layout.names:
        found = re.match(r"^(.*u_slice)\.in_c\[(\d+)\]\$", name)
        if found:
            bits[found.group(1)][int(found.group(2))] = name
        found = re.match(r"^(.*u_slice)\.in_fma_product_only\$", name)
        if found:
            controls[found.group(1)] = name
    if not bits:
        raise FormError("no in_c registers of a slice in the DEF")
    for prefix, registers in bits.items():
        if sorted(registers) != list(range(32)):
            raise FormError(f"{prefix} has in_c bits {sorted(registers)}")
        if prefix not in controls:
            raise FormError(f"{prefix} has no in_fma_product_only register")
    return bits, controls


def exclusive_gates(layout, logic, register, d_net):
    """{inst: function} of the gates whose output reaches nothing but this register's D pin"""
    found = {}
    if layout.loads(d_net) != [(layout.raw(register), "D")] or logic.gate(d_net) is None:
        return found
    first = logic.gate(d_net)
    found[first[0]] = first[2]
    grown = True
    while grown:
        grown = False
        for inst, function in list(found.items()):
            for _, input_net in logic.inputs(inst, function):
                gate = logic.gate(input_net)
                if gate and gate[0] not in found and all(load[0] in found for load in layout.loads(input_net)):
                    found[gate[0]] = gate[2]
                    grown = True
    return found


def candidates(layout, logic, register, control):
    """(inst, pin, net, operation) of the pins whose gating by the control clears
    the register's D, and the leaves of its cone"""
    d_net = layout.net_of(register, "D")
    _, leaves = logic.cone(d_net)
    _, control_leaves = logic.cone(control)
    variables = sorted(leaves | control_leaves)
    (base, control_table), _ = logic.evaluate([d_net, control], variables)
    wanted = base & ~control_table
    found = []
    for inst, function in sorted(exclusive_gates(layout, logic, register, d_net).items()):
        for pin, net in logic.inputs(inst, function):
            for operation in ("and_not", "or"):
                (result,), _ = logic.evaluate([d_net], variables, {(inst, pin): gated(operation, control)})
                if result == wanted:
                    found.append((inst, pin, net, operation))
    return found, leaves


def bit_ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{first}-{last}" if last > first else f"{first}" for first, last in runs)


class Cell:
    def __init__(self, kind, inputs, pins, control, bits):
        self.kind = kind
        self.inputs = inputs
        self.pins = pins
        self.control = control
        self.bits = bits
        self.name = self.output = ""
        self.figures = {}

    def value(self, evaluate):
        first, second = (evaluate(net) for _, net in self.inputs)
        if self.kind == "nor2":
            return ~(first | second)
        return first | second


def plan(layout, logic):
    bits, controls = slice_bits(layout)
    found, cones = {}, {}
    for prefix in sorted(bits):
        control = layout.net_of(controls[prefix], "D")
        for index in range(32):
            pins, cones[(prefix, index)] = candidates(layout, logic, bits[prefix][index], control)
            found[(prefix, index)] = [(entry, control) for entry in pins]
    counts = defaultdict(int)
    for leaves in cones.values():
        for leaf in leaves:
            counts[leaf] += 1
    shared = sorted(leaf for leaf, count in counts.items() if count > 1)

    # Only selects, whose cones hold nothing but the leaves that the bits
    # share, are gated: one cell then serves many bits.
    tables = {}

    def table(net):
        if net not in tables:
            _, leaves = logic.cone(net)
            tables[net] = logic.evaluate([net], shared)[0][0] if leaves <= set(shared) else None
        return tables[net]

    keyed = defaultdict(list)
    for bit, entries in found.items():
        for (inst, pin, net, operation), control in entries:
            if table(net) is not None:
                keyed[bit].append(((operation, control, table(net)), inst, pin, net))
        if not keyed[bit]:
            prefix, index = bit
            raise FormError(f"no select of {prefix} bit {index} clears it")

    # fewest groups that cover every bit
    uncovered = set(keyed)
    groups = []
    while uncovered:
        cover = defaultdict(set)
        for bit in uncovered:
            for key, *_ in keyed[bit]:
                cover[key].add(bit)
        key = min(cover, key=lambda key: (-len(cover[key]), key[0], key[1], key[2]))
        pins = []
        for bit in sorted(cover[key]):
            inst, pin, net = min(entry[1:] for entry in keyed[bit] if entry[0] == key)
            pins.append((bit, inst, pin, net))
        groups.append((key, pins))
        uncovered -= cover[key]

    # the nets that can drive a cell, by truth table
    catalogue = defaultdict(list)
    for bit in keyed:
        for net in logic.cone(layout.net_of(bits[bit[0]][bit[1]], "D"))[0] + sorted(cones[bit]):
            if table(net) is not None:
                catalogue[table(net)].append(net)
    full = (1 << (1 << len(shared))) - 1

    def source(wanted):
        nets = sorted({net for net in catalogue.get(wanted, []) if layout.driver(net)},
                      key=lambda net: (logic.depth(net), net))
        return nets[0] if nets else None

    cells = []
    for (operation, control, table_value), pins in groups:
        if operation == "and_not":
            kind, first = "nor2", source(~table_value & full)
        else:
            kind, first = "or2", source(table_value)
        if first is None:
            raise FormError(f"no net carries the {'complement of the ' if operation == 'and_not' else ''}"
                            f"select on {pins[0][3]}")
        nets = {net for *_, net in pins}
        whole = len(nets) == 1 and {(inst, pin) for _, inst, pin, _ in pins} == set(layout.loads(nets.pop()))
        parts = defaultdict(list)
        for entry in pins:
            parts["" if whole else entry[0][0]].append(entry)
        for part in parts.values():
            cells.append(Cell(kind, [("A", first), ("B", control)], [(inst, pin, net) for _, inst, pin, net in part],
                              control, [bit for bit, *_ in part]))
    for number, cell in enumerate(cells):
        cell.name = f"vfmul_zero_{number}"
        cell.output = f"vfmul_zero_{number}_y"
    return bits, cells


def prove(layout, logic, bits, cells):
    """Every in_c D, with the cells in place, over every value of its cone's leaves"""
    overrides = {}
    for cell in cells:
        for inst, pin, _ in cell.pins:
            overrides[(inst, pin)] = lambda table, value, cell=cell: cell.value(value)
    widest = 0
    for prefix in sorted(bits):
        for index, register in sorted(bits[prefix].items()):
            d_net = layout.net_of(register, "D")
            control = next(cell.control for cell in cells if (prefix, index) in cell.bits)
            leaves = set(logic.cone(d_net)[1]) | logic.cone(control)[1]
            for cell in cells:
                for _, net in cell.inputs:
                    leaves |= logic.cone(net)[1]
            variables = sorted(leaves)
            widest = max(widest, len(variables))
            (base, control_table), _ = logic.evaluate([d_net, control], variables)
            (result,), _ = logic.evaluate([d_net], variables, overrides)
            if result != base & ~control_table:
                raise FormError(f"the form does not clear {register} under its control, or changes it without")
    return widest


# timing
TIMING_SCRIPT = """\
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{R L SL}} {{
    read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef
}}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {{RVT LVT SLVT}} {{
    dict for {{group date}} {{INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}} {{
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${{group}}_${{flavour}}_SS_nldm_$date.lib*]
    }}
}}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def {def_path}

set clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef {spef}
report_worst_slack -max -digits 1

set out [open {report} w]
foreach net {{{nets}}} {{
    foreach pin [get_pins -of_objects [get_nets $net]] {{
        set figures [list [get_full_name $pin] [get_property $pin direction]]
        foreach property {{slack_max_rise slack_max_fall arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall}} {{
            lappend figures [get_property $pin $property]
        }}
        puts $out [join $figures \\t]
    }}
}}
close $out
"""


def number(text):
    try:
        return float(text)
    except ValueError:
        return math.inf


def pin_timing(def_path, spef, nets, work):
    """{inst/pin: (slack rise, fall, arrival rise, fall, slew rise, fall)} at SS in func mode"""
    if not os.path.exists(spef):
        raise FormError(f"no SPEF {spef}")
    def_path = os.path.abspath(def_path)
    spef = os.path.abspath(spef)
    report = os.path.join(work, "pins.tsv")
    script = os.path.join(work, "pins.tcl")
    with open(script, "w") as stream:
        stream.write(TIMING_SCRIPT.format(platform=platform_dir(), def_path=def_path, sdc=SDC, spef=spef,
                                          report=report, nets=" ".join("{" + net + "}" for net in sorted(nets))))
    environment = dict(os.environ, SIGNOFF_MODE="func")
    run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", script], cwd=work, env=environment,
                         capture_output=True, text=True)
    with open(os.path.join(work, "pins.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    worst = re.search(r"worst slack max (\S+)", run.stdout)
    if run.returncode != 0 or not worst or not os.path.exists(report):
        raise FormError(f"the timing session failed, see {work}/pins.log")
    figures = {}
    with open(report) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            figures[fields[0]] = tuple(number(value) for value in fields[2:8])
    return float(worst.group(1)), figures


def measure(layout, cells, def_path, spef, work):
    nets = set()
    for cell in cells:
        nets |= {net for _, _, net in cell.pins} | {net for _, net in cell.inputs}
    worst, figures = pin_timing(def_path, spef, nets, work)
    flavours = {flavour_of(SPARE_CELLS[cell.kind]) for cell in cells}
    loads = {layout.master(plain(inst)) for cell in cells for inst, _, _ in cell.pins}
    liberty = Liberty(ss_libraries(flavours | {flavour_of(master) for master in loads}),
                      sorted({SPARE_CELLS[cell.kind] for cell in cells}))

    def timed(inst, pin):
        name = f"{plain(inst)}/{pin}"
        if name not in figures or math.isinf(max(figures[name])):
            raise FormError(f"no timed path through {name}")
        return figures[name]

    for cell in cells:
        moved = [timed(inst, pin) for inst, pin, _ in cell.pins]
        slack = min(min(entry[0], entry[1]) for entry in moved)
        required = min(min(entry[2] + entry[0], entry[3] + entry[1]) for entry in moved)
        arrivals = [timed(*layout.driver(net)) for _, net in cell.inputs]
        # The new paths from the cell's inputs, the control among them, must keep it too.
        budget = min(slack, required - max(max(entry[2], entry[3]) for entry in arrivals))
        slew = max(max(entry[4], entry[5]) for entry in arrivals)
        load = sum(liberty.capacitance[(layout.master(plain(inst)), pin)] for inst, pin, _ in cell.pins)
        tree = spanning_length([layout.centre(plain(inst)) for inst, _, _ in cell.pins])
        cell.figures = {"slack_ps": slack, "budget_ps": budget, "slew_ps": slew, "load_ff": load, "tree_um": tree,
                        "reach_um": reach_um(liberty, SPARE_CELLS[cell.kind], budget, slew, load, tree)}
    return worst


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def write_form(path, layout, cells, worst, def_path):
    resistance, capacitance = wire_rc()
    with open(path, "w") as stream:
        stream.write("# Gate-level form of the vfmul zero addend (in_c cleared for vfmul on its D side) for the "
                     "spare plan's check, derived by script (spare_fix_reach.py form) from the routed lane\n")
        stream.write(f"# DEF sha256 {fingerprint(def_path)}, SS, func mode, its SPEF (worst slack {worst:.1f} ps); "
                     f"the reach keeps {MARGIN_PS:.0f} ps with a detour of twice the reach on {WIRE_LAYER} "
                     f"({resistance * 1000:.1f} ohm/um, {capacitance:.3f} fF/um)\n")
        stream.write("\t".join(FORM_COLUMNS) + "\n")
        for cell in cells:
            drivers = [layout.driver(net) for _, net in cell.inputs]
            parts = defaultdict(list)
            for prefix, index in cell.bits:
                parts[plain(prefix)].append(index)
            fields = {
                "gate": cell.name, "kind": cell.kind, "cell": SPARE_CELLS[cell.kind],
                "inputs": ",".join(f"{pin}={net}" for pin, net in cell.inputs),
                "drivers": ",".join(f"{plain(inst)}/{pin}" for inst, pin in drivers),
                "output": cell.output,
                "cut_nets": ",".join(sorted({net for _, _, net in cell.pins})),
                "loads_moved": ",".join(f"{plain(inst)}/{pin}" for inst, pin, _ in cell.pins),
                "bits": " ".join(f"{prefix}:{bit_ranges(indices)}" for prefix, indices in sorted(parts.items())),
            }
            fields.update({key: f"{value:.1f}" for key, value in cell.figures.items()})
            stream.write("\t".join(fields[column] for column in FORM_COLUMNS) + "\n")


def make_form(options):
    layout = Layout(options.def_path)
    logic = Logic(layout)
    bits, cells = plan(layout, logic)
    widest = prove(layout, logic, bits, cells)
    registers = sum(len(registers) for registers in bits.values())
    print(f"form: {len(cells)} cells for {registers} in_c registers in {len(bits)} slices; every in_c D cleared "
          f"with the control and unchanged without, over all values of up to {widest} cone inputs")
    work = os.path.abspath(options.work or tempfile.mkdtemp(prefix="spare_fix_reach."))
    os.makedirs(work, exist_ok=True)
    spef = options.spef or os.path.splitext(options.def_path)[0] + ".spef"
    worst = measure(layout, cells, os.path.abspath(options.def_path), os.path.abspath(spef), work)
    write_form(options.out, layout, cells, worst, options.def_path)
    for cell in cells:
        print(f"{cell.name} {cell.kind} {len(cell.pins)} loads, slack {cell.figures['slack_ps']:.1f} ps, "
              f"budget {cell.figures['budget_ps']:.1f} ps, reach {cell.figures['reach_um']:.1f} um")
    print(f"written {options.out}")


# the check
def read_table(path, columns, what):
    if not os.path.exists(path):
        raise FormError(f"no {what} {path}")
    rows = []
    header = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != columns:
                    raise FormError(f"{path}:{line_number}: header is not {' '.join(columns)}")
                header = fields
                continue
            if len(fields) != len(columns):
                raise FormError(f"{path}:{line_number}: {len(fields)} fields, {len(columns)} wanted")
            rows.append((line_number, dict(zip(columns, fields))))
    if not rows:
        raise FormError(f"{path} lists nothing")
    return rows


def kind_of(cell):
    kinds = [kind for kind, pattern in KINDS.items() if re.match(pattern, cell)]
    return kinds[0] if len(kinds) == 1 else None


def read_form(path):
    gates = []
    for line, row in read_table(path, FORM_COLUMNS, "form"):
        where = f"{path}:{line}"
        if row["kind"] not in KINDS or row["kind"] == "tie":
            raise FormError(f"{where}: unknown kind {row['kind']}")
        if kind_of(row["cell"]) != row["kind"]:
            raise FormError(f"{where}: {row['cell']} is no {row['kind']}")
        try:
            inputs = [tuple(entry.split("=")) for entry in row["inputs"].split(",")]
            drivers = [tuple(entry.rsplit("/", 1)) for entry in row["drivers"].split(",")]
            loads = [tuple(entry.rsplit("/", 1)) for entry in row["loads_moved"].split(",")]
            figures = {key: float(row[key]) for key in FORM_COLUMNS[9:]}
        except ValueError:
            raise FormError(f"{where}: unparsed row")
        if (any(len(entry) != 2 for entry in inputs + drivers + loads) or len(inputs) != len(drivers)
                or not all(math.isfinite(value) for value in figures.values())):
            raise FormError(f"{where}: unparsed row")
        if any(gate["gate"] == row["gate"] for gate in gates):
            raise FormError(f"{where}: {row['gate']} listed twice")
        gates.append(dict(row, inputs=inputs, drivers=drivers, loads=loads, cut=row["cut_nets"].split(","),
                          figures=figures, where=where))
    return gates


def read_spares(path):
    spares = []
    for line, row in read_table(path, SPARE_COLUMNS, "spare listing"):
        where = f"{path}:{line}"
        if not row["instance"].startswith("spare"):
            raise FormError(f"{where}: {row['instance']} is not named as a spare")
        if row["kind"] not in KINDS:
            raise FormError(f"{where}: unknown kind {row['kind']}")
        if kind_of(row["cell"]) != row["kind"]:
            raise FormError(f"{where}: {row['cell']} is no {row['kind']}")
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise FormError(f"{where}: unparsed row")
        if not (math.isfinite(x) and math.isfinite(y)):
            raise FormError(f"{where}: unparsed row")
        if any(spare["instance"] == row["instance"] for spare in spares):
            raise FormError(f"{where}: {row['instance']} listed twice")
        spares.append({"instance": row["instance"], "cell": row["cell"], "kind": row["kind"], "x": x, "y": y,
                       "where": where})
    return spares


def check_form_on(layout, gates):
    """Every net and pin of the form as the DEF connects them"""
    for gate in gates:
        for (_, net), (inst, pin) in zip(gate["inputs"], gate["drivers"]):
            if layout.net_of(inst, pin) != net:
                raise FormError(f"{gate['where']}: {inst}/{pin} does not drive {net} in this DEF")
        for inst, pin in gate["loads"]:
            if layout.net_of(inst, pin) not in gate["cut"]:
                raise FormError(f"{gate['where']}: {inst}/{pin} is on none of {' '.join(gate['cut'])} in this DEF")


def check_spares_on(layout, spares):
    for spare in spares:
        name = spare["instance"]
        if layout.master(name) != spare["cell"]:
            raise FormError(f"{spare['where']}: {name} is a {layout.master(name)} in the DEF")
        x, y = layout.centre(name)
        if abs(x - spare["x"]) > CENTRE_TOLERANCE_UM or abs(y - spare["y"]) > CENTRE_TOLERANCE_UM:
            raise FormError(f"{spare['where']}: {name} is centred at ({x:.3f}, {y:.3f}) in the DEF")


def anchor(layout, gate):
    points = [layout.centre(inst) for inst, _ in gate["drivers"] + gate["loads"]]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def check(options):
    gates = read_form(options.form)
    spares = read_spares(options.spares)
    layout = Layout(options.def_path)
    check_form_on(layout, gates)
    if not options.listing_only:
        check_spares_on(layout, spares)

    # Spares of another cell than the form's get their reach from its figures.
    other = sorted({spare["cell"] for spare in spares for gate in gates
                    if spare["kind"] == gate["kind"] and spare["cell"] != gate["cell"]})
    liberty = Liberty(ss_libraries({flavour_of(cell) for cell in other}), other) if other else None

    def reach(gate, cell):
        if cell == gate["cell"]:
            return gate["figures"]["reach_um"]
        figures = gate["figures"]
        return reach_um(liberty, cell, figures["budget_ps"], figures["slew_ps"], figures["load_ff"],
                        figures["tree_um"])

    used = set()
    results = []
    for gate in sorted(gates, key=lambda gate: (gate["figures"]["reach_um"], gate["gate"])):
        x, y = anchor(layout, gate)
        choices = sorted((abs(spare["x"] - x) + abs(spare["y"] - y), spare["instance"], spare)
                         for spare in spares if spare["kind"] == gate["kind"] and spare["instance"] not in used)
        chosen = next(((distance, spare) for distance, _, spare in choices
                       if distance <= reach(gate, spare["cell"])), None)
        if chosen:
            used.add(chosen[1]["instance"])
            results.append((gate, chosen[1], chosen[0], reach(gate, chosen[1]["cell"]), "PASS"))
        elif choices:
            distance, _, spare = choices[0]
            results.append((gate, spare, distance, reach(gate, spare["cell"]), "FAIL"))
        else:
            results.append((gate, None, math.inf, gate["figures"]["reach_um"], "FAIL"))

    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate["kind"]] += 1
    listed = defaultdict(int)
    for spare in spares:
        listed[spare["kind"]] += 1
    print(f"cells {len(gates)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"spares listed {len(spares)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(listed.items())))
    print("gate\tkind\tanchor_um\tspare\tdistance_um\treach_um\tmargin_um\tresult")
    for gate, spare, distance, reach_value, verdict in results:
        x, y = anchor(layout, gate)
        print(f"{gate['gate']}\t{gate['kind']}\t({x:.1f}, {y:.1f})\t{spare['instance'] if spare else '-'}\t"
              f"{distance:.1f}\t{reach_value:.1f}\t{reach_value - distance:.1f}\t{verdict}")
    worst = min(results, key=lambda result: result[3] - result[2])
    failed = sum(1 for result in results if result[4] == "FAIL")
    print(f"worst reach margin {worst[3] - worst[2]:.1f} um ({worst[0]['gate']})")
    print(f"spares used {len(used)} of {len(spares)}")
    print(f"spare fix reach: {'FAIL' if failed else 'PASS'} ({len(results) - failed} of {len(results)} cells "
          f"within reach)")
    return 1 if failed else 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="spares within reach of every cell of the form")
    checking.add_argument("--def", dest="def_path", required=True, help="the lane's DEF with its spares")
    checking.add_argument("--spares", required=True, help="spare listing (TSV)")
    checking.add_argument("--form", default=FORM)
    # A listing of spares that the DEF does not hold yet, for trials only
    checking.add_argument("--listing-only", action="store_true", help=argparse.SUPPRESS)
    forming = commands.add_parser("form", help="derive the form and its reach from a routed lane")
    forming.add_argument("--def", dest="def_path", required=True)
    forming.add_argument("--spef", help="default: beside the DEF")
    forming.add_argument("--out", default=FORM)
    forming.add_argument("--work", help="folder for the timing session")
    options = parser.parse_args(arguments)
    try:
        if options.command == "form":
            make_form(options)
            return 0
        return check(options)
    except FormError as error:
        print(f"spare fix reach: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
