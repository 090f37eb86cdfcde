#!/usr/bin/env python3
"""Summary of a sign-off report, and whether it was run on the files of the views."""

import argparse
import hashlib
import json
import sys


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--view", nargs="*", default=[], metavar="SOURCE=COPY",
                        help="a file of the views and the build file that it was copied from")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the report; a report without its verdict or checks cannot be summarized
    try:
        with open(options.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  views: cannot read the sign-off report {options.report}: {error}")
        return 1

    # List each check with its failed and open items, as the run prints them
    lines = [f"Sign-off of {report.get('name', '?')} (report {options.report}, version {report.get('version', '?')})", ""]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "?").upper()
        detail = f"{passed} of {len(items)} items passed" if items else "; ".join(check.get("notes", []))
        lines.append(f"{status:<5} {name:<12} {detail}")
        for item in items:
            if item.get("status") != "pass":
                pending = f" [open: {item['pending']}]" if item.get("pending") else ""
                lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}{pending}")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")
    figures = report.get("figures", {})
    lines.append("figures: " + " ".join(f"{key}={value:.5g}" if isinstance(value, float) else f"{key}={value}"
                                        for key, value in figures.items()))
    lines.append(f"SIGNOFF {verdict} {report.get('name', '?')}")

    # Compare the files that the run read with their copies in the views
    lines.append("")
    compared = 0
    differing = []
    for pair in options.view:
        source, copy = pair.split("=", 1)
        if source not in inputs:
            continue
        compared += 1
        same = sha256(copy) == inputs[source]
        lines.append(f"input {source}: {'the same as' if same else 'differs from'} {copy}")
        if not same:
            differing.append(source)
    if not compared:
        verdict_line = "the report names none of the views' files as an input"
    elif differing:
        verdict_line = f"the report was run on other files than the views: {len(differing)} of {compared} differ"
    else:
        verdict_line = f"the report was run on the views' files ({compared} compared)"
    lines.append(verdict_line)

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views: sign-off {verdict} in {options.report}; {verdict_line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
