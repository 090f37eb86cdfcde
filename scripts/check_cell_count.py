#!/usr/bin/env python3
"""Placed cells of the whole block against the LANES rule"""

import argparse
import re
import sys

from check_slvt_share import NetlistError, classify, leaf_cells, read_modules

TARGET = 275000
LANES_RANGE = (4, 10)


def read_lanes(path):
    try:
        with open(path) as handle:
            match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    if not match:
        raise NetlistError(f"{path} sets no LANES")
    return int(match.group(1))


def lane_cells(modules, cluster, lane_pattern, lanes):
    """Estimate the cells of one lane from the share of the cluster's flops that sit in lanes."""
    if cluster not in modules:
        raise NetlistError(f"no netlist defines {cluster}")
    counts, _ = leaf_cells(modules, cluster)
    flavours, _, _ = classify(counts)
    cells = sum(flavours.values())
    flops = [name for master, name in modules[cluster] if master.startswith(("SDF", "DFF"))]
    in_lanes = [name for name in flops if re.match(lane_pattern, name.lstrip("\\"))]
    if not flops or not in_lanes:
        raise NetlistError(f"{cluster} has {len(flops)} flops, {len(in_lanes)} of them in lanes")
    share = len(in_lanes) / len(flops)
    print(f"{cluster}: {cells} cells, {len(in_lanes)} of {len(flops)} flops in lanes ({100 * share:.1f}%)")
    return cells * share / lanes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="trg_top")
    parser.add_argument("--cluster", default="trg_cluster")
    parser.add_argument("--package", default="rtl/trg_pkg.sv")
    parser.add_argument("--lane-pattern", default=r"g_lane\[\d+\]\.")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        lanes = read_lanes(options.package)
        modules = read_modules(options.netlists)
        counts, copies = leaf_cells(modules, options.top)
        flavours, physical, _ = classify(counts)
        total = sum(flavours.values())
        per_lane = lane_cells(modules, options.cluster, options.lane_pattern, lanes)
    except NetlistError as error:
        print(f"FAIL  cell_count: {error}")
        return 1

    # Project the block one lane either way; every cluster copy gains or loses a lane
    clusters = copies[options.cluster]
    step = clusters * per_lane
    gap = total - TARGET
    print(f"LANES = {lanes} (accepted {LANES_RANGE[0]} to {LANES_RANGE[1]}), {clusters} clusters")
    print(f"{total} cells without {physical} tap, fill and decap cells; one lane is about {per_lane:.0f} cells "
          f"a cluster, {step:.0f} for the block")
    reason = ""
    if gap > 0 and lanes > LANES_RANGE[0] and abs(total - step - TARGET) < abs(gap):
        reason = f", and LANES = {lanes - 1} would come nearer (about {total - step:.0f})"
    elif gap < 0 and lanes < LANES_RANGE[1] and abs(total + step - TARGET) < abs(-gap):
        reason = f", and LANES = {lanes + 1} would come nearer (about {total + step:.0f})"
    elif gap < 0 and lanes == LANES_RANGE[1]:
        reason = ", LANES is at the top of its range"
    elif gap > 0 and lanes == LANES_RANGE[0]:
        reason = ", LANES is at the bottom of its range"

    verdict = "FAIL" if "would come nearer" in reason else "PASS"
    print(f"{verdict}  cell_count {total} cells, {gap:+d} ({100.0 * gap / TARGET:+.1f}%) from {TARGET} "
          f"at LANES = {lanes}{reason}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
