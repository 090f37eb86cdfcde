#!/usr/bin/env python3
"""Mutant catches of the design's bench, before and after a bench change"""

import argparse
import csv
import json
import sys


class CatchError(Exception):
    pass


def design_runs(design_path):
    """Run names as sign-off gives them: plusargs without '+', spaces as commas."""
    try:
        with open(design_path) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        raise CatchError(f"cannot read the bench runs of {design_path}: {error}")
    return {entry.replace("+", "").replace(" ", ",") for entry in plusargs}


def read_mutants(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CatchError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise CatchError(f"{path} lists no mutant")
    mutants = {}
    for row in rows:
        try:
            number = int(row["number"])
            mutants[number] = (row["draw"], row["verdict"], row["run"] or "", row["change"])
        except (KeyError, TypeError, ValueError):
            raise CatchError(f"{path}: unreadable row {row}")
    return mutants


# A run that fails or hangs catches its mutant
CAUGHT = ("caught", "hung")


def by_design_bench(mutant, runs):
    _, verdict, run, _ = mutant
    return verdict in CAUGHT and run in runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="mutants.csv of the run before the change")
    parser.add_argument("after", help="mutants.csv of the same draw after it")
    parser.add_argument("--design", required=True, help="the level's design file, for the bench's runs")
    args = parser.parse_args()

    try:
        runs = design_runs(args.design)
        before = read_mutants(args.before)
        after = read_mutants(args.after)
    except CatchError as error:
        print(f"FAIL  {error}")
        return 1

    # Compare the same draw only
    if sorted(before) != sorted(after) or any(before[n][3] != after[n][3] for n in before):
        print("FAIL  the two runs drew different mutants")
        return 1

    lost = []
    for draw in ("all", "control"):
        numbers = [n for n in sorted(before) if before[n][0] == draw]
        caught_before = [n for n in numbers if by_design_bench(before[n], runs)]
        caught_after = [n for n in numbers if by_design_bench(after[n], runs)]
        print(f"{draw}: {len(caught_before)} of {len(numbers)} caught by the design's bench before, "
              f"{len(caught_after)} after")
        for number in caught_before:
            if number not in caught_after:
                lost.append(number)
                print(f"  lost {number}: {after[number][1]} {after[number][2]}, {after[number][3]}")
        for number in caught_after:
            if number not in caught_before:
                print(f"  gained {number} ({after[number][2]}): {after[number][3]}")

    if lost:
        print(f"FAIL  {len(lost)} mutants caught before are not caught by the design's bench after")
        return 1
    print("PASS  every mutant caught before is still caught by the design's bench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
