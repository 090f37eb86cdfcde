#!/usr/bin/env python3
"""Channels between the partitions of the top, as placed"""

import argparse
import re
import sys

LIMIT_UM = 12.0
PARTITIONS = ("trg_cluster", "trg_dispatch")


def fail(text):
    print(f"FAIL  top_channels: {text}")
    return 1


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(),
                                                  re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def read_partitions(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if master not in PARTITIONS:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes[name] = (left, bottom, left + width, bottom + height)
    return die, boxes


def facing(boxes, first, second, axis):
    """Gap from first to second along axis (0 for x, 1 for y) when they face each other with nothing between."""
    a, b = boxes[first], boxes[second]
    other = 1 - axis
    low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
    if high - low <= 0.001 or b[axis] < a[axis + 2] - 0.001:
        return None
    for name, box in boxes.items():
        if name in (first, second):
            continue
        if box[other] < high and low < box[other + 2] and box[axis] >= a[axis + 2] - 0.001 \
                and box[axis + 2] <= b[axis] + 0.001:
            return None
    return b[axis] - a[axis + 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()
    print(f"top_channels: reading {options.def_file}")

    try:
        sizes = read_sizes(options.lef)
        missing = [name for name in PARTITIONS if name not in sizes]
        if missing:
            return fail(f"no LEF size for {missing}")
        die, boxes = read_partitions(options.def_file, sizes)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if len(boxes) != 5:
        return fail(f"{len(boxes)} partitions placed, 5 expected")
    for name, box in sorted(boxes.items()):
        print(f"  {name:12} {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f}")

    # Measure every gap between two partitions that face each other
    failures = 0
    widest = 0.0
    channels = 0
    for first in sorted(boxes):
        for second in sorted(boxes):
            for axis, direction in ((0, "east"), (1, "north")):
                if first == second:
                    continue
                gap = facing(boxes, first, second, axis)
                if gap is None:
                    continue
                if gap < -0.001:
                    failures += 1
                    print(f"FAIL  {first} overlaps {second} by {-gap:.2f} um")
                elif gap <= 0.001:
                    print(f"      {second} abuts {first} on its {direction} side")
                else:
                    channels += 1
                    widest = max(widest, gap)
                    ok = gap <= LIMIT_UM
                    failures += not ok
                    print(f"{'pass' if ok else 'FAIL'}  channel {first} to {second} ({direction}) {gap:.2f} um")

    # Report the strips along the die edges, which hold port and bus logic
    west = min(box[0] for box in boxes.values()) - die[0]
    east = die[2] - max(box[2] for box in boxes.values())
    south = min(box[1] for box in boxes.values()) - die[1]
    north = die[3] - max(box[3] for box in boxes.values())
    if min(west, east, south, north) < -0.001:
        return fail("a partition reaches outside the die")
    strips = ", ".join(f"{name} {max(width, 0.0):.2f}" for name, width in
                       (("west", west), ("east", east), ("south", south), ("north", north)))
    print(f"note  edge strips, not channels: {strips} um")

    if channels == 0:
        return fail("no channel found between the partitions")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  top_channels widest of {channels} channels {widest:.2f} um (limit {LIMIT_UM:.0f} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
