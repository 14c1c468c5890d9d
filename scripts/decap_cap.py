#!/usr/bin/env python3
"""Supply capacitance and leakage of the ASAP7 decap cells, from ngspice on the kit's netlists."""

import argparse
import gzip
import math
import os
import re
import shutil
import struct
import subprocess
import sys

PDK = "/opt/pdk/asap7"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS = ("R", "L", "SL")
DECAPS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FILLER = "FILLER_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
ROW_HEIGHT = 0.27
# GDS layer of the active (diffusion) shapes in the kit's layer map
ACTIVE_LAYER = 11
STEP = 0.05


class Failure(Exception):
    pass


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        raise Failure(f"{cell}: not an ASAP7 7.5-track cell name")
    return match.group(1)


# kit netlist
def read_subckts(path):
    lines = []
    with open(path) as stream:
        for raw in stream:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
    blocks = {}
    name = None
    for line in lines:
        line = re.sub(r"\s\$.*", "", line).strip()
        if not line or line.startswith("*"):
            continue
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            blocks[name] = [line]
        elif name:
            blocks[name].append(line)
            if line.lower().startswith(".ends"):
                name = None
    return blocks


def cell_netlist(blocks, cell):
    """The cell's subcircuit and those it calls, ready for the OSDI model."""
    order = []

    def visit(name):
        if name in order:
            return
        if name not in blocks:
            raise Failure(f"subcircuit {name} not in the kit netlist")
        order.append(name)
        for line in blocks[name]:
            if line[0] in "xX":
                visit(line.split()[-1])

    visit(cell)
    text = []
    for name in reversed(order):
        for line in blocks[name]:
            # OSDI devices take the N prefix, and BSIM-CMG sizes by fin count, not W
            if line[0] in "mM":
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
            text.append(line)
    ports = blocks[cell][0].split()[2:]
    return "\n".join(text) + "\n", ports


# layout and views
def lef_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    widths[macro] = float(words[1])
    return widths


def gds_layers(path, cell):
    """Layers drawn in one structure of a GDS file, and whether it places others."""
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    current = None
    layers = set()
    references = False
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        body = data[position + 4:position + length]
        if record == 0x06:
            current = body.rstrip(b"\0").decode("ascii", "replace")
        elif record == 0x07:
            if current == cell:
                return layers, references
            current = None
        elif current == cell:
            if record == 0x0D:
                layers.add(struct.unpack(">h", body[:2])[0])
            elif record in (0x0A, 0x0B):
                references = True
        position += length
    raise Failure(f"{cell} not found in {path}")


def liberty_pin_capacitance(path, cell, pin):
    with gzip.open(path, "rt") as stream:
        text = stream.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{cell} not in {path}")
    start = text.find(f"pin ({pin})", start)
    match = re.compile(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;").search(text, start) if start >= 0 else None
    if not match:
        raise Failure(f"no capacitance of {cell}/{pin} in {path}")
    return float(match.group(1))


# ngspice
def run_deck(args, name, text, wanted):
    deck = os.path.join(args.work, name + ".sp")
    log = os.path.join(args.work, name + ".log")
    with open(deck, "w") as stream:
        stream.write(text)
    try:
        result = subprocess.run([args.ngspice, "-b", deck], cwd=args.work, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice did not finish {deck} in {args.timeout:g} s")
    output = result.stdout + result.stderr
    with open(log, "w") as stream:
        stream.write(output)
    if result.returncode != 0 or re.search(r"^\s*Error|[Ss]imulation interrupted", output, re.M):
        raise Failure(f"ngspice failed on {deck} (exit {result.returncode}), see {log}")
    values = {}
    for key in wanted:
        match = re.search(rf"^{key}\s*=\s*([-+0-9.eE]+)", output, re.M)
        if not match:
            raise Failure(f"{key} not found in the output of {deck}, see {log}")
        values[key] = float(match.group(1))
    return values


def deck_head(args, title, netlist, extracted):
    # On the extracted netlists, whose resistors go down to 0.03 ohm, the supply
    # current carries some 10 pA of rounding noise, and the operating point of
    # DECAPx2_ASAP7_75t_SL does not converge at the default abstol of 1 pA. Their
    # decks take 100 pA, and leakage is read from the schematic netlists instead.
    options = f"tnom={args.temperature}" + (" abstol=1e-10" if extracted else "")
    return (f"* {title}, TT, {args.voltage:g} V, {args.temperature:g} C\n"
            f".include {args.models}\n"
            f".temp {args.temperature}\n"
            f".options {options}\n"
            f"{netlist}")


def instance(ports, nodes):
    return " ".join(nodes[port.upper()] for port in ports)


def measure_supply(args, extracted, schematic, cell):
    netlist, ports = cell_netlist(schematic, cell)
    text = deck_head(args, f"{cell} leakage from VDD", netlist, False) + f"""
vsupply vdd 0 dc {args.voltage}
xcell {instance(ports, {"VDD": "vdd", "VSS": "0"})} {cell}
.control
pre_osdi {args.osdi}
op
let leakage = -i(vsupply)
print leakage
.endc
.end
"""
    values = run_deck(args, cell + "_leakage", text, ("leakage",))

    netlist, ports = cell_netlist(extracted, cell)
    omega = 2 * math.pi * args.frequency
    low = args.voltage - STEP
    # a 50 mV step down, about the size of the droop the cells are meant to hold
    text = deck_head(args, f"{cell} between VDD and VSS", netlist, True) + f"""
vsupply vdd 0 dc {args.voltage} ac 1 pwl(0 {args.voltage} 100p {args.voltage} 110p {low})
xcell {instance(ports, {"VDD": "vdd", "VSS": "0"})} {cell}
.control
pre_osdi {args.osdi}
op
ac lin 1 {args.frequency} {args.frequency}
let cap_ac = -imag(i(vsupply)) / {omega}
print cap_ac
tran 0.1p 400p
meas tran released integ i(vsupply) from=90p to=390p
let cap_step = released / {STEP}
print cap_step
.endc
.end
"""
    values.update(run_deck(args, cell, text, ("cap_ac", "cap_step")))
    return values


def measure_input(args, extracted, schematic, cell):
    nodes = {"VDD": "vdd", "VSS": "0", "A": "a", "Y": "y"}
    v = args.voltage
    netlist, ports = cell_netlist(schematic, cell)
    text = deck_head(args, f"{cell} leakage from VDD", netlist, False) + f"""
vsupply vdd 0 dc {v}
vinput a 0 dc 0
xcell {instance(ports, nodes)} {cell}
.control
pre_osdi {args.osdi}
op
let leakage_low = -i(vsupply)
print leakage_low
alter vinput dc = {v}
op
let leakage_high = -i(vsupply)
print leakage_high
.endc
.end
"""
    values = run_deck(args, cell + "_leakage", text, ("leakage_low", "leakage_high"))

    netlist, ports = cell_netlist(extracted, cell)
    omega = 2 * math.pi * args.frequency
    text = deck_head(args, f"{cell} input A", netlist, True) + f"""
vsupply vdd 0 dc {v}
vinput a 0 dc 0 ac 1 pwl(0 0 100p 0 120p {v} 400p {v} 420p 0)
xcell {instance(ports, nodes)} {cell}
.control
pre_osdi {args.osdi}
op
ac lin 1 {args.frequency} {args.frequency}
let cap_low = imag(i(vinput)) / {-omega}
print cap_low
alter vinput dc = {v}
op
ac lin 1 {args.frequency} {args.frequency}
let cap_high = imag(i(vinput)) / {-omega}
print cap_high
tran 0.1p 700p
meas tran charge_rise integ i(vinput) from=90p to=390p
meas tran charge_fall integ i(vinput) from=390p to=690p
let cap_rise = -charge_rise / {v}
let cap_fall = charge_fall / {v}
print cap_rise
print cap_fall
.endc
.end
"""
    values.update(run_deck(args, cell + "_input", text, ("cap_low", "cap_high", "cap_rise", "cap_fall")))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the decks and ngspice logs")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "flow", "decap_cells.tsv"))
    parser.add_argument("--cells", nargs="+", help="measure only these cells (the table is still written)")
    parser.add_argument("--ngspice", default=shutil.which("ngspice") or "/usr/local/bin/ngspice")
    parser.add_argument("--models", default=os.path.join(PDK, "models/ngspice/7nm_TT.pm"))
    parser.add_argument("--osdi", default=os.path.join(PDK, "models/osdi/bsimcmg.osdi"))
    parser.add_argument("--netlists", default=os.path.join(PDK, "netlist"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef"))
    parser.add_argument("--gds", default=os.path.join(PLATFORM, "gds"))
    parser.add_argument("--liberty", default=os.path.join(
        PLATFORM, "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"))
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--temperature", type=float, default=25)
    parser.add_argument("--frequency", type=float, default=1e9)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for one ngspice run")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest relative gap between the inverter's input charge and Liberty")
    args = parser.parse_args()

    try:
        if not (os.path.isfile(args.ngspice) and os.access(args.ngspice, os.X_OK)):
            raise Failure(f"ngspice not found at {args.ngspice}")
        for path in (args.models, args.osdi, args.liberty):
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")
        os.makedirs(args.work, exist_ok=True)
        args.work = os.path.abspath(args.work)
        args.models = os.path.abspath(args.models)
        args.osdi = os.path.abspath(args.osdi)

        cells = args.cells or [f"{decap}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for decap in DECAPS] + [FILLER]
        widths = lef_widths([os.path.join(args.lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                             for flavour in FLAVOURS])
        netlists = {}

        def blocks_of(cell):
            """Extracted and schematic subcircuits of the cell's flavour."""
            flavour = flavour_of(cell)
            if flavour not in netlists:
                netlists[flavour] = tuple(
                    read_subckts(os.path.join(args.netlists, f"asap7sc7p5t_28_{flavour}.{kind}"))
                    for kind in ("sp", "cdl"))
            return netlists[flavour]

        # method check on the inverter's input
        inverter = measure_input(args, *blocks_of(INVERTER), INVERTER)
        liberty = liberty_pin_capacitance(args.liberty, INVERTER, "A")
        charge_cap = (inverter["cap_rise"] + inverter["cap_fall"]) / 2 * 1e15
        gap = charge_cap / liberty - 1
        print(f"{INVERTER} pin A: small-signal {inverter['cap_low'] * 1e15:.3f} fF (A low), "
              f"{inverter['cap_high'] * 1e15:.3f} fF (A high), full-swing charge "
              f"{inverter['cap_rise'] * 1e15:.3f} fF rise, {inverter['cap_fall'] * 1e15:.3f} fF fall, "
              f"Liberty {liberty:.3f} fF ({gap * 100:+.1f}%)")
        print(f"{INVERTER} leakage from VDD: {inverter['leakage_low'] * args.voltage * 1e12:.1f} pW (A low), "
              f"{inverter['leakage_high'] * args.voltage * 1e12:.1f} pW (A high)")
        if abs(gap) > args.tolerance:
            raise Failure(f"the inverter's input charge is {gap * 100:+.1f}% off Liberty, "
                          f"beyond {args.tolerance * 100:.1f}%")

        rows = []
        notes = []
        print(f"{'cell':<24} {'width um':>8} {'C 1GHz fF':>10} {'C step fF':>10} {'leak nW':>10} {'fF/um2':>7}")
        for cell in cells:
            if cell not in widths:
                raise Failure(f"{cell} not in the platform LEFs")
            extracted, schematic = blocks_of(cell)
            width = widths[cell]
            area = width * ROW_HEIGHT
            if cell in extracted:
                values = measure_supply(args, extracted, schematic, cell)
                cap = values["cap_ac"] * 1e15
                step = values["cap_step"] * 1e15
                leakage = values["leakage"] * args.voltage * 1e9
            else:
                # The kit gives no netlist for cells without transistors. Such a cell
                # is taken as empty only where its layout has no active shape.
                layers, references = gds_layers(
                    os.path.join(args.gds, f"asap7sc7p5t_28_{flavour_of(cell)}_220121a.gds"), cell)
                if ACTIVE_LAYER in layers or references:
                    raise Failure(f"{cell} has devices in its layout but no subcircuit in the kit netlist")
                cap = step = leakage = 0.0
                notes.append(f"# {cell} has no subcircuit in the kit netlist and no active layer "
                             f"in its layout, so it holds no devices and is listed as zero")
            rows.append((cell, width, cap, leakage, cap / area))
            print(f"{cell:<24} {width:>8.3f} {cap:>10.4f} {step:>10.4f} {leakage:>10.5f} {cap / area:>7.3f}")
    except (Failure, OSError) as error:
        print(f"decap_cap: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        stream.write(f"# generated by scripts/decap_cap.py, do not edit: {os.path.basename(args.models)} at "
                     f"{args.voltage} V and {args.temperature:g} C, capacitance at {args.frequency:g} Hz from the "
                     f"kit's extracted netlists, leakage from its schematic netlists\n")
        for note in notes:
            stream.write(note + "\n")
        stream.write("cell\twidth_um\tcap_fF\tleakage_nW\tfF_per_um2\n")
        for cell, width, cap, leakage, density in rows:
            stream.write(f"{cell}\t{width:.3f}\t{cap:.4f}\t{leakage:.5f}\t{density:.3f}\n")
    print(f"wrote {os.path.normpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
