#!/usr/bin/env python3
"""DRC windows of sign-off draws"""

import argparse
import glob
import os
import sys

import klayout.db as db

# Layers that sign-off clips to a window: V0 to V4. Metal straps and rails keep their whole length,
# and cells are kept whole.
CLIPPED = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0)]


def window_boxes(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        print(f"FAIL  drc windows: no window GDS in {folder}")
        sys.exit(1)
    boxes = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer, datatype in CLIPPED:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            print(f"note  drc windows: {os.path.basename(path)} holds nothing on the clipped layers")
            continue
        boxes.append((os.path.basename(path), box.to_dtype(layout.dbu)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", metavar="NAME=FOLDER", help="a draw's name and its drc folder")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um between the centres of one window")
    options = parser.parse_args()

    draws = {}
    for draw in options.draws:
        name, folder = draw.split("=", 1)
        draws[name] = window_boxes(folder)
        print(f"drc windows: {name} drew {len(draws[name])} windows from {folder}")

    # Count the windows that two draws share, matched by their centres
    names = list(draws)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            shared = 0
            for _, box in draws[first]:
                centre = box.center()
                if any(abs(other.center().x - centre.x) < options.tolerance and
                       abs(other.center().y - centre.y) < options.tolerance for _, other in draws[second]):
                    shared += 1
            print(f"drc windows: {first} and {second} share {shared} windows, "
                  f"{len(draws[first]) + len(draws[second]) - shared} distinct")

    # List each draw's windows by their lower-left corner
    for name in names:
        corners = ", ".join(f"({box.left:.0f}, {box.bottom:.0f})" for _, box in
                            sorted(draws[name], key=lambda item: (item[1].bottom, item[1].left)))
        print(f"drc windows: {name} at {corners}")


if __name__ == "__main__":
    main()
