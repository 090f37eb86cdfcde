#!/usr/bin/env python3
"""Hold a DEF of one level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
UPRIGHT = {"N", "S", "FN", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Edge of every pin: (pattern, edge); the first match counts
PIN_SIDES = {
    "trg_cluster": [("issue_*", "left"), ("*", "bottom")],
    "trg_dispatch": [("ev_*", "left"), ("issue_*", "right"), ("clk", "right"), ("VDD", "any"),
                     ("VSS", "any"), ("*", "bottom")],
    "trg_top": [("ev_*", "left"), ("fire_*", "right"), ("VDD", "any"), ("VSS", "any"), ("*", "bottom")],
}

# Starting utilization of a partition, and the ceiling after placement
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 2.0
UTILIZATION_PLACED_MAX = 78.0
PIN_EDGE_ROOM_UM = 5.0
CHAIN_MAX = 3000


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok


def settings(level):
    """Expand the level's flow settings with make."""
    config = os.path.join(ROOT, "flow", level, "config.mk")
    names = ["DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER", "TRG_SCAN_CHAINS", "MACRO_ROWS_HALO_X",
             "MACRO_ROWS_HALO_Y", "CHANNEL", "DIE_WIDTH", "DIE_HEIGHT"]
    rule = "print:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "print"],
                            input=rule, capture_output=True, text=True,
                            env=dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in item or "+ USE POWER" in item or "+ USE GROUND" in item,
        }
    nets = {}
    wire_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    return die, rows, components, pins, nets, wire_layers


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--stage", required=True, choices=["floorplan", "place"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()
    report = Report()
    print(f"check_floorplan: {options.level} at {options.stage}, {options.def_file}")

    flow = settings(options.level)
    sizes = read_lef_sizes(options.lef)
    die, rows, components, pins, nets, wire_layers = read_def(options.def_file)
    if not rows or not components:
        sys.exit("check_floorplan: the DEF has no rows or no components")

    # Outline against the settings
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    wanted = [float(value) for value in flow["DIE_AREA"].split()]
    report.check(abs(die_width - (wanted[2] - wanted[0])) < 0.01 and abs(die_height - (wanted[3] - wanted[1])) < 0.01,
                 f"die {die_width:.2f} x {die_height:.2f} um as set in the flow ({flow['DIE_AREA']})")
    core_llx = min(row[0] for row in rows)
    core_lly = min(row[1] for row in rows)
    core_urx = max(row[0] + row[2] * row[3] for row in rows)
    core_ury = max(row[1] for row in rows) + 0.27
    core_area = (core_urx - core_llx) * (core_ury - core_lly)

    # Macros: upright, inside the core, apart from each other, room at the pin edge
    macros = {name: item for name, item in components.items()
              if item["master"].startswith(("fakeram", "trg_"))}
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, item in components.items():
        if item["master"] not in sizes:
            unknown.add(item["master"])
            continue
        width, height = sizes[item["master"]]
        if name in macros:
            macro_area += width * height
        else:
            cell_area += width * height
    if not report.check(not unknown, f"every master has a LEF size ({len(unknown)} missing: {sorted(unknown)[:5]})"):
        return 1
    boxes = {}
    for name, item in macros.items():
        width, height = sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if item["orient"] not in UPRIGHT:
            report.check(False, f"macro {name} orientation {item['orient']} is R0, R180, MX or MY")
        if item["x"] is None:
            report.check(False, f"macro {name} is placed")
            continue
        boxes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
    report.check(all(item["orient"] in UPRIGHT for item in macros.values()),
                 f"{len(macros)} macros stand upright (R0, R180, MX or MY)")
    inside = all(box[0] >= die[0] - 0.001 and box[1] >= die[1] - 0.001
                 and box[2] <= die[2] + 0.001 and box[3] <= die[3] + 0.001 for box in boxes.values())
    report.check(inside, f"{len(boxes)} macros lie inside the die")
    names = sorted(boxes)
    overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, f"no two macros overlap ({len(overlaps)} pairs: {overlaps[:2]})")
    cramped = []
    srams = 0
    for name in names:
        item = macros[name]
        if not item["master"].startswith("fakeram"):
            continue
        srams += 1
        left, bottom, right, top = boxes[name]
        pins_west = item["orient"] in ("N", "FS")
        edge = left if pins_west else right
        room = (edge - core_llx) if pins_west else (core_urx - edge)
        for other in names:
            if other == name:
                continue
            o_left, o_bottom, o_right, o_top = boxes[other]
            if o_bottom < top and bottom < o_top:
                if pins_west and o_right <= left:
                    room = min(room, left - o_right)
                if not pins_west and o_left >= right:
                    room = min(room, o_left - right)
        if room < PIN_EDGE_ROOM_UM:
            cramped.append(f"{name} {room:.1f} um")
    report.check(not cramped, f"{srams} SRAMs have {PIN_EDGE_ROOM_UM} um free at their pin edges ({cramped[:3]})")

    # Keep-outs: no standard cell within the macro halo
    halo_x = float(flow.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(flow.get("MACRO_ROWS_HALO_Y") or 0)
    intruders = 0
    for name, item in components.items():
        if name in macros or item["x"] is None:
            continue
        width, height = sizes[item["master"]]
        for box in boxes.values():
            if (item["x"] < box[2] + halo_x - 0.001 and box[0] - halo_x + 0.001 < item["x"] + width
                    and item["y"] < box[3] + halo_y - 0.001 and box[1] - halo_y + 0.001 < item["y"] + height):
                intruders += 1
                break
    report.check(intruders == 0, f"no standard cell inside a macro halo of {halo_x} x {halo_y} um ({intruders} found)")

    # Utilization of a partition
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if options.level != "trg_top":
        if options.stage == "floorplan":
            report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                         f"starting utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE} of {UTILIZATION_TARGET}%")
        else:
            report.check(utilization <= UTILIZATION_PLACED_MAX,
                         f"placed utilization {utilization:.1f}% at most {UTILIZATION_PLACED_MAX}%")
    else:
        print(f"note  top utilization {utilization:.1f}% (partitions count as macros)")
        ratio = die_width / die_height
        report.check(1.5 <= ratio <= 1.7, f"die ratio {ratio:.2f} is about 1.6")
        channel = float(flow["CHANNEL"])
        report.check(channel <= 12.0, f"channels {channel} um wide, at most 12")

    # Pins: placed on their edges, on routing layers the level may use
    top_layer = flow["MAX_ROUTING_LAYER"]
    supply_layer = "M9" if options.level == "trg_top" else "M6"
    misplaced = []
    for name, pin in pins.items():
        if pin["special"]:
            report.check(pin["layer"] == supply_layer, f"supply pin {name} on {pin['layer']} ({supply_layer} wanted)")
            continue
        if pin["x"] is None:
            if options.stage == "place":
                misplaced.append(f"{name} unplaced")
            continue
        side = next(edge for pattern, edge in PIN_SIDES[options.level] if fnmatch.fnmatchcase(name, pattern))
        at = {"left": abs(pin["x"] - die[0]) < 0.5, "right": abs(pin["x"] - die[2]) < 0.5,
              "bottom": abs(pin["y"] - die[1]) < 0.5, "top": abs(pin["y"] - die[3]) < 0.5}
        if side != "any" and not at[side]:
            misplaced.append(f"{name} not on the {side} edge")
        if layer_index(pin["layer"]) > layer_index(top_layer):
            misplaced.append(f"{name} on {pin['layer']} above {top_layer}")
    report.check(len(pins) > 0, f"the DEF has {len(pins)} pins")
    report.check(not misplaced, f"{len(pins)} pins on their edges and layers ({'; '.join(misplaced[:5])})")
    report.check(all(layer_index(layer) <= layer_index(top_layer) for layer in wire_layers),
                 f"signal wiring only up to {top_layer} ({sorted(wire_layers)})")

    # Scan chains, once stitched after the first global placement
    if options.stage == "place":
        check_chains(report, flow, components, nets)

    print(f"check_floorplan: {report.failures} checks failed")
    return 1 if report.failures else 0


def check_chains(report, flow, components, nets):
    pin_net = {}
    driver = {}
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
            if instance == "PIN" or pin in ("Y", "QN"):
                driver[net] = (instance, pin)

    def source(net):
        """Trace a net back through buffers and inverters to a flop's QN or a port."""
        # Follow the whole repair chain, which on a rebuffered side path ran 18 cells deep
        visited = set()
        while net not in visited:
            visited.add(net)
            instance, pin = driver.get(net, (None, None))
            if instance is None or instance == "PIN" or pin == "QN":
                return instance, pin, net
            if not components.get(instance, {}).get("master", "").startswith(("BUF", "HB", "INV", "CKINV")):
                return None, None, net
            net = pin_net.get((instance, "A"))
        return None, None, net

    # Link every scan flop to the flop or port that feeds its SI
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    following = {}
    first = {}
    for flop in flops:
        instance, port, _ = source(pin_net.get((flop, "SI")))
        if instance == "PIN":
            first[port] = flop
        elif instance is not None:
            following[instance] = flop

    seen = set()
    for entry in flow["TRG_SCAN_CHAINS"].split():
        clock, _, bits = entry.partition(":")
        low, _, high = bits.partition("-")
        for bit in range(int(low), int(high or low) + 1):
            start = first.get(f"scan_in[{bit}]")
            last, _, _ = source(pin_net.get(("PIN", f"scan_out[{bit}]")))
            length = 0
            flop = start
            while flop is not None and flop not in seen:
                seen.add(flop)
                length += 1
                if flop == last:
                    break
                flop = following.get(flop)
            ended = flop is not None and flop == last
            report.check(ended and 0 < length <= CHAIN_MAX,
                         f"scan chain {bit} on {clock}: {length} flops from scan_in[{bit}] to scan_out[{bit}]")
    report.check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops are on a chain")


if __name__ == "__main__":
    sys.exit(main())
