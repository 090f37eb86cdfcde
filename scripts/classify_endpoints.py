#!/usr/bin/env python3
"""Endpoint classes of a timing run, with each class's count and worst path."""

import argparse
import re
import sys

# Classes in order; the first whose rule matches a path takes it
CLASSES = [
    ("SRAM read data", lambda start, end: re.search(r"u_macro/rd_out", start)),
    ("scan ports", lambda start, end: re.match(r"scan_(in|en)", start) or re.match(r"scan_out", end)),
    ("crossings", lambda start, end: re.search(r"_sync\b|_sync\.|stage1|u_ahb_slave\.command_|u_control\.response_|rst_n|hresetn",
        start + " " + end)),
    ("control inputs", lambda start, end: re.match(r"(table_|run\b|sweep_start|core_reset)", start)),
    ("issue and credit links", lambda start, end: re.search(r"issue_(word|valid|credit)|stage_bank|issue_word_west", start + " " + end)
        or crosses(start, end)),
    ("ingress", lambda start, end: re.search(r"u_ingress|(^|/)ev_(data|valid)", start + " " + end)),
    ("rule-state loop", lambda start, end: re.search(r"u_rule_state|keep_10|force_10|forward", start + " " + end)),
    ("fire records and merge", lambda start, end: re.search(r"u_fire_fifo|u_collector|record|u_merge|fire_", start + " " + end)),
    ("counters", lambda start, end: re.search(r"count", start + " " + end)),
]


def level(name):
    match = re.match(r"(u_dispatch|u_cluster_\d+)/", name)
    return match.group(1) if match else "top"


def crosses(start, end):
    return level(start) != level(end)


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", default="setup")
    parser.add_argument("--title", default="")
    parser.add_argument("endpoints")
    options = parser.parse_args()

    # Read the report's lines: check, slack, start, end, points
    rows = []
    with open(options.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL  classify_endpoints: line {number} of {options.endpoints} is not understood: {line.strip()}")
            if words[0] == options.check:
                rows.append((float(words[1]), words[2], words[3]))
    print(f"classify_endpoints: {len(rows)} {options.check} endpoints in {options.endpoints}")

    # Count each class and keep its worst path
    counts, worst = {}, {}
    for slack, start, end in rows:
        name = classify(start, end)
        counts[name] = counts.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    order = [name for name, _ in CLASSES] + ["other"]
    print(f"{'class':<24s} {'count':>6s} {'worst (ps)':>10s}  worst path")
    for name in order:
        if name in counts:
            slack, start, end = worst[name]
            print(f"{name:<24s} {counts[name]:6d} {slack:10.1f}  {start} -> {end}")
    if not rows:
        print(f"{'(none)':<24s} {0:6d}")


if __name__ == "__main__":
    main()
