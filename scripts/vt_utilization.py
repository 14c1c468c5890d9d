#!/usr/bin/env python3
"""Threshold-voltage mix over all placed levels, and the flat utilization of the outline."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_LIMIT = 0.32
UTILIZATION_TARGET = 0.63
# The outline is sized for 63% at placement; two points either way still mean
# that it was sized from the same content.
UTILIZATION_TOLERANCE = 0.02
LANES = 4
SRAMS = 36
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Fill added after placement is no content of the outline; taps are.
FILL = re.compile(r"^(FILLER|DECAP)")


def site_rows(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            if not line.startswith("ROW "):
                continue
            words = line.split()
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
            boxes.append((x, y, x + count_x * max(step_x, 1), y + max(count_y - 1, 0) * step_y))
    return boxes


def core_area(path, design, row_height):
    boxes = site_rows(path)
    if not boxes:
        raise ValueError(f"{path} has no rows")
    units = design.units
    x_low = min(box[0] for box in boxes) / units
    y_low = min(box[1] for box in boxes) / units
    x_high = max(box[2] for box in boxes) / units
    y_high = max(box[3] for box in boxes) / units + row_height
    return (x_high - x_low) * (y_high - y_low), (x_high - x_low, y_high - y_low)


def census(design, macros):
    flavours = Counter()
    physical = 0
    cell_area = 0.0
    srams = 0
    sram_area = 0.0
    blocks = Counter()
    unknown = []
    for name, (master, x, y, orientation) in design.components.items():
        macro = macros.get(master)
        if macro is None:
            unknown.append(master)
            continue
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            if master.startswith("fake"):
                srams += 1
                sram_area += area
            else:
                blocks[master] += 1
            continue
        if not FILL.match(master):
            cell_area += area
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        found = FLAVOUR.search(master)
        flavours[found.group(1) if found else "other"] += 1
    return {"flavours": flavours, "physical": physical, "cell_area": cell_area, "srams": srams,
            "sram_area": sram_area, "blocks": blocks, "unknown": sorted(set(unknown))}


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    options = parser.parse_args(arguments)

    failures = []
    try:
        macros = check_floorplan.read_lefs([os.path.join(check_floorplan.PLATFORM, path)
                                            for path in check_floorplan.PLATFORM_LEFS] + [options.lane_lef])
        top_design = check_floorplan.read_def(options.top_def)
        lane_design = check_floorplan.read_def(options.lane_def)
        top = census(top_design, macros)
        lane = census(lane_design, macros)
        row_height = macros["TAPCELL_ASAP7_75t_R"].height
        core, (width, height) = core_area(options.top_def, top_design, row_height)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL threshold mix and utilization: cannot read the levels: {error}")
        return 1
    for level, result in (("vpu_top", top), ("vpu_lane", lane)):
        if result["unknown"]:
            failures.append(f"{level} has cells of no known size: {result['unknown'][:4]}")
    lane_count = top["blocks"].get("vpu_lane", 0)
    if lane_count != LANES:
        failures.append(f"the top holds {lane_count} lanes, not {LANES}")

    # threshold flavours, each lane counted four times
    flavours = Counter()
    for flavour, count in top["flavours"].items():
        flavours[flavour] += count
    for flavour, count in lane["flavours"].items():
        flavours[flavour] += LANES * count
    total = sum(flavours.values())
    if total == 0:
        failures.append("no standard cells counted")
        share = 0.0
    else:
        share = flavours["SL"] / total
    if flavours["other"]:
        failures.append(f"{flavours['other']} cells of no threshold flavour")
    print(f"cells (lane x{LANES} + top, without taps and fillers): {total}")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"  {name:5s} {flavours[flavour]:8d}  {flavours[flavour] / max(total, 1):6.1%}"
              f"   (top {top['flavours'][flavour]}, lane {lane['flavours'][flavour]})")
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1%}, over {SLVT_LIMIT:.0%}")
    else:
        print(f"pass: SLVT share {share:.1%}, at most {SLVT_LIMIT:.0%}")

    # flat utilization at placement
    srams = top["srams"] + LANES * lane["srams"]
    if srams != SRAMS:
        failures.append(f"{srams} SRAMs counted, not {SRAMS}")
    content = top["cell_area"] + top["sram_area"] + LANES * (lane["cell_area"] + lane["sram_area"])
    utilization = content / core
    print(f"core {width:.2f} x {height:.2f} um = {core:.0f} um2; standard cells {top['cell_area'] + LANES * lane['cell_area']:.0f} um2 "
          f"(taps included), SRAMs {top['sram_area'] + LANES * lane['sram_area']:.0f} um2")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"flat utilization {utilization:.1%}, target {UTILIZATION_TARGET:.0%} "
                        f"within {UTILIZATION_TOLERANCE * 100:.0f} points")
    else:
        print(f"pass: flat utilization {utilization:.1%}, target {UTILIZATION_TARGET:.0%}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} threshold mix and utilization: SLVT {share:.1%} (limit {SLVT_LIMIT:.0%}), "
          f"utilization {utilization:.1%} (target {UTILIZATION_TARGET:.0%})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
