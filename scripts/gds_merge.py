#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import re
import sys

import klayout.db as db


def read_def(options):
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here with their full paths.
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.def_file, load)
    return layout


def copy_cell(source, source_cell, target, target_cell, copied):
    """Copies one cell's shapes and instances. A child that the target already
    holds with a layout, as a kit cell or a via, is shared; others are copied."""
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        if child.cell_index() not in copied:
            existing = target.cell(child.name)
            if existing is not None and not existing.is_empty():
                copied[child.cell_index()] = existing.cell_index()
            else:
                made = existing if existing is not None else target.create_cell(child.name)
                copied[child.cell_index()] = made.cell_index()
                copy_cell(source, child, target, made, copied)
        array = instance.cell_inst.dup()
        array.cell_index = copied[child.cell_index()]
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = read_def(options)
    top = layout.cell(options.top)

    # The DEF reader draws each cell from its LEF abstract. Those drawings are
    # dropped and the cells filled from the layouts given; vias stay as read.
    masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for cell in masters:
        cell.clear()

    sources = {}
    for path in options.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path}: database unit {source.dbu} differs from the DEF's {layout.dbu}")
        for cell in source.each_cell():
            sources.setdefault(cell.name, (source, cell))

    errors = 0
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    for cell in masters:
        if cell.name in sources:
            source, source_cell = sources[cell.name]
            copy_cell(source, source_cell, layout, cell, {})
        elif allowed and allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}: kept as an empty cell")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1

    # Only the design's own tree goes into the file.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(top)
    for cell in result.each_cell():
        if cell.name != options.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    # Without timestamps the same layout gives the same bytes, so that a level's
    # sign-off run and the top that holds it can name one file by its digest.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(options.out, save)
    print(f"wrote {options.out}: {result.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
