#!/usr/bin/env python3
"""Place the top's supply bumps on its M9 straps and write them as sign-off's power sources."""

import argparse
import re
import sys


def straps(path):
    """Centre x of every M9 strap of VDD and VSS, in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for item in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", item)
        if not name:
            continue
        positions = {int(x) / units for x, _, _, _ in re.findall(
            r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)}
        found[name.group(1)] = sorted(positions)
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one net, um")
    parser.add_argument("--pad", type=float, required=True, help="bump footprint, um")
    parser.add_argument("--points", type=int, default=5, help="feed points along the strap under a bump")
    parser.add_argument("def_file")
    options = parser.parse_args()
    die, found = straps(options.def_file)
    for net in ("VDD", "VSS"):
        if not found.get(net):
            sys.exit(f"bump_sources: no M9 strap of {net} in {options.def_file}")

    # Each net's bumps stand on a square lattice; VSS sits half a pitch off VDD in both directions.
    # A bump feeds the strap under its centre at evenly spaced points over its footprint.
    print("[power]")
    for net, shift in (("VDD", 0.25), ("VSS", 0.75)):
        points = []
        columns = int((die[2] - die[0]) / options.pitch + 0.5)
        rows = int((die[3] - die[1]) / options.pitch + 0.5)
        for column in range(columns):
            wanted = die[0] + (column + shift) * options.pitch
            x = min(found[net], key=lambda strap: abs(strap - wanted))
            for row in range(rows):
                y = die[1] + (row + shift) * options.pitch
                for index in range(options.points):
                    offset = (index - (options.points - 1) / 2) * options.pad / options.points
                    points.append(f'["M9", {x:.3f}, {y + offset:.3f}]')
        print(f"# {net}: {columns} x {rows} bumps of {options.pad:g} um at {options.pitch:g} um, "
              f"{options.points} points each", file=sys.stderr)
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
