#!/usr/bin/env python3
"""Top IR load points"""

import argparse
import csv
import sys
from collections import defaultdict

PARTITION_PREFIXES = ("u_cluster_", "u_dispatch")


def fail(message):
    print(f"FAIL  top IR load points: {message}")
    sys.exit(1)


def read_voltages(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    for row in rows:
        try:
            row["Voltage"] = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
    return rows


def read_resistors(path):
    resistors = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or header[-1].strip() != "Current":
                fail(f"{path} has no Current column")
            for fields in reader:
                if len(fields) != 7:
                    fail(f"unparsed line in {path}: {fields}")
                try:
                    current = float(fields[6])
                except ValueError:
                    fail(f"unparsed line in {path}: {fields}")
                resistors.append(((fields[0], fields[1], fields[2]), (fields[3], fields[4], fields[5]), current))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not resistors:
        fail(f"{path} holds no resistors")
    return resistors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of the top, holding ir/")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="M6", help="layer of the partitions' supply pins")
    args = parser.parse_args()

    for net in args.nets:
        print(f"top IR load points: reading {net}")
        voltages = read_voltages(f"{args.folder}/ir/{net}.voltage.csv")
        resistors = read_resistors(f"{args.folder}/ir/{net}.current.csv")

        def drop(volts):
            return args.volts - volts if net.startswith("VDD") else volts

        # Index every resistor by its two nodes
        touching = defaultdict(list)
        for first, second, current in resistors:
            touching[first].append((first, second, current))
            touching[second].append((first, second, current))

        partitions = [row for row in voltages if row["Instance"].startswith(PARTITION_PREFIXES)]
        cells = [row for row in voltages if not row["Instance"].startswith(PARTITION_PREFIXES)]
        if not partitions:
            fail(f"{net}: no partition instance in the voltage file")
        if not cells:
            fail(f"{net}: no top cell in the voltage file")

        print(f"{'net':4} {'partition':12} {'centre x um':>11} {'nodes':>5} {'mA a node':>15} {'mA sum':>7} "
              f"{'drop mV':>7} {'drop %':>6}")
        # Give each pure stripe node at a partition's centre x to the nearest such partition
        loads = defaultdict(list)
        for node, links in touching.items():
            if node[0] != args.layer or any(first[0] != second[0] for first, second, _ in links):
                continue
            x, y = float(node[1]), float(node[2])
            near = [row for row in partitions if abs(float(row["X location"]) - x) < 0.05]
            if not near:
                continue
            owner = min(near, key=lambda row: abs(float(row["Y location"]) - y))
            loads[owner["Instance"]].append(sum(current for _, _, current in links))

        for row in partitions:
            if not loads[row["Instance"]]:
                fail(f"{net}: no load node on {args.layer} at x = {row['X location']} for {row['Instance']}")
            centre_x = row["X location"]
            nodes = loads[row["Instance"]]
            volts_drop = drop(row["Voltage"])
            print(f"{net:4} {row['Instance']:12} {float(centre_x):11.3f} {len(nodes):5d} "
                  f"{min(nodes) * 1e3:6.2f} to {max(nodes) * 1e3:5.2f} {sum(nodes) * 1e3:7.1f} "
                  f"{volts_drop * 1e3:7.2f} {volts_drop / args.volts * 100:6.2f}")

        worst = max(cells, key=lambda row: drop(row["Voltage"]))
        worst_drop = drop(worst["Voltage"])
        print(f"{net:4} worst of {len(cells)} top cells: {worst['Instance']} at ({worst['X location']}, "
              f"{worst['Y location']}) {worst_drop * 1e3:.2f} mV, {worst_drop / args.volts * 100:.2f}%")


if __name__ == "__main__":
    main()
