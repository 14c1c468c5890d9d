#!/usr/bin/env python3
"""Open the obstruction of a block's abstract over its edge pins.

The abstract covers each routing layer of the block with one obstruction,
grown a little past the outline, and that covers the pins too. The router
then reaches a pin only from a layer above, through the obstruction, and
each such access is a short. Here each pin on the outline gets a slot in
its own layer's obstruction, from the pin's inner end out past the outline,
so that a wire reaches it along its track. The router counts the
obstruction as wide metal, whose spacing on M5 is 72 nm, so the slot leaves
that much on each side of the pin. Inside the block, the wires beside the
pin are narrow and keep their own spacing to it.
"""

import argparse
import re
import sys


def parse_rect(line):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
    if len(numbers) != 4:
        raise ValueError(f"cannot read rectangle: {line.strip()}")
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spacing", type=float, default=0.072,
                        help="room on each side of a pin (um): the spacing of wide M5, which the obstruction counts as")
    args = parser.parse_args()

    text = open(args.lef).read().splitlines()

    size = None
    for line in text:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit("lef_pin_access: no SIZE in the abstract")
    width, height = size

    # pins on the outline, by layer
    slots = {}
    layer = None
    in_pin = False
    for line in text:
        if re.match(r"\s*PIN\s", line):
            in_pin = True
        elif re.match(r"\s*END\s", line) and in_pin and not re.match(r"\s*END\s*$", line):
            in_pin = False
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        if in_pin and re.match(r"\s*RECT\b", line):
            x1, y1, x2, y2 = parse_rect(line)
            x1 -= args.spacing
            x2 += args.spacing
            if abs(y2 - height) < 1e-4:
                slots.setdefault(layer, []).append((x1, y1, x2, "north"))
            elif abs(y1) < 1e-4:
                slots.setdefault(layer, []).append((x1, y2, x2, "south"))
    if not slots:
        sys.exit("lef_pin_access: no pin on the outline")

    # obstructions, rewritten where a layer has slots
    out = []
    in_obs = False
    layer = None
    opened = 0
    done = set()
    for line in text:
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        if not in_obs:
            out.append(line)
            continue
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            out.append(line)
            continue
        if re.match(r"\s*RECT\b", line) and layer in slots:
            if layer in done:
                sys.exit(f"lef_pin_access: {layer} has more than one obstruction, opened already?")
            done.add(layer)
            x1, y1, x2, y2 = parse_rect(line)
            indent = line[: len(line) - len(line.lstrip())]
            pieces = cut(x1, y1, x2, y2, slots[layer])
            opened += len(slots[layer])
            for piece in pieces:
                out.append(indent + "RECT  %s %s %s %s ;" % tuple(fmt(value) for value in piece))
            continue
        out.append(line)
    if not opened:
        sys.exit("lef_pin_access: no obstruction on the pins' layers")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"lef_pin_access: {opened} pin slots on {', '.join(sorted(slots))}")


def fmt(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def cut(x1, y1, x2, y2, pins):
    """Rectangle minus slots; pins are (left, inner y, right, edge)."""
    north = sorted(pin for pin in pins if pin[3] == "north")
    south = sorted(pin for pin in pins if pin[3] == "south")
    low = max([pin[1] for pin in south], default=y1)
    high = min([pin[1] for pin in north], default=y2)
    pieces = [(x1, low, x2, high)]
    for slots, bottom, top in ((north, high, y2), (south, y1, low)):
        if not slots:
            continue
        left = x1
        for pin_left, inner, pin_right, _ in slots:
            if pin_left > left:
                pieces.append((left, bottom, pin_left, top))
            # beside the slot, down to the pin's own inner end
            if slots[0][3] == "north" and inner > bottom:
                pieces.append((pin_left, bottom, pin_right, inner))
            if slots[0][3] == "south" and inner < top:
                pieces.append((pin_left, inner, pin_right, top))
            left = max(left, pin_right)
        if left < x2:
            pieces.append((left, bottom, x2, top))
    return pieces


if __name__ == "__main__":
    main()
