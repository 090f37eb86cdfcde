#!/usr/bin/env python3
"""Issue path lengths of the dispatch"""

import argparse
import heapq
import re
import sys
from collections import deque

PORT = re.compile(r"(issue_word|issue_valid|issue_credit)\[(\d+)\]$")
CLUSTER_OF_NAME = re.compile(r"g_issue\\?\[(\d+)\\?\]")
CONE_DEPTH = 40


class PathError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.size = (0.0, 0.0)
        self.direction = {}
        self.centre = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise PathError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        points = []
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = words[1]
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                points = []
            elif words[0] == "DIRECTION" and pin is not None:
                macro.direction[pin] = words[1]
            elif words[0] in ("RECT", "POLYGON") and pin is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                points += list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                if points:
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    macro.centre[pin] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros


def place_point(x, y, width, height, orient):
    """Move a point of a cell at the origin to its place in the DEF's orientation."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }
    return table[orient]


def turn_offset(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x),
    }
    return table[orient]


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        raise PathError(f"the DEF has no {section} section")
    end = text.index(f"END {section}", start.end())
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def route_segments(words, scale):
    """Read the wire segments of a routed net in microns, skipping patches and virtual steps."""
    segments = []
    previous = None
    patch = False
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            previous = None
        elif word == "RECT":
            patch = True
        elif word == "VIRTUAL":
            virtual = True
        elif word == "(":
            close = words.index(")", index)
            group = words[index:close]
            index = close + 1
            if patch:
                patch = False
                continue
            x = previous[0] if group[0] == "*" else float(group[0]) / scale
            y = previous[1] if group[1] == "*" else float(group[1]) / scale
            if previous is None or virtual:
                segments.append((x, y, x, y))
            else:
                segments.append((previous[0], previous[1], x, y))
            virtual = False
            previous = (x, y)
    return segments


def route_between(segments, start, end):
    """Length of wire from one pin to another along a net's route, leaving out its other branches."""
    points = sorted({(x, y) for x1, y1, x2, y2 in segments for x, y in ((x1, y1), (x2, y2))})
    edges = {point: [] for point in points}
    for x1, y1, x2, y2 in segments:
        if (x1, y1) == (x2, y2):
            continue
        low_x, high_x = sorted((x1, x2))
        low_y, high_y = sorted((y1, y2))
        on = sorted(point for point in points if low_x <= point[0] <= high_x and low_y <= point[1] <= high_y
                    and (x1 == x2 or y1 == y2 or point in ((x1, y1), (x2, y2))))
        for a, b in zip(on, on[1:]):
            edges[a].append((b, distance(a, b)))
            edges[b].append((a, distance(a, b)))

    # Enter the route at the points nearest each pin
    source = min(points, key=lambda point: distance(point, start))
    target = min(points, key=lambda point: distance(point, end))
    reached = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        length, point = heapq.heappop(queue)
        if point == target:
            return length + distance(start, source) + distance(end, target)
        if length > reached[point]:
            continue
        for neighbour, step in edges[point]:
            if length + step < reached.get(neighbour, float("inf")):
                reached[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    raise PathError(f"the route does not join {start} to {end}")


class Design:
    def __init__(self, path, macros):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise PathError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise PathError(f"{path} gives no distance units")
        scale = float(units.group(1))
        self.macros = macros
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed = False

        # Cells and their places
        for words in statements(text, "COMPONENTS"):
            name, master = words[0], words[1]
            if master not in macros:
                raise PathError(f"no LEF describes {master} of {name}")
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not placed:
                raise PathError(f"{name} is not placed")
            at = placed[0]
            self.components[name] = (master, float(words[at + 2]) / scale, float(words[at + 3]) / scale,
                                     words[at + 5])

        # Port pins
        for words in statements(text, "PINS"):
            name = words[0]
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not placed:
                if PORT.match(name):
                    raise PathError(f"pin {name} is not placed")
                continue
            at = placed[0]
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            if "LAYER" in words:
                layer = words.index("LAYER")
                box = [float(word) for word in words[layer + 2:layer + 10] if re.fullmatch(r"-?\d+", word)]
                dx, dy = turn_offset((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, orient)
                x, y = x + dx, y + dy
            self.pins[name] = (x / scale, y / scale)

        # Nets: connections and routed length
        for words in statements(text, "NETS"):
            name = words[0]
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            segments = None
            if "ROUTED" in words[index:]:
                self.routed = True
                segments = route_segments(words[index:], scale)
            self.nets[name] = (connections, segments)

        self.net_of = {}
        for net, (connections, _) in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        print(f"read {path}: {len(self.components)} cells, {len(self.pins)} pins, {len(self.nets)} nets, "
              f"{'routed' if self.routed else 'placed'}")

    def master(self, component):
        return self.macros[self.components[component][0]]

    def position(self, component, pin):
        if component == "PIN":
            return self.pins[pin]
        master, x, y, orient = self.components[component]
        macro = self.macros[master]
        px, py = macro.centre.get(pin, (macro.size[0] / 2, macro.size[1] / 2))
        dx, dy = place_point(px, py, macro.size[0], macro.size[1], orient)
        return x + dx, y + dy

    def is_output(self, component, pin):
        if component == "PIN":
            return False
        return self.master(component).direction.get(pin) == "OUTPUT"

    def signal_inputs(self, component):
        macro = self.master(component)
        return [pin for pin, direction in macro.direction.items()
                if direction == "INPUT" and pin not in ("VDD", "VSS")]

    def is_register(self, component):
        macro = self.master(component)
        return macro.kind == "CORE" and ("CLK" in macro.direction or "clk" in macro.direction)

    def is_sram(self, component):
        return self.master(component).kind == "BLOCK"

    def driver(self, net):
        drivers = [connection for connection in self.nets[net][0] if self.is_output(*connection)]
        if len(drivers) != 1:
            raise PathError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def trace_output(design, port):
    """Follow an output port back through buffers and inverters to its register."""
    load = ("PIN", port)
    path = 0.0
    routed = 0.0
    stages = 0
    while True:
        net = design.net_of.get(load)
        if net is None:
            raise PathError(f"{load[0]} {load[1]} is on no net")
        component, pin = design.driver(net)
        path += distance(design.position(component, pin), design.position(*load))
        if design.routed:
            if not design.nets[net][1]:
                raise PathError(f"net {net} has no route")
            routed += route_between(design.nets[net][1], design.position(component, pin), design.position(*load))
        if design.is_register(component) or design.is_sram(component):
            return component, design.position(component, pin), path, routed, stages
        inputs = design.signal_inputs(component)
        if len(inputs) != 1:
            raise PathError(f"{port} is driven by logic ({design.components[component][0]} {component}), "
                            f"not by a register")
        stages += 1
        load = (component, inputs[0])


def trace_input(design, port):
    """Follow an input port forward through logic to the registers it loads."""
    start = design.pins[port]
    found = []
    seen = set()
    queue = deque([(design.net_of.get(("PIN", port)), 0)])
    while queue:
        net, depth = queue.popleft()
        if net is None or net in seen or depth > CONE_DEPTH:
            continue
        seen.add(net)
        for component, pin in design.nets[net][0]:
            if component == "PIN" or design.is_output(component, pin):
                continue
            if design.is_register(component) or design.is_sram(component):
                found.append((component, distance(start, design.position(component, pin))))
                continue
            for output, direction in design.master(component).direction.items():
                if direction == "OUTPUT":
                    queue.append((design.net_of.get((component, output)), depth + 1))
    return found


def sram_sources(design, register):
    """Find the SRAM pins in the logic cone of a register's data input."""
    target = design.position(register, "D")
    found = {}
    seen = set()
    queue = deque([(design.net_of.get((register, "D")), 0)])
    while queue:
        net, depth = queue.popleft()
        if net is None or net in seen or depth > CONE_DEPTH:
            continue
        seen.add(net)
        component, pin = design.driver(net)
        if design.is_sram(component):
            found[(component, pin)] = distance(design.position(component, pin), target)
        elif not design.is_register(component):
            for input_pin in design.signal_inputs(component):
                queue.append((design.net_of.get((component, input_pin)), depth + 1))
    return found


def cluster_of(name):
    match = CLUSTER_OF_NAME.search(name)
    return int(match.group(1)) if match else None


def summary(values):
    if not values:
        return "none"
    return f"max {max(values):6.1f} um, mean {sum(values) / len(values):6.1f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output-limit-um", type=float, required=True)
    parser.add_argument("--input-limit-um", type=float, required=True)
    parser.add_argument("--sram-limit-um", type=float, required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()

    try:
        design = Design(options.def_file, read_lefs(options.lef))
        ports = {}
        for name in design.pins:
            match = PORT.match(name)
            if match:
                ports.setdefault(match.group(1), []).append(int(match.group(2)))
        clusters = len(ports.get("issue_valid", []))
        words = len(ports.get("issue_word", []))
        if clusters == 0 or words % clusters or len(ports.get("issue_credit", [])) != clusters:
            raise PathError(f"{clusters} issue_valid, {words} issue_word and "
                            f"{len(ports.get('issue_credit', []))} issue_credit pins do not form issue buses")
        width = words // clusters
        print(f"{clusters} issue buses, each with {width} word bits, a valid and a credit")

        # Trace every output bit back to its register, and that register's data back to the SRAMs
        figures = {cluster: {"out": [], "worst": None, "sram": [], "in": [], "other": []}
                   for cluster in range(clusters)}
        for kind, bits in sorted(ports.items()):
            print(f"tracing {len(bits)} {kind} pins")
            for bit in sorted(bits):
                port = f"{kind}[{bit}]"
                cluster = bit // width if kind == "issue_word" else bit
                entry = figures[cluster]
                if kind == "issue_credit":
                    loads = trace_input(design, port)
                    if not loads:
                        raise PathError(f"{port} reaches no register")
                    entry["in"].append(max(length for _, length in loads))
                    continue
                register, start, path, routed, stages = trace_output(design, port)
                if cluster_of(register) not in (None, cluster):
                    entry["other"].append(f"{port} from {register}")
                length = routed if design.routed else path
                entry["out"].append(length)
                if entry["worst"] is None or length > entry["worst"][0]:
                    direct = distance(design.position("PIN", port), start)
                    entry["worst"] = (length, port, register, direct, stages)
                if kind == "issue_word" and design.is_register(register):
                    for (sram, pin), length in sram_sources(design, register).items():
                        entry["sram"].append(length)
                        if cluster_of(sram) not in (None, cluster):
                            entry["other"].append(f"{port} from {sram} {pin}")
    except (PathError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  issue_paths: {error}")
        return 1

    # Judge each cluster's bus against the limits
    measure = "along the route from driver to load" if design.routed else "placed, along the buffers"
    print(f"lengths {measure}; limits: register to pin {options.output_limit_um:.0f} um, pin to register "
          f"{options.input_limit_um:.0f} um, SRAM to issue register {options.sram_limit_um:.0f} um")
    print(f"{'cluster':8s} {'bits':>5s}  {'register to pin':28s}  {'credit pin to register':28s}  "
          f"{'SRAM to issue register':28s}")
    failures = []
    for cluster, entry in figures.items():
        print(f"{cluster:<8d} {len(entry['out']):5d}  {summary(entry['out']):28s}  {summary(entry['in']):28s}  "
              f"{summary(entry['sram']):28s}")
        length, port, register, direct, stages = entry["worst"]
        print(f"         longest: {port} from {register}, {length:.1f} um through {stages} buffer or inverter "
              f"stages, {direct:.1f} um straight")
        reasons = []
        if max(entry["out"]) > options.output_limit_um:
            reasons.append(f"register to pin {max(entry['out']):.1f} um")
        if max(entry["in"]) > options.input_limit_um:
            reasons.append(f"credit pin to register {max(entry['in']):.1f} um")
        if not entry["sram"]:
            reasons.append("no SRAM reaches its issue register")
        elif max(entry["sram"]) > options.sram_limit_um:
            reasons.append(f"SRAM to issue register {max(entry['sram']):.1f} um")
        if entry["other"]:
            reasons.append(f"fed from another cluster: {', '.join(entry['other'][:3])}")
        if reasons:
            failures.append(f"cluster {cluster} " + ", ".join(reasons))

    longest = max(max(entry["out"]) for entry in figures.values())
    farthest = max((max(entry["sram"]) for entry in figures.values() if entry["sram"]), default=0.0)
    if failures:
        print(f"FAIL  issue_paths {'; '.join(failures)}")
        return 1
    print(f"PASS  issue_paths {clusters} buses, longest register to pin {longest:.1f} um of "
          f"{options.output_limit_um:.0f}, farthest SRAM {farthest:.1f} um of {options.sram_limit_um:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
