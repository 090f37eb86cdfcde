#!/usr/bin/env python3
"""SLVT share of the whole block"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class NetlistError(Exception):
    pass


def read_modules(paths):
    """Return {module: [(master, instance), ...]} of structural Verilog files."""
    modules = {}
    for path in paths:
        print(f"reading {path}")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if re.search(r"\\\S*;", text):
            raise NetlistError(f"{path}: an escaped name holds a semicolon")
        current = None
        for statement in re.split(r";|\bendmodule\b", text):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                current = statement.split()[1].split("(")[0]
                if current in modules:
                    raise NetlistError(f"{path}: module {current} is defined twice")
                modules[current] = []
                continue
            if current is None:
                raise NetlistError(f"{path}: statement outside a module: {statement[:60]}")
            if keyword in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}: cannot parse in {current}: {statement[:60]}")
            modules[current].append((match.group(1), match.group(2)))
    return modules


def leaf_cells(modules, top):
    """Count the leaf masters under top, each copy of a module counted again."""
    if top not in modules:
        raise NetlistError(f"no netlist defines the top module {top}")
    counts = Counter()
    copies = Counter()

    def expand(module, multiplicity, depth):
        if depth > 8:
            raise NetlistError(f"module {module} nests too deep")
        copies[module] += multiplicity
        for master, _ in modules[module]:
            if master in modules:
                expand(master, multiplicity, depth + 1)
            else:
                counts[master] += multiplicity

    expand(top, 1, 0)
    return counts, copies


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def classify(counts):
    """Split leaf masters into standard cells by flavour, physical cells and macros."""
    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, number in counts.items():
        kind = flavour(master)
        if kind is None:
            if not master.startswith("fakeram"):
                raise NetlistError(f"master {master} is neither a kit cell nor an SRAM; is a netlist missing?")
            macros[master] += number
        elif master.startswith(PHYSICAL):
            physical += number
        else:
            flavours[kind] += number
    return flavours, physical, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="trg_top")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        counts, copies = leaf_cells(read_modules(options.netlists), options.top)
        flavours, physical, macros = classify(counts)
    except NetlistError as error:
        print(f"FAIL  slvt_share: {error}")
        return 1

    for module, number in sorted(copies.items()):
        print(f"module {module}: {number} cop{'y' if number == 1 else 'ies'}")
    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL  slvt_share: no standard cells found")
        return 1
    print(f"{cells} standard cells, without {physical} tap, fill and decap cells and {sum(macros.values())} SRAMs")
    for kind in ("SLVT", "LVT", "RVT"):
        print(f"  {kind:5} {flavours[kind]:8d}  {100.0 * flavours[kind] / cells:5.1f}%")

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt_share {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%), "
          f"LVT {100.0 * flavours['LVT'] / cells:.1f}%, RVT {100.0 * flavours['RVT'] / cells:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
