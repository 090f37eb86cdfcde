#!/usr/bin/env python3
"""Compare the port timing of the top's timing models with flat timing, and list what the models drop."""

import argparse
import os
import re
import sys

GROUPS = [
    ("event link", r"^ev_"),
    ("fire link", r"^fire_"),
    ("AHB", r"^h(?!clk$|resetn$)"),
    ("scan", r"^scan_"),
    ("resets", r"^(rst_n|hresetn)$"),
]
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def fail(message):
    print(f"FAIL  timing_model: {message}")
    sys.exit(1)


def read_report(path):
    """Return {(port, check): (direction, arrival, required, slack)}, None where a port has no path."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            port, direction, check = words[:3]
            if words[3] == "-":
                rows[(port, check)] = (direction, None)
                continue
            try:
                values = tuple(float(word) for word in words[3:6])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows[(port, check)] = (direction, values)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def worst(rows, pattern, direction, check):
    """Worst arrival, required time and slack over a group's ports, and how many ports have a path."""
    found = [values for (port, row_check), (row_direction, values) in rows.items()
             if re.match(pattern, port) and row_direction == direction and row_check == check]
    timed = [values for values in found if values]
    if not timed:
        return len(found), 0, None
    late = check == "setup"
    arrival = max(value[0] for value in timed) if late else min(value[0] for value in timed)
    required = min(value[1] for value in timed) if late else max(value[1] for value in timed)
    slack = min(value[2] for value in timed)
    return len(found), len(timed), (arrival, required, slack)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def dropped_exceptions(sdc):
    """Exceptions given with -through or -to, which a timing model leaves out, with what their ends name."""
    kinds = {}
    listed = []
    with open(sdc) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            match = re.match(r"set (\w+) \[(get_\w+)", line)
            if match:
                kinds[match.group(1)] = match.group(2)
                continue
            words = line.split()
            if not words or words[0] not in EXCEPTIONS:
                continue
            ends = {}
            for option in ("-from", "-through", "-to"):
                found = re.search(option + r"\s+(\$\w+|\[[^\]]*\])", line)
                if found:
                    target = found.group(1)
                    kind = kinds.get(target[1:], "?") if target.startswith("$") else target[1:].split()[0]
                    ends[option] = f"{target} ({kind.removeprefix('get_')})"
            if "-through" not in ends and "-to" not in ends:
                continue
            flags = " ".join(word for word in words[1:3] if word.startswith("-") and word not in ("-from", "-to"))
            listed.append((line_number, f"{words[0]} {flags}".strip(), ends))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True, metavar="MODE:CORNER:MODEL_REPORT:FLAT_REPORT")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE:SDC")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    header = (f"{'mode':<6}{'corner':<9}{'check':<7}{'group':<12}{'dir':<5}{'ports':>6}  "
              f"{'model arrival/required/slack':>30}  {'flat arrival/required/slack':>30}  "
              f"{'model - flat':>24}")
    lines.append(header)
    for run in options.runs:
        mode, corner, model_path, flat_path = run.split(":")
        model = read_report(model_path)
        flat = read_report(flat_path)
        for check in ("setup", "hold"):
            for title, pattern in GROUPS:
                directions = sorted({row[0] for (port, _check), row in flat.items() if re.match(pattern, port)})
                if not directions or not any(re.match(pattern, port) for port, _check in model):
                    fail(f"no port of the {title} group in {flat_path if not directions else model_path}")
                for direction in directions:
                    count, model_timed, model_worst = worst(model, pattern, direction, check)
                    _count, flat_timed, flat_worst = worst(flat, pattern, direction, check)
                    model_text = "/".join(number(value) for value in model_worst) if model_worst else "no path"
                    flat_text = "/".join(number(value) for value in flat_worst) if flat_worst else "no path"
                    if model_worst and flat_worst:
                        difference = "/".join(f"{a - b:+.1f}" for a, b in zip(model_worst, flat_worst))
                    else:
                        difference = "-"
                    ports = f"{model_timed}/{flat_timed}/{count}"
                    lines.append(f"{mode:<6}{corner:<9}{check:<7}{title:<12}{direction[:3]:<5}{ports:>6}  "
                                 f"{model_text:>30}  {flat_text:>30}  {difference:>24}")

    # Compare the model's own figure port by port: the required time at an input, the arrival at an output
    spread = []
    for run in options.runs:
        mode, corner, model_path, flat_path = run.split(":")
        model = read_report(model_path)
        flat = read_report(flat_path)
        for key, (direction, values) in model.items():
            other = flat.get(key, (direction, None))[1]
            if values and other:
                index = 1 if direction == "input" else 0
                spread.append((values[index] - other[index], key[0], key[1], mode, corner))
    if spread:
        low, high = min(spread), max(spread)
        lines.append("")
        lines.append(f"Port by port, model - flat of the model's own figure over {len(spread)} checks: "
                     f"{low[0]:+.1f} ps ({' '.join(low[1:])}) to {high[0]:+.1f} ps ({' '.join(high[1:])})")

    # List the exceptions of each mode's constraints that the models leave out
    lines.append("")
    lines.append("Exceptions with -through or -to, which the models leave out:")
    for item in options.sdc:
        mode, sdc = item.split(":", 1)
        if not os.path.isfile(sdc):
            fail(f"no constraints {sdc}")
        for line_number, command, ends in dropped_exceptions(sdc):
            lines.append(f"  {mode:<6} line {line_number:<4} {command:<36} "
                         + " ".join(f"{option} {target}" for option, target in ends.items()))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"timing_model: compared {len(options.runs)} runs, written to {options.out}")


if __name__ == "__main__":
    main()
