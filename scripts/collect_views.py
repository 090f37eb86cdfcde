#!/usr/bin/env python3
"""Copy one level's finished files into a revision's views."""

import argparse
import os
import shutil
import sys
import time


def fail(message):
    print(f"FAIL  views: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--stamps", nargs="+", required=True, help="the level's stage stamps, the latest stage last")
    parser.add_argument("--copy", nargs="+", required=True, metavar="SOURCE=COPY")
    parser.add_argument("--older", nargs="*", default=[], metavar="STAMP",
                        help="stamps of partitions that must not be newer than the first of --stamps")
    parser.add_argument("--sources", required=True, help="list of each copy and its source, written last")
    options = parser.parse_args()
    title = f"{options.revision} {options.level}"
    print(f"views: copying {title}")

    # A stage removes its stamp when it starts and writes it after its files
    missing = [stamp for stamp in options.stamps + options.older if not os.path.isfile(stamp)]
    if missing:
        fail(f"{title}: no {' '.join(missing)}, so the level is being rebuilt or was never built")
    dates = [os.stat(stamp).st_mtime for stamp in options.stamps]
    if dates != sorted(dates):
        fail(f"{title}: {options.stamps[-1]} is older than {options.stamps[0]}, so it belongs to an older layout")
    for stamp in options.older:
        if os.stat(stamp).st_mtime > dates[0]:
            fail(f"{title}: {stamp} is newer than {options.stamps[0]}; collect the views once the top is rebuilt on it")

    # Copy each file through a temporary name, so that a copy is never seen half written
    pairs = [item.split("=", 1) for item in options.copy]
    for source, copy in pairs:
        if not os.path.isfile(source):
            fail(f"{title}: {source} is missing")
        if os.stat(source).st_mtime > dates[-1]:
            fail(f"{title}: {source} is newer than {options.stamps[-1]}, so it is being rebuilt")
    for source, copy in pairs:
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy2(source, copy + ".part")
        os.replace(copy + ".part", copy)

    # Fail when a stage finished again while the files were copied
    if [os.stat(stamp).st_mtime for stamp in options.stamps] != dates:
        fail(f"{title}: the level was rebuilt while it was copied")

    # List what each copy came from, with the stamps' keys and times
    with open(options.sources + ".part", "w") as handle:
        handle.write(f"# Sources of the {options.revision} revision's {options.level} views\n")
        for stamp in options.stamps:
            with open(stamp) as stamp_handle:
                key = stamp_handle.read().strip()
            when = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.stat(stamp).st_mtime))
            handle.write(f"stamp {stamp} {when} {key}\n")
        for source, copy in pairs:
            handle.write(f"copy {os.path.basename(copy)} {source}\n")
    os.replace(options.sources + ".part", options.sources)
    print(f"views: copied {len(pairs)} files of {title}")


if __name__ == "__main__":
    main()
