#!/usr/bin/env python3
"""Reads a block's hand-off LEF and GDS back and checks that they describe the same block."""

import argparse
import re
import sys

import klayout.db as db

# layer numbers of the platform's GDS
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING, LABEL, PIN = 0, 2, 251
OUTLINE = (235, 0)
SUPPLY = ("VDD", "VSS")


def nanometres(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Macro name, size and pins ({name: [(layer, box)]}) and obstruction layers, in nm."""
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "RECT" and pin and not in_obstruction:
                left, bottom, right, top = (nanometres(value) for value in words[1:5])
                pins[pin].append((layer, db.Box(left, bottom, right, top)))
    if macro is None or size is None:
        sys.exit(f"handoff_layout: {path} has no macro with a size")
    return macro, size, pins, obstructions


def side(box, size):
    """The outline edge that a pin shape lies on, or None."""
    width, height = size
    if box.top == height:
        return "north"
    if box.bottom == 0:
        return "south"
    if box.left == 0:
        return "west"
    if box.right == width:
        return "east"
    return None


def read_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"handoff_layout: {path} has no cell {top_name}")
    return layout, top


def gds_outline(layout, cell):
    index = layout.find_layer(*OUTLINE)
    boxes = [shape.bbox() for shape in cell.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        return None
    return boxes[0].transformed(db.ICplxTrans(layout.dbu * 1000))


def gds_pins(layout, cell):
    """{name: [(layer, box)]} from the labels and pin shapes of the cell itself, in nm."""
    scale = db.ICplxTrans(layout.dbu * 1000)
    pins = {}
    for name, number in METAL_LAYERS.items():
        labels = layout.find_layer(number, LABEL)
        shapes = layout.find_layer(number, PIN)
        if labels is None:
            continue
        boxes = [shape.bbox().transformed(scale) for shape in cell.shapes(shapes).each()] if shapes is not None else []
        for text in cell.shapes(labels).each(db.Shapes.STexts):
            point = scale * text.text_pos
            found = [box for box in boxes if box.contains(point)]
            pins.setdefault(text.text_string, []).extend((name, box) for box in found)
    return pins


def edge_order(pins, size):
    """{side: [names west to east or south to north]} for the signal pins."""
    order = {}
    for name, shapes in pins.items():
        if name in SUPPLY or not shapes:
            continue
        sides = {side(box, size) for _, box in shapes}
        where = sides.pop() if len(sides) == 1 else None
        box = shapes[0][1]
        key = box.center().x if where in ("north", "south") else box.center().y
        order.setdefault(where, []).append((key, name))
    return {where: [name for _, name in sorted(entries)] for where, entries in order.items()}


def cell_census(layout, cell):
    """Instances and shapes by layer of one cell, without its children's."""
    counts = {"instances": cell.child_instances()}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sides", nargs="+", required=True, help="edges that signal pins may stand on")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers of the LEF's supply pins")
    parser.add_argument("--obstructions-to", required=True, help="highest metal the LEF obstructs, from M1")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "GDS", "LEF"),
                        help="a block placed in this one, with its own hand-off GDS and LEF")
    parser.add_argument("--netlist", help="netlist that counts the blocks' instances")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    failures = []
    lines = []

    macro, size, lef_pins, obstructions = read_lef(options.lef)
    layout, top = read_gds(options.gds, macro)
    lines.append(f"block {macro}: LEF {options.lef}, GDS {options.gds}")

    # outline
    outline = gds_outline(layout, top)
    corners = "none" if outline is None else f"({outline.left / 1000:g}, {outline.bottom / 1000:g}) to ({outline.right / 1000:g}, {outline.top / 1000:g})"
    lines.append(f"outline: LEF {size[0] / 1000:g} x {size[1] / 1000:g} um, GDS boundary {corners} um")
    if outline is None or (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, *size):
        failures.append("outline: the GDS boundary differs from the LEF's size")

    # signal pins: names, layers, sides and order
    gds_pins_found = gds_pins(layout, top)
    lef_signals = {name for name in lef_pins if name not in SUPPLY}
    gds_signals = {name for name in gds_pins_found if name not in SUPPLY}
    lines.append(f"signal pins: LEF {len(lef_signals)}, GDS {len(gds_signals)}")
    for name in sorted(lef_signals - gds_signals):
        failures.append(f"pins: {name} is in the LEF only")
    for name in sorted(gds_signals - lef_signals):
        failures.append(f"pins: {name} is in the GDS only")
    lef_order = edge_order(lef_pins, size)
    gds_order = edge_order(gds_pins_found, size)
    for where in sorted(set(lef_order) | set(gds_order), key=str):
        lef_names = lef_order.get(where, [])
        gds_names = gds_order.get(where, [])
        lines.append(f"pins on the {where or 'inside'} edge: LEF {len(lef_names)}, GDS {len(gds_names)}")
        if where not in options.sides:
            for name in lef_names:
                failures.append(f"sides: {name} stands on the {where or 'inside'} edge in the LEF")
        if lef_names != gds_names:
            moved = sorted(set(lef_names) ^ set(gds_names))
            if moved:
                failures.append(f"sides: on the {where} edge in one view only: {' '.join(moved[:6])}")
            else:
                first = next(index for index, (a, b) in enumerate(zip(lef_names, gds_names)) if a != b)
                failures.append(f"order: on the {where} edge the views part at pin {first} ({lef_names[first]} against {gds_names[first]})")
    for name in sorted(lef_signals & gds_signals):
        lef_layers = {layer for layer, _ in lef_pins[name]}
        gds_layers = {layer for layer, _ in gds_pins_found[name]}
        if lef_layers != gds_layers:
            failures.append(f"pins: {name} is on {' '.join(sorted(lef_layers))} in the LEF and on {' '.join(sorted(gds_layers))} in the GDS")

    # supply pins: on their layers, over the block's own metal in the GDS
    for name in SUPPLY:
        shapes = lef_pins.get(name, [])
        layers = sorted({layer for layer, _ in shapes})
        lines.append(f"supply {name}: {len(shapes)} LEF shapes on {' '.join(layers) or 'no layer'}")
        if not shapes:
            failures.append(f"supply: no {name} pin in the LEF")
            continue
        if set(layers) != set(options.supply_layers):
            failures.append(f"supply: {name} is on {' '.join(layers)} in the LEF, not on {' '.join(options.supply_layers)}")
        if name not in gds_pins_found:
            failures.append(f"supply: no {name} label in the GDS")
        scale = db.ICplxTrans(1.0 / (layout.dbu * 1000))
        for layer in layers:
            metal = db.Region(top.shapes(layout.layer(METAL_LAYERS[layer], DRAWING)))
            pin = db.Region([box.transformed(scale) for shape_layer, box in shapes if shape_layer == layer])
            if not (pin - metal).is_empty():
                failures.append(f"supply: {name} on {layer} in the LEF is not all metal in the GDS")

    # obstructions
    highest = int(options.obstructions_to.lstrip("M"))
    metals = sorted((layer for layer in obstructions if re.fullmatch(r"M\d", layer)), key=lambda layer: int(layer[1:]))
    lines.append(f"obstructions: {' '.join(metals)}")
    if metals != [f"M{n}" for n in range(1, highest + 1)]:
        failures.append(f"obstructions: the LEF obstructs {' '.join(metals)}, not M1 to {options.obstructions_to}")

    # blocks placed inside: instances and the block's own layout
    for cell_name, block_gds, block_lef in options.block:
        cell = layout.cell(cell_name)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == cell_name)
        expected = None
        if options.netlist:
            with open(options.netlist) as stream:
                expected = len(re.findall(rf"^\s*{re.escape(cell_name)}\s+\S+\s*\(", stream.read(), re.M))
        lines.append(f"{cell_name}: {placed} placed in the GDS, {expected if expected is not None else 'unknown'} in the netlist")
        if cell is None or placed == 0 or (expected is not None and placed != expected):
            failures.append(f"blocks: {cell_name} is placed {placed} times in the GDS, {expected} in the netlist")
            continue
        block_layout, block_top = read_gds(block_gds, cell_name)
        inside = cell_census(layout, cell)
        own = cell_census(block_layout, block_top)
        lines.append(f"{cell_name}: {inside['instances']} instances and {sum(inside.values()) - inside['instances']} shapes "
                     f"in the merged GDS, {own['instances']} and {sum(own.values()) - own['instances']} in its own")
        if inside != own:
            differing = sorted(key for key in set(inside) | set(own) if inside.get(key) != own.get(key))
            failures.append(f"blocks: {cell_name} in the merged GDS differs from its own GDS in {' '.join(differing[:6])}")
        _, block_size, _, _ = read_lef(block_lef)
        block_outline = gds_outline(layout, cell)
        if block_outline is None or (block_outline.right - block_outline.left, block_outline.top - block_outline.bottom) != block_size:
            failures.append(f"blocks: {cell_name}'s boundary in the merged GDS differs from its LEF's size")

    with open(options.report, "w") as stream:
        stream.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    for line in lines:
        print(f"{macro} {line}")
    for failure in failures[:40]:
        print(f"FAIL {macro} {failure}")
    if failures:
        print(f"FAIL {macro} layout views: {len(failures)} mismatches between LEF and GDS")
        return 1
    print(f"PASS {macro} layout views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
