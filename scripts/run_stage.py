#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, values):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"run_stage: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for value in values:
        total.update(b"\1" + value.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    name = os.path.relpath(options.stamp)

    # Compare the key of the inputs with the stamp of the last good run
    key = digest(sorted(set(options.inputs)), options.value)
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if os.path.isfile(options.stamp) and not missing:
        with open(options.stamp) as handle:
            if handle.read().strip() == key:
                print(f"{name}: inputs unchanged, stage skipped")
                return 0

    # Run the stage and stamp it only when it succeeds
    print(f"{name}: running", flush=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    start = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: the stage did not write {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.stamp)), exist_ok=True)
    with open(options.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{name}: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
