#!/usr/bin/env python3
"""ECO check of a revision against its base, level by level."""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import tomllib

COUNTED = ("logic", "register", "block")


def fail(message):
    print(f"FAIL  check_eco {message}")
    return 1


def dump(options, level, role, database):
    """Write the router's dump of one database and read it back, or return None."""
    if not os.path.isfile(database):
        fail(f"{level}: no database at {database}")
        return None
    path = os.path.join(options.work, f"{level}.{role}.tsv")
    log = path + ".log"
    environment = dict(os.environ, CHECK_ECO_DB=database, CHECK_ECO_OUT=path,
                       CHECK_ECO_CLOCKS=" ".join(options.clock))
    print(f"check_eco: {level} {role}: reading {database}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(options.router) + [options.dump_script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(path):
        fail(f"{level}: the router could not read {database} (exit {result.returncode}, see {log})")
        return None
    state = {"insts": {}, "clock_cells": {}, "clock_nets": set(), "sinks": {}, "registers": {}, "missing": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "inst" and len(fields) == 8:
                name, master, sort, x, y, orient, status = fields[1:]
                state["insts"][name] = (master, sort, int(x), int(y), orient, status)
            elif kind == "clock_cell" and len(fields) == 3:
                state["clock_cells"][fields[1]] = fields[2]
            elif kind == "clock_net" and len(fields) == 3:
                state["clock_nets"].add(fields[1])
            elif kind == "sink" and len(fields) == 4:
                state["sinks"][(fields[1], fields[2])] = fields[3]
            elif kind == "register_clock" and len(fields) == 3:
                state["registers"][fields[1]] = fields[2]
            elif kind == "missing_clock" and len(fields) == 2:
                state["missing"].append(fields[1])
            elif kind == "level" and len(fields) == 3:
                state["dbu"] = int(fields[2])
            elif kind == "end":
                ended = True
            else:
                fail(f"{level}: line {number} of {path} is not understood: {line.strip()[:80]}")
                return None
    if not ended:
        fail(f"{level}: the dump of {database} is cut short")
        return None
    return state


def place(state, inst):
    master, sort, x, y, orient, status = state["insts"][inst]
    return f"({x / state['dbu']:.3f}, {y / state['dbu']:.3f}) {orient}"


def compare(options, level, base, revision):
    """Print what changed at one level and return the number of breaches."""
    breaches = 0
    for port in options.clock:
        if (port in base["missing"]) != (port in revision["missing"]):
            breaches += fail(f"{level}: clock port {port} has a net in only one of the two databases")
        elif port in base["missing"]:
            print(f"note  check_eco {level}: no clock port {port}")
    if not base["clock_nets"]:
        breaches += fail(f"{level}: no clock net found from the ports {', '.join(options.clock)}")

    # Instances added, removed, moved and resized, fill, decap and tap cells aside
    counted = {name for name, value in base["insts"].items() if value[1] in COUNTED}
    now = {name for name, value in revision["insts"].items() if value[1] in COUNTED}
    added = sorted(now - counted)
    removed = sorted(counted - now)
    moved = []
    resized = []
    for name in sorted(counted & now):
        before = base["insts"][name]
        after = revision["insts"][name]
        if before[0] != after[0]:
            resized.append(name)
        if before[2:5] != after[2:5]:
            moved.append(name)
    changed = len(added) + len(moved)
    share = 100.0 * changed / len(counted) if counted else 0.0
    print(f"check_eco {level}: {len(counted)} instances (fill, decap and tap cells aside), {len(added)} added, "
          f"{len(removed)} removed, {len(moved)} moved, {len(resized)} resized")

    with open(os.path.join(options.work, f"{level}.changes.txt"), "w") as handle:
        for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names:
                detail = ""
                if title == "moved":
                    detail = f"{place(base, name)} to {place(revision, name)}"
                elif title == "resized":
                    detail = f"{base['insts'][name][0]} to {revision['insts'][name][0]}"
                elif title == "added":
                    detail = f"{revision['insts'][name][0]} at {place(revision, name)}"
                handle.write(f"{title}\t{name}\t{detail}\n")
    for title, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        if names:
            more = f" and {len(names) - 5} more" if len(names) > 5 else ""
            print(f"check_eco {level}: {title}: {', '.join(names[:5])}{more}")

    if len(counted) == 0:
        breaches += fail(f"{level}: the base has no instances")
    elif share > options.limit_pct:
        breaches += fail(f"{level} added or moved {changed} of {len(counted)} instances, {share:.2f}% "
                         f"against {options.limit_pct:g}%")
    else:
        print(f"check_eco {level}: added or moved {changed} of {len(counted)}, {share:.2f}% against "
              f"{options.limit_pct:g}%")
    for name in removed:
        if base["insts"][name][1] in ("register", "block"):
            breaches += fail(f"{level} {base['insts'][name][1]} {name} was removed")

    # Clock buffers, inverters and gates: none added, removed, moved or resized
    for name in sorted(set(base["clock_cells"]) | set(revision["clock_cells"])):
        if name not in revision["clock_cells"]:
            breaches += fail(f"{level} clock cell {name} was removed from the clock network")
        elif name not in base["clock_cells"]:
            breaches += fail(f"{level} clock cell {name} was added on {revision['clock_cells'][name]}")
        else:
            before = base["insts"][name]
            after = revision["insts"][name]
            if before[0] != after[0]:
                breaches += fail(f"{level} clock cell {name} resized from {before[0]} to {after[0]}")
            if before[2:5] != after[2:5]:
                breaches += fail(f"{level} clock cell {name} moved from {place(base, name)} to {place(revision, name)}")
            if base["clock_cells"][name] != revision["clock_cells"][name]:
                breaches += fail(f"{level} clock cell {name} input net {base['clock_cells'][name]} became "
                                 f"{revision['clock_cells'][name]}")
    print(f"check_eco {level}: {len(base['clock_cells'])} clock cells on {len(base['clock_nets'])} clock nets in the base, "
          f"{len(revision['clock_cells'])} in the revision")

    # Every register and every block keeps its clock net
    for name in sorted(set(base["registers"]) | set(revision["registers"])):
        if name not in revision["registers"]:
            breaches += fail(f"{level} register {name} is missing from the revision")
        elif name not in base["registers"]:
            breaches += fail(f"{level} register {name} was added on clock net {revision['registers'][name]}")
        elif base["registers"][name] != revision["registers"][name]:
            breaches += fail(f"{level} register {name} clock net {base['registers'][name]} became "
                             f"{revision['registers'][name]}")
    for key in sorted(set(base["sinks"]) | set(revision["sinks"])):
        inst, pin = key
        if inst in base["registers"] or inst in revision["registers"]:
            continue
        if base["sinks"].get(key) != revision["sinks"].get(key):
            breaches += fail(f"{level} clock pin {inst}/{pin} net {base['sinks'].get(key, '-')} became "
                             f"{revision['sinks'].get(key, '-')}")
    print(f"check_eco {level}: {len(base['registers'])} registers in the base, {len(revision['registers'])} in the revision")
    return breaches


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def macro_files(config, name):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for macro in data.get("macro", []):
        if macro.get("name") == name:
            files = [macro[key] for key in ("lef", "gds") if key in macro]
            files += list(macro.get("lib", {}).values())
            return files
    return []


def check_files(options):
    """Hold the partitions' files to those that the revision was built with and to the base's."""
    breaches = 0
    if options.partitions:
        if not os.path.isfile(options.partitions):
            return fail(f"no list of the partitions' files at {options.partitions}")
        checked = 0
        with open(options.partitions) as handle:
            for line in handle:
                if not line.strip():
                    continue
                expected, path = line.split(maxsplit=1)
                path = path.strip()
                if not os.path.isfile(path):
                    breaches += fail(f"partition file {path} is missing")
                elif digest(path) != expected:
                    breaches += fail(f"partition file {path} changed since the revision started from it")
                checked += 1
        if checked == 0:
            breaches += fail(f"the list {options.partitions} names no file")
        print(f"check_eco: {checked} partition files are those that the revision was built with")
    for base_config, revision_config, name in options.same_files:
        base_files = macro_files(base_config, name)
        revision_files = macro_files(revision_config, name)
        if not base_files or len(base_files) != len(revision_files):
            breaches += fail(f"{name}: {base_config} and {revision_config} do not name the same views")
            continue
        for base_file, revision_file in zip(base_files, revision_files):
            if not os.path.isfile(base_file) or not os.path.isfile(revision_file):
                breaches += fail(f"{name}: {base_file} or {revision_file} is missing")
            elif digest(base_file) != digest(revision_file):
                breaches += fail(f"{name}: {revision_file} differs from the base's {base_file}")
        print(f"check_eco: {name}'s {len(base_files)} views in {revision_config} are byte for byte the base's")
    return breaches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs a Tcl script on a database")
    parser.add_argument("--dump-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "BASE", "REVISION"))
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--partitions", help="sha256sum list of the partition files the revision was built with")
    parser.add_argument("--same-files", nargs=3, action="append", default=[],
                        metavar=("BASE_CONFIG", "REVISION_CONFIG", "MACRO"))
    parser.add_argument("--limit-pct", type=float, default=4.0)
    options = parser.parse_args()
    options.clock = options.clock or ["clk", "hclk"]
    os.makedirs(options.work, exist_ok=True)
    if not options.level:
        return fail("no level to compare")

    breaches = check_files(options)
    for level, base_path, revision_path in options.level:
        base = dump(options, level, "base", base_path)
        revision = dump(options, level, "revision", revision_path)
        if base is None or revision is None:
            breaches += (base is None) + (revision is None)
            continue
        breaches += compare(options, level, base, revision)

    if breaches:
        print(f"FAIL  check_eco: {breaches} breaches")
        return 1
    print(f"PASS  check_eco: {', '.join(level for level, _, _ in options.level)} within the ECO's rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
