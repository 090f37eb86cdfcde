#!/usr/bin/env python3
"""Sign-off excerpt for runs/"""

import argparse
import json
import sys

FIGURE_CHECKS = ("slack", "ir", "power", "drc", "mutants", "coverage", "goals", "levels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run judged")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the report; one without its verdict or checks fails
    try:
        with open(options.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  excerpt: cannot read {options.report}: {error}")
        return 1
    if not checks:
        print(f"FAIL  excerpt: {options.report} lists no check")
        return 1

    lines = [
        f"Excerpt of the whole sign-off of {report.get('name', '?')} at {options.commit}",
        f"written by scripts/excerpt_signoff.py from build/signoff/{report.get('name', '?')}/report.json",
        "",
    ]

    # Give every check's status, then the figures and notes of the main ones
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "?").upper()
        seconds = check.get("seconds")
        detail = f"{passed} of {len(items)} items passed" if items else "; ".join(check.get("notes", []))[:100]
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        lines.append(f"{status:<5} {name:<12} {detail}{timing}")
    lines.append("")
    for name in FIGURE_CHECKS:
        check = checks.get(name)
        if not check:
            continue
        lines.append(f"{name}:")
        for item in check.get("items", []):
            if name == "slack" and not item.get("name", "").startswith(("setup/", "hold/", "output_")):
                continue
            pending = " [open in signoff/pending]" if item.get("pending") else ""
            lines.append(f"  {item.get('status', '?'):<4} {item.get('name')}: {item.get('text', '')[:220]}{pending}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note[:220]}")
    lines.append("")
    lines.append(f"verdict: {verdict}")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"excerpt: {options.out}, {len(checks)} checks, verdict {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
