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
# The outline is sized for 63% of the scan-inserted cells with taps, before timing
# repair; two points either way still mean that it was sized from the same content.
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


def flat_content(top, lane):
    """Standard cells (taps included) and SRAMs of the top and four lanes, in um2."""
    return (top["cell_area"] + LANES * lane["cell_area"], top["sram_area"] + LANES * lane["sram_area"],
            top["srams"] + LANES * lane["srams"])


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's latest layout, for the threshold mix")
    parser.add_argument("--lane-def", required=True, help="the lane's latest layout, for the threshold mix")
    parser.add_argument("--top-start-def", required=True, help="the top after scan insertion, before placement")
    parser.add_argument("--lane-start-def", required=True, help="the lane after scan insertion, before placement")
    parser.add_argument("--lane-lef", required=True)
    options = parser.parse_args(arguments)

    failures = []
    try:
        macros = check_floorplan.read_lefs([os.path.join(check_floorplan.PLATFORM, path)
                                            for path in check_floorplan.PLATFORM_LEFS] + [options.lane_lef])
        levels = {}
        for key, path in (("top", options.top_def), ("lane", options.lane_def),
                          ("top_start", options.top_start_def), ("lane_start", options.lane_start_def)):
            design = check_floorplan.read_def(path)
            levels[key] = census(design, macros)
            if key == "top_start":
                row_height = macros["TAPCELL_ASAP7_75t_R"].height
                core, (width, height) = core_area(path, design, row_height)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL threshold mix and utilization: cannot read the levels: {error}")
        return 1
    top, lane = levels["top"], levels["lane"]
    for key, result in levels.items():
        if result["unknown"]:
            failures.append(f"{key.replace('_start', ' at scan insertion')} has cells of no known size: {result['unknown'][:4]}")
    for key in ("top", "top_start"):
        lane_count = levels[key]["blocks"].get("vpu_lane", 0)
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

    # starting utilization, from the content that sized the outline
    cells, sram_area, srams = flat_content(levels["top_start"], levels["lane_start"])
    if srams != SRAMS:
        failures.append(f"{srams} SRAMs counted, not {SRAMS}")
    utilization = (cells + sram_area) / core
    print(f"core {width:.2f} x {height:.2f} um = {core:.0f} um2; at scan insertion standard cells {cells:.0f} um2 "
          f"(taps included), SRAMs {sram_area:.0f} um2")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.1%}, target {UTILIZATION_TARGET:.0%} "
                        f"within {UTILIZATION_TOLERANCE * 100:.0f} points")
    else:
        print(f"pass: starting utilization {utilization:.1%}, target {UTILIZATION_TARGET:.0%}")

    # The same content in the latest layouts has grown by the tree and timing repair.
    cells, sram_area, _ = flat_content(top, lane)
    print(f"information: utilization {(cells + sram_area) / core:.1%} with standard cells of {cells:.0f} um2 "
          f"in {options.top_def} and {options.lane_def}, not judged")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} threshold mix and utilization: SLVT {share:.1%} (limit {SLVT_LIMIT:.0%}), "
          f"starting utilization {utilization:.1%} (target {UTILIZATION_TARGET:.0%})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
