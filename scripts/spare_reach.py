#!/usr/bin/env python3
"""Distance from every standard cell of a level to its nearest spare cell of each kind."""

import argparse
import json
import math
import sys

KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "aoi22", "oai22", "ao22", "flop")
# Tie cells hold the spares' inputs and are listed with them, but are no spare of their own.
TIE = "tie"
HEADER = ["instance", "cell", "kind", "x_um", "y_um"]
SPARE_PREFIX = "spare"
STATUSES = ("PLACED", "FIXED", "FIRM", "COVER")
TURNED = ("E", "W", "FE", "FW")
# The listing rounds centres to 1 nm; anything further off was not written from this layout.
CENTRE_TOLERANCE_UM = 0.01
LISTED_AT_MOST = 4


class Macro:
    __slots__ = ("width", "height", "kind")

    def __init__(self):
        self.width = None
        self.height = None
        self.kind = None


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = macro = None
        in_pin = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    name, macro, in_pin = words[1], Macro(), False
                    macros[name] = macro
                elif macro is None:
                    continue
                elif keyword in ("PIN", "OBS"):
                    in_pin = True
                elif keyword == "SIZE" and not in_pin:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif keyword == "CLASS" and not in_pin and macro.kind is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "END" and len(words) > 1 and words[1] == name:
                    name = macro = None
    return macros


def read_components(path):
    """(units, {name: (master, x, y, orientation)}) with x, y the DEF origin in DBU, or None if unplaced."""
    units = None
    components = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                words = line.split()
                units = int(words[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise ValueError(f"{path} has no COMPONENTS section")
        if units is None:
            raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS before its components")

        statement = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement += words
            if words[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"{path}: unreadable component statement {' '.join(words)[:80]}")
            place = None
            for status in STATUSES:
                if status in words:
                    at = words.index(status)
                    try:
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    except (IndexError, ValueError):
                        raise ValueError(f"{path}: unreadable location of {words[1]}") from None
                    break
            components[words[1]] = (words[2],) + place if place else (words[2], None, None, None)
        else:
            raise ValueError(f"{path} ends inside its COMPONENTS section")
    return units, components


def centre(macro, x, y, orientation, units):
    width, height = macro.width, macro.height
    if orientation in TURNED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def read_listing(path, failures):
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        failures.append(f"listing {path} does not begin with the header {' '.join(HEADER)}")
        return rows
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            failures.append(f"listing line {number} has {len(fields)} fields, not {len(HEADER)}: {line[:80]}")
            continue
        instance, cell, kind, x_text, y_text = fields
        try:
            x, y = float(x_text), float(y_text)
        except ValueError:
            failures.append(f"listing line {number} has no number for its position: {line[:80]}")
            continue
        if not (math.isfinite(x) and math.isfinite(y)):
            failures.append(f"listing line {number} has no finite position: {line[:80]}")
            continue
        if not instance.startswith(SPARE_PREFIX) or not cell:
            failures.append(f"listing line {number} names no spare instance and cell: {line[:80]}")
            continue
        if instance in seen:
            failures.append(f"listing line {number} repeats {instance}")
            continue
        seen.add(instance)
        if kind not in KINDS and kind != TIE:
            failures.append(f"listing line {number}: {instance} is of unknown kind {kind}")
            continue
        rows.append((instance, cell, kind, x, y))
    return rows


def such_as(names):
    names = sorted(names)
    shown = ", ".join(names[:LISTED_AT_MOST])
    return shown + (" ..." if len(names) > LISTED_AT_MOST else "")


class Grid:
    """Points in square buckets of about one point each, searched ring by ring outwards."""

    def __init__(self, points, bounds):
        x_low, y_low, x_high, y_high = bounds
        span = max(x_high - x_low, y_high - y_low, 1e-3)
        self.size = max(math.sqrt((x_high - x_low) * (y_high - y_low) / len(points)), span / 1000, 1e-3)
        self.x_low, self.y_low = x_low, y_low
        self.columns = int((x_high - x_low) / self.size) + 1
        self.rows = int((y_high - y_low) / self.size) + 1
        self.buckets = {}
        for point in points:
            self.buckets.setdefault(self.bucket_of(point[0], point[1]), []).append(point)

    def bucket_of(self, x, y):
        column = min(max(int((x - self.x_low) / self.size), 0), self.columns - 1)
        row = min(max(int((y - self.y_low) / self.size), 0), self.rows - 1)
        return column, row

    def nearest(self, x, y):
        column, row = self.bucket_of(x, y)
        size, buckets = self.size, self.buckets
        best = math.inf
        ring = 0
        while True:
            low_column, high_column = column - ring, column + ring
            low_row, high_row = row - ring, row + ring
            for step_column in range(low_column, high_column + 1):
                edge = step_column in (low_column, high_column)
                for step_row in (range(low_row, high_row + 1) if edge else (low_row, high_row)):
                    points = buckets.get((step_column, step_row))
                    if points:
                        for point_x, point_y, _ in points:
                            distance = abs(point_x - x) + abs(point_y - y)
                            if distance < best:
                                best = distance

            # Every point beyond the rings searched so far lies at least this far away.
            bound = math.inf
            if low_column > 0:
                bound = min(bound, x - (self.x_low + low_column * size))
            if high_column < self.columns - 1:
                bound = min(bound, self.x_low + (high_column + 1) * size - x)
            if low_row > 0:
                bound = min(bound, y - (self.y_low + low_row * size))
            if high_row < self.rows - 1:
                bound = min(bound, self.y_low + (high_row + 1) * size - y)
            if best <= bound or bound == math.inf:
                return best
            ring += 1


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name printed in the verdict")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True, nargs="+", action="extend",
                        help="LEFs of every master in the DEF")
    parser.add_argument("--spares", required=True, help="the flow's listing of the level's spare cells")
    parser.add_argument("--limit", required=True, type=float, help="greatest distance allowed, um")
    parser.add_argument("--json", help="write the figures here")
    options = parser.parse_args(arguments)
    verdict_name = f"spare reach of {options.level}"

    # inputs
    failures = []
    try:
        macros = read_lefs(options.lef)
        units, components = read_components(options.def_file)
        rows = read_listing(options.spares, failures)
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL {verdict_name}: cannot read the inputs: {error}")
        return 1

    unknown = {master for master, *_ in components.values() if master not in macros}
    if unknown:
        failures.append(f"no LEF given describes {len(unknown)} masters of the DEF, such as {such_as(unknown)}")
    unsized = {master for master, *_ in components.values()
               if master in macros and (macros[master].width is None or macros[master].kind is None)}
    if unsized:
        failures.append(f"LEF macros without SIZE or CLASS: {such_as(unsized)}")

    # spares against the layout
    spares = {kind: [] for kind in KINDS}
    listed = set()
    missing, unplaced, misplaced, other_cell = [], [], [], []
    for instance, cell, kind, x, y in rows:
        listed.add(instance)
        component = components.get(instance)
        if component is None:
            missing.append(instance)
            continue
        master, origin_x, origin_y, orientation = component
        if master != cell:
            other_cell.append(f"{instance} ({cell} listed, {master} placed)")
            continue
        if origin_x is None:
            unplaced.append(instance)
            continue
        if master in unknown or master in unsized:
            continue
        centre_x, centre_y = centre(macros[master], origin_x, origin_y, orientation, units)
        if abs(centre_x - x) > CENTRE_TOLERANCE_UM or abs(centre_y - y) > CENTRE_TOLERANCE_UM:
            misplaced.append(f"{instance} ({x:.3f}, {y:.3f} listed, {centre_x:.3f}, {centre_y:.3f} placed)")
        if kind != TIE:
            spares[kind].append((centre_x, centre_y, instance))
    unlisted = [name for name in components if name.startswith(SPARE_PREFIX) and name not in listed]
    for names, what in ((missing, "listed spares are not in the DEF"),
                        (other_cell, "listed spares have another cell in the DEF"),
                        (unplaced, "listed spares are not placed"),
                        (misplaced, f"listed spares lie more than {CENTRE_TOLERANCE_UM} um from their placed centre"),
                        (unlisted, "spare components of the DEF are not listed")):
        if names:
            failures.append(f"{len(names)} {what}, such as {such_as(names)}")

    # standard cells
    cells = []
    unplaced_cells = []
    for name, (master, origin_x, origin_y, orientation) in components.items():
        macro = macros.get(master)
        if name.startswith(SPARE_PREFIX) or macro is None or macro.kind != "CORE" or macro.width is None:
            continue
        if origin_x is None:
            unplaced_cells.append(name)
            continue
        cells.append((centre(macro, origin_x, origin_y, orientation, units), name))
    if unplaced_cells:
        failures.append(f"{len(unplaced_cells)} standard cells are not placed, such as {such_as(unplaced_cells)}")
    if not cells:
        failures.append("the DEF holds no placed standard cell")

    # reach of each kind
    figures = {}
    print(f"{options.level}: {len(cells)} standard cells, {sum(len(points) for points in spares.values())} spares "
          f"in the listing of {len(rows)} cells, limit {options.limit:.1f} um")
    print(f"{'kind':8s} {'spares':>6s} {'reach um':>9s}  farthest cell")
    all_points = [point for points in spares.values() for point in points]
    if cells:
        xs = [point[0] for point in all_points] + [cell[0][0] for cell in cells]
        ys = [point[1] for point in all_points] + [cell[0][1] for cell in cells]
        bounds = (min(xs), min(ys), max(xs), max(ys))
    for kind in KINDS:
        points = spares[kind]
        if not points:
            failures.append(f"no spares of kind {kind}")
            figures[kind] = {"spares": 0, "reach_um": None, "farthest_cell": None}
            print(f"{kind:8s} {0:6d} {'-':>9s}")
            continue
        if not cells:
            continue
        grid = Grid(points, bounds)
        reach, farthest = -1.0, None
        for (x, y), name in cells:
            distance = grid.nearest(x, y)
            if distance > reach:
                reach, farthest = distance, name
        figures[kind] = {"spares": len(points), "reach_um": round(reach, 3), "farthest_cell": farthest}
        print(f"{kind:8s} {len(points):6d} {reach:9.1f}  {farthest}")
        if reach > options.limit:
            failures.append(f"{kind} {reach:.1f} um over {options.limit:.1f} um at {farthest}")

    if options.json:
        with open(options.json, "w") as stream:
            json.dump({"level": options.level, "limit_um": options.limit, "standard_cells": len(cells),
                       "kinds": figures, "failures": failures, "pass": not failures}, stream, indent=2)
            stream.write("\n")
    for failure in failures:
        print(f"FAIL {verdict_name}: {failure}")
    if not failures:
        print(f"PASS {verdict_name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
