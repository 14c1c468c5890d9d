#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeram7_64x256.lef",
]

# DEF orientations that keep a macro upright: R0, R180, MY and MX.
UPRIGHT = {"N", "S", "FN", "FS"}
# Orientations that put pins drawn on a macro's west edge on its east edge.
PINS_EAST = {"FN", "S"}

KEEP_OUT_UM = 1.3
LONGEST_HOP_UM = 30.0
CHAIN_BALANCE = 0.02
LANE_CHANNEL_MAX_UM = 12.0
TOP_ASPECT = 2.5
SIGNAL_TOP_LAYER = {"vpu_lane": "M6", "vpu_top": "M7"}
SUPPLY_TOP_LAYER = {"vpu_lane": "M6", "vpu_top": "M9"}
UTILIZATION_RANGE = {"vpu_lane": (0.60, 0.86), "vpu_top": (0.60, 0.70)}

LANE_NORTH = ["uop_valid", "uop", "uop_ready", "uop_retire", "lane_busy", "lane_id", "rst_n", "clk",
              "imp_valid", "imp_ready", "imp_pending", "imp_raw", "imp_reg", "imp_word", "imp_data", "exp_ready",
              "exp_valid", "exp_spill", "exp_entry", "exp_data", "exp_bytes", "spl_valid", "spl_ready",
              "spl_group", "spl_half", "patience", "scl_valid", "scl_data", "fflags_set", "fma_issued"]
LANE_SOUTH = ["scan_in", "scan_out", "scan_en", "test_mode", "bist_start", "bist_bank", "bist_busy",
              "bist_done", "bist_fail"]
TOP_NORTH = ["op_valid", "op_ready", "op_data", "ctx_valid", "ctx_ready", "ctx_save_base",
             "ctx_restore_base", "ctx_fresh", "ctx_spill_busy", "ctx_spill_done", "res_valid",
             "res_ready", "res_data", "res_status", "clk", "rst_n", "l2_ld_req_valid", "l2_ld_req_ready",
             "l2_ld_req_addr", "l2_ld_rsp_valid", "l2_ld_rsp_ready", "l2_ld_rsp_data", "l2_st_req_valid",
             "l2_st_req_ready", "l2_st_req_addr", "l2_st_data", "l2_st_mask"]
TOP_SOUTH = ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready", "ring_in_data", "ring_out_valid",
             "ring_out_ready", "ring_out_data", "tck", "tms", "tdi", "tdo", "trst_n", "scan_clk",
             "test_mode", "scan_en", "scan_in", "scan_out"]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)meta(\\?\[|\$|$)")
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB|DLL|TAPCELL)")


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""


def read_lefs(paths):
    macros = {}
    current = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = Macro(words[1])
                    macros[current.name] = current
                elif current and words[0] == "SIZE":
                    current.width, current.height = float(words[1]), float(words[3])
                elif current and words[0] == "CLASS" and not current.kind:
                    current.kind = " ".join(word for word in words[1:] if word != ";")
                elif current and words[0] == "END" and len(words) > 1 and words[1] == current.name:
                    current = None
    return macros


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.supply_layers = set()


def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = tuple(value / design.units for value in (min(xs), min(ys), max(xs), max(ys)))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            handle_statement(design, section, statement)
            statement = []
    return design


def handle_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) / design.units, float(words[at + 3]) / design.units
                design.components[name] = (master, x, y, words[at + 5])
                return
        design.components[name] = (master, None, None, None)
    elif section == "PINS":
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        location = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                location = (float(words[at + 2]) / design.units, float(words[at + 3]) / design.units)
        design.pins[name] = (layer, location, use)
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design.supply_layers.add(words[index + 1])


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def box_of(component, macros):
    master, x, y, orientation = component
    macro = macros[master]
    width, height = macro.width, macro.height
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_area(design, macros, skip_blocks=True):
    area = 0.0
    for master, x, y, orientation in design.components.values():
        macro = macros.get(master)
        if macro is None or (skip_blocks and macro.kind.startswith("BLOCK")):
            continue
        area += macro.width * macro.height
    return area


def macro_area(design, macros):
    return sum(macros[master].width * macros[master].height
               for master, _, _, _ in design.components.values()
               if master in macros and macros[master].kind.startswith("BLOCK"))


def check_macros_upright(checker, design, macros):
    for name, component in design.components.items():
        master, x, y, orientation = component
        if master in macros and macros[master].kind.startswith("BLOCK"):
            checker.expect(orientation in UPRIGHT, f"macro {name} ({master}) stands in orientation {orientation}, not R0, R180, MX or MY")
            checker.expect(x is not None, f"macro {name} is not placed")


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def check_macro_tracks(checker, design, macros, master):
    """An SRAM's pins lie on its west edge (east when mirrored in x) and must meet M5 and M4 tracks."""
    off_track = []
    for name, (kind, x, y, orientation) in design.components.items():
        if kind != master or x is None:
            continue
        edge = x + macros[master].width if orientation in PINS_EAST else x
        if not (on_grid(edge, 0.012, 0.048) and on_grid(y, 0.0, 0.048)):
            off_track.append(name)
    checker.expect(not off_track, f"{len(off_track)} {master} with pins off the M5 and M4 tracks, such as {off_track[:2]}")


def check_keep_outs(checker, design, macros, allowed_in_channels=None):
    blocks = [box_of(component, macros) for component in design.components.values()
              if component[0] in macros and macros[component[0]].kind.startswith("BLOCK") and component[1] is not None]
    zones = [grow(box, KEEP_OUT_UM) for box in blocks]
    intruders = []
    for name, component in design.components.items():
        master = component[0]
        macro = macros.get(master)
        if macro is None or macro.kind.startswith("BLOCK") or component[1] is None:
            continue
        box = box_of(component, macros)
        for zone, block in zip(zones, blocks):
            if overlaps(box, zone) and not overlaps(box, block):
                intruders.append(name)
                break
    checker.expect(not intruders, f"{len(intruders)} cells inside the {KEEP_OUT_UM} um keep-out of a macro, such as {intruders[:3]}")


def check_pin_sides(checker, design, north, south):
    x_low, y_low, x_high, y_high = design.die
    wrong = []
    for name, (layer, location, use) in design.pins.items():
        if use in ("POWER", "GROUND") or location is None:
            continue
        base = bit_base(name)
        if base in north:
            side = abs(location[1] - y_high) < 1.0
        elif base in south:
            side = abs(location[1] - y_low) < 1.0
        else:
            checker.expect(False, f"pin {name} has no side in the floorplan")
            continue
        if not side:
            wrong.append(name)
    checker.expect(not wrong, f"{len(wrong)} pins on the wrong edge, such as {wrong[:4]}")


def check_layers(checker, design, level, flow_dir):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    top = SUPPLY_TOP_LAYER[level]
    above = [layer for layer in design.supply_layers if layer in order and order.index(layer) > order.index(top)]
    checker.expect(not above, f"supply wires above {top}: {sorted(above)}")
    checker.expect(top in design.supply_layers, f"no supply wires on {top}")
    signal_top = SIGNAL_TOP_LAYER[level]
    pins_above = [name for name, (layer, location, use) in design.pins.items()
                  if layer in order and order.index(layer) > order.index(signal_top) and use not in ("POWER", "GROUND")]
    checker.expect(not pins_above, f"pins above {signal_top}: {pins_above[:4]}")
    if level == "vpu_lane":
        supply_pins = {layer for name, (layer, location, use) in design.pins.items() if use in ("POWER", "GROUND")}
        checker.expect(supply_pins == {"M6"}, f"lane supply pins on {sorted(supply_pins)}, not M6 straps")
    settings = ""
    for script in ("global_place.tcl", "detail_place.tcl"):
        path = os.path.join(flow_dir, script)
        with open(path) as stream:
            settings = stream.read()
        found = re.search(r'level eq "vpu_lane".*?-signal M2-(M\d).*?else.*?-signal M2-(M\d)', settings, re.S)
        checker.expect(found is not None, f"{script} sets no signal layers for both levels")
        if found:
            wanted = found.group(1) if level == "vpu_lane" else found.group(2)
            checker.expect(wanted == signal_top, f"{script} routes {level} up to {wanted}, not {signal_top}")


def check_utilization(checker, design, macros, level, lane_design=None):
    x_low, y_low, x_high, y_high = design.die
    core = (x_high - x_low) * (y_high - y_low)
    content = cell_area(design, macros) + macro_area(design, macros)
    if level == "vpu_top" and lane_design is not None:
        lane_count = sum(1 for component in design.components.values() if component[0] == "vpu_lane")
        lane_content = cell_area(lane_design, macros) + macro_area(lane_design, macros)
        lane_box = sum(macros["vpu_lane"].width * macros["vpu_lane"].height for _ in range(lane_count))
        content += lane_count * lane_content - lane_box
    utilization = content / core
    low, high = UTILIZATION_RANGE[level]
    checker.expect(low <= utilization <= high, f"utilization {utilization:.1%} outside {low:.0%} to {high:.0%}")
    print(f"{level}: core {x_high - x_low:.2f} x {y_high - y_low:.2f} um, utilization {utilization:.1%}")


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chains[int(row["chain"])].append(row)
    return chains


def scan_length(rows):
    return sum(1 for row in rows if row["kind"] in ("port", "flop", "lockup"))


def check_chain_hops(checker, chains):
    long_hops = []
    for chain, rows in chains.items():
        for row in rows:
            if row["kind"] == "flop" and float(row["hop"]) > LONGEST_HOP_UM:
                long_hops.append(f"{chain}:{row['element']} {float(row['hop']):.1f} um")
    checker.expect(not long_hops, f"{len(long_hops)} scan hops over {LONGEST_HOP_UM} um without a lockup latch, such as {long_hops[:3]}")


def check_balance(checker, lengths, what):
    if not lengths:
        checker.expect(False, f"no {what}")
        return
    longest, shortest = max(lengths.values()), min(lengths.values())
    checker.expect(longest - shortest <= CHAIN_BALANCE * longest,
                   f"{what} from {shortest} to {longest} flops, beyond {CHAIN_BALANCE:.0%}")
    print(f"{what}: {len(lengths)}, {shortest} to {longest} flops")


def check_lane(checker, design, macros, chains, flow_dir):
    banks = [(name, component) for name, component in design.components.items() if component[0] == "fakeregfile_128x64"]
    checker.expect(len(banks) == 8, f"{len(banks)} register banks, not 8")
    columns = defaultdict(list)
    for name, component in banks:
        columns[round(component[1], 1)].append((name, component))
    checker.expect(len(columns) == 4 and all(len(column) == 2 for column in columns.values()),
                   f"banks stand in {len(columns)} columns, not four columns of two")
    for position, x in enumerate(sorted(columns)):
        facing_east = position % 2 == 1
        for name, component in columns[x]:
            checker.expect((component[3] in PINS_EAST) == facing_east,
                           f"bank {name} in column {position} has its pins facing {'west' if facing_east else 'east'}, not outward from its pair")
    check_macros_upright(checker, design, macros)
    check_macro_tracks(checker, design, macros, "fakeregfile_128x64")
    check_keep_outs(checker, design, macros)
    check_pin_sides(checker, design, set(LANE_NORTH), set(LANE_SOUTH))
    check_layers(checker, design, "vpu_lane", flow_dir)
    check_utilization(checker, design, macros, "vpu_lane")
    if chains is not None:
        checker.expect(len(chains) == 10, f"{len(chains)} lane chains, not 10")
        check_chain_hops(checker, chains)
        check_balance(checker, {chain: scan_length(rows) for chain, rows in chains.items()}, "lane chains")
        for chain, rows in chains.items():
            last = [row for row in rows if row["kind"] in ("port", "flop", "lockup")][-1]
            checker.expect(not SYNCHRONIZER_FIRST_STAGE.search(last["element"]),
                           f"lane chain {chain} ends on a synchronizer's first stage {last['element']}")


def check_top(checker, design, macros, chains, lane_chains, lane_design, flow_dir):
    x_low, y_low, x_high, y_high = design.die
    aspect = (x_high - x_low) / (y_high - y_low)
    checker.expect(abs(aspect - TOP_ASPECT) <= 0.01 * TOP_ASPECT, f"outline is {aspect:.3f}:1, not {TOP_ASPECT}:1")

    lanes = sorted(((name, component) for name, component in design.components.items() if component[0] == "vpu_lane"),
                   key=lambda item: bit_index(item[0]) if "[" in item[0] else int(re.sub(r"\D", "", item[0]) or 0))
    checker.expect(len(lanes) == 4, f"{len(lanes)} lanes, not 4")
    boxes = [box_of(component, macros) for _, component in lanes]
    checker.expect(all(abs(box[1] - boxes[0][1]) < 0.01 for box in boxes), "lanes do not stand in one row")
    checker.expect(all(box[1] - y_low < 0.25 * (y_high - y_low) for box in boxes), "lanes do not stand along the south edge")
    for first, second in zip(boxes, boxes[1:]):
        channel = second[0] - first[2]
        checker.expect(0 <= channel <= LANE_CHANNEL_MAX_UM, f"channel of {channel:.2f} um between lanes, over {LANE_CHANNEL_MAX_UM} um or out of order")
    lanes_top = max(box[3] for box in boxes)

    buffers = [(name, component) for name, component in design.components.items() if component[0] == "fakeram7_64x256"]
    checker.expect(len(buffers) == 4, f"{len(buffers)} staging buffers, not 4")
    spans = {}
    for port in ("l2_ld_rsp_data", "l2_st_data"):
        xs = [location[0] for name, (layer, location, use) in design.pins.items() if bit_base(name) == port and location]
        spans[port] = (min(xs), max(xs)) if xs else (0, 0)
    for name, component in buffers:
        box = box_of(component, macros)
        checker.expect(box[3] - box[1] > box[2] - box[0], f"staging buffer {name} is turned, not upright")
        checker.expect(box[1] >= lanes_top, f"staging buffer {name} is not in the north band")
        port = "l2_st_data" if "u_spill" in name else "l2_ld_rsp_data"
        low, high = spans[port]
        checker.expect(box[0] < high and low < box[2], f"staging buffer {name} is not under the {port} pins")
    check_macros_upright(checker, design, macros)
    check_macro_tracks(checker, design, macros, "fakeram7_64x256")
    checker.expect(all(on_grid(box[0], 0.0, 0.048) for box in boxes), "a lane stands off the 48 nm grid of the M5 tracks")
    check_keep_outs(checker, design, macros)

    check_pin_sides(checker, design, set(TOP_NORTH), set(TOP_SOUTH))
    north = [(location[0], TOP_NORTH.index(bit_base(name)), bit_index(name), name)
             for name, (layer, location, use) in design.pins.items() if bit_base(name) in TOP_NORTH and location]
    ordered = [item[3] for item in sorted(north, key=lambda item: (item[1], item[2]))]
    by_place = [item[3] for item in sorted(north)]
    checker.expect(ordered == by_place, "north pins are not in the core's order, west to east")
    for name, (layer, location, use) in design.pins.items():
        if bit_base(name) in ("scan_in", "scan_out") and location:
            box = boxes[bit_index(name) // 10] if len(boxes) == 4 else None
            checker.expect(box is not None and box[0] <= location[0] <= box[2], f"pin {name} is not under lane {bit_index(name) // 10}")

    check_layers(checker, design, "vpu_top", flow_dir)
    for layer in ("M8", "M9"):
        checker.expect(layer in design.supply_layers, f"no supply straps on {layer}")
    check_utilization(checker, design, macros, "vpu_top", lane_design)

    if chains is not None:
        checker.expect(len(chains) == 40, f"{len(chains)} top segments, not 40")
        check_chain_hops(checker, chains)
        if lane_chains is not None:
            lengths = {chain: scan_length(rows) + scan_length(lane_chains.get(chain % 10, []))
                       for chain, rows in chains.items()}
            check_balance(checker, lengths, "chains")


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vpu_lane", "vpu_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lane-lef")
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-chains")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    options = parser.parse_args(arguments)

    lefs = [os.path.join(PLATFORM, path) for path in PLATFORM_LEFS]
    if options.lane_lef:
        lefs.append(options.lane_lef)
    macros = read_lefs(lefs)
    design = read_def(options.def_file)
    chains = read_chains(options.chains) if options.chains else None
    checker = Checker()
    if options.level == "vpu_lane":
        check_lane(checker, design, macros, chains, options.flow)
    else:
        lane_design = read_def(options.lane_def) if options.lane_def else None
        lane_chains = read_chains(options.lane_chains) if options.lane_chains else None
        check_top(checker, design, macros, chains, lane_chains, lane_design, options.flow)

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{options.level}: {checker.passes} checks passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
