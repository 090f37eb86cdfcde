#!/usr/bin/env python3
"""Netlist copy for equivalence checking."""

import argparse
import collections
import re

# Gates that --change-gate may turn into the other kind; each pair has the same pins
TWINS = {
    "AND2x2": "OR2x2", "AND3x1": "OR3x1", "AND4x1": "OR4x1",
    "NAND2x1": "NOR2x1", "NAND3x1": "NOR3x1", "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2",
}
TWINS.update({twin: cell for cell, twin in list(TWINS.items())})

OUTPUT_PINS = {"Y", "QN", "CON", "SN"}
CONTROL_PINS = {"CLK", "SE", "SI"}
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")


def net_name(text):
    return text.strip()


def change_gate(body, port):
    """Turn the first gate with a twin in the fan-in of port into its twin."""
    aliases = {}
    for match in re.finditer(rf"assign\s+({NAME})\s*=\s*({NAME})\s*;", body):
        aliases[net_name(match.group(1))] = net_name(match.group(2))

    # Map each net to the gate that drives it
    drivers = {}
    gates = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        inputs = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net_name(net)] = name
            elif pin not in CONTROL_PINS:
                inputs.append(net_name(net))
        gates[name] = (cell, inputs, match.start(1))

    # Walk back from the port, breadth first, through gates and flops
    queue = collections.deque([port])
    seen = set()
    while queue:
        net = queue.popleft()
        while net in aliases:
            net = aliases[net]
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, inputs, start = gates[name]
        base, _, flavor = cell.partition("_ASAP7_")
        if base in TWINS:
            twin = f"{TWINS[base]}_ASAP7_{flavor}"
            print(f"equiv_netlist: {name} in the fan-in of {port} changed from {cell} to {twin}")
            return body[:start] + twin + body[start + len(cell):]
        queue.extend(inputs)
    raise SystemExit(f"equiv_netlist: no gate with a twin in the fan-in of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--change-gate", metavar="PORT")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()
    end = text.index(");") + 2
    header, body = text[:end], text[end:]
    for port in options.remove_port:
        header = re.sub(rf"\s*{re.escape(port)}\s*,", "", header)
        header = re.sub(rf",\s*{re.escape(port)}\s*\)", ")", header)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv_netlist: no output {port} in {options.source}")
        print(f"equiv_netlist: {port} taken off the ports of {options.source}")

    # Make a bad input: one gate of the level's own logic changed
    if options.change_gate:
        body = change_gate(body, options.change_gate)

    text = header + body
    with open(options.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
