#!/usr/bin/env python3
"""Top grid drop with the partitions' current over their supply pins"""

import argparse
import csv
import re
import sys

import numpy

# Sheet resistance (ohm a square) and cut resistance (ohm) as sign-off reads the kit
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
UPPER = {"M6": "M7", "M7": "M8", "M8": "M9"}
CUT_OF = {"M6": "V6", "M7": "V7", "M8": "V8"}


def fail(message):
    print(f"FAIL  top_grid_drop {message}")
    sys.exit(1)


def read_def(path):
    """Straps of M7 to M9 and the vias between M6 and M9, by net; partition outlines"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    for name, rows, columns in re.findall(r"^\s*- (\S+) \+ VIARULE .*?\+ ROWCOL (\d+) (\d+)", text, re.M):
        cuts[name] = int(rows) * int(columns)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    nets = {}
    for item in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", item)
        if not name or name.group(1) not in ("VDD", "VSS"):
            continue
        straps, vias = [], []
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M[789]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((layer, int(width) / units, int(x1) / units, int(y1) / units, int(x2) / units,
                           int(y2) / units))
        for layer, x, y, via in re.findall(r"(M[678]) 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (via\S+)", item):
            if via not in cuts:
                fail(f"via {via} has no ROWCOL in {path}")
            vias.append((layer, int(x) / units, int(y) / units, cuts[via]))
        nets[name.group(1)] = (straps, vias)
    for net in ("VDD", "VSS"):
        if net not in nets or not nets[net][0] or not nets[net][1]:
            fail(f"no straps or vias of {net} above M6 in {path}")
    blocks = []
    for instance, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (trg_cluster|trg_dispatch) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        blocks.append((instance, master, int(x) / units, int(y) / units))
    return nets, blocks


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_sources(path, net):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not block:
        fail(f"no sources.{net} in {path}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.-]+), ([\d.-]+)\]', block.group(1))]


def solve(net, straps, vias, sinks, sources, volts):
    """Drop at every node, with the sources held at the supply"""
    nodes = {}

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    # Put a node on each strap wherever a via or a source touches it
    touching = {index: set() for index in range(len(straps))}
    lines = {}
    for index, (layer, width, x1, y1, x2, y2) in enumerate(straps):
        lines.setdefault(layer, []).append(index)

    def strap_at(layer, x, y):
        for index in lines.get(layer, []):
            _, width, x1, y1, x2, y2 = straps[index]
            if x1 == x2 and abs(x - x1) <= width / 2 and min(y1, y2) <= y <= max(y1, y2):
                return index, y
            if y1 == y2 and abs(y - y1) <= width / 2 and min(x1, x2) <= x <= max(x1, x2):
                return index, x
        return None

    edges = []
    for layer, x, y, count in vias:
        upper = UPPER[layer]
        above = strap_at(upper, x, y)
        if above is None:
            continue
        touching[above[0]].add(above[1])
        top = node((above[0], above[1]))
        if layer == "M6":
            bottom = node(("M6", x, y))
        else:
            below = strap_at(layer, x, y)
            if below is None:
                continue
            touching[below[0]].add(below[1])
            bottom = node((below[0], below[1]))
        edges.append((top, bottom, CUT[CUT_OF[layer]] / count))
    fixed = set()
    for x, y in sources:
        found = strap_at("M9", x, y)
        if found is None:
            fail(f"{net} source ({x}, {y}) is on no M9 strap")
        touching[found[0]].add(found[1])
        fixed.add(node((found[0], found[1])))
    for index, positions in touching.items():
        layer, width = straps[index][0], straps[index][1]
        ordered = sorted(positions)
        for first, second in zip(ordered, ordered[1:]):
            if second > first:
                edges.append((node((index, first)), node((index, second)), SHEET[layer] * (second - first) / width))

    # Draw each partition's current evenly from the vias that land on its pins
    current = numpy.zeros(len(nodes))
    for key, amperes in sinks.items():
        if key not in nodes:
            fail(f"{net} sink {key} is on no node")
        current[nodes[key]] += amperes

    # Solve the conductance matrix by conjugate gradients, sources held at zero drop
    first = numpy.array([edge[0] for edge in edges])
    second = numpy.array([edge[1] for edge in edges])
    conductance = 1.0 / numpy.array([edge[2] for edge in edges])
    free = numpy.ones(len(nodes), dtype=bool)
    free[list(fixed)] = False
    diagonal = numpy.zeros(len(nodes))
    numpy.add.at(diagonal, first, conductance)
    numpy.add.at(diagonal, second, conductance)

    def multiply(vector):
        vector = numpy.where(free, vector, 0.0)
        result = diagonal * vector
        numpy.add.at(result, first, -conductance * vector[second])
        numpy.add.at(result, second, -conductance * vector[first])
        return numpy.where(free, result, 0.0)

    drop = numpy.zeros(len(nodes))
    residual = numpy.where(free, current, 0.0)
    scale = numpy.where(diagonal > 0, 1.0 / numpy.maximum(diagonal, 1e-30), 0.0)
    step = scale * residual
    product = residual @ step
    target = 1e-12 * numpy.linalg.norm(residual)
    for iteration in range(20000):
        image = multiply(step)
        alpha = product / (step @ image)
        drop += alpha * step
        residual -= alpha * image
        if numpy.linalg.norm(residual) < target:
            break
        preconditioned = scale * residual
        renewed = residual @ preconditioned
        step = preconditioned + (renewed / product) * step
        product = renewed
    else:
        fail(f"{net} did not converge in 20000 iterations")
    return drop, nodes, iteration + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the partitions")
    parser.add_argument("--power-mw", nargs="+", default=[], help="MASTER=mW of each partition")
    parser.add_argument("--power-csv", help="sign-off's record, whose power_mw rows give each partition's power")
    parser.add_argument("--record-suffix", default="", help="ending of the record's names, such as _1200 for a grade")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("def_file")
    options = parser.parse_args()

    nets, blocks = read_def(options.def_file)
    sizes = read_sizes(options.lef)
    power = {}
    if options.power_csv:
        with open(options.power_csv) as handle:
            for row in csv.reader(handle):
                if len(row) == 3 and row[1] == "power_mw" and row[0].endswith(options.record_suffix):
                    power[row[0][:len(row[0]) - len(options.record_suffix)]] = row[2]
    power.update(dict(item.split("=") for item in options.power_mw))
    if not blocks:
        fail(f"no partition placed in {options.def_file}")
    status = 0
    for net in ("VDD", "VSS"):
        straps, vias = nets[net]
        sources = read_sources(options.sources, net)
        sinks = {}
        for instance, master, x, y in blocks:
            if master not in sizes or master not in power:
                fail(f"{instance}: no size or power for {master}")
            width, height = sizes[master]
            landed = [(vx, vy) for layer, vx, vy, _ in vias
                      if layer == "M6" and x <= vx <= x + width and y <= vy <= y + height]
            if not landed:
                fail(f"{net}: no via lands on the pins of {instance}")
            amperes = float(power[master]) * 1e-3 / options.volts / len(landed)
            for vx, vy in landed:
                sinks[("M6", vx, vy)] = amperes
            print(f"top_grid_drop: {net} {instance} {float(power[master]):.1f} mW over {len(landed)} vias")
        drop, nodes, iterations = solve(net, straps, vias, sinks, sources, options.volts)
        worst = int(numpy.argmax(drop))
        where = next(key for key, index in nodes.items() if index == worst)
        if where[0] != "M6":
            strap = straps[where[0]]
            where = (strap[0], strap[2] if strap[2] == strap[4] else where[1],
                     strap[3] if strap[3] == strap[5] else where[1])
        percent = 100 * drop[worst] / options.volts
        verdict = "PASS" if percent <= options.limit_pct else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict}  top_grid_drop {net} {percent:.2f}% ({drop[worst] * 1e3:.2f} mV, at most "
              f"{options.limit_pct:g}%) at {where[0]} ({where[1]:.2f}, {where[2]:.2f}), {len(nodes)} nodes, "
              f"{len(sources)} source points, {iterations} iterations")
    sys.exit(status)


if __name__ == "__main__":
    main()
